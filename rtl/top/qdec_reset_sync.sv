// Reset synchronizer with ready lead and wake hold
module qdec_reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic ready_enable,
  output logic rst_n,
  output logic hold
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic [COUNT_WIDTH-1:0] hold_count;

  // Assertion is synchronized as well as release, so no output moves between clock edges
  qdec_sync u_sync (
    .clk(clk),
    .d(reset_in_n),
    .q(ready_enable)
  );

  // Logic reset one cycle behind the ready outputs
  always_ff @(posedge clk) begin
    rst_n <= ready_enable;
  end

  // Wake hold
  always_ff @(posedge clk) begin
    if (!ready_enable) begin
      hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hold <= !ready_enable || (hold_count != '0);
  end

endmodule
