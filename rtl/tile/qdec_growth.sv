// Growth engine: the offer and join passes over the edge queue and the rebuild of the active
// map. An offer pass walks the queue records present when it starts, and the join after it walks
// the same records, while the stream may push more behind them. Each edge, or in the rebuild each
// touched node, goes to one of several slots. A slot finds the roots of both ends and does the
// pass's work on them, one node operation at a time, so the slots together keep the node port and
// the crossbar client busy. The join links an edge only when a root it found holds the edge as
// its candidate. A failed link or add means that the target was linked meanwhile, so the slot
// finds again from the parent it returned and retries.
module qdec_growth
  import qdec_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter int TAG_WIDTH = 2,
  parameter int DEPTH = 64,
  parameter int INDEX_WIDTH = $clog2(DEPTH),
  parameter int CACHE = 4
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
  output logic edges_left,
  output logic [9:0] odd_count,

  // edge queue
  input  logic queue_nonempty,
  input  logic [INDEX_WIDTH-1:0] queue_head,
  input  logic [INDEX_WIDTH-1:0] queue_tail,
  output logic [INDEX_WIDTH-1:0] read_index,
  input  logic [8:0] entry_step,
  input  logic [7:0] entry_live,
  output logic pass_running,
  output logic retire_valid,
  output logic [INDEX_WIDTH-1:0] retire_index,
  output logic [2:0] retire_lane,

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

  // local operations
  output logic local_valid,
  output logic [2:0] local_op,
  output logic [9:0] local_node,
  output logic [15:0] local_arg,
  output logic [TAG_WIDTH-1:0] local_tag,
  output logic local_want,
  input  logic local_ready,
  input  logic local_response_valid,
  input  logic [TAG_WIDTH-1:0] local_response_tag,
  input  logic [31:0] local_response_data,

  // remote operations
  output logic remote_valid,
  output logic [2:0] remote_op,
  output logic [12:0] remote_node,
  output logic [15:0] remote_arg,
  output logic [TAG_WIDTH-1:0] remote_tag,
  output logic remote_want,
  input  logic remote_ready,
  input  logic remote_response_valid,
  input  logic [TAG_WIDTH-1:0] remote_response_tag,
  input  logic [31:0] remote_response_data
);

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_LOAD,
    CONTROL_FETCH,
    CONTROL_LANES,
    CONTROL_DRAIN,
    CONTROL_SCAN,
    CONTROL_SEAM
  } control_t;

  typedef enum logic [1:0] {
    PASS_OFFER,
    PASS_JOIN,
    PASS_REBUILD
  } pass_t;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FIND,
    SLOT_FIND_WAIT,
    SLOT_COMPRESS,
    SLOT_FOUND,
    SLOT_OP,
    SLOT_OP_WAIT,
    SLOT_RETIRE
  } slot_state_t;

  typedef enum logic [3:0] {
    STEP_FIND_A,
    STEP_FIND_B,
    STEP_REFIND,
    STEP_ADD_REFIND,
    STEP_OFFER_A,
    STEP_OFFER_B,
    STEP_LINK,
    STEP_ADD,
    STEP_MARK_A,
    STEP_MARK_B,
    STEP_REBUILD
  } step_t;

  control_t control;
  pass_t pass;

  // Queue walk
  logic [INDEX_WIDTH-1:0] cursor;
  logic [INDEX_WIDTH-1:0] pass_end;
  logic [INDEX_WIDTH-1:0] offer_end;
  logic [8:0] record_step;
  logic [7:0] record_mask;
  logic [2:0] record_lane;

  logic dispatch_valid;
  logic [11:0] dispatch_edge;
  logic [INDEX_WIDTH-1:0] dispatch_index;
  logic dispatch_ready;

  edge_ends_t ends;
  logic ends_valid;
  logic [11:0] ends_edge;
  logic [INDEX_WIDTH-1:0] ends_index;
  logic [12:0] ends_a;
  logic [12:0] ends_b;
  logic [2:0] ends_dir_a;
  logic [2:0] ends_dir_b;
  logic ends_ready;

  // Slots
  slot_state_t [SLOTS-1:0] state;
  step_t [SLOTS-1:0] step;
  logic [SLOTS-1:0][11:0] slot_edge;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] slot_index;
  logic [SLOTS-1:0][12:0] end_a;
  logic [SLOTS-1:0][12:0] end_b;
  logic [SLOTS-1:0][2:0] dir_a;
  logic [SLOTS-1:0][2:0] dir_b;
  logic [SLOTS-1:0][12:0] find_start;
  logic [SLOTS-1:0][12:0] find_node;
  logic [SLOTS-1:0][1:0] find_hops;
  logic [SLOTS-1:0][12:0] root_a;
  logic [SLOTS-1:0][12:0] root_b;
  logic [SLOTS-1:0] matched;
  logic [SLOTS-1:0] high_is_a;
  logic [SLOTS-1:0] parity;
  logic [SLOTS-1:0] root_odd;

  logic [SLOTS-1:0][2:0] slot_op;
  logic [SLOTS-1:0][12:0] slot_node;
  logic [SLOTS-1:0][15:0] slot_arg;
  logic [SLOTS-1:0] slot_want;
  logic [SLOTS-1:0] slot_request;
  logic [SLOTS-1:0] wants_local;
  logic [SLOTS-1:0] wants_remote;
  logic [SLOTS-1:0] local_grant;
  logic [SLOTS-1:0] remote_grant;
  logic [SLOTS-1:0] retire_grant;
  logic [SLOTS-1:0] take_slot;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0][12:0] destination;
  logic [SLOTS-1:0] cache_hit;
  logic [SLOTS-1:0] cache_hit_odd;
  logic [SLOTS-1:0] parent_hit;
  logic [SLOTS-1:0] parent_hit_odd;
  logic [SLOTS-1:0] response_valid;
  logic [SLOTS-1:0][31:0] response_data;
  logic any_free;
  logic take_edge;
  logic take_node;

  // Root cache
  logic cache_enable;
  logic [CACHE-1:0] cache_valid;
  logic [CACHE-1:0][12:0] cache_node;
  logic [CACHE-1:0] cache_odd;
  logic [$clog2(CACHE)-1:0] cache_next;
  logic cache_insert;
  logic [12:0] cache_insert_node;
  logic [31:0] cache_insert_record;

  function automatic logic is_boundary(input logic [12:0] id);
    is_boundary = id[12:1] == 12'd0;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [2:0] lowest_lane(input logic [7:0] mask);
    lowest_lane = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (mask[k]) begin
        lowest_lane = 3'(k);
      end
    end
  endfunction

  assign read_index = cursor;
  assign busy = control != CONTROL_IDLE;
  assign pass_running = (control != CONTROL_IDLE) && (pass != PASS_REBUILD);
  assign record_lane = lowest_lane(record_mask);

  // Pass control and queue walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      pass <= PASS_OFFER;
      dispatch_valid <= 1'b0;
    end else begin
      if (dispatch_ready) begin
        dispatch_valid <= 1'b0;
      end
      case (control)
        CONTROL_IDLE: begin
          if (start && (command == SEQ_REBUILD)) begin
            pass <= PASS_REBUILD;
            control <= CONTROL_SCAN;
          end else if (start && (command == SEQ_OFFER)) begin
            pass <= PASS_OFFER;
            cursor <= queue_head;
            pass_end <= queue_tail;
            offer_end <= queue_tail;
            control <= CONTROL_LOAD;
          end else if (start && (command == SEQ_JOIN)) begin
            pass <= PASS_JOIN;
            cursor <= queue_head;
            pass_end <= offer_end;
            control <= CONTROL_LOAD;
          end
        end

        CONTROL_LOAD: begin
          if ((cursor == pass_end) || !queue_nonempty) begin
            control <= CONTROL_DRAIN;
          end else begin
            control <= CONTROL_FETCH;
          end
        end

        CONTROL_FETCH: begin
          record_step <= entry_step;
          record_mask <= entry_live;
          control <= CONTROL_LANES;
        end

        CONTROL_LANES: begin
          if (record_mask == 8'd0) begin
            cursor <= next_index(cursor);
            control <= CONTROL_LOAD;
          end else if (dispatch_ready) begin
            dispatch_valid <= 1'b1;
            dispatch_edge <= {record_step, record_lane};
            dispatch_index <= cursor;
            record_mask[record_lane] <= 1'b0;
          end
        end

        CONTROL_DRAIN: begin
          if (!dispatch_valid && !ends_valid && (free_slot == '1)) begin
            control <= CONTROL_IDLE;
          end
        end

        CONTROL_SCAN: begin
          if (scan_done && !scan_valid && (free_slot == '1)) begin
            control <= CONTROL_SEAM;
          end
        end

        CONTROL_SEAM: begin
          if (!seam_busy) begin
            control <= CONTROL_IDLE;
          end
        end

        default: begin
          control <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // Edge ends, one stage behind the dispatch
  assign ends = edge_ends(tile_id, dispatch_edge[11:9], dispatch_edge[8:0], distance, layers);
  assign ends_ready = !ends_valid || take_edge;
  assign dispatch_ready = !dispatch_valid || ends_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_valid <= 1'b0;
    end else if (ends_ready) begin
      ends_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ends_ready && dispatch_valid) begin
      ends_edge <= dispatch_edge;
      ends_index <= dispatch_index;
      ends_a <= ends.end_a;
      ends_b <= ends.end_b;
      ends_dir_a <= ends.dir_a;
      ends_dir_b <= ends.dir_b;
    end
  end

  // Slot operations
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      case (step[i])
        STEP_FIND_A: destination[i] = root_a[i];
        STEP_FIND_B: destination[i] = root_b[i];
        STEP_REFIND: destination[i] = high_is_a[i] ? root_a[i] : root_b[i];
        STEP_ADD_REFIND: destination[i] = high_is_a[i] ? root_b[i] : root_a[i];
        default: destination[i] = root_a[i];
      endcase

      response_valid[i] = (local_response_valid && (local_response_tag == TAG_WIDTH'(i)))
                        || (remote_response_valid && (remote_response_tag == TAG_WIDTH'(i)));
      response_data[i] = (local_response_valid && (local_response_tag == TAG_WIDTH'(i))) ? local_response_data
                       : remote_response_data;

      cache_hit[i] = 1'b0;
      cache_hit_odd[i] = 1'b0;
      parent_hit[i] = is_boundary(response_data[i][12:0]);
      parent_hit_odd[i] = 1'b0;
      for (int c = 0; c < CACHE; c++) begin
        if (cache_valid[c] && (cache_node[c] == find_node[i])) begin
          cache_hit[i] = cache_enable;
          cache_hit_odd[i] = cache_odd[c];
        end
        if (cache_valid[c] && (cache_node[c] == response_data[i][12:0]) && cache_enable) begin
          parent_hit[i] = 1'b1;
          parent_hit_odd[i] = cache_odd[c];
        end
      end

      slot_op[i] = OP_READ;
      slot_node[i] = find_node[i];
      slot_arg[i] = 16'd0;
      slot_want[i] = 1'b1;
      slot_request[i] = 1'b0;
      case (state[i])
        SLOT_FIND: begin
          slot_request[i] = !is_boundary(find_node[i]) && !cache_hit[i];
        end
        SLOT_COMPRESS: begin
          slot_op[i] = OP_COMPRESS;
          slot_node[i] = find_start[i];
          slot_arg[i] = {3'b000, destination[i]};
          slot_want[i] = 1'b0;
          slot_request[i] = 1'b1;
        end
        SLOT_OP: begin
          slot_request[i] = 1'b1;
          slot_want[i] = 1'b0;
          case (step[i])
            STEP_OFFER_A: begin
              slot_op[i] = OP_OFFER;
              slot_node[i] = root_a[i];
              slot_arg[i] = {1'b0, slot_edge[i][11:3], tile_id, slot_edge[i][2:0]};
            end
            STEP_OFFER_B: begin
              slot_op[i] = OP_OFFER;
              slot_node[i] = root_b[i];
              slot_arg[i] = {1'b0, slot_edge[i][11:3], tile_id, slot_edge[i][2:0]};
            end
            STEP_LINK: begin
              slot_op[i] = OP_LINK;
              slot_node[i] = high_is_a[i] ? root_a[i] : root_b[i];
              slot_arg[i] = {3'b000, high_is_a[i] ? root_b[i] : root_a[i]};
              slot_want[i] = 1'b1;
            end
            STEP_ADD: begin
              slot_op[i] = OP_ADD;
              slot_node[i] = high_is_a[i] ? root_b[i] : root_a[i];
              slot_arg[i] = {parity[i], slot_edge[i][11:3], tile_id, slot_edge[i][2:0]};
              slot_want[i] = 1'b1;
            end
            STEP_MARK_A: begin
              slot_op[i] = OP_MARK;
              slot_node[i] = end_a[i];
              slot_arg[i] = {13'd0, dir_a[i]};
            end
            default: begin
              slot_op[i] = OP_MARK;
              slot_node[i] = end_b[i];
              slot_arg[i] = {13'd0, dir_b[i]};
            end
          endcase
        end
        default: begin
        end
      endcase
      wants_local[i] = slot_request[i] && (slot_node[i][12:10] == tile_id);
      wants_remote[i] = slot_request[i] && (slot_node[i][12:10] != tile_id);
      free_slot[i] = state[i] == SLOT_FREE;
    end
  end

  // Arbitration, lowest slot first
  always_comb begin
    logic local_found;
    logic remote_found;
    logic retire_found;
    logic free_found;
    local_found = 1'b0;
    remote_found = 1'b0;
    retire_found = 1'b0;
    free_found = 1'b0;
    local_grant = '0;
    remote_grant = '0;
    retire_grant = '0;
    take_slot = '0;
    local_valid = 1'b0;
    local_op = OP_READ;
    local_node = '0;
    local_arg = '0;
    local_tag = '0;
    local_want = 1'b0;
    remote_valid = 1'b0;
    remote_op = OP_READ;
    remote_node = '0;
    remote_arg = '0;
    remote_tag = '0;
    remote_want = 1'b0;
    retire_index = '0;
    retire_lane = '0;
    active_node = '0;
    active_value = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (wants_local[i] && !local_found) begin
        local_found = 1'b1;
        local_valid = 1'b1;
        local_op = slot_op[i];
        local_node = slot_node[i][9:0];
        local_arg = slot_arg[i];
        local_tag = TAG_WIDTH'(i);
        local_want = slot_want[i];
        local_grant[i] = local_ready;
      end
      if (wants_remote[i] && !remote_found) begin
        remote_found = 1'b1;
        remote_valid = 1'b1;
        remote_op = slot_op[i];
        remote_node = slot_node[i];
        remote_arg = slot_arg[i];
        remote_tag = TAG_WIDTH'(i);
        remote_want = slot_want[i];
        remote_grant[i] = remote_ready;
      end
      if ((state[i] == SLOT_RETIRE) && !retire_found) begin
        retire_found = 1'b1;
        retire_grant[i] = 1'b1;
        retire_index = slot_index[i];
        retire_lane = slot_edge[i][2:0];
        active_node = find_start[i][9:0];
        active_value = root_odd[i];
      end
      // A slot that retires in this cycle can take the next edge or node at once
      if (((state[i] == SLOT_FREE) || retire_grant[i]) && !free_found) begin
        free_found = 1'b1;
        take_slot[i] = 1'b1;
      end
    end
    any_free = free_found;
  end

  assign take_edge = ends_valid && any_free;
  assign take_node = (control == CONTROL_SCAN) && scan_valid && any_free;
  assign scan_next = take_node;
  assign scan_start = (control == CONTROL_IDLE) && start && (command == SEQ_REBUILD);
  assign seam_start = (control == CONTROL_SCAN) && scan_done && !scan_valid && (free_slot == '1);

  // Queue and map updates
  assign retire_valid = (retire_grant != '0) && (pass != PASS_REBUILD);
  assign active_write = (retire_grant != '0) && (pass == PASS_REBUILD);

  // Edges that the pass leaves queued: those offered, or those the join neither linked nor
  // dropped. The sequencer joins after an offer that left any, and ends the sweep after a
  // round whose offer saw the whole stream and whose join left none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_left <= 1'b0;
    end else if ((control == CONTROL_IDLE) && start && ((command == SEQ_OFFER) || (command == SEQ_JOIN))) begin
      edges_left <= 1'b0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((state[i] == SLOT_FOUND) && (pass != PASS_REBUILD) && (step[i] == STEP_FIND_B) && (root_a[i] != root_b[i])
            && !((pass == PASS_JOIN) && matched[i])) begin
          edges_left <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_count <= 10'd0;
    end else if (scan_start) begin
      odd_count <= 10'd0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (retire_grant[i] && (pass == PASS_REBUILD) && root_odd[i] && (root_a[i] == find_start[i])) begin
          odd_count <= odd_count + 10'd1;
        end
      end
    end
  end

  // Root cache
  // Roots do not change during an offer pass or the rebuild, so a root read once answers every
  // later find of the pass that reaches it. The cache is emptied at the start of every pass. A
  // remote root is kept ahead of a local one when both arrive in one cycle.
  assign cache_enable = pass != PASS_JOIN;

  always_comb begin
    cache_insert = 1'b0;
    cache_insert_node = find_node[remote_response_tag];
    cache_insert_record = remote_response_data;
    if (remote_response_valid && remote_response_data[REC_ROOT] && (state[remote_response_tag] == SLOT_FIND_WAIT)) begin
      cache_insert = 1'b1;
    end else if (local_response_valid && local_response_data[REC_ROOT] && (state[local_response_tag] == SLOT_FIND_WAIT)) begin
      cache_insert = 1'b1;
      cache_insert_node = find_node[local_response_tag];
      cache_insert_record = local_response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ((control == CONTROL_IDLE) && start)) begin
      cache_valid <= '0;
      cache_next <= '0;
    end else if (cache_insert && cache_enable) begin
      cache_valid[cache_next] <= 1'b1;
      cache_node[cache_next] <= cache_insert_node;
      cache_odd[cache_next] <= cache_insert_record[REC_ODD];
      cache_next <= cache_next + 1'b1;
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        logic found;
        logic [31:0] found_record;
        logic [12:0] found_node;
        logic [1:0] found_hops;
        found = 1'b0;
        found_record = 32'd0;
        found_node = find_node[i];
        found_hops = find_hops[i];

        case (state[i])
          SLOT_FREE: begin
          end

          // Find
          SLOT_FIND: begin
            if (is_boundary(find_node[i])) begin
              found = 1'b1;
            end else if (cache_hit[i]) begin
              found = 1'b1;
              found_record[REC_ODD] = cache_hit_odd[i];
            end else if (local_grant[i] || remote_grant[i]) begin
              state[i] <= SLOT_FIND_WAIT;
            end
          end

          SLOT_FIND_WAIT: begin
            if (response_valid[i]) begin
              // A parent that is a boundary node or a kept root ends the find at once
              if (response_data[i][REC_ROOT]) begin
                found = 1'b1;
                found_record = response_data[i];
              end else if (parent_hit[i]) begin
                found = 1'b1;
                found_record[REC_ODD] = parent_hit_odd[i];
                found_node = response_data[i][12:0];
                found_hops = (find_hops[i] == 2'd2) ? 2'd2 : find_hops[i] + 2'd1;
                find_node[i] <= response_data[i][12:0];
              end else begin
                find_node[i] <= response_data[i][12:0];
                if (find_hops[i] != 2'd2) begin
                  find_hops[i] <= find_hops[i] + 2'd1;
                end
                state[i] <= SLOT_FIND;
              end
            end
          end

          SLOT_COMPRESS: begin
            if (local_grant[i]) begin
              state[i] <= SLOT_FOUND;
            end
          end

          // Pass work on the roots
          SLOT_FOUND: begin
            case (step[i])
              STEP_FIND_A: begin
                find_start[i] <= end_b[i];
                find_node[i] <= end_b[i];
                find_hops[i] <= 2'd0;
                step[i] <= STEP_FIND_B;
                state[i] <= SLOT_FIND;
              end
              STEP_ADD_REFIND: begin
                step[i] <= STEP_ADD;
                state[i] <= SLOT_OP;
              end
              STEP_REBUILD: begin
                state[i] <= SLOT_RETIRE;
              end
              default: begin
                if (root_a[i] == root_b[i]) begin
                  state[i] <= SLOT_RETIRE;
                end else if (pass == PASS_OFFER) begin
                  step[i] <= is_boundary(root_a[i]) ? STEP_OFFER_B : STEP_OFFER_A;
                  state[i] <= SLOT_OP;
                end else if (matched[i]) begin
                  high_is_a[i] <= root_a[i] > root_b[i];
                  step[i] <= STEP_LINK;
                  state[i] <= SLOT_OP;
                end else begin
                  state[i] <= SLOT_FREE;
                end
              end
            endcase
          end

          SLOT_OP: begin
            if (local_grant[i] || remote_grant[i]) begin
              case (step[i])
                STEP_OFFER_A: begin
                  if (is_boundary(root_b[i])) begin
                    state[i] <= SLOT_FREE;
                  end else begin
                    step[i] <= STEP_OFFER_B;
                  end
                end
                STEP_OFFER_B: begin
                  state[i] <= SLOT_FREE;
                end
                STEP_LINK, STEP_ADD: begin
                  state[i] <= SLOT_OP_WAIT;
                end
                STEP_MARK_A: begin
                  if (is_boundary(end_b[i])) begin
                    state[i] <= SLOT_RETIRE;
                  end else begin
                    step[i] <= STEP_MARK_B;
                  end
                end
                default: begin
                  state[i] <= SLOT_RETIRE;
                end
              endcase
            end
          end

          SLOT_OP_WAIT: begin
            if (response_valid[i]) begin
              if (!response_data[i][RSP_OK]) begin
                find_start[i] <= response_data[i][12:0];
                find_node[i] <= response_data[i][12:0];
                find_hops[i] <= 2'd0;
                step[i] <= (step[i] == STEP_LINK) ? STEP_REFIND : STEP_ADD_REFIND;
                state[i] <= SLOT_FIND;
              end else if (step[i] == STEP_LINK) begin
                parity[i] <= response_data[i][REC_ODD];
                step[i] <= STEP_ADD;
                state[i] <= SLOT_OP;
              end else if (!is_boundary(end_a[i])) begin
                step[i] <= STEP_MARK_A;
                state[i] <= SLOT_OP;
              end else if (!is_boundary(end_b[i])) begin
                step[i] <= STEP_MARK_B;
                state[i] <= SLOT_OP;
              end else begin
                state[i] <= SLOT_RETIRE;
              end
            end
          end

          SLOT_RETIRE: begin
            if (retire_grant[i]) begin
              state[i] <= SLOT_FREE;
            end
          end

          default: begin
            state[i] <= SLOT_FREE;
          end
        endcase

        // New edge or node, in a free slot or one that retires now
        if (take_slot[i] && take_edge) begin
          slot_edge[i] <= ends_edge;
          slot_index[i] <= ends_index;
          end_a[i] <= ends_a;
          end_b[i] <= ends_b;
          dir_a[i] <= ends_dir_a;
          dir_b[i] <= ends_dir_b;
          find_start[i] <= ends_a;
          find_node[i] <= ends_a;
          find_hops[i] <= 2'd0;
          matched[i] <= 1'b0;
          step[i] <= STEP_FIND_A;
          state[i] <= SLOT_FIND;
        end else if (take_slot[i] && take_node) begin
          find_start[i] <= {tile_id, scan_node};
          find_node[i] <= {tile_id, scan_node};
          find_hops[i] <= 2'd0;
          step[i] <= STEP_REBUILD;
          state[i] <= SLOT_FIND;
        end

        // Root found
        // Only a local start node is compressed, so that a compression never holds the crossbar
        // client.
        if (found) begin
          case (step[i])
            STEP_FIND_A: root_a[i] <= found_node;
            STEP_FIND_B: root_b[i] <= found_node;
            STEP_REFIND: begin
              if (high_is_a[i]) begin
                root_a[i] <= found_node;
              end else begin
                root_b[i] <= found_node;
              end
            end
            STEP_ADD_REFIND: begin
              if (high_is_a[i]) begin
                root_b[i] <= found_node;
              end else begin
                root_a[i] <= found_node;
              end
            end
            default: root_a[i] <= found_node;
          endcase
          if ((pass == PASS_JOIN) && (found_record[15:0] == {1'b1, slot_edge[i][11:3], tile_id, slot_edge[i][2:0]})) begin
            matched[i] <= 1'b1;
          end
          root_odd[i] <= found_record[REC_ODD] && !is_boundary(found_node);
          // Without a compression the first end goes straight to the second end's find, and a
          // rebuild node straight to its retire.
          if ((found_hops == 2'd2) && (find_start[i][12:10] == tile_id)) begin
            state[i] <= SLOT_COMPRESS;
          end else if (step[i] == STEP_FIND_A) begin
            find_start[i] <= end_b[i];
            find_node[i] <= end_b[i];
            find_hops[i] <= 2'd0;
            step[i] <= STEP_FIND_B;
            state[i] <= SLOT_FIND;
          end else if (step[i] == STEP_REBUILD) begin
            state[i] <= SLOT_RETIRE;
          end else begin
            state[i] <= SLOT_FOUND;
          end
        end
      end
    end
  end

endmodule
