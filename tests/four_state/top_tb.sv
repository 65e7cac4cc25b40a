// Four-state reset run of qdec: every control output must be 0 or 1 once the resets end
`timescale 1ns/1ps

module four_state_top_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam int SWEEP_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5.017 pclk = ~pclk;

  // Inputs
  // Control inputs sit at their idle levels, and every data input is unknown outside the APB
  // master's transfers.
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
  int core_samples = 0;
  int apb_samples = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  task automatic check(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%0.1f ns: %s is %0b after reset", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      check("det_ready", det_ready);
      check("her_ready", her_ready);
      check("cor_valid", cor_valid);
      check("cor_last", cor_last);
      check("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // APB master
  // Inputs change 1 ns after the pclk edge. A transfer is abandoned when presetn is seen low,
  // as a master reset with the slave would do. The last completion is kept for the case checks.
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_WADDR = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h0DEC0001;

  bit bus_busy = 1'b0;
  bit transfer_done;
  bit transfer_error;
  logic [31:0] transfer_rdata;
  event setup_started;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    int waited = 0;
    bus_busy = 1'b1;
    transfer_done = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    -> setup_started;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        transfer_done = 1'b1;
        transfer_error = apb_pslverr;
        transfer_rdata = apb_prdata;
        check("apb_prdata", apb_prdata);
        break;
      end
      waited++;
      if (waited == 400) begin
        errors++;
        $display("%0.1f ns: APB transfer to %h not completed in 400 pclk cycles", $realtime, address);
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    bus_busy = 1'b0;
  endtask

  // Later resets
  // Each is asserted 0.3 ns after an edge of its own clock and lasts exactly its minimum length.
  // "both" drops the two at one instant and releases each after its own length.
  task automatic core_reset_pulse;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
  endtask

  function automatic string kind_name(input int kind);
    if (kind == 0) begin
      return "core";
    end else if (kind == 1) begin
      return "APB";
    end
    return "both";
  endfunction

  task automatic reset_pulse(input int kind);
    if (kind == 0) begin
      core_reset_pulse();
    end else if (kind == 1) begin
      @(posedge pclk);
      #0.3;
      apb_reset_pulse();
    end else begin
      @(posedge clk);
      #0.3;
      fork
        begin
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #0.3;
          rst_n = 1'b1;
        end
        apb_reset_pulse();
      join
    end
  endtask

  // The decoder must answer a read of ID without error once the reset's quiet time is over,
  // which shows that neither side of the handshake is left waiting.
  task automatic read_id_after(input int kind);
    repeat (200) @(posedge clk);
    apb_transfer(1'b0, ADDRESS_ID, 'x);
    if (!transfer_done || transfer_error || (transfer_rdata !== ID_VALUE)) begin
      errors++;
      $display("%0.1f ns: read of ID after the %s reset gave done %0b, error %0b, data %h", $realtime, kind_name(kind),
               transfer_done, transfer_error, transfer_rdata);
    end
  endtask

  // A transfer that reaches the core, the reset at the given clk cycle after its setup phase
  // starts, and a transfer in the first pclk cycle after the reset ends, or after the first
  // transfer completes if that is later
  task automatic reset_in_transfer(input int kind, input int offset, input logic write);
    repeat (150) @(posedge clk);
    fork
      apb_transfer(write, write ? ADDRESS_WADDR : ADDRESS_ID, 32'h0000_0305 + offset);
      begin
        @(setup_started);
        repeat (offset) @(posedge clk);
        reset_pulse(kind);
        wait (!bus_busy);
        apb_transfer(1'b0, ADDRESS_ID, 'x);
      end
    join
  endtask

  // Cases
  // together: both resets fall at time zero and rise after their minimum lengths, so the core
  // leaves reset first. core-first and apb-first hold the other reset longer. alone runs the
  // power-up reset of together, then each reset alone, both together, and each kind in every
  // clk cycle of a read and a write across the clocks. +sweep_cycles=N shortens the sweep.
  string test_case = "together";
  int core_reset_cycles = CORE_RESET_CYCLES;
  int apb_reset_cycles = APB_RESET_CYCLES;
  int sweeps = 0;
  int sweep_cycles = SWEEP_CYCLES;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
    if (test_case == "core-first") begin
      apb_reset_cycles = 12;
    end else if (test_case == "apb-first") begin
      core_reset_cycles = 100;
    end else if ((test_case != "together") && (test_case != "alone")) begin
      $display("FOUR-STATE FAIL qdec, unknown case %s", test_case);
      $finish;
    end

    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(negedge clk);

    if (test_case == "alone") begin
      for (int kind = 0; kind < 3; kind++) begin
        reset_in_transfer(kind, 20, 1'b0);
        read_id_after(kind);
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < sweep_cycles; offset++) begin
          reset_in_transfer(kind, offset, offset[0]);
          sweeps++;
        end
        read_id_after(kind);
      end
      repeat (CHECK_CYCLES) @(negedge clk);
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS qdec %s, rst_n %0d and presetn %0d cycles, %0d transfers with a reset, %0d clk and %0d pclk cycles checked",
               test_case, core_reset_cycles, apb_reset_cycles, (test_case == "alone") ? sweeps + 3 : 0,
               core_samples, apb_samples);
    end else begin
      $display("FOUR-STATE FAIL qdec %s, rst_n %0d and presetn %0d cycles, %0d unknown samples or errors",
               test_case, core_reset_cycles, apb_reset_cycles, errors);
    end
    $finish;
  end

endmodule
