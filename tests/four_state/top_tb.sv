// Four-state reset run of qdec: every control output must be 0 or 1 once the resets end
`timescale 1ns/1ps

module four_state_top_tb;

  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5.017 pclk = ~pclk;

  // Inputs
  // Control inputs sit at their idle levels, and every data input stays unknown.
  logic det_valid = 1'b0;
  logic [63:0] det_data = 'x;
  logic det_last = 1'bx;
  logic her_valid = 1'b0;
  logic [31:0] her_data = 'x;
  logic cor_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 'x;

  // Outputs
  logic det_ready;
  logic her_ready;
  logic cor_valid;
  logic [63:0] cor_data;
  logic cor_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  qdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .her_valid(her_valid),
    .her_ready(her_ready),
    .her_data(her_data),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs
  int errors = 0;
  int core_reset_cycles = 16;

  task automatic check(input string name, input logic [8:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%0.1f ns: %s is %0b after reset", $realtime, name, value);
      end
    end
  endtask

  task automatic check_core_outputs;
    check("det_ready", det_ready);
    check("her_ready", her_ready);
    check("cor_valid", cor_valid);
    check("cor_last", cor_last);
    check("scan_out", scan_out);
  endtask

  task automatic check_apb_outputs;
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
  endtask

  // Resets from an unknown start
  // Both resets fall at time zero, so every register starts unknown. Each is released after
  // its minimum length on a falling edge of its own clock, and the outputs of its domain are
  // checked on every falling edge from then on. +core_reset_cycles=N holds the core reset longer.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          check_core_outputs();
        end
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        repeat (CHECK_CYCLES / 10) begin
          @(negedge pclk);
          check_apb_outputs();
        end
      end
    join

    if (errors == 0) begin
      $display("FOUR-STATE PASS qdec, core reset %0d cycles, %0d clk and %0d pclk cycles checked",
               core_reset_cycles, CHECK_CYCLES, CHECK_CYCLES / 10);
    end else begin
      $display("FOUR-STATE FAIL qdec, core reset %0d cycles, %0d unknown samples", core_reset_cycles, errors);
    end
    $finish;
  end

endmodule
