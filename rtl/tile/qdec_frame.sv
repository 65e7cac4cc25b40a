// Pauli-frame tracker of a tile. On SEQ_OUTPUT we read the 32 node words of each real layer
// through the bulk port, fold the X and Z correction bits of every record into the frame
// of the qubit with the same slot, and then offer the four frame words of that round, one
// per qubit row, before the next layer is read. Column 31 holds no qubit and keeps no state.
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

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_READ,
    FRAME_SEND
  } frame_state_t;

  frame_state_t state;
  logic [2:0] layer;
  logic [5:0] issued;
  logic [4:0] applied;
  logic [1:0] send_row;
  logic issue;
  logic layer_last;

  // Row g of the frame starts at bit 62g and holds X of column c at 2c and Z at 2c+1
  logic [247:0] frame;

  logic response_valid;
  logic [3:0] response_x;
  logic [3:0] response_z;

  assign issue = (state == FRAME_READ) && (issued != 6'd32) && (!bulk_valid || bulk_ready);
  assign layer_last = ({1'b0, layer} + 4'd1) >= layers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
      layer <= 3'd0;
      issued <= 6'd0;
      applied <= 5'd0;
      send_row <= 2'd0;
    end else if (output_start) begin
      state <= FRAME_READ;
      layer <= 3'd0;
      issued <= 6'd0;
      applied <= 5'd0;
      send_row <= 2'd0;
    end else begin
      if (issue) begin
        issued <= issued + 6'd1;
      end
      if (response_valid) begin
        applied <= applied + 5'd1;
      end
      case (state)
        FRAME_READ: begin
          if (response_valid && (applied == 5'd31)) begin
            state <= FRAME_SEND;
          end
        end
        FRAME_SEND: begin
          if (word_ready) begin
            send_row <= send_row + 2'd1;
            if (send_row == 2'd3) begin
              issued <= 6'd0;
              layer <= layer + 3'd1;
              if (layer_last) begin
                state <= FRAME_IDLE;
              end else begin
                state <= FRAME_READ;
              end
            end
          end
        end
        default: begin
          state <= FRAME_IDLE;
        end
      endcase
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
      bulk_address <= {layer, issued[4:0]};
    end
  end

  // Correction bits of the four records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= bulk_read_valid && (state == FRAME_READ);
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
          if (applied == 5'(8 * g + c / 4)) begin
            frame[62*g + 2*c] <= frame[62*g + 2*c] ^ response_x[c % 4];
            frame[62*g + 2*c + 1] <= frame[62*g + 2*c + 1] ^ response_z[c % 4];
          end
        end
      end
    end
  end

  // Frame words
  assign word_valid = state == FRAME_SEND;
  assign word_data = {2'b00, frame[62*send_row +: 62]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_start;
    end
  end

  assign cfg_read_data = {2'b00, frame[62*cfg_row +: 62]};

  assign busy = state != FRAME_IDLE;

endmodule
