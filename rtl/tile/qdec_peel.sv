// Peeling pass. The scanner hands out every node still to visit, and we read its record. A leaf
// (one tree bit, not a root) gives up its tree edge: we clear the bit and the defect at the leaf,
// send peel with the old defect as flip to the far end, and for a flipped spatial edge toggle the
// correction in the record of the edge's qubit. Far ends that become leaves are put back into the
// touched map by the node port, so the pass stays armed until the next block's init.
module qdec_peel
  import qdec_pkg::*;
(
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

  // node operations
  output logic op_valid,
  output logic [3:0] op_code,
  output logic [12:0] op_node,
  output logic [15:0] op_arg,
  input  logic op_ready,
  input  logic response_valid,
  input  logic [31:0] response_data,

  // carry toggles
  output logic carry_valid,
  output logic [6:0] carry_slot
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    OP_ISSUE,
    OP_WAIT,
    EDGE_SETUP,
    EDGE_ENDS,
    NEXT_OP
  } state_t;

  typedef enum logic [1:0] {
    STEP_READ,
    STEP_PEEL_LEAF,
    STEP_PEEL_FAR,
    STEP_CORRECT
  } step_t;

  state_t state;
  step_t step;

  logic [9:0] leaf;
  logic [2:0] direction;
  logic flip;
  logic [2:0] edge_tile;
  logic [2:0] edge_layer;
  logic [8:0] edge_index;
  edge_ends_t ends;
  logic [12:0] far_node;
  logic [2:0] far_direction;
  logic [3:0] operation;
  logic [12:0] target;
  logic [15:0] argument;

  logic [5:0] tree;
  logic is_leaf;
  logic [2:0] tree_direction;
  logic [4:0] row;
  logic [4:0] column;
  logic [4:0] qubit_row;
  logic [4:0] qubit_column;
  logic spatial;
  logic last_layer;

  // Leaf test on the record read
  assign tree = response_data[REC_TREE_LO +: 6];

  always_comb begin
    logic [2:0] count;
    count = 3'd0;
    tree_direction = 3'd0;
    for (int i = 0; i < 6; i++) begin
      count = count + {2'b00, tree[i]};
      if (tree[i]) begin
        tree_direction = 3'(i);
      end
    end
    is_leaf = !response_data[REC_ROOT] && (count == 3'd1);
  end

  // Edge named by the direction
  assign row = {tile_id, leaf[6:5]};
  assign column = leaf[4:0];
  assign qubit_row = direction[1] ? row : row - 5'd1;
  assign qubit_column = direction[0] ? column : column - 5'd1;
  assign spatial = !direction[2];
  assign last_layer = ({1'b0, leaf[9:7]} == (layers - 4'd1));
  assign ends = edge_ends(edge_tile, edge_layer, edge_index, distance, layers);

  // Node operation request
  assign op_valid = state == OP_ISSUE;
  assign op_code = operation;
  assign op_node = target;
  assign op_arg = argument;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (scan_valid) begin
            leaf <= scan_node;
            step <= STEP_READ;
            operation <= OP_READ;
            target <= {tile_id, scan_node};
            argument <= 16'd0;
            state <= OP_ISSUE;
          end
        end

        OP_ISSUE: begin
          if (op_ready) begin
            state <= OP_WAIT;
          end
        end

        OP_WAIT: begin
          if (response_valid) begin
            if (step == STEP_READ) begin
              direction <= tree_direction;
              flip <= response_data[REC_DEFECT];
              state <= is_leaf ? EDGE_SETUP : SCAN;
            end else begin
              state <= NEXT_OP;
            end
          end
        end

        // Far end and qubit of the tree edge
        EDGE_SETUP: begin
          if (spatial) begin
            edge_tile <= qubit_row[4:2];
            edge_index <= {1'b0, row[0] ^ column[0], qubit_row[1:0], qubit_column};
            edge_layer <= leaf[9:7];
          end else begin
            edge_tile <= tile_id;
            edge_index <= {2'b10, leaf[6:0]};
            edge_layer <= direction[0] ? leaf[9:7] : leaf[9:7] - 3'd1;
          end
          state <= EDGE_ENDS;
        end

        EDGE_ENDS: begin
          if (ends.end_a == {tile_id, leaf}) begin
            far_node <= ends.end_b;
            far_direction <= ends.dir_b;
          end else begin
            far_node <= ends.end_a;
            far_direction <= ends.dir_a;
          end
          step <= STEP_PEEL_LEAF;
          operation <= OP_PEEL;
          target <= {tile_id, leaf};
          argument <= {12'd0, flip, direction};
          state <= OP_ISSUE;
        end

        NEXT_OP: begin
          if ((step == STEP_PEEL_LEAF) && (far_node[12:1] != 12'd0)) begin
            step <= STEP_PEEL_FAR;
            operation <= OP_PEEL;
            target <= far_node;
            argument <= {12'd0, flip, far_direction};
            state <= OP_ISSUE;
          end else if ((step != STEP_CORRECT) && flip && spatial) begin
            step <= STEP_CORRECT;
            operation <= OP_CORRECT;
            target <= {edge_tile, edge_layer, edge_index[6:0]};
            argument <= {15'd0, edge_index[7]};
            state <= OP_ISSUE;
          end else begin
            state <= SCAN;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Carry toggle when the leaf gives up its time-like edge out of the last real layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= (state == EDGE_ENDS) && flip && (direction == 3'd5) && last_layer && !final_block;
    end
  end

  always_ff @(posedge clk) begin
    carry_slot <= leaf[6:0];
  end

  assign peel_mode = state != IDLE;
  assign busy = (state != IDLE) && ((state != SCAN) || scan_valid || !scan_done);
  assign scan_start = (state == IDLE) && start && !stop;
  assign scan_next = (state == SCAN) && scan_valid;

endmodule
