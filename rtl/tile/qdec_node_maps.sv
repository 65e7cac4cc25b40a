// Touched, active and mirror maps of the tile's nodes, with a scanner over the touched map.
// The scanner copies one 32-node group a cycle into a word register and hands out its set bits
// from the lowest, one every second cycle. For the rebuild it makes one lap without changing the
// map. During peeling the touched map holds the nodes still to visit, so the scanner takes each
// group out of the map as it loads it, and laps until a whole lap finds nothing and no node event
// has come in since.
module qdec_node_maps (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // map updates
  input  logic bulk_valid,
  input  logic [7:0] bulk_address,
  input  logic [3:0] bulk_defects,
  input  logic touch_valid,
  input  logic [9:0] touch_node,
  input  logic active_write,
  input  logic [9:0] active_node,
  input  logic active_value,
  input  logic mirror_valid,
  input  logic [2:0] mirror_layer,
  input  logic [31:0] mirror_data,
  output logic [1023:0] active_map,
  output logic [255:0] mirror_map,

  // scanner
  input  logic scan_start,
  input  logic scan_take_mode,
  input  logic scan_next,
  output logic scan_valid,
  output logic [9:0] scan_node,
  output logic scan_done,

  // seam rows
  input  logic seam_start,
  output logic seam_busy,
  output logic seam_valid,
  output logic [2:0] seam_layer,
  output logic [31:0] seam_data
);

  logic [1023:0] touched_map;
  logic [1023:0] touch_set;
  logic [1023:0] bulk_set;
  logic [1023:0] take_clear;
  logic [1023:0] active_select;

  logic scan_running;
  logic take_mode;
  logic [4:0] scan_group;
  logic [5:0] groups_loaded;
  logic [5:0] quiet_groups;
  logic [31:0] scan_word;
  logic [4:0] word_group;
  logic [4:0] candidate_bit;
  logic [4:0] candidate_group;
  logic candidate_valid;
  logic word_empty;
  logic lap_finished;
  logic load_word;
  logic [31:0] group_word;

  logic [3:0] seam_count;
  logic [2:0] seam_next_layer;

  function automatic logic [4:0] lowest_bit(input logic [31:0] bits);
    logic [2:0] byte_any;
    logic [1:0] byte_index;
    logic [7:0] byte_bits;
    logic [2:0] bit_index;
    for (int b = 0; b < 3; b++) begin
      byte_any[b] = |bits[8 * b +: 8];
    end
    byte_index = byte_any[0] ? 2'd0 : byte_any[1] ? 2'd1 : byte_any[2] ? 2'd2 : 2'd3;
    byte_bits = bits[8 * byte_index +: 8];
    bit_index = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (byte_bits[i]) begin
        bit_index = 3'(i);
      end
    end
    lowest_bit = {byte_index, bit_index};
  endfunction

  // Set decoders
  // Each decoder is split into one-hot upper and lower fields so that a bit costs one gate.
  always_comb begin
    logic [31:0] touch_group;
    logic [31:0] touch_member;
    logic [31:0] active_group;
    logic [31:0] active_member;
    logic [7:0] bulk_upper;
    logic [31:0] bulk_lower;
    logic [31:0] take_group;
    for (int g = 0; g < 32; g++) begin
      touch_group[g] = touch_valid && (touch_node[9:5] == 5'(g));
      touch_member[g] = touch_node[4:0] == 5'(g);
      active_group[g] = active_write && (active_node[9:5] == 5'(g));
      active_member[g] = active_node[4:0] == 5'(g);
      bulk_lower[g] = bulk_address[4:0] == 5'(g);
      take_group[g] = load_word && take_mode && (scan_group == 5'(g));
    end
    for (int u = 0; u < 8; u++) begin
      bulk_upper[u] = bulk_valid && (bulk_address[7:5] == 3'(u));
    end
    for (int i = 0; i < 1024; i++) begin
      touch_set[i] = touch_group[i / 32] && touch_member[i % 32];
      active_select[i] = active_group[i / 32] && active_member[i % 32];
      bulk_set[i] = bulk_upper[i / 128] && bulk_lower[(i / 4) % 32] && bulk_defects[i % 4];
      take_clear[i] = take_group[i / 32];
    end
  end

  // Touched map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched_map <= '0;
    end else if (clear) begin
      touched_map <= bulk_set;
    end else begin
      touched_map <= (touched_map & ~take_clear) | touch_set | bulk_set;
    end
  end

  // Active map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_map <= '0;
    end else if (clear) begin
      active_map <= bulk_set;
    end else begin
      active_map <= (active_select & {1024{active_value}}) | (~active_select & active_map) | bulk_set;
    end
  end

  // Mirror map
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mirror_map <= '0;
    end else if (mirror_valid) begin
      mirror_map[32 * mirror_layer +: 32] <= mirror_data;
    end
  end

  // Scanner
  assign word_empty = scan_word == 32'd0;
  assign lap_finished = take_mode ? (quiet_groups == 6'd32) : (groups_loaded == 6'd32);
  assign load_word = scan_running && word_empty && !lap_finished;
  assign group_word = touched_map[32 * scan_group +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_running <= 1'b0;
      take_mode <= 1'b0;
      scan_group <= 5'd0;
      groups_loaded <= 6'd0;
      quiet_groups <= 6'd0;
      scan_word <= 32'd0;
      word_group <= 5'd0;
      candidate_valid <= 1'b0;
    end else if (clear) begin
      scan_running <= 1'b0;
      take_mode <= 1'b0;
      scan_word <= 32'd0;
      candidate_valid <= 1'b0;
    end else if (scan_start) begin
      scan_running <= 1'b1;
      take_mode <= scan_take_mode;
      scan_group <= 5'd0;
      groups_loaded <= 6'd0;
      quiet_groups <= 6'd0;
      scan_word <= 32'd0;
      candidate_valid <= 1'b0;
    end else begin
      if (scan_next) begin
        scan_word[candidate_bit] <= 1'b0;
      end else if (load_word) begin
        scan_word <= group_word;
        word_group <= scan_group;
        scan_group <= scan_group + 5'd1;
        groups_loaded <= groups_loaded + 6'd1;
      end
      if (touch_valid || (load_word && (group_word != 32'd0))) begin
        quiet_groups <= 6'd0;
      end else if (load_word) begin
        quiet_groups <= quiet_groups + 6'd1;
      end
      candidate_valid <= scan_running && !word_empty && !scan_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_bit <= lowest_bit(scan_word);
    candidate_group <= word_group;
  end

  assign scan_valid = candidate_valid;
  assign scan_node = {candidate_group, candidate_bit};
  assign scan_done = scan_running && lap_finished && word_empty && !candidate_valid && !touch_valid;

  // Seam rows
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seam_count <= 4'd0;
      seam_next_layer <= 3'd0;
      seam_valid <= 1'b0;
      seam_layer <= 3'd0;
      seam_data <= 32'd0;
    end else if (seam_start) begin
      seam_count <= 4'd8;
      seam_next_layer <= 3'd0;
      seam_valid <= 1'b0;
    end else if (seam_count != 4'd0) begin
      seam_count <= seam_count - 4'd1;
      seam_next_layer <= seam_next_layer + 3'd1;
      seam_valid <= 1'b1;
      seam_layer <= seam_next_layer;
      seam_data <= active_map[128 * seam_next_layer +: 32];
    end else begin
      seam_valid <= 1'b0;
    end
  end

  assign seam_busy = (seam_count != 4'd0) || seam_valid;

endmodule
