// Port of the union-find node table. A served request drives the macro address in the cycle
// after it is seen, and a writing operation writes the modified word back in the next cycle,
// while its response goes to the tile's output register. Local operations wait in an issue
// register and take the port in the other cycles, a writing one only when the next cycle is
// free as well, so every read-modify-write holds the port for both of its cycles. The port
// executes one operation at a time in issue order, which makes each operation atomic and lets
// the engine keep several of them in flight, each named by a tag.
module qdec_node_port
  import qdec_pkg::*;
#(
  parameter int TAG_WIDTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,

  // served requests
  input  logic serve_valid,
  input  logic [2:0] serve_op,
  input  logic [9:0] serve_node,
  input  logic [15:0] serve_arg,
  output logic serve_response_valid,
  output logic [31:0] serve_response_data,

  // local operations
  input  logic local_valid,
  input  logic [2:0] local_op,
  input  logic [9:0] local_node,
  input  logic [15:0] local_arg,
  input  logic [TAG_WIDTH-1:0] local_tag,
  input  logic local_want,
  output logic local_ready,
  output logic local_response_valid,
  output logic [TAG_WIDTH-1:0] local_response_tag,
  output logic [31:0] local_response_data,
  output logic local_pending,

  // bulk access
  input  logic bulk_valid,
  input  logic bulk_write,
  input  logic [7:0] bulk_address,
  input  logic [127:0] bulk_write_data,
  output logic bulk_ready,
  output logic bulk_read_valid,
  output logic [127:0] bulk_read_data,

  // node events
  output logic mark_event_valid,
  output logic [9:0] mark_event_node,
  output logic leaf_event_valid,
  output logic [9:0] leaf_event_node,
  output logic serve_peel_pending
);

  logic serve_stage_valid;
  logic [2:0] serve_stage_op;
  logic [9:0] serve_stage_node;
  logic [15:0] serve_stage_arg;

  logic issue_valid;
  logic [2:0] issue_op;
  logic [9:0] issue_node;
  logic [15:0] issue_arg;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic issue_want;

  logic execute_served;
  logic execute_local;
  logic execute_want;
  logic [TAG_WIDTH-1:0] execute_tag;
  logic execute_bulk;
  logic execute_write;
  logic [2:0] execute_op;
  logic [9:0] execute_node;
  logic [15:0] execute_arg;

  logic write_now;
  logic port_free;
  logic local_writes;
  logic local_take;
  logic bulk_take;

  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;

  logic [31:0] old_record;
  logic [31:0] new_record;
  logic success;
  logic boundary;
  logic leaf_after;
  logic [5:0] direction_mask;
  logic [127:0] merged_word;

  function automatic logic is_writing(input logic [2:0] op);
    is_writing = op != OP_READ;
  endfunction

  function automatic logic single_bit(input logic [5:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      count = count + {2'b00, bits[i]};
    end
    single_bit = count == 3'd1;
  endfunction

  // Served request stage (cycle 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_stage_valid <= 1'b0;
    end else begin
      serve_stage_valid <= serve_valid;
    end
  end

  always_ff @(posedge clk) begin
    serve_stage_op <= serve_op;
    serve_stage_node <= serve_node;
    serve_stage_arg <= serve_arg;
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (local_ready) begin
      issue_valid <= local_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_ready && local_valid) begin
      issue_op <= local_op;
      issue_node <= local_node;
      issue_arg <= local_arg;
      issue_tag <= local_tag;
      issue_want <= local_want;
    end
  end

  // Port arbitration
  assign write_now = execute_write;
  assign port_free = !write_now && !serve_stage_valid;
  assign local_writes = is_writing(issue_op);
  assign local_take = issue_valid && port_free && !(local_writes && serve_valid);
  assign bulk_take = bulk_valid && port_free && !issue_valid;
  assign local_ready = !issue_valid || local_take;
  assign bulk_ready = bulk_take;

  always_comb begin
    macro_enable = write_now || serve_stage_valid || local_take || bulk_take;
    macro_write = write_now || (bulk_take && bulk_write);
    macro_write_data = bulk_write_data;
    if (write_now) begin
      macro_address = execute_node[9:2];
      macro_write_data = merged_word;
    end else if (serve_stage_valid) begin
      macro_address = serve_stage_node[9:2];
    end else if (local_take) begin
      macro_address = issue_node[9:2];
    end else begin
      macro_address = bulk_address;
    end
  end

  qdec_sram_256x128 u_node_table (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // Execute stage (cycle 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_served <= 1'b0;
      execute_local <= 1'b0;
      execute_want <= 1'b0;
      execute_bulk <= 1'b0;
      execute_write <= 1'b0;
    end else begin
      execute_served <= serve_stage_valid;
      execute_local <= !serve_stage_valid && local_take;
      execute_want <= !serve_stage_valid && local_take && issue_want;
      execute_bulk <= bulk_take && !bulk_write;
      execute_write <= serve_stage_valid ? is_writing(serve_stage_op) : (local_take && local_writes);
    end
  end

  always_ff @(posedge clk) begin
    if (serve_stage_valid) begin
      execute_op <= serve_stage_op;
      execute_node <= serve_stage_node;
      execute_arg <= serve_stage_arg;
    end else if (local_take) begin
      execute_op <= issue_op;
      execute_node <= issue_node;
      execute_arg <= issue_arg;
    end else begin
      execute_op <= OP_READ;
    end
  end

  assign old_record = macro_read_data[32 * execute_node[1:0] +: 32];
  assign boundary = (tile_id == 3'd0) && (execute_node[9:1] == 9'd0);
  assign direction_mask = 6'd1 << execute_arg[2:0];

  // Operation
  always_comb begin
    new_record = old_record;
    success = 1'b1;
    case (execute_op)
      OP_READ: begin
      end
      OP_COMPRESS: begin
        success = !old_record[REC_ROOT];
        if (success) begin
          new_record[15:0] = {3'b000, execute_arg[12:0]};
        end
      end
      OP_LINK: begin
        success = old_record[REC_ROOT];
        if (success) begin
          new_record[REC_ROOT] = 1'b0;
          new_record[15:0] = {3'b000, execute_arg[12:0]};
        end
      end
      OP_ADD: begin
        success = old_record[REC_ROOT];
        if (success) begin
          new_record[REC_ODD] = old_record[REC_ODD] ^ execute_arg[15];
          if (old_record[15:0] == {1'b1, execute_arg[14:0]}) begin
            new_record[15:0] = 16'd0;
          end
        end
      end
      OP_OFFER: begin
        success = old_record[REC_ROOT];
        if (success && (!old_record[REC_CAND_VALID] || (execute_arg[14:0] < old_record[14:0]))) begin
          new_record[15:0] = {1'b1, execute_arg[14:0]};
        end
      end
      OP_MARK: begin
        if (!boundary) begin
          new_record[REC_TREE_LO +: 6] = old_record[REC_TREE_LO +: 6] | direction_mask;
        end
      end
      OP_PEEL: begin
        if (!boundary) begin
          new_record[REC_TREE_LO +: 6] = old_record[REC_TREE_LO +: 6] & ~direction_mask;
          new_record[REC_DEFECT] = old_record[REC_DEFECT] ^ execute_arg[3];
        end
      end
      OP_CORRECT: begin
        if (execute_arg[0]) begin
          new_record[REC_CORR_X] = !old_record[REC_CORR_X];
        end else begin
          new_record[REC_CORR_Z] = !old_record[REC_CORR_Z];
        end
      end
      default: begin
        success = 1'b0;
      end
    endcase
  end

  // Record slot written with constant slices, since Yosys writes a variable one back as a
  // negative-offset part-select that Verilator reads as the wrong slice.
  always_comb begin
    merged_word = macro_read_data;
    for (int i = 0; i < 4; i++) begin
      if (execute_node[1:0] == 2'(i)) begin
        merged_word[32 * i +: 32] = new_record;
      end
    end
  end

  assign leaf_after = !new_record[REC_ROOT] && single_bit(new_record[REC_TREE_LO +: 6]);

  // Served response, captured by the tile's output register
  assign serve_response_valid = execute_served;
  assign serve_response_data = {success, old_record[30:0]};

  // Local response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_response_valid <= 1'b0;
    end else begin
      local_response_valid <= execute_want;
    end
  end

  always_ff @(posedge clk) begin
    if (local_take) begin
      execute_tag <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_want) begin
      local_response_data <= {success, old_record[30:0]};
      local_response_tag <= execute_tag;
    end
  end

  // Local work still in the port, including operations whose response is not wanted
  assign local_pending = issue_valid || execute_local || local_response_valid || mark_event_valid || leaf_event_valid;

  // Bulk read data comes straight from the macro
  assign bulk_read_valid = execute_bulk;
  assign bulk_read_data = macro_read_data;

  // Node events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_event_valid <= 1'b0;
      leaf_event_valid <= 1'b0;
    end else begin
      mark_event_valid <= (execute_served || execute_local) && (execute_op == OP_MARK) && !boundary;
      leaf_event_valid <= (execute_served || execute_local) && (execute_op == OP_PEEL) && !boundary && leaf_after;
    end
  end

  always_ff @(posedge clk) begin
    mark_event_node <= execute_node;
    leaf_event_node <= execute_node;
  end

  assign serve_peel_pending = (serve_stage_valid && (serve_stage_op == OP_PEEL))
                            || (execute_served && (execute_op == OP_PEEL))
                            || leaf_event_valid;

endmodule
