// Scan paths case 'select', written by hand from scan_shift_pass.v: scan_in[0] also enters
// block 0 at its first chain, whose first flip-flop takes its scan enable from wake, not from
// scan_en.
module scan_case_block (clk, wake, scan_en, scan_in, scan_out, d, q);
  input clk;
  input wake;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [4:0] d;
  output [4:0] q;
  wire gated_clk;
  wire tie_low;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  ICGx1_ASAP7_75t_L root_gate (.CLK(clk), .ENA(wake), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L chain0_0 (.CLK(gated_clk), .D(d[0]), .SE(wake), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_L chain0_1 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx2_ASAP7_75t_L chain0_2 (.CLK(gated_clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  BUFx2_ASAP7_75t_L chain0_out (.A(q[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  INVx1_ASAP7_75t_L chain1_link (.A(q[3]), .Y(link_0));
  SDFHx1_ASAP7_75t_L chain1_1 (.CLK(gated_clk), .D(d[4]), .SE(scan_en), .SI(link_0), .QN(q[4]));
  BUFx2_ASAP7_75t_L chain1_out (.A(q[4]), .Y(scan_out[1]));
endmodule

module scan_case (clk, pclk, rst_n, wake, scan_en, scan_in, scan_out, d, q);
  input clk;
  input pclk;
  input rst_n;
  input wake;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [11:0] d;
  output [11:0] q;
  wire tie_low;
  wire sync_0;
  wire sync_1;
  wire lead_0;
  wire lead_1;
  wire loop_0;
  wire loop_1;
  wire apb_0;
  wire apb_1;
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  DFFHQNx1_ASAP7_75t_L reset_sync_0 (.CLK(clk), .D(rst_n), .QN(sync_0));
  DFFHQNx1_ASAP7_75t_L reset_sync_1 (.CLK(clk), .D(sync_0), .QN(sync_1));
  SDFHx1_ASAP7_75t_L lead_reg_0 (.CLK(clk), .D(sync_1), .SE(scan_en), .SI(scan_in[0]), .QN(lead_0));
  SDFHx1_ASAP7_75t_L lead_reg_1 (.CLK(clk), .D(d[10]), .SE(scan_en), .SI(scan_in[1]), .QN(lead_1));
  scan_case_block block_0 (.clk(clk), .wake(wake), .scan_en(scan_en), .scan_in({loop_0, scan_in[0]}), .scan_out({scan_out[0], loop_0}), .d(d[4:0]), .q(q[4:0]));
  scan_case_block block_1 (.clk(clk), .wake(wake), .scan_en(scan_en), .scan_in({loop_1, lead_1}), .scan_out({scan_out[1], loop_1}), .d(d[9:5]), .q(q[9:5]));
  SDFHx1_ASAP7_75t_L apb_reg_0 (.CLK(pclk), .D(d[11]), .SE(scan_en), .SI(scan_in[2]), .QN(apb_0));
  SDFHx1_ASAP7_75t_L apb_reg_1 (.CLK(pclk), .D(apb_0), .SE(scan_en), .SI(apb_0), .QN(apb_1));
  BUFx2_ASAP7_75t_L apb_out (.A(apb_1), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_L q10_out (.A(lead_1), .Y(q[10]));
  BUFx2_ASAP7_75t_L q11_out (.A(apb_1), .Y(q[11]));
endmodule
