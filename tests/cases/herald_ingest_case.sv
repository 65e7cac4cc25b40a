// Herald ingest with its round, pops and window flags driven as the front drives them
module herald_ingest_case (clk, rst_n, scan_en, port_enable, her_valid, her_ready, her_data, horizon_random, round_step,
  shot_random, pop_random, herald_waiting, count_accepted, count_late, count_early, head_valid, head_tile, head_row,
  head_word, queue_tiles, queue_empty, busy, round);
  input clk;
  input rst_n;
  input scan_en;
  input port_enable;
  input her_valid;
  output her_ready;
  input [31:0] her_data;
  input horizon_random;
  input [2:0] round_step;
  input shot_random;
  input pop_random;
  output herald_waiting;
  output count_accepted;
  output count_late;
  output count_early;
  output head_valid;
  output [2:0] head_tile;
  output [5:0] head_row;
  output [8:0] head_word;
  output [7:0] queue_tiles;
  output queue_empty;
  output busy;
  output [15:0] round;

  logic [15:0] round;
  logic round_moved;
  logic round_changing;
  logic horizon_passed;
  logic shot_clearing;
  logic head_pop;
  logic [31:0] herald;

  // Stimulus
  // Heralds fall within 8 rounds of the current one, and the horizon, the shot clear and the pops
  // come in about one cycle of eight, so that the queue fills and drains.
  assign round_moved = round_step == 3'd0;
  assign round_changing = round_step[2:1] == 2'd0;
  assign horizon_passed = horizon_random && her_data[9] && her_data[10];
  assign shot_clearing = shot_random && her_data[11] && her_data[14];
  assign head_pop = pop_random && her_data[12] && her_data[13] && head_valid;
  assign herald = {her_data[31:16], round + {{12{her_data[3]}}, her_data[3:0]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= '0;
    end else if (round_moved) begin
      round <= round + 16'd1;
    end
  end

  qdec_herald_ingest u_herald_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .her_valid(her_valid),
    .her_ready(her_ready),
    .her_data(herald),
    .horizon_passed(horizon_passed),
    .cur_round(round),
    .round_changing(round_changing),
    .round_moved(round_moved),
    .shot_clearing(shot_clearing),
    .herald_waiting(herald_waiting),
    .count_accepted(count_accepted),
    .count_late(count_late),
    .count_early(count_early),
    .head_valid(head_valid),
    .head_tile(head_tile),
    .head_row(head_row),
    .head_word(head_word),
    .head_pop(head_pop),
    .queue_tiles(queue_tiles),
    .queue_empty(queue_empty),
    .busy(busy)
  );

  // Activity
  int pops = 0;
  int valid_cycles = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      pops <= pops + int'(head_pop);
      valid_cycles <= valid_cycles + int'(head_valid);
    end
  end

  final $display("activity: %0d pops, %0d cycles with head_valid", pops, valid_cycles);

endmodule
