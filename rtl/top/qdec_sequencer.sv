// Decode sequencer at the spine centre. Block b starts once round 8b+16 has begun and block
// b-1 is out, or, in a flush, once the horizon has passed for the rounds that remain. The
// sequencer then runs every tile through init, the sweeps with their link rounds, peeling
// and output, sending each command to all tiles in the same cycle. After a command the
// barrier first waits out the command's round trip through the spine stations and then for
// every tile idle with nothing in the crossbar. The tiles' weight streams are not part of
// that idle, so link rounds run beside a stream, and the stream is stopped and resumed by
// commands slipped in between the pass commands.
module qdec_sequencer
  import qdec_pkg::*;
#(
  parameter int BARRIER_WAIT = 6,
  parameter int WAKE_LEAD = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic page,
  input  logic flush_event,
  input  logic block_done_event,
  input  logic [15:0] cur_round,
  input  logic round_valid,
  input  logic horizon_passed,

  input  logic [7:0] station_idle,
  input  logic [7:0] station_full,
  input  logic [7:0] station_ended,
  input  logic [7:0] station_queued,
  input  logic [7:0][9:0] station_odd,
  input  logic [7:0][8:0] station_classes,
  input  logic crossbar_busy,

  output logic command_valid,
  output logic [3:0] command,
  output logic [15:0] command_arg,

  output logic flushing,
  output logic [15:0] ring_limit,
  output logic new_shot,
  output logic output_start,
  output logic [3:0] output_layers,

  output logic [7:0] tile_idle,
  output logic tile_wake,
  output logic busy,

  output logic count_block,
  output logic count_sweep,
  output logic shot_active,
  output logic block_active,
  output logic page_in_use,
  output logic active_page
);

  localparam int WAIT_MAX = (BARRIER_WAIT > WAKE_LEAD) ? BARRIER_WAIT : WAKE_LEAD;
  localparam int WAIT_WIDTH = $clog2(WAIT_MAX + 1);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_INIT,
    PHASE_SWEEP,
    PHASE_OFFER,
    PHASE_JOIN,
    PHASE_REBUILD,
    PHASE_PEEL,
    PHASE_OUTPUT,
    PHASE_NEW_SHOT
  } phase_t;

  // Lowest class above the current one that some tile holds, else the last class
  function automatic logic [3:0] next_class(input logic [3:0] current, input logic [8:0] mask);
    next_class = 4'd8;
    for (int c = 7; c >= 1; c--) begin
      if (mask[c] && (4'(c) > current)) begin
        next_class = 4'(c);
      end
    end
  endfunction

  // Tile status at the centre
  logic [7:0] tile_full;
  logic [7:0] tile_ended;
  logic [7:0] tile_queued;
  logic [7:0][9:0] tile_odd;
  logic [7:0][8:0] tile_classes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle <= '1;
      tile_full <= '0;
      tile_ended <= '0;
      tile_queued <= '0;
      tile_odd <= '0;
      tile_classes <= '0;
    end else begin
      tile_idle <= station_idle;
      tile_full <= station_full;
      tile_ended <= station_ended;
      tile_queued <= station_queued;
      tile_odd <= station_odd;
      tile_classes <= station_classes;
    end
  end

  logic all_idle;
  logic any_full;
  logic all_ended;
  logic any_queued;
  logic any_odd;
  logic [8:0] classes_seen;

  assign all_idle = (tile_idle == '1);
  assign any_full = (tile_full != '0);
  assign all_ended = (tile_ended == '1);
  assign any_queued = (tile_queued != '0);
  assign any_odd = (tile_odd != '0);

  always_comb begin
    classes_seen = '0;
    for (int t = 0; t < 8; t++) begin
      classes_seen = classes_seen | tile_classes[t];
    end
  end

  // Phase state
  phase_t phase;
  logic sent;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic barrier_ok;
  logic lead_to_shot;
  logic stream_open;
  logic stopped;
  logic offer_after_end;
  logic stop_due;
  logic resume_due;
  logic issue_phase;
  logic [3:0] sweep_class;
  logic [8:0] class_mask;
  logic [12:0] block_index;
  logic [15:0] block_first;
  logic [3:0] layers;
  logic final_block;

  assign block_first = {block_index, 3'b000};
  assign barrier_ok = sent && (wait_count == '0) && all_idle && !crossbar_busy;

  // Block start
  // The start flags are computed only in a cycle that is already idle, so that a block
  // just finished is never started again from its own old index. Rounds are compared as
  // differences modulo 2^16 read as signed, so that the starts hold across the wrap of the
  // round count. Before the first round cur is 0xFFFF and the block index 0, so both
  // differences are negative.
  logic cur_valid;
  logic normal_start;
  logic tail_start;
  logic [15:0] rounds_left;
  logic [15:0] start_difference;
  logic start_ready;
  logic start_final;
  logic [3:0] start_layers;
  logic shot_end_ready;

  assign cur_valid = round_valid;
  assign rounds_left = cur_round - block_first;
  assign start_difference = rounds_left - 16'd16;
  assign normal_start = !start_difference[15];
  assign tail_start = flushing && horizon_passed && !rounds_left[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      shot_end_ready <= 1'b0;
      start_final <= 1'b0;
      start_layers <= 4'd8;
    end else begin
      start_ready <= (phase == PHASE_IDLE) && (normal_start || tail_start);
      shot_end_ready <= (phase == PHASE_IDLE) && flushing
                      && (!cur_valid || (horizon_passed && rounds_left[15]));
      start_final <= !normal_start && (rounds_left[15:3] == '0);
      start_layers <= (!normal_start && (rounds_left[15:3] == '0)) ? ({1'b0, rounds_left[2:0]} + 4'd1) : 4'd8;
    end
  end

  // Command of each phase
  logic phase_command;
  logic [3:0] phase_code;
  logic [15:0] phase_arg;

  always_comb begin
    phase_command = 1'b1;
    phase_arg = '0;
    case (phase)
      PHASE_INIT: begin
        phase_code = SEQ_INIT;
        phase_arg = {4'd0, active_page, final_block, layers, block_index[2:0], 3'b000};
      end
      PHASE_SWEEP: begin
        phase_code = SEQ_SWEEP;
        phase_arg = {11'd0, (sweep_class == 4'd0), sweep_class};
      end
      PHASE_OFFER: phase_code = SEQ_OFFER;
      PHASE_JOIN: phase_code = SEQ_JOIN;
      PHASE_REBUILD: phase_code = SEQ_REBUILD;
      PHASE_PEEL: phase_code = SEQ_PEEL;
      PHASE_OUTPUT: phase_code = SEQ_OUTPUT;
      PHASE_NEW_SHOT: phase_code = SEQ_NEW_SHOT;
      default: begin
        phase_command = 1'b0;
        phase_code = SEQ_NOP;
      end
    endcase
  end

  // Stream control
  // A stop goes out as soon as a queue is nearly full, ahead of a pass command, because every
  // stream must stop within the queue's reserve. A resume goes out just before an offer.
  assign stop_due = stream_open && !stopped && any_full;
  assign resume_due = stopped && !any_full && (phase == PHASE_OFFER) && !sent;
  assign issue_phase = phase_command && !sent && !stop_due && !resume_due;

  // Phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      sent <= 1'b0;
      wait_count <= '0;
      lead_to_shot <= 1'b0;
      stream_open <= 1'b0;
      stopped <= 1'b0;
      offer_after_end <= 1'b0;
      sweep_class <= '0;
      class_mask <= '0;
      block_index <= '0;
      layers <= 4'd8;
      final_block <= 1'b0;
      flushing <= 1'b0;
      block_active <= 1'b0;
      active_page <= 1'b0;
      command_valid <= 1'b0;
      new_shot <= 1'b0;
      output_start <= 1'b0;
      count_block <= 1'b0;
      count_sweep <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      new_shot <= 1'b0;
      output_start <= 1'b0;
      count_block <= 1'b0;
      count_sweep <= 1'b0;

      if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end

      if (flush_event) begin
        flushing <= 1'b1;
      end

      // Command issue
      if (stop_due || resume_due) begin
        command_valid <= 1'b1;
        stopped <= stop_due;
      end else if (issue_phase) begin
        command_valid <= 1'b1;
        sent <= 1'b1;
        wait_count <= WAIT_WIDTH'(BARRIER_WAIT);
        case (phase)
          PHASE_SWEEP: begin
            count_sweep <= 1'b1;
            stream_open <= 1'b1;
            stopped <= 1'b0;
          end
          PHASE_OFFER: offer_after_end <= all_ended;
          PHASE_OUTPUT: output_start <= 1'b1;
          PHASE_NEW_SHOT: new_shot <= 1'b1;
          default: ;
        endcase
      end

      // Phase changes
      case (phase)
        PHASE_IDLE: begin
          if (start_ready) begin
            phase <= PHASE_LEAD;
            wait_count <= WAIT_WIDTH'(WAKE_LEAD);
            lead_to_shot <= 1'b0;
            layers <= start_layers;
            final_block <= start_final;
            active_page <= page;
            block_active <= 1'b1;
          end else if (shot_end_ready) begin
            phase <= PHASE_LEAD;
            wait_count <= WAIT_WIDTH'(WAKE_LEAD);
            lead_to_shot <= 1'b1;
          end
        end
        PHASE_LEAD: begin
          if ((wait_count == '0) && lead_to_shot) begin
            phase <= PHASE_NEW_SHOT;
            sent <= 1'b0;
          end else if (wait_count == '0) begin
            phase <= PHASE_INIT;
            sent <= 1'b0;
          end
        end
        // The class-0 stream starts in the cycle after init, and the first offer waits for init
        PHASE_INIT: begin
          if (issue_phase) begin
            phase <= PHASE_SWEEP;
            sent <= 1'b0;
            sweep_class <= 4'd0;
          end
        end
        PHASE_SWEEP: begin
          if (barrier_ok) begin
            phase <= PHASE_OFFER;
            sent <= 1'b0;
          end
        end
        PHASE_OFFER: begin
          if (barrier_ok) begin
            sent <= 1'b0;
            if (any_queued) begin
              phase <= PHASE_JOIN;
            end else if (offer_after_end) begin
              phase <= PHASE_REBUILD;
              stream_open <= 1'b0;
              if (sweep_class == 4'd0) begin
                class_mask <= classes_seen;
              end
            end
          end
        end
        // A join that leaves no edge after an offer that saw the whole stream ends the sweep
        PHASE_JOIN: begin
          if (barrier_ok) begin
            sent <= 1'b0;
            if (!any_queued && offer_after_end) begin
              phase <= PHASE_REBUILD;
              stream_open <= 1'b0;
              if (sweep_class == 4'd0) begin
                class_mask <= classes_seen;
              end
            end else begin
              phase <= PHASE_OFFER;
            end
          end
        end
        PHASE_REBUILD: begin
          if (barrier_ok) begin
            sent <= 1'b0;
            if (any_odd) begin
              phase <= PHASE_SWEEP;
              sweep_class <= next_class(sweep_class, class_mask);
            end else begin
              phase <= PHASE_PEEL;
            end
          end
        end
        PHASE_PEEL: begin
          if (barrier_ok) begin
            phase <= PHASE_OUTPUT;
            sent <= 1'b0;
          end
        end
        PHASE_OUTPUT: begin
          if (block_done_event) begin
            phase <= PHASE_IDLE;
            sent <= 1'b0;
            block_index <= block_index + 13'd1;
            block_active <= 1'b0;
            count_block <= 1'b1;
          end
        end
        PHASE_NEW_SHOT: begin
          if (barrier_ok && !cur_valid) begin
            phase <= PHASE_IDLE;
            sent <= 1'b0;
            block_index <= '0;
            flushing <= 1'b0;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stop_due) begin
      command <= SEQ_STOP;
      command_arg <= '0;
    end else if (resume_due) begin
      command <= SEQ_RESUME;
      command_arg <= '0;
    end else if (issue_phase) begin
      command <= phase_code;
      command_arg <= phase_arg;
    end
  end

  // Outputs to the front, the merge and the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_limit <= 16'd62;
      shot_active <= 1'b0;
    end else begin
      ring_limit <= block_first + 16'd62;
      shot_active <= cur_valid || flushing;
    end
  end

  assign output_layers = layers;
  assign page_in_use = block_active;
  assign tile_wake = (phase != PHASE_IDLE);
  assign busy = (phase != PHASE_IDLE) || flushing || start_ready || shot_end_ready;

endmodule
