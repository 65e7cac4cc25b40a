// Crossbar client with one request outstanding and the tag of its requester
module qdec_remote_client #(
  parameter int TAG_WIDTH = 3
) (
  input  logic clk,
  input  logic rst_n,

  // request from the engine
  input  logic request_valid,
  input  logic [3:0] request_op,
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
  output logic [3:0] xrq_op,
  output logic [12:0] xrq_node,
  output logic [15:0] xrq_arg,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data
);

  logic want;

  assign request_ready = !outstanding;
  assign response_valid = outstanding && xrs_valid && want;
  assign response_data = xrs_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      xrq_valid <= 1'b0;
    end else begin
      xrq_valid <= request_valid && !outstanding;
      if (request_valid && !outstanding) begin
        outstanding <= 1'b1;
      end else if (xrs_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrq_op <= 4'd0;
      xrq_node <= 13'd0;
      xrq_arg <= 16'd0;
      response_tag <= '0;
      want <= 1'b0;
    end else if (request_valid && !outstanding) begin
      xrq_op <= request_op;
      xrq_node <= request_node;
      xrq_arg <= request_arg;
      response_tag <= request_tag;
      want <= request_want;
    end
  end

endmodule
