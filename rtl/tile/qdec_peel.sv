// Peeling pass. The scanner hands out every node still to visit into one of several slots,
// which read the node's record. A leaf (one tree bit, not a root) gives up its tree edge: the
// slot clears the bit and the defect at the leaf, sends peel with the old defect as flip to the
// far end, and for a flipped spatial edge toggles the correction in the record of the edge's
// qubit. Far ends that become leaves are put back into the touched map by the node port, so the
// pass stays armed until the next block's init.
module qdec_peel
  import qdec_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter int TAG_WIDTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [4:0] distance,
  input  logic [3:0] layers,
  input  logic final_block,

  // control
  input  logic start,
  input  logic stop,
  output logic peel_mode,
  output logic busy,

  // scanner
  output logic scan_start,
  output logic scan_next,
  input  logic scan_valid,
  input  logic [9:0] scan_node,
  input  logic scan_done,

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

  // remote operations, none of which waits for its response
  output logic remote_valid,
  output logic [2:0] remote_op,
  output logic [12:0] remote_node,
  output logic [15:0] remote_arg,
  input  logic remote_ready,

  // carry toggles
  output logic carry_valid,
  output logic [6:0] carry_slot
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_LEAF,
    SLOT_FAR,
    SLOT_CORRECT
  } slot_state_t;

  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0][9:0] node;
  logic [SLOTS-1:0] flip;
  logic [SLOTS-1:0][2:0] direction;
  logic [SLOTS-1:0][12:0] far_node;
  logic [SLOTS-1:0][2:0] far_direction;
  logic [SLOTS-1:0][12:0] qubit_node;
  logic [SLOTS-1:0] graph;

  logic [SLOTS-1:0] read_blocked;
  logic [SLOTS-1:0][2:0] slot_op;
  logic [SLOTS-1:0][12:0] slot_node;
  logic [SLOTS-1:0][15:0] slot_arg;
  logic [SLOTS-1:0] wants_local;
  logic [SLOTS-1:0] wants_remote;
  logic [SLOTS-1:0] local_grant;
  logic [SLOTS-1:0] remote_grant;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] take_slot;
  logic any_free;
  logic slots_busy;

  logic decode_valid;
  logic [TAG_WIDTH-1:0] decode_tag;
  logic decode_leaf;
  logic decode_flip;
  logic [2:0] decode_direction;

  logic [9:0] setup_node;
  logic [5:0] setup_row;
  logic [5:0] setup_column;
  logic [2:0] setup_layer;
  logic [5:0] far_row;
  logic [5:0] far_column;
  logic [4:0] qubit_row;
  logic [4:0] qubit_column;
  logic [12:0] setup_far;
  logic [2:0] setup_far_direction;
  logic last_layer;

  function automatic logic is_local(input logic [12:0] id, input logic [2:0] tile);
    is_local = id[12:10] == tile;
  endfunction

  // Slot operations
  // A slot reads its node only while no other slot holds the same node between its read and
  // its own peel, because a node pushed twice must see the first peel before it is read again.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != i) && (node[j] == node[i]) && ((state[j] == SLOT_WAIT) || (state[j] == SLOT_LEAF))) begin
          read_blocked[i] = 1'b1;
        end
      end
      slot_op[i] = OP_READ;
      slot_node[i] = {tile_id, node[i]};
      slot_arg[i] = 16'd0;
      case (state[i])
        SLOT_LEAF: begin
          slot_op[i] = OP_PEEL;
          slot_arg[i] = {12'd0, flip[i], direction[i]};
        end
        SLOT_FAR: begin
          slot_op[i] = OP_PEEL;
          slot_node[i] = far_node[i];
          slot_arg[i] = {12'd0, flip[i], far_direction[i]};
        end
        SLOT_CORRECT: begin
          slot_op[i] = OP_CORRECT;
          slot_node[i] = qubit_node[i];
          slot_arg[i] = {15'd0, graph[i]};
        end
        default: begin
        end
      endcase
      wants_local[i] = (((state[i] == SLOT_READ) && !read_blocked[i]) || (state[i] == SLOT_LEAF)
                        || (state[i] == SLOT_FAR) || (state[i] == SLOT_CORRECT))
                     && is_local(slot_node[i], tile_id);
      wants_remote[i] = ((state[i] == SLOT_FAR) || (state[i] == SLOT_CORRECT)) && !is_local(slot_node[i], tile_id);
      free_slot[i] = state[i] == SLOT_FREE;
    end
  end

  // Arbitration, lowest slot first
  always_comb begin
    logic local_found;
    logic remote_found;
    logic free_found;
    local_found = 1'b0;
    remote_found = 1'b0;
    free_found = 1'b0;
    local_grant = '0;
    remote_grant = '0;
    take_slot = '0;
    local_valid = 1'b0;
    local_op = OP_READ;
    local_node = '0;
    local_arg = '0;
    local_tag = '0;
    remote_valid = 1'b0;
    remote_op = OP_READ;
    remote_node = '0;
    remote_arg = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (wants_local[i] && !local_found) begin
        local_found = 1'b1;
        local_valid = 1'b1;
        local_op = slot_op[i];
        local_node = slot_node[i][9:0];
        local_arg = slot_arg[i];
        local_tag = TAG_WIDTH'(i);
        local_grant[i] = local_ready;
      end
      if (wants_remote[i] && !remote_found) begin
        remote_found = 1'b1;
        remote_valid = 1'b1;
        remote_op = slot_op[i];
        remote_node = slot_node[i];
        remote_arg = slot_arg[i];
        remote_grant[i] = remote_ready;
      end
      if (free_slot[i] && !free_found) begin
        free_found = 1'b1;
        take_slot[i] = peel_mode && scan_valid;
      end
    end
    any_free = free_found;
  end

  assign local_want = local_op == OP_READ;
  assign scan_next = peel_mode && scan_valid && any_free;
  assign slots_busy = free_slot != '1;

  // Leaf decode of the record read
  always_ff @(posedge clk) begin
    logic [5:0] tree;
    logic [2:0] count;
    logic [2:0] tree_direction;
    tree = local_response_data[REC_TREE_LO +: 6];
    count = 3'd0;
    tree_direction = 3'd0;
    for (int b = 0; b < 6; b++) begin
      count = count + {2'b00, tree[b]};
      if (tree[b]) begin
        tree_direction = 3'(b);
      end
    end
    decode_leaf <= !local_response_data[REC_ROOT] && (count == 3'd1);
    decode_direction <= tree_direction;
    decode_flip <= local_response_data[REC_DEFECT];
    decode_tag <= local_response_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= peel_mode && local_response_valid;
    end
  end

  // Far end and qubit of the tree edge
  // Slot picked by comparison, so that a tag past the last slot gives slot 0 in every tool
  // rather than an undefined read.
  always_comb begin
    setup_node = node[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (decode_tag == TAG_WIDTH'(i)) begin
        setup_node = node[i];
      end
    end
  end

  assign setup_row = {1'b0, tile_id, setup_node[6:5]};
  assign setup_column = {1'b0, setup_node[4:0]};
  assign setup_layer = setup_node[9:7];
  assign last_layer = {1'b0, setup_layer} == (layers - 4'd1);
  assign far_row = decode_direction[1] ? setup_row + 6'd1 : setup_row - 6'd1;
  assign far_column = decode_direction[0] ? setup_column + 6'd1 : setup_column - 6'd1;
  assign qubit_row = decode_direction[1] ? setup_row[4:0] : setup_row[4:0] - 5'd1;
  assign qubit_column = decode_direction[0] ? setup_column[4:0] : setup_column[4:0] - 5'd1;

  // The direction names the qubit's corner as seen from the node, and the far plaquette is the
  // opposite corner of that qubit.
  always_comb begin
    setup_far = plaquette_node(far_row, far_column, setup_layer, distance);
    setup_far_direction = 3'd3 - decode_direction;
    if (decode_direction == 3'd4) begin
      setup_far = {tile_id, setup_layer - 3'd1, setup_node[6:0]};
      setup_far_direction = 3'd5;
    end else if (decode_direction == 3'd5) begin
      setup_far = last_layer ? {12'd0, setup_row[0] ^ setup_column[0]} : {tile_id, setup_layer + 3'd1, setup_node[6:0]};
      setup_far_direction = 3'd4;
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      for (int i = 0; i < SLOTS; i++) begin
        state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        case (state[i])
          SLOT_FREE: begin
            if (take_slot[i]) begin
              node[i] <= scan_node;
              state[i] <= SLOT_READ;
            end
          end
          SLOT_READ: begin
            if (local_grant[i]) begin
              state[i] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (decode_valid && (decode_tag == TAG_WIDTH'(i))) begin
              flip[i] <= decode_flip;
              direction[i] <= decode_direction;
              far_node[i] <= setup_far;
              far_direction[i] <= setup_far_direction;
              qubit_node[i] <= {qubit_row[4:2], setup_layer, qubit_row[1:0], qubit_column};
              graph[i] <= setup_row[0] ^ setup_column[0];
              state[i] <= decode_leaf ? SLOT_LEAF : SLOT_FREE;
            end
          end
          SLOT_LEAF: begin
            if (local_grant[i]) begin
              if (far_node[i][12:1] != 12'd0) begin
                state[i] <= SLOT_FAR;
              end else if (flip[i] && !direction[i][2]) begin
                state[i] <= SLOT_CORRECT;
              end else begin
                state[i] <= SLOT_FREE;
              end
            end
          end
          SLOT_FAR: begin
            if (local_grant[i] || remote_grant[i]) begin
              state[i] <= (flip[i] && !direction[i][2]) ? SLOT_CORRECT : SLOT_FREE;
            end
          end
          SLOT_CORRECT: begin
            if (local_grant[i] || remote_grant[i]) begin
              state[i] <= SLOT_FREE;
            end
          end
          default: begin
            state[i] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // Carry toggle when the leaf gives up its time-like edge out of the last real layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= decode_valid && decode_leaf && decode_flip && (decode_direction == 3'd5) && last_layer && !final_block;
    end
  end

  always_ff @(posedge clk) begin
    carry_slot <= setup_node[6:0];
  end

  // Pass control
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      peel_mode <= 1'b0;
    end else if (start) begin
      peel_mode <= 1'b1;
    end
  end

  assign busy = peel_mode && (slots_busy || decode_valid || !scan_done);
  assign scan_start = start && !stop && !peel_mode;

endmodule
