// Four-state reset run of qdec_tile: every control output must be 0 or 1 once the reset ends
`timescale 1ns/1ps

module four_state_tile_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WAKE_HOLD_CYCLES = 8;
  localparam int GATED_CYCLES = 500;
  localparam int AWAKE_CYCLES = 500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wake = 1'b1;

  always #0.5 clk = ~clk;

  // Inputs
  // Control inputs sit at their idle levels, and every data input stays unknown.
  logic [2:0] tile_id = 3'd3;
  logic syn_valid = 1'b0;
  logic [1:0] syn_kind = 'x;
  logic [5:0] syn_row = 'x;
  logic [63:0] syn_data = 'x;
  logic xrs_valid = 1'b0;
  logic [31:0] xrs_data = 'x;
  logic xsq_valid = 1'b0;
  logic [3:0] xsq_op = 'x;
  logic [9:0] xsq_node = 'x;
  logic [15:0] xsq_arg = 'x;
  logic seq_cmd_valid = 1'b0;
  logic [3:0] seq_cmd = 'x;
  logic [15:0] seq_arg = 'x;
  logic seq_mirror_valid = 1'b0;
  logic [2:0] seq_mirror_layer = 'x;
  logic [31:0] seq_mirror_data = 'x;
  logic cor_ready = 1'b1;
  logic [4:0] cfg_distance = 5'd31;
  logic cfg_req_valid = 1'b0;
  logic [1:0] cfg_req_op = 'x;
  logic [6:0] cfg_req_addr = 'x;
  logic [63:0] cfg_req_wdata = 'x;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 'x;

  // Outputs
  logic xrq_valid;
  logic [3:0] xrq_op;
  logic [12:0] xrq_node;
  logic [15:0] xrq_arg;
  logic xss_valid;
  logic [31:0] xss_data;
  logic seq_idle;
  logic seq_full;
  logic seq_ended;
  logic seq_queued;
  logic [9:0] seq_odd;
  logic [8:0] seq_classes;
  logic seq_seam_valid;
  logic [2:0] seq_seam_layer;
  logic [31:0] seq_seam_data;
  logic cor_valid;
  logic [63:0] cor_data;
  logic cfg_rsp_valid;
  logic [63:0] cfg_rsp_data;
  logic [1:0] scan_out;

  qdec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .wake(wake),
    .tile_id(tile_id),
    .syn_valid(syn_valid),
    .syn_kind(syn_kind),
    .syn_row(syn_row),
    .syn_data(syn_data),
    .xrq_valid(xrq_valid),
    .xrq_op(xrq_op),
    .xrq_node(xrq_node),
    .xrq_arg(xrq_arg),
    .xrs_valid(xrs_valid),
    .xrs_data(xrs_data),
    .xsq_valid(xsq_valid),
    .xsq_op(xsq_op),
    .xsq_node(xsq_node),
    .xsq_arg(xsq_arg),
    .xss_valid(xss_valid),
    .xss_data(xss_data),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd(seq_cmd),
    .seq_arg(seq_arg),
    .seq_idle(seq_idle),
    .seq_full(seq_full),
    .seq_ended(seq_ended),
    .seq_queued(seq_queued),
    .seq_odd(seq_odd),
    .seq_classes(seq_classes),
    .seq_seam_valid(seq_seam_valid),
    .seq_seam_layer(seq_seam_layer),
    .seq_seam_data(seq_seam_data),
    .seq_mirror_valid(seq_mirror_valid),
    .seq_mirror_layer(seq_mirror_layer),
    .seq_mirror_data(seq_mirror_data),
    .cor_valid(cor_valid),
    .cor_data(cor_data),
    .cor_ready(cor_ready),
    .cfg_distance(cfg_distance),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  // The odd-root count and the class mask steer the sequencer without a valid, so they count
  // as control.
  int errors = 0;

  task automatic check(input string name, input logic [9:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%0.1f ns: %s is %0b after reset", $realtime, name, value);
      end
    end
  endtask

  task automatic check_outputs;
    check("xrq_valid", xrq_valid);
    check("xss_valid", xss_valid);
    check("seq_idle", seq_idle);
    check("seq_full", seq_full);
    check("seq_ended", seq_ended);
    check("seq_queued", seq_queued);
    check("seq_odd", seq_odd);
    check("seq_classes", seq_classes);
    check("seq_seam_valid", seq_seam_valid);
    check("cor_valid", cor_valid);
    check("cfg_rsp_valid", cfg_rsp_valid);
    check("scan_out", scan_out);
  endtask

  // Resets
  // The first reset starts from an unknown state, and the second from a running tile. The wake
  // is held for each reset and a few cycles after, as the activity control holds it, then the
  // tile is gated, then woken again as for a transfer.
  initial begin
    repeat (2) begin
      rst_n = 1'b0;
      wake = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;

      repeat (WAKE_HOLD_CYCLES) begin
        @(negedge clk);
        check_outputs();
      end
      wake = 1'b0;

      repeat (GATED_CYCLES) begin
        @(negedge clk);
        check_outputs();
      end
      wake = 1'b1;

      repeat (AWAKE_CYCLES) begin
        @(negedge clk);
        check_outputs();
      end
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS qdec_tile, 2 resets, %0d cycles checked", 2 * (WAKE_HOLD_CYCLES + GATED_CYCLES + AWAKE_CYCLES));
    end else begin
      $display("FOUR-STATE FAIL qdec_tile, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
