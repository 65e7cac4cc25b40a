// Front of the decoder: detection beats and heralds in, ring words out to the
// eight tiles. Each tile's syn_ port takes one word a cycle, picked in the
// order detection word, erasure-row clear, herald, so no word is ever lost.
// A tile's wake is raised at least two cycles before its word goes out.
// The ring word registers and the row-clear control run on a gated clock that
// is open while a word, a clear or a queued herald waits for its tile.
module qdec_front
  import qdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ready_enable,
  input  logic det_valid,
  output logic det_ready,
  input  logic [63:0] det_data,
  input  logic det_last,
  input  logic her_valid,
  output logic her_ready,
  input  logic [31:0] her_data,
  input  logic hold_first_beat,
  input  logic horizon_passed,
  input  logic new_shot,
  output logic round_start,
  output logic [15:0] cur_round,
  output logic round_valid,
  output logic count_accepted,
  output logic count_late,
  output logic count_early,
  output logic count_framing,
  output logic [7:0] syn_valid,
  output logic [7:0][1:0] syn_kind,
  output logic [7:0][5:0] syn_row,
  output logic [7:0][63:0] syn_data,
  output logic [7:0] syn_wake,
  output logic busy
);

  // Cycles from the end of reset to the clear of row 0, so that the tiles'
  // own reset registers have released before the first ring word arrives.
  localparam int START_CYCLES = 4;

  logic [1:0] enable_delay;
  logic port_enable;

  logic round_changing;
  logic round_clear;
  logic [5:0] round_clear_row;
  logic word_valid;
  logic [2:0] word_tile;
  logic word_kind;
  logic [5:0] word_row;
  logic [63:0] word_data;
  logic [7:0] det_wake;
  logic dist_busy;

  logic herald_waiting;
  logic head_valid;
  logic [2:0] head_tile;
  logic [5:0] head_row;
  logic [8:0] head_word;
  logic head_pop;
  logic [7:0] queue_tiles;
  logic queue_empty;
  logic herald_busy;

  logic shot_clearing;
  logic shot_issued;
  logic [2:0] start_count;
  logic shot_clear;
  logic [7:0] clear_pending;
  logic [5:0] clear_row;
  logic clear_busy;

  logic [7:0] wake_before;
  logic [7:0] wake_ok;
  logic [7:0] det_select;
  logic [7:0] clear_select;
  logic [7:0] herald_select;
  logic [63:9] data_shared;
  logic [7:0][8:0] data_own;

  logic ring_work;
  logic ring_clk;

  // Ready outputs stay low for two cycles after the reset synchronizer releases
  always_ff @(posedge clk) begin
    enable_delay <= {enable_delay[0], ready_enable};
  end

  assign port_enable = ready_enable && enable_delay[1];

  qdec_syndrome_dist u_syndrome_dist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .hold_first_beat(hold_first_beat),
    .herald_waiting(herald_waiting),
    .clear_busy(clear_busy),
    .new_shot(new_shot),
    .round_start(round_start),
    .cur_round(cur_round),
    .round_valid(round_valid),
    .round_changing(round_changing),
    .count_framing(count_framing),
    .round_clear(round_clear),
    .round_clear_row(round_clear_row),
    .word_valid(word_valid),
    .word_tile(word_tile),
    .word_kind(word_kind),
    .word_row(word_row),
    .word_data(word_data),
    .det_wake(det_wake),
    .busy(dist_busy)
  );

  qdec_herald_ingest u_herald_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .her_valid(her_valid),
    .her_ready(her_ready),
    .her_data(her_data),
    .horizon_passed(horizon_passed),
    .cur_round(cur_round),
    .round_changing(round_changing),
    .round_moved(round_clear),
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
    .busy(herald_busy)
  );

  // Clock gate
  // The shot stays in clearing from reset until the clears of row 0 have gone out, which
  // covers the start count too.
  assign ring_work = !rst_n || new_shot || shot_clearing || round_clear || word_valid || head_valid
                  || (clear_pending != '0) || (syn_valid != '0);

  qdec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ring_work),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  // New-shot clear of row 0
  // Heralds already queued go out first, because they belong to the old shot
  // and one of them may be for row 0.
  // The shot stays in clearing until every tile has taken its clear word.
  assign shot_clear = shot_clearing && !shot_issued && (start_count == '0) && queue_empty && (clear_pending == '0);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      shot_clearing <= 1'b1;
      shot_issued <= 1'b0;
      start_count <= 3'(START_CYCLES);
    end else begin
      if (new_shot) begin
        shot_clearing <= 1'b1;
        shot_issued <= 1'b0;
      end else if (shot_clear) begin
        shot_issued <= 1'b1;
      end else if (shot_issued && (clear_pending == '0)) begin
        shot_clearing <= 1'b0;
        shot_issued <= 1'b0;
      end
      if (start_count != '0) begin
        start_count <= start_count - 3'd1;
      end
    end
  end

  // Row clears
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else if (round_clear || shot_clear) begin
      clear_pending <= '1;
    end else begin
      clear_pending <= clear_pending & ~clear_select;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (shot_clear) begin
      clear_row <= 6'd0;
    end else if (round_clear) begin
      clear_row <= round_clear_row;
    end
  end

  assign clear_busy = shot_clearing || (clear_pending != '0);

  // Per-tile word choice
  // A detection word needs no wake check, because its wake rose when the beat
  // moved at the port, two cycles ahead.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      wake_ok[t] = syn_wake[t] && wake_before[t];
      det_select[t] = word_valid && (word_tile == 3'(t));
      clear_select[t] = !det_select[t] && clear_pending[t] && wake_ok[t];
      herald_select[t] = !det_select[t] && !clear_pending[t] && wake_ok[t] && head_valid && (head_tile == 3'(t));
    end
  end

  assign head_pop = (herald_select != '0);

  // Tile wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_wake <= '0;
      wake_before <= '0;
    end else begin
      syn_wake <= det_wake | clear_pending | queue_tiles;
      wake_before <= syn_wake;
    end
  end

  // Ring word registers
  // Bits 63:9 carry only detection words, at most one a cycle, so one
  // register serves all tiles.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      syn_valid <= '0;
    end else begin
      syn_valid <= det_select | clear_select | herald_select;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_valid) begin
      data_shared <= word_data[63:9];
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (det_select[t]) begin
        syn_kind[t] <= word_kind ? SYN_DET_Z : SYN_DET_X;
        syn_row[t] <= word_row;
        data_own[t] <= word_data[8:0];
      end else if (clear_select[t]) begin
        syn_kind[t] <= SYN_CLEAR;
        syn_row[t] <= clear_row;
      end else if (herald_select[t]) begin
        syn_kind[t] <= SYN_HERALD;
        syn_row[t] <= head_row;
        data_own[t] <= head_word;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      syn_data[t] = {data_shared, data_own[t]};
    end
  end

  assign busy = dist_busy || herald_busy || clear_busy || (syn_valid != '0) || (syn_wake != '0);

endmodule
