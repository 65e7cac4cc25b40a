// Syndrome distribution: detection beats in, ring words out, round count.
// The beat index is kept at the port, so det_ready can drop exactly before a
// first beat that must wait. Each beat is registered at the port, then held
// one more cycle so that the owning tile's wake leads its word by two cycles.
// The port register is clocked only for a beat that moves. The word register
// and the round count run on a gated clock that opens for a beat in the port
// register.
module qdec_syndrome_dist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  input  logic det_valid,
  output logic det_ready,
  input  logic [63:0] det_data,
  input  logic det_last,

  input  logic hold_first_beat,
  input  logic herald_waiting,
  input  logic clear_busy,
  input  logic new_shot,

  output logic round_start,
  output logic [15:0] cur_round,
  output logic round_valid,
  output logic round_changing,
  output logic count_framing,

  output logic round_clear,
  output logic [5:0] round_clear_row,

  output logic word_valid,
  output logic [2:0] word_tile,
  output logic word_kind,
  output logic [5:0] word_row,
  output logic [63:0] word_data,

  output logic [7:0] det_wake,
  output logic busy
);

  logic moving;
  logic [3:0] port_beat;
  logic [3:0] port_beat_next;
  logic first_next;
  logic first_hold;

  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic [3:0] beat_index;
  logic beat_first;
  logic [15:0] round_next;

  logic beat_clk;
  logic word_work;
  logic word_clk;

  // Port beat index
  assign moving = det_valid && det_ready;

  always_comb begin
    port_beat_next = port_beat;
    if (moving) begin
      port_beat_next = det_last ? 4'd0 : port_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || new_shot) begin
      port_beat <= 4'd0;
    end else begin
      port_beat <= port_beat_next;
    end
  end

  // First-beat hold
  // det_valid and det_last reach the ready flop through a few gates, because
  // the beat after this edge is a first beat only if this beat moves with
  // det_last or as beat 15, and no other beat may ever wait.
  assign first_next = new_shot || (port_beat_next == 4'd0);
  assign first_hold = hold_first_beat || herald_waiting || clear_busy || new_shot
                   || (beat_valid && beat_first) || (moving && (port_beat == 4'd0));

  always_ff @(posedge clk) begin
    det_ready <= port_enable && !(first_next && first_hold);
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= moving;
    end
  end

  // The data register is clocked only for a beat that moves, and it is read only with
  // beat_valid. Its gate is the one enable that det_valid reaches, so the raw port signal
  // stays off the enables of the 69 flip-flops.
  qdec_clock_gate u_beat_gate (
    .clk(clk),
    .enable(moving),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= det_data;
    beat_last <= det_last;
    beat_index <= port_beat;
  end

  // Clock gate
  assign word_work = !rst_n || new_shot || beat_valid || word_valid || round_start || count_framing;

  qdec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(word_work),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // Round count
  // 0xFFFF is also round 65,535 of a long shot, so a flag says whether the shot has a round.
  assign beat_first = (beat_index == 4'd0);
  assign round_next = cur_round + 16'd1;

  always_ff @(posedge word_clk) begin
    if (!rst_n || new_shot) begin
      cur_round <= 16'hFFFF;
      round_valid <= 1'b0;
    end else if (beat_valid && beat_first) begin
      cur_round <= round_next;
      round_valid <= 1'b1;
    end
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      round_start <= 1'b0;
      count_framing <= 1'b0;
    end else begin
      round_start <= beat_valid && beat_first;
      count_framing <= beat_valid && (beat_last != (beat_index == 4'd15));
    end
  end

  // Heralds are not taken while the round may change under them, which
  // covers a first beat that may move now, one in the port register and
  // the round change of the cycle before.
  assign round_changing = (beat_valid && beat_first) || round_start || (det_ready && (port_beat == 4'd0));

  // Erasure row of the next round
  assign round_clear = beat_valid && beat_first;
  assign round_clear_row = cur_round[5:0] + 6'd2;

  // Ring word
  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= beat_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    if (beat_valid) begin
      word_tile <= beat_index[3:1];
      word_kind <= beat_index[0];
      word_row <= beat_first ? round_next[5:0] : cur_round[5:0];
      word_data <= beat_data;
    end
  end

  // Wake of the owning tile
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      det_wake[t] = (moving && (port_beat[3:1] == 3'(t)))
                 || (beat_valid && (beat_index[3:1] == 3'(t)))
                 || (word_valid && (word_tile == 3'(t)));
    end
  end

  assign busy = beat_valid || word_valid;

endmodule
