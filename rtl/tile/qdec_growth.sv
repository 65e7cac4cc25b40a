// Growth engine: the offer, pick and join passes over the edge queue and the rebuild of the
// active map. Each pass walks the queue entries present when it starts, and for each edge finds
// the roots of both ends one node operation at a time, locally or through the crossbar. A find
// that went more than one hop compresses its start node onto the root. A failed offer, link or
// add means that the target was linked meanwhile, so we find again from the parent it returned
// and retry.
module qdec_growth
  import qdec_pkg::*;
#(
  parameter int DEPTH = 192,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [4:0] distance,
  input  logic [3:0] layers,

  // control
  input  logic start,
  input  logic [3:0] command,
  output logic busy,
  output logic [9:0] odd_count,

  // edge queue
  input  logic queue_nonempty,
  input  logic [INDEX_WIDTH-1:0] queue_head,
  input  logic [INDEX_WIDTH-1:0] queue_tail,
  output logic [INDEX_WIDTH-1:0] read_index,
  input  logic entry_live,
  input  logic entry_picked,
  input  logic [11:0] entry_edge,
  output logic pass_running,
  output logic kill_valid,
  output logic pick_valid,

  // maps
  output logic scan_start,
  output logic scan_next,
  input  logic scan_valid,
  input  logic [9:0] scan_node,
  input  logic scan_done,
  output logic active_write,
  output logic [9:0] active_node,
  output logic active_value,
  output logic seam_start,
  input  logic seam_busy,

  // node operations
  output logic op_valid,
  output logic [3:0] op_code,
  output logic [12:0] op_node,
  output logic [15:0] op_arg,
  input  logic op_ready,
  input  logic response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [3:0] {
    IDLE,
    ENTRY_READ,
    ENTRY_CHECK,
    ENDS,
    FIND_ISSUE,
    FIND_WAIT,
    COMPRESS_ISSUE,
    COMPRESS_WAIT,
    FOUND,
    DECIDE,
    OP_ISSUE,
    OP_WAIT,
    SCAN_WAIT,
    SEAM_WAIT
  } state_t;

  typedef enum logic [3:0] {
    STEP_FIND_A,
    STEP_FIND_B,
    STEP_OFFER_A,
    STEP_OFFER_B,
    STEP_LINK,
    STEP_ADD,
    STEP_MARK_A,
    STEP_MARK_B,
    STEP_REBUILD
  } step_t;

  typedef enum logic [1:0] {
    PASS_OFFER,
    PASS_PICK,
    PASS_JOIN,
    PASS_REBUILD
  } pass_t;

  state_t state;
  step_t step;
  pass_t pass;

  logic [INDEX_WIDTH-1:0] cursor;
  logic [INDEX_WIDTH-1:0] pass_end;
  logic [11:0] edge_short;
  logic [14:0] edge_full;
  edge_ends_t ends;
  logic [12:0] end_a;
  logic [12:0] end_b;
  logic [2:0] dir_a;
  logic [2:0] dir_b;

  logic [12:0] find_start;
  logic [12:0] find_node;
  logic [1:0] find_hops;
  logic [12:0] found_root;
  logic [31:0] found_record;

  logic [12:0] root_a;
  logic [12:0] root_b;
  logic [15:0] candidate_a;
  logic [15:0] candidate_b;
  logic link_high_is_a;
  logic [12:0] target;
  logic [15:0] argument;
  logic [3:0] operation;

  logic [9:0] rebuild_node;
  logic found_odd;
  logic boundary_found;

  function automatic logic is_boundary(input logic [11:0] node_upper);
    is_boundary = node_upper == 12'd0;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign edge_full = {edge_short[11:9], edge_short[8:3], tile_id, edge_short[2:0]};
  assign ends = edge_ends(tile_id, edge_short[11:9], edge_short[8:0], distance, layers);
  assign found_odd = found_record[REC_ODD] && !is_boundary(found_root[12:1]);

  // A boundary node has the lowest ID of its graph and so stays a root, and only the pick
  // pass needs its record.
  assign boundary_found = is_boundary(find_node[12:1]) && (pass != PASS_PICK);

  assign read_index = cursor;
  assign busy = state != IDLE;
  assign pass_running = (state != IDLE) && (pass != PASS_REBUILD);

  // Node operation request
  assign op_valid = ((state == FIND_ISSUE) && !boundary_found) || (state == COMPRESS_ISSUE) || (state == OP_ISSUE);

  always_comb begin
    op_code = OP_READ;
    op_node = find_node;
    op_arg = 16'd0;
    if (state == COMPRESS_ISSUE) begin
      op_code = OP_COMPRESS;
      op_node = find_start;
      op_arg = {3'b000, found_root};
    end else if (state == OP_ISSUE) begin
      op_code = operation;
      op_node = target;
      op_arg = argument;
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      odd_count <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (command == SEQ_REBUILD) begin
              pass <= PASS_REBUILD;
              odd_count <= 10'd0;
              state <= SCAN_WAIT;
            end else if ((command == SEQ_OFFER) || (command == SEQ_PICK) || (command == SEQ_JOIN)) begin
              pass <= (command == SEQ_OFFER) ? PASS_OFFER : (command == SEQ_PICK) ? PASS_PICK : PASS_JOIN;
              cursor <= queue_head;
              pass_end <= queue_tail;
              state <= ENTRY_READ;
            end
          end
        end

        // Queue walk
        ENTRY_READ: begin
          if ((cursor == pass_end) || !queue_nonempty) begin
            state <= IDLE;
          end else begin
            state <= ENTRY_CHECK;
          end
        end

        ENTRY_CHECK: begin
          if (entry_live && ((pass != PASS_JOIN) || entry_picked)) begin
            edge_short <= entry_edge;
            state <= ENDS;
          end else begin
            cursor <= next_index(cursor);
            state <= ENTRY_READ;
          end
        end

        ENDS: begin
          end_a <= ends.end_a;
          end_b <= ends.end_b;
          dir_a <= ends.dir_a;
          dir_b <= ends.dir_b;
          find_start <= ends.end_a;
          find_node <= ends.end_a;
          find_hops <= 2'd0;
          step <= STEP_FIND_A;
          state <= FIND_ISSUE;
        end

        // Find
        FIND_ISSUE: begin
          if (boundary_found) begin
            found_root <= find_node;
            found_record <= 32'd0;
            state <= (find_hops == 2'd2) ? COMPRESS_ISSUE : FOUND;
          end else if (op_ready) begin
            state <= FIND_WAIT;
          end
        end

        FIND_WAIT: begin
          if (response_valid) begin
            if (response_data[REC_ROOT]) begin
              found_root <= find_node;
              found_record <= response_data;
              state <= (find_hops == 2'd2) ? COMPRESS_ISSUE : FOUND;
            end else begin
              find_node <= response_data[12:0];
              if (find_hops != 2'd2) begin
                find_hops <= find_hops + 2'd1;
              end
              state <= FIND_ISSUE;
            end
          end
        end

        COMPRESS_ISSUE: begin
          if (op_ready) begin
            state <= COMPRESS_WAIT;
          end
        end

        COMPRESS_WAIT: begin
          if (response_valid) begin
            state <= FOUND;
          end
        end

        FOUND: begin
          case (step)
            STEP_FIND_A: begin
              root_a <= found_root;
              candidate_a <= found_record[15:0];
              find_start <= end_b;
              find_node <= end_b;
              find_hops <= 2'd0;
              step <= STEP_FIND_B;
              state <= FIND_ISSUE;
            end
            STEP_FIND_B: begin
              root_b <= found_root;
              candidate_b <= found_record[15:0];
              state <= DECIDE;
            end
            STEP_LINK: begin
              if (link_high_is_a) begin
                root_a <= found_root;
              end else begin
                root_b <= found_root;
              end
              state <= DECIDE;
            end
            STEP_REBUILD: begin
              if (found_odd && (found_root == {tile_id, rebuild_node})) begin
                odd_count <= odd_count + 10'd1;
              end
              state <= SCAN_WAIT;
            end
            default: begin
              target <= found_root;
              state <= OP_ISSUE;
            end
          endcase
        end

        // Pass decisions
        DECIDE: begin
          case (pass)
            PASS_OFFER: begin
              if (root_a == root_b) begin
                cursor <= next_index(cursor);
                state <= ENTRY_READ;
              end else begin
                step <= STEP_OFFER_A;
                operation <= OP_OFFER;
                target <= root_a;
                argument <= {1'b0, edge_full};
                state <= OP_ISSUE;
              end
            end
            PASS_PICK: begin
              cursor <= next_index(cursor);
              state <= ENTRY_READ;
            end
            default: begin
              if (root_a == root_b) begin
                cursor <= next_index(cursor);
                state <= ENTRY_READ;
              end else begin
                step <= STEP_LINK;
                operation <= OP_LINK;
                link_high_is_a <= root_a > root_b;
                target <= (root_a > root_b) ? root_a : root_b;
                argument <= {3'b000, (root_a > root_b) ? root_b : root_a};
                state <= OP_ISSUE;
              end
            end
          endcase
        end

        // Operation at a root or an end
        OP_ISSUE: begin
          if (op_ready) begin
            state <= OP_WAIT;
          end
        end

        OP_WAIT: begin
          if (response_valid) begin
            if (!response_data[RSP_OK]) begin
              find_start <= response_data[12:0];
              find_node <= response_data[12:0];
              find_hops <= 2'd0;
              state <= FIND_ISSUE;
            end else begin
              case (step)
                STEP_OFFER_A: begin
                  step <= STEP_OFFER_B;
                  target <= root_b;
                  state <= OP_ISSUE;
                end
                STEP_LINK: begin
                  step <= STEP_ADD;
                  operation <= OP_ADD;
                  target <= argument[12:0];
                  argument <= {15'd0, response_data[REC_ODD]};
                  state <= OP_ISSUE;
                end
                STEP_ADD: begin
                  if (!is_boundary(end_a[12:1])) begin
                    step <= STEP_MARK_A;
                    operation <= OP_MARK;
                    target <= end_a;
                    argument <= {13'd0, dir_a};
                    state <= OP_ISSUE;
                  end else begin
                    step <= STEP_MARK_B;
                    operation <= OP_MARK;
                    target <= end_b;
                    argument <= {13'd0, dir_b};
                    state <= OP_ISSUE;
                  end
                end
                STEP_MARK_A: begin
                  if (!is_boundary(end_b[12:1])) begin
                    step <= STEP_MARK_B;
                    target <= end_b;
                    argument <= {13'd0, dir_b};
                    state <= OP_ISSUE;
                  end else begin
                    cursor <= next_index(cursor);
                    state <= ENTRY_READ;
                  end
                end
                default: begin
                  cursor <= next_index(cursor);
                  state <= ENTRY_READ;
                end
              endcase
            end
          end
        end

        // Rebuild
        SCAN_WAIT: begin
          if (scan_valid) begin
            rebuild_node <= scan_node;
            find_start <= {tile_id, scan_node};
            find_node <= {tile_id, scan_node};
            find_hops <= 2'd0;
            step <= STEP_REBUILD;
            state <= FIND_ISSUE;
          end else if (scan_done) begin
            state <= SEAM_WAIT;
          end
        end

        SEAM_WAIT: begin
          if (!seam_busy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Queue status updates
  assign kill_valid = ((state == DECIDE) && (pass != PASS_PICK) && (root_a == root_b))
                    || ((state == OP_WAIT) && response_valid && response_data[RSP_OK]
                        && (((step == STEP_MARK_A) && is_boundary(end_b[12:1])) || (step == STEP_MARK_B)));
  assign pick_valid = (state == DECIDE) && (pass == PASS_PICK)
                    && ((candidate_a == {1'b1, edge_full}) || (candidate_b == {1'b1, edge_full}));

  // Map updates
  assign scan_start = (state == IDLE) && start && (command == SEQ_REBUILD);
  assign scan_next = (state == SCAN_WAIT) && scan_valid;
  assign active_write = (state == FOUND) && (step == STEP_REBUILD);
  assign active_node = rebuild_node;
  assign active_value = found_odd;
  assign seam_start = (state == SCAN_WAIT) && !scan_valid && scan_done;

endmodule
