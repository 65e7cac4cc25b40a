// APB slave on pclk: each transfer becomes one request to the core domain.
// The address and write data are held in pclk registers while the request is
// high, and the transfer completes once the synchronized acknowledge rises,
// or with apb_pslverr once the synchronized core-reset flag is seen.
module qdec_apb_slave (
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic ready_enable,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic request,
  output logic request_write,
  output logic [9:0] request_address,
  output logic [31:0] request_wdata,
  input  logic acknowledge,
  input  logic [31:0] response_rdata,
  input  logic response_error,
  input  logic core_reset_flag
);

  logic select_q;
  logic enable_q;
  logic done_before;
  logic access;
  logic acknowledge_sync;
  logic core_reset_sync;

  qdec_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  qdec_sync u_core_reset_sync (
    .clk(pclk),
    .d(core_reset_flag),
    .q(core_reset_sync)
  );

  // Port register
  // In the cycle of apb_pready and the one after, the port register still
  // shows the transfer that is ending, so it is not taken as a new one.
  // The transfer must also still be on the bus, because a master reset by
  // presetn drops it before the reset has reached this side, and the address
  // and write data are taken from the bus in the same cycle.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
      done_before <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
      done_before <= apb_pready;
    end
  end

  assign access = select_q && enable_q && apb_psel && apb_penable && !apb_pready && !done_before && !request;

  // Request to the core domain
  // A new request waits until the acknowledge of the previous one has fallen.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (access && !core_reset_sync && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && (acknowledge_sync || core_reset_sync)) begin
      request <= 1'b0;
    end
  end

  // Address and write data come straight from the bus, which is stable in
  // the access phase.
  always_ff @(posedge pclk) begin
    if (access && !core_reset_sync && !acknowledge_sync) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  // Completion
  // The synchronizer output closes apb_pready a cycle before the logic reset, as it closes
  // the ready outputs of the core domain.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !ready_enable) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (request && acknowledge_sync) begin
      apb_pready <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata <= response_rdata;
    end else if ((request || access) && core_reset_sync) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

endmodule
