// First-beat hold and flush horizon, beside the front on the free-running clock. The ring
// check compares the front's own round count, so it is exact in the cycle after a round
// has started. The horizon counts from each round start and passes during a flush once the
// last round is old enough.
module qdec_round_guard #(
  parameter int HORIZON_CYCLES = 9000
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic round_start,
  input  logic [15:0] cur_round,
  input  logic round_valid,
  input  logic flushing,
  input  logic [15:0] ring_limit,

  output logic hold_first_beat,
  output logic horizon_passed
);

  // The age is 0 in the cycle after round_start, and horizon_passed follows it by one
  // register, so it rises HORIZON_CYCLES - 1 cycles after the round_start cycle.
  localparam int AGE_LIMIT = HORIZON_CYCLES - 3;
  localparam int AGE_WIDTH = $clog2(AGE_LIMIT + 1);

  // Ring check
  // Round r = cur + 1 may start only when the block holding round r - 63 has finished,
  // that is while cur < 8b + 62 for the next block b to finish. The difference is taken
  // modulo 2^16 and read as signed, so the check holds across the wrap of the round count.
  // A new shot's first round is never held here, although the last shot's limit takes a few
  // cycles to return to 62.
  logic [15:0] ring_difference;
  logic ring_full;

  assign ring_difference = cur_round - ring_limit;
  assign ring_full = round_valid && !ring_difference[15];
  assign hold_first_beat = flushing || ring_full;

  // Flush horizon
  // The age stops at its limit, so the gate is open only while it counts or the horizon flag
  // is to change.
  logic [AGE_WIDTH-1:0] age;
  logic age_limit;
  logic horizon_work;
  logic horizon_clk;

  assign age_limit = (age == AGE_WIDTH'(AGE_LIMIT));
  assign horizon_work = !rst_n || round_start || !age_limit || (horizon_passed != (flushing && age_limit));

  qdec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(horizon_work),
    .test_enable(scan_en),
    .gated_clk(horizon_clk)
  );

  always_ff @(posedge horizon_clk) begin
    if (!rst_n) begin
      age <= AGE_WIDTH'(AGE_LIMIT);
      horizon_passed <= 1'b0;
    end else begin
      if (round_start) begin
        age <= '0;
      end else if (!age_limit) begin
        age <= age + 1'b1;
      end
      horizon_passed <= flushing && age_limit;
    end
  end

endmodule
