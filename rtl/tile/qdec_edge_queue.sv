// Edge queue of the growth engine. The weight unit pushes the taken edges of one stream step
// in a cycle, so we keep one record per step that took an edge: the step (layer and word) and
// a live bit per lane. The passes read records in place and clear live bits while the stream
// may still push, and the head moves over records without a live bit. The threshold counts
// records, because the stream adds at most one record a cycle.
module qdec_edge_queue #(
  parameter int LANES = 8,
  parameter int DEPTH = 64,
  parameter int THRESHOLD = 48,
  parameter int INDEX_WIDTH = $clog2(DEPTH),
  parameter int LANE_WIDTH = $clog2(LANES)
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

  // record access for the passes
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [8:0] entry_step,
  output logic [LANES-1:0] entry_live,
  input  logic retire_valid,
  input  logic [INDEX_WIDTH-1:0] retire_index,
  input  logic [LANE_WIDTH-1:0] retire_lane,
  input  logic hold_valid,
  input  logic [INDEX_WIDTH-1:0] hold_index
);

  logic [8:0] step_store [DEPTH];
  logic [DEPTH-1:0][LANES-1:0] live_store;

  logic record_valid;
  logic [8:0] record_step;
  logic [LANES-1:0] record_mask;
  logic [LANE_WIDTH:0] record_count;

  logic [8:0] push_step;
  logic [LANE_WIDTH:0] push_count;
  logic [9:0] live_count;
  logic [INDEX_WIDTH-1:0] occupancy;
  logic head_hole;

  // Push record
  // Every lane of one push carries the same step, so an OR over the valid lanes gives it.
  always_comb begin
    push_step = '0;
    push_count = '0;
    for (int k = 0; k < LANES; k++) begin
      if (push_valid[k]) begin
        push_step = push_step | push_id[k][14:6];
      end
      push_count = push_count + {{LANE_WIDTH{1'b0}}, push_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= push_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    record_step <= push_step;
    record_mask <= push_valid;
    record_count <= push_count;
  end

  // Record write
  always_ff @(posedge clk) begin
    if (record_valid) begin
      step_store[tail] <= record_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_store <= '0;
    end else begin
      if (record_valid) begin
        live_store[tail] <= record_mask;
      end
      if (retire_valid) begin
        live_store[retire_index][retire_lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail <= '0;
    end else if (record_valid) begin
      tail <= (tail == INDEX_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
    end
  end

  // Live edges
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      live_count <= '0;
    end else begin
      live_count <= live_count + (record_valid ? 10'(record_count) : 10'd0) - {9'd0, retire_valid};
    end
  end

  assign queue_nonempty = live_count != '0;

  // Head over empty records
  // A running pass still reads the records from its cursor on, so the head stops there.
  assign head_hole = (head != tail) && (live_store[head] == '0) && !(hold_valid && (head == hold_index));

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
  assign occupancy = (tail >= head) ? tail - head : INDEX_WIDTH'(DEPTH) - head + tail;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_high <= 1'b0;
    end else begin
      queue_high <= occupancy > INDEX_WIDTH'(THRESHOLD);
    end
  end

  // Record read
  always_ff @(posedge clk) begin
    entry_step <= step_store[read_index];
    entry_live <= live_store[read_index];
  end

endmodule
