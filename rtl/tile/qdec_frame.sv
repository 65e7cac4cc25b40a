// Pauli-frame tracker of a tile. On SEQ_OUTPUT we read the 32 node words of each real layer
// through the bulk port, eight to a qubit row, fold the X and Z correction bits of every record
// into the frame of the qubit with the same slot, and offer the frame word of a row once its
// eight words are in. The reads of a row in the next layer start as soon as that row has been
// sent, so reading overlaps the words of the other rows. Column 31 holds no qubit and keeps no
// state.
module qdec_frame
  import qdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] layers,
  input  logic output_start,
  input  logic new_shot,

  output logic bulk_valid,
  output logic [7:0] bulk_address,
  input  logic bulk_ready,
  input  logic bulk_read_valid,
  input  logic [127:0] bulk_read_data,

  output logic word_valid,
  output logic [63:0] word_data,
  input  logic word_ready,

  input  logic cfg_start,
  input  logic [1:0] cfg_row,
  output logic cfg_done,
  output logic [63:0] cfg_read_data,

  output logic busy
);

  // Row positions count qubit rows over the layers, four to a layer
  logic running;
  logic [8:0] issued;
  logic [8:0] applied;
  logic [5:0] sent;
  logic [5:0] rows;
  logic issue;
  logic send;

  // Row g of the frame starts at bit 62g and holds X of column c at 2c and Z at 2c+1
  logic [247:0] frame;

  logic response_valid;
  logic [3:0] response_x;
  logic [3:0] response_z;

  // A row of the next layer is read only once the same row of this layer has been sent,
  // because both use the one frame row register.
  assign rows = {layers, 2'b00};
  assign issue = running && (issued[8:3] != rows) && (issued[8:3] < sent + 6'd4)
               && (!bulk_valid || bulk_ready);
  assign send = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued <= 9'd0;
      applied <= 9'd0;
      sent <= 6'd0;
    end else if (output_start) begin
      running <= 1'b1;
      issued <= 9'd0;
      applied <= 9'd0;
      sent <= 6'd0;
    end else begin
      if (issue) begin
        issued <= issued + 9'd1;
      end
      if (response_valid) begin
        applied <= applied + 9'd1;
      end
      if (send) begin
        sent <= sent + 6'd1;
        if (sent + 6'd1 == rows) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Node-word reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bulk_valid <= 1'b0;
    end else if (issue) begin
      bulk_valid <= 1'b1;
    end else if (bulk_ready) begin
      bulk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bulk_address <= issued[7:0];
    end
  end

  // Correction bits of the four records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= bulk_read_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      response_x[r] <= bulk_read_data[32*r + REC_CORR_X];
      response_z[r] <= bulk_read_data[32*r + REC_CORR_Z];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || new_shot) begin
      frame <= '0;
    end else if (response_valid) begin
      for (int g = 0; g < 4; g++) begin
        for (int c = 0; c < 31; c++) begin
          if (applied[4:0] == 5'(8 * g + c / 4)) begin
            frame[62*g + 2*c] <= frame[62*g + 2*c] ^ response_x[c % 4];
            frame[62*g + 2*c + 1] <= frame[62*g + 2*c + 1] ^ response_z[c % 4];
          end
        end
      end
    end
  end

  // Frame words
  assign word_valid = running && (sent != rows) && (applied[8:3] > sent);
  assign word_data = {2'b00, frame[62*sent[1:0] +: 62]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_start;
    end
  end

  assign cfg_read_data = {2'b00, frame[62*cfg_row +: 62]};

  assign busy = running;

endmodule
