// Chain of pipeline registers for a valid bit and its data
// Only the valid bits are reset. The data registers follow their input every cycle, since
// the data is read only with its valid bit.
module qdec_valid_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      data[i] <= data[i-1];
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule
