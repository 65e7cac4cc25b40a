// Edge queue of the growth engine. Pushes from the weight unit are packed in lane order and
// rotated onto LANES banks, so that each bank takes at most one entry a cycle and the queue
// never stalls. The passes read entries in place and mark them dropped or picked, and the
// head moves over dropped entries, so the occupancy behind queue_high counts such holes too.
module qdec_edge_queue #(
  parameter int LANES = 8,
  parameter int DEPTH = 24 * LANES,
  parameter int THRESHOLD = 6 * LANES,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // pushes
  input  logic [LANES-1:0] push_valid,
  input  logic [LANES-1:0][14:0] push_id,

  // state
  output logic queue_nonempty,
  output logic queue_high,
  output logic [INDEX_WIDTH-1:0] head,
  output logic [INDEX_WIDTH-1:0] tail,

  // entry access for the passes
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic entry_live,
  output logic entry_picked,
  output logic [11:0] entry_edge,
  input  logic kill_valid,
  input  logic [INDEX_WIDTH-1:0] kill_index,
  input  logic pick_valid,
  input  logic [INDEX_WIDTH-1:0] pick_index,
  input  logic hold_valid,
  input  logic [INDEX_WIDTH-1:0] hold_index
);

  localparam int BANK_WIDTH = $clog2(LANES);
  localparam int ROWS = DEPTH / LANES;
  localparam int ROW_WIDTH = INDEX_WIDTH - BANK_WIDTH;

  logic [11:0] edge_store [DEPTH];
  logic [DEPTH-1:0] live_store;
  logic [DEPTH-1:0] picked_store;

  logic [INDEX_WIDTH-1:0] push_tail;
  logic [INDEX_WIDTH:0] live_count;

  logic [LANES-1:0][BANK_WIDTH:0] rank;
  logic [BANK_WIDTH:0] push_count;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][11:0] lane_edge;
  logic [LANES-1:0][ROW_WIDTH-1:0] lane_row;
  logic [INDEX_WIDTH:0] tail_sum;
  logic [INDEX_WIDTH-1:0] tail_next;
  logic [ROW_WIDTH-1:0] row_after;

  logic [LANES-1:0] bank_valid;
  logic [LANES-1:0][11:0] bank_edge;
  logic [LANES-1:0][ROW_WIDTH-1:0] bank_row;
  logic [BANK_WIDTH:0] bank_count;

  logic [INDEX_WIDTH:0] occupancy;
  logic head_hole;

  // Lane packing
  always_comb begin
    push_count = '0;
    for (int k = 0; k < LANES; k++) begin
      rank[k] = push_count;
      push_count = push_count + {{BANK_WIDTH{1'b0}}, push_valid[k]};
    end
  end

  assign row_after = (push_tail[INDEX_WIDTH-1:BANK_WIDTH] == ROW_WIDTH'(ROWS - 1)) ? '0
                   : push_tail[INDEX_WIDTH-1:BANK_WIDTH] + 1'b1;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [BANK_WIDTH-1:0] slot;
      slot = BANK_WIDTH'(b) - push_tail[BANK_WIDTH-1:0];
      lane_valid[b] = {1'b0, slot} < push_count;
      lane_edge[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (push_valid[k] && (rank[k][BANK_WIDTH-1:0] == slot)) begin
          lane_edge[b] = lane_edge[b] | {push_id[k][14:12], push_id[k][11:6], push_id[k][2:0]};
        end
      end
      lane_row[b] = (BANK_WIDTH'(b) >= push_tail[BANK_WIDTH-1:0]) ? push_tail[INDEX_WIDTH-1:BANK_WIDTH] : row_after;
    end
  end

  assign tail_sum = {1'b0, push_tail} + {{(INDEX_WIDTH - BANK_WIDTH){1'b0}}, push_count};
  assign tail_next = (tail_sum >= (INDEX_WIDTH + 1)'(DEPTH)) ? INDEX_WIDTH'(tail_sum - (INDEX_WIDTH + 1)'(DEPTH))
                   : tail_sum[INDEX_WIDTH-1:0];

  // Bank stage
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_tail <= '0;
      tail <= '0;
      bank_valid <= '0;
      bank_count <= '0;
    end else begin
      push_tail <= tail_next;
      tail <= push_tail;
      bank_valid <= lane_valid;
      bank_count <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    bank_edge <= lane_edge;
    bank_row <= lane_row;
  end

  // Entry write
  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_valid[b] && (bank_row[b] == ROW_WIDTH'(r))) begin
          edge_store[r * LANES + b] <= bank_edge[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_store <= '0;
      picked_store <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (bank_valid[b] && (bank_row[b] == ROW_WIDTH'(r))) begin
            live_store[r * LANES + b] <= 1'b1;
            picked_store[r * LANES + b] <= 1'b0;
          end
        end
      end
      if (kill_valid) begin
        live_store[kill_index] <= 1'b0;
      end
      if (pick_valid) begin
        picked_store[pick_index] <= 1'b1;
      end
    end
  end

  // Live count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      live_count <= '0;
    end else begin
      live_count <= live_count + {{(INDEX_WIDTH - BANK_WIDTH){1'b0}}, bank_count} - {{INDEX_WIDTH{1'b0}}, kill_valid};
    end
  end

  assign queue_nonempty = live_count != '0;

  // Head over holes
  // A running pass still reads the entries from its cursor on, so the head stops there and
  // those entries cannot be pushed over.
  assign head_hole = (head != tail) && !live_store[head] && !(hold_valid && (head == hold_index));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
    end else if ((live_count == '0) && !hold_valid) begin
      head <= tail;
    end else if (head_hole) begin
      head <= (head == INDEX_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
    end
  end

  // Threshold
  assign occupancy = (push_tail >= head) ? {1'b0, push_tail} - {1'b0, head}
                   : {1'b0, push_tail} + (INDEX_WIDTH + 1)'(DEPTH) - {1'b0, head};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_high <= 1'b0;
    end else begin
      queue_high <= occupancy > (INDEX_WIDTH + 1)'(THRESHOLD);
    end
  end

  // Entry read
  always_ff @(posedge clk) begin
    entry_live <= live_store[read_index];
    entry_picked <= picked_store[read_index];
    entry_edge <= edge_store[read_index];
  end

endmodule
