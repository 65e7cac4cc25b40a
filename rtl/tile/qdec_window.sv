// Window manager of a tile. Detection words go straight into the history, and heralds and
// row clears wait in a short queue for the erasure map, whose port belongs first to the
// weight unit's row reads. On SEQ_INIT we read the history words of every real layer of
// the block and write all 256 node words through the bulk port, with the carry of the
// previous block folded into the defects of layer 0.
module qdec_window
  import qdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [4:0] distance,

  input  logic syn_valid,
  input  logic [1:0] syn_kind,
  input  logic [5:0] syn_row,
  input  logic [63:0] syn_data,

  input  logic init_start,
  input  logic new_shot,
  input  logic [5:0] first_row,
  input  logic [3:0] layers,
  input  logic final_block,

  input  logic erasure_reserve,
  input  logic erasure_read,
  input  logic [5:0] erasure_read_row,
  output logic [255:0] erasure_read_data,

  input  logic carry_valid,
  input  logic [6:0] carry_slot,

  output logic bulk_valid,
  output logic [7:0] bulk_address,
  output logic [127:0] bulk_write_data,
  input  logic bulk_ready,

  output logic busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic clear;
    logic [5:0] row;
    logic [6:0] slot;
    logic erased;
    logic leaked;
  } ring_entry_t;

  typedef enum logic [2:0] {
    INIT_IDLE,
    INIT_FETCH_X,
    INIT_FETCH_Z,
    INIT_CAPTURE,
    INIT_EMIT
  } init_state_t;

  // Detection history port
  logic detection_write;
  logic history_read;
  logic history_read_kind;
  logic [6:0] history_address;
  logic [63:0] history_read_data;
  logic [5:0] fetch_row;

  init_state_t init_state;
  logic [2:0] init_layer;
  logic [4:0] emit_word;
  logic capture_valid;
  logic capture_kind;
  logic [63:0] layer_events_x;
  logic [63:0] layer_events_z;
  logic pad_layer;
  logic emit_load;
  logic emit_last;
  logic [127:0] node_word;
  logic [127:0] carry;

  assign detection_write = syn_valid && ((syn_kind == SYN_DET_X) || (syn_kind == SYN_DET_Z));
  assign fetch_row = first_row + {3'd0, init_layer};
  assign history_read = !detection_write && ((init_state == INIT_FETCH_X) || (init_state == INIT_FETCH_Z)) && !pad_layer;
  assign history_read_kind = init_state == INIT_FETCH_Z;
  assign history_address = detection_write ? {syn_row, syn_kind[0]} : {fetch_row, history_read_kind};

  qdec_sram_128x64 u_history (
    .clk(clk),
    .enable(detection_write || history_read),
    .write(detection_write),
    .address(history_address),
    .write_data(syn_data),
    .read_data(history_read_data)
  );

  // Herald and clear queue
  ring_entry_t queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  ring_entry_t queue_front;
  ring_entry_t arriving;
  logic queue_push;
  logic queue_pop;

  assign queue_front = queue[queue_head];
  assign arriving.clear = syn_kind == SYN_CLEAR;
  assign arriving.row = syn_row;
  assign arriving.slot = syn_data[6:0];
  assign arriving.erased = syn_data[7];
  assign arriving.leaked = syn_data[8];

  // A word that meets a full queue is lost, so the top keeps to the rate the queue is sized for
  assign queue_push = syn_valid && ((syn_kind == SYN_HERALD) || (syn_kind == SYN_CLEAR)) && ((queue_count != 3'(QUEUE_DEPTH)) || queue_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Erasure map port
  // The weight unit's row read always wins. A herald reads its row and writes it back in the
  // next cycle, so it may not start in the cycle before a reserved row read.
  logic herald_write;
  logic herald_read;
  logic clear_write;
  logic erasure_port_taken;
  logic [5:0] herald_row;
  logic [6:0] herald_slot;
  logic herald_erased;
  logic herald_leaked;
  logic [255:0] herald_mask;
  logic [5:0] erasure_address;
  logic [255:0] erasure_write_data;

  assign erasure_port_taken = erasure_read || herald_write;
  assign herald_read = (queue_count != 3'd0) && !queue_front.clear && !erasure_port_taken && !erasure_reserve;
  assign clear_write = (queue_count != 3'd0) && queue_front.clear && !erasure_port_taken;
  assign queue_pop = herald_read || clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      herald_write <= 1'b0;
    end else begin
      herald_write <= herald_read;
    end
  end

  always_ff @(posedge clk) begin
    if (herald_read) begin
      herald_row <= queue_front.row;
      herald_slot <= queue_front.slot;
      herald_erased <= queue_front.erased;
      herald_leaked <= queue_front.leaked;
    end
  end

  always_comb begin
    for (int q = 0; q < 128; q++) begin
      herald_mask[2*q] = herald_erased && (herald_slot == 7'(q));
      herald_mask[2*q+1] = herald_leaked && (herald_slot == 7'(q));
    end
  end

  always_comb begin
    if (erasure_read) begin
      erasure_address = erasure_read_row;
    end else if (herald_write) begin
      erasure_address = herald_row;
    end else begin
      erasure_address = queue_front.row;
    end
  end

  assign erasure_write_data = herald_write ? (erasure_read_data | herald_mask) : 256'd0;

  qdec_sram_64x256 u_erasure (
    .clk(clk),
    .enable(erasure_read || herald_write || herald_read || clear_write),
    .write(herald_write || clear_write),
    .address(erasure_address),
    .write_data(erasure_write_data),
    .read_data(erasure_read_data)
  );

  // Block init
  assign pad_layer = {1'b0, init_layer} >= layers;
  assign emit_load = (init_state == INIT_EMIT) && (!bulk_valid || bulk_ready);
  assign emit_last = emit_word == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state <= INIT_IDLE;
      init_layer <= 3'd0;
      emit_word <= 5'd0;
    end else if (init_start) begin
      init_state <= INIT_FETCH_X;
      init_layer <= 3'd0;
      emit_word <= 5'd0;
    end else begin
      case (init_state)
        INIT_FETCH_X: begin
          if (pad_layer) begin
            init_state <= INIT_EMIT;
          end else if (!detection_write) begin
            init_state <= INIT_FETCH_Z;
          end
        end
        INIT_FETCH_Z: begin
          if (!detection_write) begin
            init_state <= INIT_CAPTURE;
          end
        end
        INIT_CAPTURE: begin
          init_state <= INIT_EMIT;
        end
        INIT_EMIT: begin
          if (emit_load) begin
            emit_word <= emit_word + 5'd1;
            if (emit_last) begin
              init_layer <= init_layer + 3'd1;
              if (init_layer == 3'd7) begin
                init_state <= INIT_IDLE;
              end else begin
                init_state <= INIT_FETCH_X;
              end
            end
          end
        end
        default: begin
          init_state <= INIT_IDLE;
        end
      endcase
    end
  end

  // History words of the layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= history_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_kind <= history_read_kind;
    if ((init_state == INIT_FETCH_X) && pad_layer) begin
      layer_events_x <= 64'd0;
      layer_events_z <= 64'd0;
    end else if (capture_valid && !capture_kind) begin
      layer_events_x <= history_read_data;
    end else if (capture_valid && capture_kind) begin
      layer_events_z <= history_read_data;
    end
  end

  // Node words
  // Bit b of the type-k word is plaquette (b / 16, 2 (b mod 16) + (b / 16 + k) mod 2) of the
  // tile, so slot {a, j} reads bit {a, j[4:1]} of the word of type a[0] ^ j[0].
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [6:0] slot;
      logic [5:0] event_bit;
      logic detection;
      logic present;
      logic defect;
      slot = {emit_word, 2'(r)};
      event_bit = {slot[6:5], slot[4:1]};
      detection = (slot[5] ^ slot[0]) ? layer_events_z[event_bit] : layer_events_x[event_bit];
      present = plaquette_present({1'b0, tile_id, slot[6:5]}, {1'b0, slot[4:0]}, distance);
      defect = (detection && present) ^ ((init_layer == 3'd0) && carry[slot]);
      node_word[32*r +: 32] = 32'd0;
      node_word[32*r + REC_ROOT] = 1'b1;
      node_word[32*r + REC_ODD] = defect;
      node_word[32*r + REC_DEFECT] = defect;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bulk_valid <= 1'b0;
    end else if (emit_load) begin
      bulk_valid <= 1'b1;
    end else if (bulk_ready) begin
      bulk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      bulk_address <= {init_layer, emit_word};
      bulk_write_data <= node_word;
    end
  end

  // Carry
  always_ff @(posedge clk) begin
    if (!rst_n || new_shot) begin
      carry <= 128'd0;
    end else if (emit_load && emit_last && (init_layer == 3'd0)) begin
      carry <= 128'd0;
    end else if (carry_valid && !final_block) begin
      carry[carry_slot] <= !carry[carry_slot];
    end
  end

  assign busy = (init_state != INIT_IDLE) || bulk_valid;

endmodule
