// Crossbar client with up to four requests outstanding. Responses come back in request order,
// so the tags of the requesters wait in a small queue until their answers arrive.
module qdec_remote_client #(
  parameter int TAG_WIDTH = 2,
  parameter int IN_FLIGHT = 4
) (
  input  logic clk,
  input  logic rst_n,

  // request from the engine
  input  logic request_valid,
  input  logic [2:0] request_op,
  input  logic [12:0] request_node,
  input  logic [15:0] request_arg,
  input  logic [TAG_WIDTH-1:0] request_tag,
  input  logic request_want,
  output logic request_ready,
  output logic response_valid,
  output logic [TAG_WIDTH-1:0] response_tag,
  output logic [31:0] response_data,
  output logic outstanding,

  // crossbar
  output logic xrq_valid,
  output logic [2:0] xrq_op,
  output logic [12:0] xrq_node,
  output logic [15:0] xrq_arg,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data
);

  localparam int POINTER_WIDTH = $clog2(IN_FLIGHT);
  localparam int COUNT_WIDTH = $clog2(IN_FLIGHT + 1);

  logic send;
  logic receive;
  logic [COUNT_WIDTH-1:0] count;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [IN_FLIGHT-1:0][TAG_WIDTH-1:0] tag_queue;
  logic [IN_FLIGHT-1:0] want_queue;

  assign request_ready = count != COUNT_WIDTH'(IN_FLIGHT);
  assign send = request_valid && request_ready;
  assign receive = xrs_valid && (count != '0);
  assign outstanding = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      xrq_valid <= 1'b0;
    end else begin
      xrq_valid <= send;
      count <= count + COUNT_WIDTH'(send) - COUNT_WIDTH'(receive);
      if (send) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (receive) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrq_op <= 3'd0;
      xrq_node <= 13'd0;
      xrq_arg <= 16'd0;
    end else if (send) begin
      xrq_op <= request_op;
      xrq_node <= request_node;
      xrq_arg <= request_arg;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tag_queue[write_pointer] <= request_tag;
      want_queue[write_pointer] <= request_want;
    end
  end

  // Responses
  assign response_valid = receive && want_queue[read_pointer];
  assign response_tag = tag_queue[read_pointer];
  assign response_data = xrs_data;

endmodule
