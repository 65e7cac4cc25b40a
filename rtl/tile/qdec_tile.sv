// Decoder tile, one hardened partition placed eight times. Every port is registered at the
// tile edge behind one root clock gate, so the fixed remote-access latency sees one balanced
// tree. Sequencer commands are decoded here into pulses for the window manager, weight unit,
// cluster engine and frame tracker, and their state comes back as registered status.
module qdec_tile
  import qdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic [2:0] tile_id,

  input  logic syn_valid,
  input  logic [1:0] syn_kind,
  input  logic [5:0] syn_row,
  input  logic [63:0] syn_data,

  output logic xrq_valid,
  output logic [2:0] xrq_op,
  output logic [12:0] xrq_node,
  output logic [15:0] xrq_arg,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data,

  input  logic xsq_valid,
  input  logic [2:0] xsq_op,
  input  logic [9:0] xsq_node,
  input  logic [15:0] xsq_arg,
  output logic xss_valid,
  output logic [31:0] xss_data,

  input  logic seq_cmd_valid,
  input  logic [3:0] seq_cmd,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] seq_arg,
  // verilator lint_on UNUSEDSIGNAL
  output logic seq_idle,
  output logic seq_full,
  output logic seq_ended,
  output logic seq_queued,
  output logic [9:0] seq_odd,
  output logic [8:0] seq_classes,
  output logic seq_seam_valid,
  output logic [2:0] seq_seam_layer,
  output logic [31:0] seq_seam_data,
  input  logic seq_mirror_valid,
  input  logic [2:0] seq_mirror_layer,
  input  logic [31:0] seq_mirror_data,

  output logic cor_valid,
  output logic [63:0] cor_data,
  input  logic cor_ready,

  input  logic [4:0] cfg_distance,
  input  logic cfg_req_valid,
  input  logic [1:0] cfg_req_op,
  input  logic [6:0] cfg_req_addr,
  input  logic [63:0] cfg_req_wdata,
  output logic cfg_rsp_valid,
  output logic [63:0] cfg_rsp_data,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out
);

  // Root clock gate and reset register
  logic gated_clk;
  logic reset_n;

  qdec_clock_gate u_root_gate (
    .clk(clk),
    .enable(wake),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // Input registers
  logic syn_valid_q;
  logic [1:0] syn_kind_q;
  logic [5:0] syn_row_q;
  logic [63:0] syn_data_q;
  logic xrs_valid_q;
  logic [31:0] xrs_data_q;
  logic xsq_valid_q;
  logic [2:0] xsq_op_q;
  logic [9:0] xsq_node_q;
  logic [15:0] xsq_arg_q;
  logic seq_cmd_valid_q;
  logic [3:0] seq_cmd_q;
  logic [11:0] seq_arg_q;
  logic seq_mirror_valid_q;
  logic [2:0] seq_mirror_layer_q;
  logic [31:0] seq_mirror_data_q;
  logic [4:0] distance;
  logic cfg_req_valid_q;
  logic [1:0] cfg_req_op_q;
  logic [6:0] cfg_req_addr_q;
  logic [63:0] cfg_req_wdata_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      syn_valid_q <= 1'b0;
      xrs_valid_q <= 1'b0;
      xsq_valid_q <= 1'b0;
      seq_cmd_valid_q <= 1'b0;
      seq_mirror_valid_q <= 1'b0;
      cfg_req_valid_q <= 1'b0;
    end else begin
      syn_valid_q <= syn_valid;
      xrs_valid_q <= xrs_valid;
      xsq_valid_q <= xsq_valid;
      seq_cmd_valid_q <= seq_cmd_valid;
      seq_mirror_valid_q <= seq_mirror_valid;
      cfg_req_valid_q <= cfg_req_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    syn_kind_q <= syn_kind;
    syn_row_q <= syn_row;
    syn_data_q <= syn_data;
    xrs_data_q <= xrs_data;
    xsq_op_q <= xsq_op;
    xsq_node_q <= xsq_node;
    xsq_arg_q <= xsq_arg;
    seq_cmd_q <= seq_cmd;
    seq_arg_q <= seq_arg[11:0];
    seq_mirror_layer_q <= seq_mirror_layer;
    seq_mirror_data_q <= seq_mirror_data;
    distance <= cfg_distance;
  end

  // A configuration request stays in its input register until the next one, because the
  // top sends the next request only after the response
  always_ff @(posedge gated_clk) begin
    if (cfg_req_valid) begin
      cfg_req_op_q <= cfg_req_op;
      cfg_req_addr_q <= cfg_req_addr;
      cfg_req_wdata_q <= cfg_req_wdata;
    end
  end

  // Command decode
  logic command_init;
  logic command_sweep;
  logic command_stop;
  logic command_resume;
  logic command_output;
  logic command_new_shot;
  logic command_engine;

  assign command_init = seq_cmd_valid_q && (seq_cmd_q == SEQ_INIT);
  assign command_sweep = seq_cmd_valid_q && (seq_cmd_q == SEQ_SWEEP);
  assign command_stop = seq_cmd_valid_q && (seq_cmd_q == SEQ_STOP);
  assign command_resume = seq_cmd_valid_q && (seq_cmd_q == SEQ_RESUME);
  assign command_output = seq_cmd_valid_q && (seq_cmd_q == SEQ_OUTPUT);
  assign command_new_shot = seq_cmd_valid_q && (seq_cmd_q == SEQ_NEW_SHOT);

  always_comb begin
    case (seq_cmd_q)
      SEQ_INIT, SEQ_OFFER, SEQ_JOIN, SEQ_REBUILD, SEQ_PEEL: command_engine = seq_cmd_valid_q;
      default: command_engine = 1'b0;
    endcase
  end

  // Block parameters
  // The engine sees the new layer count and final flag already in the SEQ_INIT cycle
  logic [5:0] first_row;
  logic [3:0] block_layers;
  logic block_final;
  logic page;
  logic [3:0] layers;
  logic final_block;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      first_row <= 6'd0;
      block_layers <= 4'd0;
      block_final <= 1'b0;
      page <= 1'b0;
    end else if (command_init) begin
      first_row <= seq_arg_q[5:0];
      block_layers <= seq_arg_q[9:6];
      block_final <= seq_arg_q[10];
      page <= seq_arg_q[11];
    end
  end

  assign layers = command_init ? seq_arg_q[9:6] : block_layers;
  assign final_block = command_init ? seq_arg_q[10] : block_final;

  // Units
  logic [LANES-1:0] push_valid;
  logic [LANES-1:0][14:0] push_id;
  logic [1023:0] active_map;
  logic [255:0] mirror_map;
  logic engine_busy;
  logic edges_left;
  logic [9:0] odd_count;
  logic queue_high;
  logic seam_valid;
  logic [2:0] seam_layer;
  logic [31:0] seam_data;
  logic bulk_valid;
  logic bulk_write;
  logic [7:0] bulk_address;
  logic [127:0] bulk_write_data;
  logic bulk_ready;
  logic bulk_read_valid;
  logic [127:0] bulk_read_data;
  logic carry_valid;
  logic [6:0] carry_slot;
  logic engine_xrq_valid;
  logic [2:0] engine_xrq_op;
  logic [12:0] engine_xrq_node;
  logic [15:0] engine_xrq_arg;
  logic engine_xss_valid;
  logic [31:0] engine_xss_data;

  logic erasure_reserve;
  logic erasure_read;
  logic [5:0] erasure_read_row;
  logic [255:0] erasure_read_data;
  logic window_bulk_valid;
  logic [7:0] window_bulk_address;
  logic [127:0] window_bulk_data;
  logic window_busy;

  logic [8:0] classes;
  logic stream_ended;
  logic weight_cfg_done;
  logic [63:0] weight_cfg_data;

  logic frame_bulk_valid;
  logic [7:0] frame_bulk_address;
  logic frame_word_valid;
  logic [63:0] frame_word_data;
  logic frame_word_ready;
  logic frame_cfg_done;
  logic [63:0] frame_cfg_data;
  logic frame_busy;

  qdec_window u_window (
    .clk(gated_clk),
    .rst_n(reset_n),
    .tile_id(tile_id),
    .distance(distance),
    .syn_valid(syn_valid_q),
    .syn_kind(syn_kind_q),
    .syn_row(syn_row_q),
    .syn_data(syn_data_q),
    .init_start(command_init),
    .new_shot(command_new_shot),
    .first_row(first_row),
    .layers(block_layers),
    .final_block(block_final),
    .erasure_reserve(erasure_reserve),
    .erasure_read(erasure_read),
    .erasure_read_row(erasure_read_row),
    .erasure_read_data(erasure_read_data),
    .carry_valid(carry_valid),
    .carry_slot(carry_slot),
    .bulk_valid(window_bulk_valid),
    .bulk_address(window_bulk_address),
    .bulk_write_data(window_bulk_data),
    .bulk_ready(bulk_ready),
    .busy(window_busy)
  );

  qdec_weight #(
    .LANES(LANES)
  ) u_weight (
    .clk(gated_clk),
    .rst_n(reset_n),
    .tile_id(tile_id),
    .distance(distance),
    .layers(block_layers),
    .first_row(first_row),
    .page(page),
    .sweep_start(command_sweep),
    .sweep_class(seq_arg_q[3:0]),
    .sweep_class_zero(seq_arg_q[4]),
    .stop(command_stop),
    .resume(command_resume),
    .erasure_reserve(erasure_reserve),
    .erasure_read(erasure_read),
    .erasure_read_row(erasure_read_row),
    .erasure_read_data(erasure_read_data),
    .active_map(active_map),
    .mirror_map(mirror_map),
    .push_valid(push_valid),
    .push_id(push_id),
    .classes(classes),
    .ended(stream_ended),
    .cfg_start(cfg_req_valid_q && ((cfg_req_op_q == CFG_WEIGHT_WRITE) || (cfg_req_op_q == CFG_WEIGHT_READ))),
    .cfg_write(cfg_req_op_q == CFG_WEIGHT_WRITE),
    .cfg_address(cfg_req_addr_q),
    .cfg_write_data(cfg_req_wdata_q),
    .cfg_done(weight_cfg_done),
    .cfg_read_data(weight_cfg_data)
  );

  qdec_frame u_frame (
    .clk(gated_clk),
    .rst_n(reset_n),
    .layers(block_layers),
    .output_start(command_output),
    .new_shot(command_new_shot),
    .bulk_valid(frame_bulk_valid),
    .bulk_address(frame_bulk_address),
    .bulk_ready(bulk_ready),
    .bulk_read_valid(bulk_read_valid),
    .bulk_read_data(bulk_read_data),
    .word_valid(frame_word_valid),
    .word_data(frame_word_data),
    .word_ready(frame_word_ready),
    .cfg_start(cfg_req_valid_q && (cfg_req_op_q == CFG_FRAME_READ)),
    .cfg_row(cfg_req_addr_q[1:0]),
    .cfg_done(frame_cfg_done),
    .cfg_read_data(frame_cfg_data),
    .busy(frame_busy)
  );

  // Init writes and output reads never overlap, so the window simply takes precedence
  assign bulk_valid = window_bulk_valid || frame_bulk_valid;
  assign bulk_write = window_bulk_valid;
  assign bulk_address = window_bulk_valid ? window_bulk_address : frame_bulk_address;
  assign bulk_write_data = window_bulk_data;

  qdec_cluster_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(gated_clk),
    .rst_n(reset_n),
    .tile_id(tile_id),
    .distance(distance),
    .layers(layers),
    .final_block(final_block),
    .command_valid(command_engine),
    .command(seq_cmd_q),
    .busy(engine_busy),
    .edges_left(edges_left),
    .odd_count(odd_count),
    .queue_high(queue_high),
    .push_valid(push_valid),
    .push_id(push_id),
    .active_map(active_map),
    .mirror_map(mirror_map),
    .mirror_valid(seq_mirror_valid_q),
    .mirror_layer(seq_mirror_layer_q),
    .mirror_data(seq_mirror_data_q),
    .seam_valid(seam_valid),
    .seam_layer(seam_layer),
    .seam_data(seam_data),
    .bulk_valid(bulk_valid),
    .bulk_write(bulk_write),
    .bulk_address(bulk_address),
    .bulk_write_data(bulk_write_data),
    .bulk_ready(bulk_ready),
    .bulk_read_valid(bulk_read_valid),
    .bulk_read_data(bulk_read_data),
    .carry_valid(carry_valid),
    .carry_slot(carry_slot),
    .xrq_valid(engine_xrq_valid),
    .xrq_op(engine_xrq_op),
    .xrq_node(engine_xrq_node),
    .xrq_arg(engine_xrq_arg),
    .xrs_valid(xrs_valid_q),
    .xrs_data(xrs_data_q),
    .xsq_valid(xsq_valid_q),
    .xsq_op(xsq_op_q),
    .xsq_node(xsq_node_q),
    .xsq_arg(xsq_arg_q),
    .xss_valid(engine_xss_valid),
    .xss_data(engine_xss_data)
  );

  // Output registers
  // The weight stream is left out of seq_idle, so that link passes end while it runs. Its own
  // end is reported by seq_ended.
  logic idle_next;
  logic spare_done;

  assign idle_next = !(engine_busy || window_busy || frame_busy || cor_valid || seq_cmd_valid_q);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      xrq_valid <= 1'b0;
      xss_valid <= 1'b0;
      seq_idle <= 1'b0;
      seq_full <= 1'b0;
      seq_ended <= 1'b0;
      seq_queued <= 1'b0;
      seq_odd <= 10'd0;
      seq_classes <= 9'd0;
      seq_seam_valid <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      spare_done <= 1'b0;
    end else begin
      xrq_valid <= engine_xrq_valid;
      xss_valid <= engine_xss_valid;
      seq_idle <= idle_next;
      seq_full <= queue_high;
      seq_ended <= stream_ended;
      seq_queued <= edges_left;
      seq_odd <= odd_count;
      seq_classes <= classes;
      seq_seam_valid <= seam_valid;
      cfg_rsp_valid <= weight_cfg_done || frame_cfg_done || spare_done;
      spare_done <= cfg_req_valid_q && (cfg_req_op_q == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    xrq_op <= engine_xrq_op;
    xrq_node <= engine_xrq_node;
    xrq_arg <= engine_xrq_arg;
    xss_data <= engine_xss_data;
    seq_seam_layer <= seam_layer;
    seq_seam_data <= seam_data;
    if (weight_cfg_done) begin
      cfg_rsp_data <= weight_cfg_data;
    end else if (frame_cfg_done) begin
      cfg_rsp_data <= frame_cfg_data;
    end else begin
      cfg_rsp_data <= 64'd0;
    end
  end

  // Correction words
  // cor_ready is the one input that is not registered first. It loads the output register
  // directly, so a word moves at the pins whenever cor_valid and cor_ready are both high.
  assign frame_word_ready = !cor_valid || cor_ready;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      cor_valid <= 1'b0;
    end else if (frame_word_ready) begin
      cor_valid <= frame_word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_word_ready) begin
      cor_data <= frame_word_data;
    end
  end

endmodule
