// Weight unit of a tile. A sweep streams 384 steps, one weight word of eight edges each,
// through a fixed pipeline (issue, table read, class and active ends, take, push), so every
// tile pushes the same step in the same cycle whatever its data. Erased or leaked qubits
// zero their spatial edges, and the active filter reads per-layer copies of the active and
// mirror maps that are loaded when the first step of a layer leaves the table read.
module qdec_weight
  import qdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [4:0] distance,
  input  logic [3:0] layers,
  input  logic [5:0] first_row,
  input  logic page,

  input  logic sweep_start,
  input  logic [3:0] sweep_class,
  input  logic sweep_class_zero,
  input  logic stop,
  input  logic resume,

  output logic erasure_reserve,
  output logic erasure_read,
  output logic [5:0] erasure_read_row,
  input  logic [255:0] erasure_read_data,

  input  logic [1023:0] active_map,
  input  logic [255:0] mirror_map,

  output logic [LANES-1:0] push_valid,
  output logic [LANES-1:0][14:0] push_id,

  output logic [8:0] classes,
  output logic ended,

  input  logic cfg_start,
  input  logic cfg_write,
  input  logic [6:0] cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic cfg_done,
  output logic [63:0] cfg_read_data
);

  // Step sequence
  logic running;
  logic sweep_open;
  logic finished;
  logic [2:0] step_layer;
  logic [5:0] step_word;
  logic step_last;
  logic running_next;
  logic [2:0] step_layer_next;
  logic [5:0] step_word_next;
  logic [3:0] class_limit;
  logic class_zero_sweep;

  assign step_last = (step_layer == 3'd7) && (step_word == 6'd47);

  always_comb begin
    running_next = running;
    step_layer_next = step_layer;
    step_word_next = step_word;
    if (running) begin
      if (step_word == 6'd47) begin
        step_layer_next = step_layer + 3'd1;
        step_word_next = 6'd0;
      end else begin
        step_word_next = step_word + 6'd1;
      end
      if (step_last || stop) begin
        running_next = 1'b0;
      end
    end else if (resume && sweep_open) begin
      running_next = 1'b1;
    end
    if (sweep_start) begin
      running_next = 1'b1;
      step_layer_next = 3'd0;
      step_word_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      sweep_open <= 1'b0;
      finished <= 1'b0;
      step_layer <= 3'd0;
      step_word <= 6'd0;
    end else begin
      running <= running_next;
      step_layer <= step_layer_next;
      step_word <= step_word_next;
      if (sweep_start) begin
        sweep_open <= 1'b1;
        finished <= 1'b0;
      end else if (running && step_last) begin
        sweep_open <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_limit <= 4'd0;
      class_zero_sweep <= 1'b0;
    end else if (sweep_start) begin
      class_limit <= sweep_class;
      class_zero_sweep <= sweep_class_zero;
    end
  end

  // The window may start a herald only if its write-back misses the next row read
  assign erasure_reserve = running_next && (step_word_next == 6'd0);
  assign erasure_read = running && (step_word == 6'd0);
  assign erasure_read_row = first_row + {3'd0, step_layer};

  // Edge-weight table
  logic cfg_pending;
  logic cfg_grant;
  logic [63:0] table_read_data;

  assign cfg_grant = cfg_pending && !running;

  qdec_sram_128x64 u_table (
    .clk(clk),
    .enable(running || cfg_grant),
    .write(cfg_grant && cfg_write),
    .address(running ? {page, step_word} : cfg_address),
    .write_data(cfg_write_data),
    .read_data(table_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_pending <= cfg_start || (cfg_pending && running);
      cfg_done <= cfg_grant;
    end
  end

  assign cfg_read_data = cfg_write ? 64'd0 : table_read_data;

  // Stage 1: table and row data, edge ends
  logic stage1_valid;
  logic [2:0] stage1_layer;
  logic [5:0] stage1_word;
  logic layer_start;
  logic [LANES-1:0] masked1;
  logic [LANES-1:0] boundary_a1;
  logic [LANES-1:0] boundary_b1;
  logic [LANES-1:0] shift_a1;
  logic [LANES-1:0] shift_b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    stage1_layer <= step_layer;
    stage1_word <= step_word;
  end

  assign layer_start = stage1_valid && (stage1_word == 6'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ends
    // verilator lint_off UNUSEDSIGNAL
    edge_ends_t ends;
    // verilator lint_on UNUSEDSIGNAL
    assign ends = edge_ends(tile_id, stage1_layer, {stage1_word, 3'(lane)}, distance, layers);
    assign masked1[lane] = ends.masked;
    assign boundary_a1[lane] = ends.end_a[12:1] == 12'd0;
    assign boundary_b1[lane] = ends.end_b[12:1] == 12'd0;
    assign shift_a1[lane] = ends.dir_a == 3'd2;
    assign shift_b1[lane] = ends.dir_b == 3'd0;
  end

  // Layer state: erasure flags and map copies
  logic [127:0] row_lost;
  logic [127:0] lost_qubits;
  logic [127:0] layer_current;
  logic [127:0] layer_following;
  logic [31:0] mirror_current;
  logic [2:0] map_select;

  always_comb begin
    for (int q = 0; q < 128; q++) begin
      row_lost[q] = erasure_read_data[2*q] || erasure_read_data[2*q+1];
    end
  end

  assign map_select = sweep_start ? 3'd0 : stage1_layer + 3'd1;

  always_ff @(posedge clk) begin
    if (layer_start) begin
      lost_qubits <= row_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start || layer_start) begin
      layer_following <= active_map[{map_select, 7'd0} +: 128];
    end
    if (layer_start) begin
      layer_current <= layer_following;
      mirror_current <= mirror_map[{stage1_layer, 5'd0} +: 32];
    end
  end

  // Near ends and lost qubits of the step
  // The near ends of the eight edges of a step lie in nine neighbouring slots: group
  // word[3:0] of the layer for end a, and for end b the row below (the mirror for the
  // tile's last row) or the same group of the next layer for time-like edges. The first
  // step of a layer is group 0 and takes its bits from the row and map copy being loaded.
  logic spatial1;
  logic [3:0] group1;
  logic [3:0] row_below;
  logic [135:0] current_padded;
  logic [135:0] following_padded;
  logic [39:0] mirror_padded;
  logic [8:0] near_a1;
  logic [8:0] near_b1;
  logic [LANES-1:0] lost1;

  assign spatial1 = !stage1_word[5];
  assign group1 = stage1_word[3:0];
  assign row_below = group1 + 4'd4;
  assign current_padded = {8'd0, layer_current};
  assign following_padded = {8'd0, layer_following};
  assign mirror_padded = {8'd0, mirror_current};

  always_comb begin
    if (layer_start) begin
      near_a1 = layer_following[8:0];
      near_b1 = layer_following[40:32];
      lost1 = row_lost[LANES-1:0];
    end else begin
      near_a1 = current_padded[{1'b0, group1, 3'd0} +: 9];
      if (!spatial1) begin
        near_b1 = following_padded[{1'b0, group1, 3'd0} +: 9];
      end else if (group1[3:2] == 2'd3) begin
        near_b1 = mirror_padded[{1'b0, group1[1:0], 3'd0} +: 9];
      end else begin
        near_b1 = current_padded[{1'b0, row_below, 3'd0} +: 9];
      end
      lost1 = spatial1 ? lost_qubits[{group1, 3'd0} +: LANES] : '0;
    end
  end

  // Stage 2: effective weight, class and active ends
  logic stage2_valid;
  logic [2:0] stage2_layer;
  logic [5:0] stage2_word;
  logic [63:0] weights2;
  logic [LANES-1:0] masked2;
  logic [LANES-1:0] boundary_a2;
  logic [LANES-1:0] boundary_b2;
  logic [LANES-1:0] shift_a2;
  logic [LANES-1:0] shift_b2;
  logic [8:0] near_a2;
  logic [8:0] near_b2;
  logic [LANES-1:0] lost2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_layer <= stage1_layer;
    stage2_word <= stage1_word;
    weights2 <= table_read_data;
    masked2 <= masked1;
    boundary_a2 <= boundary_a1;
    boundary_b2 <= boundary_b1;
    shift_a2 <= shift_a1;
    shift_b2 <= shift_b1;
    near_a2 <= near_a1;
    near_b2 <= near_b1;
    lost2 <= lost1;
  end

  logic [LANES-1:0][3:0] class2;
  logic [LANES-1:0] active2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_class
    logic [7:0] weight;
    logic free;
    logic active_a;
    logic active_b;
    assign weight = weights2[8*lane +: 8];
    assign free = lost2[lane] || (weight == 8'd0);
    assign class2[lane] = free ? 4'd0 : {1'b0, weight[7:5]} + 4'd1;
    assign active_a = !boundary_a2[lane] && (shift_a2[lane] ? near_a2[lane+1] : near_a2[lane]);
    assign active_b = !boundary_b2[lane] && (shift_b2[lane] ? near_b2[lane+1] : near_b2[lane]);
    assign active2[lane] = active_a || active_b;
  end

  logic stage3_valid;
  logic [2:0] stage3_layer;
  logic [5:0] stage3_word;
  logic [LANES-1:0][3:0] class3;
  logic [LANES-1:0] active3;
  logic [LANES-1:0] masked3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_layer <= stage2_layer;
    stage3_word <= stage2_word;
    class3 <= class2;
    active3 <= active2;
    masked3 <= masked2;
  end

  // Stage 3: take and class mask
  logic [LANES-1:0] take;
  logic [8:0] step_classes;

  always_comb begin
    step_classes = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (class_zero_sweep) begin
        take[lane] = !masked3[lane] && (class3[lane] == 4'd0);
      end else begin
        take[lane] = !masked3[lane] && (class3[lane] <= class_limit) && active3[lane];
      end
      if (!masked3[lane]) begin
        step_classes[class3[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classes <= 9'd0;
    end else if (sweep_start && sweep_class_zero) begin
      classes <= 9'd0;
    end else if (stage3_valid && class_zero_sweep) begin
      classes <= classes | step_classes;
    end
  end

  // Stage 4: pushes
  logic stage4_valid;
  logic [2:0] push_layer;
  logic [5:0] push_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      push_valid <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      push_valid <= stage3_valid ? take : '0;
    end
  end

  always_ff @(posedge clk) begin
    push_layer <= stage3_layer;
    push_word <= stage3_word;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_push
    assign push_id[lane] = edge_id(tile_id, push_layer, {push_word, 3'(lane)});
  end

  // Busy covers two cycles after the last push so that the queue shows it in the status
  logic [1:0] settle;
  logic stream_complete;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      stream_complete <= 1'b0;
    end else begin
      settle <= {settle[0], stage4_valid};
      stream_complete <= finished && !sweep_start && !busy;
    end
  end

  // A new sweep clears the status in its own cycle, so a stale end is never seen after it
  assign ended = stream_complete && !sweep_start;

  assign busy = running || stage1_valid || stage2_valid || stage3_valid || stage4_valid || (settle != 2'd0);

endmodule
