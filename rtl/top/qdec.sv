// Baradero-QDEC decoder top level: eight tiles about a central spine. The crossbar and the
// decode sequencer sit at the spine centre, each tile has a spine station beside its pins,
// the front with its input registers at the west end and the correction merge at the east.
// The crossbar, stations, sequencer and spine pipelines run on the top's gated core clock.
// The front, merge, register block, activity control and status pipelines gate their own
// clocks from their own state, and only their port control flip-flops, the reset
// synchronizers and the ring wake pipelines run on clk.
module qdec
  import qdec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic det_valid,
  output logic det_ready,
  input  logic [63:0] det_data,
  input  logic det_last,

  input  logic her_valid,
  output logic her_ready,
  input  logic [31:0] her_data,

  output logic cor_valid,
  input  logic cor_ready,
  output logic [63:0] cor_data,
  output logic cor_last,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0] scan_out
);

  // Pipeline registers between the west end and each station column, not counting the
  // station, about one per 150 to 200 um of wire. Ring words and correction words have no
  // lock-step, so their counts follow the distance, and the east end mirrors the west.
  // Column 0 is at the west end.
  function automatic int west_stages(input int column);
    case (column)
      0: west_stages = 0;
      1: west_stages = 1;
      2: west_stages = 1;
      default: west_stages = 2;
    endcase
  endfunction

  function automatic int east_stages(input int column);
    east_stages = west_stages(3 - column);
  endfunction

  // Resets
  logic core_ready;
  logic core_rst_n;
  logic core_hold;
  logic apb_rst_n;
  logic apb_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic apb_hold;
  // verilator lint_on UNUSEDSIGNAL

  qdec_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .ready_enable(core_ready),
    .rst_n(core_rst_n),
    .hold(core_hold)
  );

  qdec_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .ready_enable(apb_ready),
    .rst_n(apb_rst_n),
    .hold(apb_hold)
  );

  // Core clock gate
  logic core_enable;
  logic core_clk;

  qdec_clock_gate u_core_clock_gate (
    .clk(clk),
    .enable(core_enable),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // Front
  logic front_hold;
  logic front_horizon;
  logic front_new_shot;
  logic round_start;
  logic [15:0] cur_round;
  logic round_valid;
  logic [3:0] front_counts;
  logic [7:0] ring_valid;
  logic [7:0][1:0] ring_kind;
  logic [7:0][5:0] ring_row;
  logic [7:0][63:0] ring_data;
  logic [7:0] ring_wake;
  logic front_busy;

  qdec_front u_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ready_enable(core_ready),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .her_valid(her_valid),
    .her_ready(her_ready),
    .her_data(her_data),
    .hold_first_beat(front_hold),
    .horizon_passed(front_horizon),
    .new_shot(front_new_shot),
    .round_start(round_start),
    .cur_round(cur_round),
    .round_valid(round_valid),
    .count_accepted(front_counts[0]),
    .count_late(front_counts[1]),
    .count_early(front_counts[2]),
    .count_framing(front_counts[3]),
    .syn_valid(ring_valid),
    .syn_kind(ring_kind),
    .syn_row(ring_row),
    .syn_data(ring_data),
    .syn_wake(ring_wake),
    .busy(front_busy)
  );

  // West end to centre
  logic flushing;
  logic [15:0] ring_limit;
  logic new_shot;
  logic west_flushing;
  logic [15:0] west_ring_limit;
  logic round_change;
  logic [15:0] centre_round;
  logic centre_round_valid;
  logic centre_front_busy;
  logic centre_ring_busy;
  logic horizon_passed;
  logic [3:0] centre_counts;

  qdec_round_guard u_round_guard (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .round_start(round_start),
    .cur_round(cur_round),
    .round_valid(round_valid),
    .flushing(west_flushing),
    .ring_limit(west_ring_limit),
    .hold_first_beat(front_hold),
    .horizon_passed(front_horizon)
  );

  qdec_pipe #(
    .WIDTH(18),
    .RESET_VALUE({1'b0, 16'd62, 1'b0}),
    .GATED(1'b1)
  ) u_centre_to_west (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d({flushing, ring_limit, new_shot}),
    .q({west_flushing, west_ring_limit, front_new_shot})
  );

  qdec_pipe #(
    .WIDTH(25),
    .RESET_VALUE({16'hFFFF, 9'h000}),
    .GATED(1'b1)
  ) u_west_to_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d({cur_round, round_valid, round_start, front_busy, (ring_wake != '0), front_horizon, front_counts}),
    .q({centre_round, centre_round_valid, round_change, centre_front_busy, centre_ring_busy, horizon_passed,
        centre_counts})
  );

  // Registers
  logic [4:0] distance;
  logic page;
  logic flush;
  logic lat_clear;
  logic shot_active;
  logic block_active;
  logic page_in_use;
  logic active_page;
  logic count_block;
  logic count_sweep;
  logic [7:0][7:0] latency_min;
  logic [7:0][7:0] latency_max;
  logic [7:0] latency_seen;
  logic [7:0] config_valid;
  logic [1:0] config_op;
  logic [6:0] config_addr;
  logic [63:0] config_wdata;
  logic [7:0] config_rsp_valid;
  logic [7:0][63:0] config_rsp_data;
  logic [7:0] config_wake;
  logic config_busy;

  qdec_regs u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_ready_enable(apb_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_in_reset(!core_ready),
    .distance(distance),
    .page(page),
    .flush(flush),
    .lat_clear(lat_clear),
    .shot_active(shot_active),
    .flush_busy(flushing),
    .block_busy(block_active),
    .page_in_use(page_in_use),
    .active_page(active_page),
    .cur_round(centre_round),
    .count_accepted(centre_counts[0]),
    .count_late(centre_counts[1]),
    .count_early(centre_counts[2]),
    .count_framing(centre_counts[3]),
    .count_block(count_block),
    .count_sweep(count_sweep),
    .latency_min(latency_min),
    .latency_max(latency_max),
    .latency_seen(latency_seen),
    .cfg_req_valid(config_valid),
    .cfg_req_op(config_op),
    .cfg_req_addr(config_addr),
    .cfg_req_wdata(config_wdata),
    .cfg_rsp_valid(config_rsp_valid),
    .cfg_rsp_data(config_rsp_data),
    .cfg_wake(config_wake),
    .busy(config_busy)
  );

  // Correction merge and the east end
  logic output_start;
  logic [3:0] output_layers;
  logic east_output_start;
  logic [3:0] east_output_layers;
  logic east_block_done;
  logic east_merge_busy;
  logic block_done;
  logic merge_busy;
  logic [7:0] merge_cor_valid;
  logic [7:0][63:0] merge_cor_data;
  logic [7:0] merge_cor_ready;

  qdec_pipe #(
    .WIDTH(5),
    .GATED(1'b1)
  ) u_centre_to_east (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d({output_start, output_layers}),
    .q({east_output_start, east_output_layers})
  );

  qdec_correction_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .output_start(east_output_start),
    .output_layers(east_output_layers),
    .tile_cor_valid(merge_cor_valid),
    .tile_cor_data(merge_cor_data),
    .tile_cor_ready(merge_cor_ready),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .block_done(east_block_done),
    .busy(east_merge_busy)
  );

  qdec_pipe #(
    .WIDTH(2)
  ) u_east_to_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d({east_block_done, east_merge_busy}),
    .q({block_done, merge_busy})
  );

  // Activity control
  logic [7:0] wake;
  logic [7:0] station_ring_wake;
  logic [7:0] tile_idle;
  logic tile_wake;
  logic sequencer_busy;
  logic crossbar_busy;
  logic spine_busy;
  logic flush_event;
  logic latency_clear_event;
  logic block_done_event;

  qdec_activity u_activity (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(core_hold),
    .sequencer_wake(tile_wake),
    .ring_wake(station_ring_wake),
    .config_wake(config_wake),
    .tile_idle(tile_idle),
    .wake(wake),
    .sequencer_busy(sequencer_busy),
    .crossbar_busy(spine_busy),
    .front_busy(centre_front_busy),
    .ring_busy(centre_ring_busy),
    .round_change(round_change),
    .merge_busy(merge_busy),
    .config_busy(config_busy),
    .core_enable(core_enable),
    .flush(flush),
    .latency_clear(lat_clear),
    .block_done(block_done),
    .flush_event(flush_event),
    .latency_clear_event(latency_clear_event),
    .block_done_event(block_done_event)
  );

  // Crossbar
  logic [7:0] request_valid;
  logic [7:0][2:0] request_op;
  logic [7:0][12:0] request_node;
  logic [7:0][15:0] request_arg;
  logic [7:0] issue_valid;
  logic [7:0][2:0] issue_op;
  logic [7:0][9:0] issue_node;
  logic [7:0][15:0] issue_arg;
  logic [7:0][2:0] issue_tag;
  logic [7:0] response_valid;
  logic [7:0][2:0] response_tag;
  logic [7:0][31:0] response_data;
  logic [7:0] return_valid;
  logic [7:0][31:0] return_data;

  qdec_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_node(request_node),
    .request_arg(request_arg),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_node(issue_node),
    .issue_arg(issue_arg),
    .issue_tag(issue_tag),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_data(response_data),
    .return_valid(return_valid),
    .return_data(return_data),
    .latency_clear(latency_clear_event),
    .latency_min(latency_min),
    .latency_max(latency_max),
    .latency_seen(latency_seen),
    .busy(crossbar_busy)
  );

  // Tile-side nets of the spine stations
  logic [7:0] tile_rst_n;
  logic [7:0] tile_syn_valid;
  logic [7:0][1:0] tile_syn_kind;
  logic [7:0][5:0] tile_syn_row;
  logic [7:0][63:0] tile_syn_data;
  logic [7:0] tile_xrq_valid;
  logic [7:0][2:0] tile_xrq_op;
  logic [7:0][12:0] tile_xrq_node;
  logic [7:0][15:0] tile_xrq_arg;
  logic [7:0] tile_xrs_valid;
  logic [7:0][31:0] tile_xrs_data;
  logic [7:0] tile_xsq_valid;
  logic [7:0][2:0] tile_xsq_op;
  logic [7:0][9:0] tile_xsq_node;
  logic [7:0][15:0] tile_xsq_arg;
  logic [7:0] tile_xss_valid;
  logic [7:0][31:0] tile_xss_data;
  logic [7:0] tile_cmd_valid;
  logic [7:0][3:0] tile_cmd;
  logic [7:0][15:0] tile_cmd_arg;
  logic [7:0] tile_idle_out;
  logic [7:0] tile_full_out;
  logic [7:0] tile_ended_out;
  logic [7:0] tile_queued_out;
  logic [7:0][9:0] tile_odd_out;
  logic [7:0][8:0] tile_classes_out;
  logic [7:0] tile_seam_valid;
  logic [7:0][2:0] tile_seam_layer;
  logic [7:0][31:0] tile_seam_data;
  logic [7:0] tile_mirror_valid;
  logic [7:0][2:0] tile_mirror_layer;
  logic [7:0][31:0] tile_mirror_data;
  logic [7:0] tile_cor_valid_out;
  logic [7:0][63:0] tile_cor_data_out;
  logic [7:0] tile_cor_ready_in;
  logic [7:0][4:0] tile_distance;
  logic [7:0] tile_cfg_valid;
  logic [7:0][1:0] tile_cfg_op;
  logic [7:0][6:0] tile_cfg_addr;
  logic [7:0][63:0] tile_cfg_wdata;
  logic [7:0] tile_cfg_rsp_valid;
  logic [7:0][63:0] tile_cfg_rsp_data;
  logic [7:0][1:0] tile_scan_out;

  // Spine-side nets of the stations
  logic command_valid;
  logic [3:0] command;
  logic [15:0] command_arg;
  logic [7:0] station_idle;
  logic [7:0] station_full;
  logic [7:0] station_ended;
  logic [7:0] station_queued;
  logic [7:0][9:0] station_odd;
  logic [7:0][8:0] station_classes;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] seam_valid;
  logic [7:0][2:0] seam_layer;
  logic [7:0][31:0] seam_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0] mirror_valid;
  logic [7:0][2:0] mirror_layer;
  logic [7:0][31:0] mirror_data;
  logic [7:0] station_rsp_valid;
  logic [7:0][63:0] station_rsp_data;

  // Tile 7 has no tile below it, and tile 0's seam rows have no reader
  assign mirror_valid[7] = 1'b0;
  assign mirror_layer[7] = '0;
  assign mirror_data[7] = '0;

  for (genvar t = 0; t < 8; t++) begin : g_spine
    localparam int COLUMN = t % 4;
    localparam int WEST_STAGES = west_stages(COLUMN);
    localparam int EAST_STAGES = east_stages(COLUMN);

    logic ring_valid_station;
    logic [1:0] ring_kind_station;
    logic [5:0] ring_row_station;
    logic [63:0] ring_data_station;
    logic frame_valid;
    logic [63:0] frame_data;
    logic frame_credit;

    // Ring words from the west end
    // A wake passes as many registers as its word, the last being the tile's wake register
    // in the activity control, so it keeps the front's two-cycle lead at the tile pins.
    if (WEST_STAGES == 0) begin : g_ring_direct
      assign ring_valid_station = ring_valid[t];
      assign {ring_kind_station, ring_row_station, ring_data_station} = {ring_kind[t], ring_row[t], ring_data[t]};
      assign station_ring_wake[t] = ring_wake[t];
    end else begin : g_ring_staged
      qdec_valid_pipe #(
        .WIDTH(72),
        .DEPTH(WEST_STAGES)
      ) u_ring_pipe (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .in_valid(ring_valid[t]),
        .in_data({ring_kind[t], ring_row[t], ring_data[t]}),
        .out_valid(ring_valid_station),
        .out_data({ring_kind_station, ring_row_station, ring_data_station})
      );

      qdec_pipe #(
        .WIDTH(1),
        .DEPTH(WEST_STAGES)
      ) u_ring_wake_pipe (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .d(ring_wake[t]),
        .q(station_ring_wake[t])
      );
    end

    // Correction words to the east end, one credit each way per word
    if (EAST_STAGES == 0) begin : g_frame_direct
      assign merge_cor_valid[t] = frame_valid;
      assign merge_cor_data[t] = frame_data;
      assign frame_credit = merge_cor_ready[t];
    end else begin : g_frame_staged
      qdec_valid_pipe #(
        .WIDTH(64),
        .DEPTH(EAST_STAGES)
      ) u_frame_pipe (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .in_valid(frame_valid),
        .in_data(frame_data),
        .out_valid(merge_cor_valid[t]),
        .out_data(merge_cor_data[t])
      );

      qdec_pipe #(
        .WIDTH(1),
        .DEPTH(EAST_STAGES)
      ) u_credit_pipe (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .d(merge_cor_ready[t]),
        .q(frame_credit)
      );
    end

    // Seam rows of tile t + 1 go to tile t. Tile 4 sits at the far end of the other row
    // from tile 3, so its rows take one more register.
    if (t == 3) begin : g_seam_staged
      qdec_valid_pipe #(
        .WIDTH(35),
        .DEPTH(1)
      ) u_seam_pipe (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .in_valid(seam_valid[4]),
        .in_data({seam_layer[4], seam_data[4]}),
        .out_valid(mirror_valid[3]),
        .out_data({mirror_layer[3], mirror_data[3]})
      );
    end else if (t < 7) begin : g_seam_direct
      assign mirror_valid[t] = seam_valid[t+1];
      assign mirror_layer[t] = seam_layer[t+1];
      assign mirror_data[t] = seam_data[t+1];
    end

    // Configuration responses to the register block
    qdec_valid_pipe #(
      .WIDTH(64),
      .DEPTH(1)
    ) u_config_pipe (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .in_valid(station_rsp_valid[t]),
      .in_data(station_rsp_data[t]),
      .out_valid(config_rsp_valid[t]),
      .out_data(config_rsp_data[t])
    );

    qdec_spine_station u_station (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .tile_rst_n(tile_rst_n[t]),
      .issue_valid(issue_valid[t]),
      .issue_op(issue_op[t]),
      .issue_node(issue_node[t]),
      .issue_arg(issue_arg[t]),
      .issue_tag(issue_tag[t]),
      .xsq_valid(tile_xsq_valid[t]),
      .xsq_op(tile_xsq_op[t]),
      .xsq_node(tile_xsq_node[t]),
      .xsq_arg(tile_xsq_arg[t]),
      .xss_valid(tile_xss_valid[t]),
      .xss_data(tile_xss_data[t]),
      .response_valid(response_valid[t]),
      .response_tag(response_tag[t]),
      .response_data(response_data[t]),
      .xrq_valid(tile_xrq_valid[t]),
      .xrq_op(tile_xrq_op[t]),
      .xrq_node(tile_xrq_node[t]),
      .xrq_arg(tile_xrq_arg[t]),
      .request_valid(request_valid[t]),
      .request_op(request_op[t]),
      .request_node(request_node[t]),
      .request_arg(request_arg[t]),
      .return_valid(return_valid[t]),
      .return_data(return_data[t]),
      .xrs_valid(tile_xrs_valid[t]),
      .xrs_data(tile_xrs_data[t]),
      .command_valid(command_valid),
      .command(command),
      .command_arg(command_arg),
      .seq_cmd_valid(tile_cmd_valid[t]),
      .seq_cmd(tile_cmd[t]),
      .seq_arg(tile_cmd_arg[t]),
      .seq_idle(tile_idle_out[t]),
      .seq_full(tile_full_out[t]),
      .seq_ended(tile_ended_out[t]),
      .seq_queued(tile_queued_out[t]),
      .seq_odd(tile_odd_out[t]),
      .seq_classes(tile_classes_out[t]),
      .status_idle(station_idle[t]),
      .status_full(station_full[t]),
      .status_ended(station_ended[t]),
      .status_queued(station_queued[t]),
      .status_odd(station_odd[t]),
      .status_classes(station_classes[t]),
      .seq_seam_valid(tile_seam_valid[t]),
      .seq_seam_layer(tile_seam_layer[t]),
      .seq_seam_data(tile_seam_data[t]),
      .seam_valid(seam_valid[t]),
      .seam_layer(seam_layer[t]),
      .seam_data(seam_data[t]),
      .mirror_valid(mirror_valid[t]),
      .mirror_layer(mirror_layer[t]),
      .mirror_data(mirror_data[t]),
      .seq_mirror_valid(tile_mirror_valid[t]),
      .seq_mirror_layer(tile_mirror_layer[t]),
      .seq_mirror_data(tile_mirror_data[t]),
      .ring_valid(ring_valid_station),
      .ring_kind(ring_kind_station),
      .ring_row(ring_row_station),
      .ring_data(ring_data_station),
      .syn_valid(tile_syn_valid[t]),
      .syn_kind(tile_syn_kind[t]),
      .syn_row(tile_syn_row[t]),
      .syn_data(tile_syn_data[t]),
      .cor_valid(tile_cor_valid_out[t]),
      .cor_data(tile_cor_data_out[t]),
      .cor_ready(tile_cor_ready_in[t]),
      .frame_valid(frame_valid),
      .frame_data(frame_data),
      .frame_credit(frame_credit),
      .config_distance(distance),
      .config_valid(config_valid[t]),
      .config_op(config_op),
      .config_addr(config_addr),
      .config_wdata(config_wdata),
      .cfg_distance(tile_distance[t]),
      .cfg_req_valid(tile_cfg_valid[t]),
      .cfg_req_op(tile_cfg_op[t]),
      .cfg_req_addr(tile_cfg_addr[t]),
      .cfg_req_wdata(tile_cfg_wdata[t]),
      .cfg_rsp_valid(tile_cfg_rsp_valid[t]),
      .cfg_rsp_data(tile_cfg_rsp_data[t]),
      .config_rsp_valid(station_rsp_valid[t]),
      .config_rsp_data(station_rsp_data[t])
    );
  end

  // Remote requests between the tile pins and the crossbar are in flight too
  assign spine_busy = crossbar_busy || (request_valid != '0) || (tile_xrs_valid != '0);

  // Decode sequencer
  qdec_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .page(page),
    .flush_event(flush_event),
    .block_done_event(block_done_event),
    .cur_round(centre_round),
    .round_valid(centre_round_valid),
    .horizon_passed(horizon_passed),
    .station_idle(station_idle),
    .station_full(station_full),
    .station_ended(station_ended),
    .station_queued(station_queued),
    .station_odd(station_odd),
    .station_classes(station_classes),
    .crossbar_busy(spine_busy),
    .command_valid(command_valid),
    .command(command),
    .command_arg(command_arg),
    .flushing(flushing),
    .ring_limit(ring_limit),
    .new_shot(new_shot),
    .output_start(output_start),
    .output_layers(output_layers),
    .tile_idle(tile_idle),
    .tile_wake(tile_wake),
    .busy(sequencer_busy),
    .count_block(count_block),
    .count_sweep(count_sweep),
    .shot_active(shot_active),
    .block_active(block_active),
    .page_in_use(page_in_use),
    .active_page(active_page)
  );

  // Tiles
  qdec_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .wake(wake[0]),
    .tile_id(3'd0),
    .syn_valid(tile_syn_valid[0]),
    .syn_kind(tile_syn_kind[0]),
    .syn_row(tile_syn_row[0]),
    .syn_data(tile_syn_data[0]),
    .xrq_valid(tile_xrq_valid[0]),
    .xrq_op(tile_xrq_op[0]),
    .xrq_node(tile_xrq_node[0]),
    .xrq_arg(tile_xrq_arg[0]),
    .xrs_valid(tile_xrs_valid[0]),
    .xrs_data(tile_xrs_data[0]),
    .xsq_valid(tile_xsq_valid[0]),
    .xsq_op(tile_xsq_op[0]),
    .xsq_node(tile_xsq_node[0]),
    .xsq_arg(tile_xsq_arg[0]),
    .xss_valid(tile_xss_valid[0]),
    .xss_data(tile_xss_data[0]),
    .seq_cmd_valid(tile_cmd_valid[0]),
    .seq_cmd(tile_cmd[0]),
    .seq_arg(tile_cmd_arg[0]),
    .seq_idle(tile_idle_out[0]),
    .seq_full(tile_full_out[0]),
    .seq_ended(tile_ended_out[0]),
    .seq_queued(tile_queued_out[0]),
    .seq_odd(tile_odd_out[0]),
    .seq_classes(tile_classes_out[0]),
    .seq_seam_valid(tile_seam_valid[0]),
    .seq_seam_layer(tile_seam_layer[0]),
    .seq_seam_data(tile_seam_data[0]),
    .seq_mirror_valid(tile_mirror_valid[0]),
    .seq_mirror_layer(tile_mirror_layer[0]),
    .seq_mirror_data(tile_mirror_data[0]),
    .cor_valid(tile_cor_valid_out[0]),
    .cor_data(tile_cor_data_out[0]),
    .cor_ready(tile_cor_ready_in[0]),
    .cfg_distance(tile_distance[0]),
    .cfg_req_valid(tile_cfg_valid[0]),
    .cfg_req_op(tile_cfg_op[0]),
    .cfg_req_addr(tile_cfg_addr[0]),
    .cfg_req_wdata(tile_cfg_wdata[0]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[0]),
    .cfg_rsp_data(tile_cfg_rsp_data[0]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[0][0], scan_in[0]}),
    .scan_out(tile_scan_out[0])
  );

  qdec_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .wake(wake[1]),
    .tile_id(3'd1),
    .syn_valid(tile_syn_valid[1]),
    .syn_kind(tile_syn_kind[1]),
    .syn_row(tile_syn_row[1]),
    .syn_data(tile_syn_data[1]),
    .xrq_valid(tile_xrq_valid[1]),
    .xrq_op(tile_xrq_op[1]),
    .xrq_node(tile_xrq_node[1]),
    .xrq_arg(tile_xrq_arg[1]),
    .xrs_valid(tile_xrs_valid[1]),
    .xrs_data(tile_xrs_data[1]),
    .xsq_valid(tile_xsq_valid[1]),
    .xsq_op(tile_xsq_op[1]),
    .xsq_node(tile_xsq_node[1]),
    .xsq_arg(tile_xsq_arg[1]),
    .xss_valid(tile_xss_valid[1]),
    .xss_data(tile_xss_data[1]),
    .seq_cmd_valid(tile_cmd_valid[1]),
    .seq_cmd(tile_cmd[1]),
    .seq_arg(tile_cmd_arg[1]),
    .seq_idle(tile_idle_out[1]),
    .seq_full(tile_full_out[1]),
    .seq_ended(tile_ended_out[1]),
    .seq_queued(tile_queued_out[1]),
    .seq_odd(tile_odd_out[1]),
    .seq_classes(tile_classes_out[1]),
    .seq_seam_valid(tile_seam_valid[1]),
    .seq_seam_layer(tile_seam_layer[1]),
    .seq_seam_data(tile_seam_data[1]),
    .seq_mirror_valid(tile_mirror_valid[1]),
    .seq_mirror_layer(tile_mirror_layer[1]),
    .seq_mirror_data(tile_mirror_data[1]),
    .cor_valid(tile_cor_valid_out[1]),
    .cor_data(tile_cor_data_out[1]),
    .cor_ready(tile_cor_ready_in[1]),
    .cfg_distance(tile_distance[1]),
    .cfg_req_valid(tile_cfg_valid[1]),
    .cfg_req_op(tile_cfg_op[1]),
    .cfg_req_addr(tile_cfg_addr[1]),
    .cfg_req_wdata(tile_cfg_wdata[1]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[1]),
    .cfg_rsp_data(tile_cfg_rsp_data[1]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[1][0], scan_in[1]}),
    .scan_out(tile_scan_out[1])
  );

  qdec_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .wake(wake[2]),
    .tile_id(3'd2),
    .syn_valid(tile_syn_valid[2]),
    .syn_kind(tile_syn_kind[2]),
    .syn_row(tile_syn_row[2]),
    .syn_data(tile_syn_data[2]),
    .xrq_valid(tile_xrq_valid[2]),
    .xrq_op(tile_xrq_op[2]),
    .xrq_node(tile_xrq_node[2]),
    .xrq_arg(tile_xrq_arg[2]),
    .xrs_valid(tile_xrs_valid[2]),
    .xrs_data(tile_xrs_data[2]),
    .xsq_valid(tile_xsq_valid[2]),
    .xsq_op(tile_xsq_op[2]),
    .xsq_node(tile_xsq_node[2]),
    .xsq_arg(tile_xsq_arg[2]),
    .xss_valid(tile_xss_valid[2]),
    .xss_data(tile_xss_data[2]),
    .seq_cmd_valid(tile_cmd_valid[2]),
    .seq_cmd(tile_cmd[2]),
    .seq_arg(tile_cmd_arg[2]),
    .seq_idle(tile_idle_out[2]),
    .seq_full(tile_full_out[2]),
    .seq_ended(tile_ended_out[2]),
    .seq_queued(tile_queued_out[2]),
    .seq_odd(tile_odd_out[2]),
    .seq_classes(tile_classes_out[2]),
    .seq_seam_valid(tile_seam_valid[2]),
    .seq_seam_layer(tile_seam_layer[2]),
    .seq_seam_data(tile_seam_data[2]),
    .seq_mirror_valid(tile_mirror_valid[2]),
    .seq_mirror_layer(tile_mirror_layer[2]),
    .seq_mirror_data(tile_mirror_data[2]),
    .cor_valid(tile_cor_valid_out[2]),
    .cor_data(tile_cor_data_out[2]),
    .cor_ready(tile_cor_ready_in[2]),
    .cfg_distance(tile_distance[2]),
    .cfg_req_valid(tile_cfg_valid[2]),
    .cfg_req_op(tile_cfg_op[2]),
    .cfg_req_addr(tile_cfg_addr[2]),
    .cfg_req_wdata(tile_cfg_wdata[2]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[2]),
    .cfg_rsp_data(tile_cfg_rsp_data[2]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[2][0], scan_in[2]}),
    .scan_out(tile_scan_out[2])
  );

  qdec_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .wake(wake[3]),
    .tile_id(3'd3),
    .syn_valid(tile_syn_valid[3]),
    .syn_kind(tile_syn_kind[3]),
    .syn_row(tile_syn_row[3]),
    .syn_data(tile_syn_data[3]),
    .xrq_valid(tile_xrq_valid[3]),
    .xrq_op(tile_xrq_op[3]),
    .xrq_node(tile_xrq_node[3]),
    .xrq_arg(tile_xrq_arg[3]),
    .xrs_valid(tile_xrs_valid[3]),
    .xrs_data(tile_xrs_data[3]),
    .xsq_valid(tile_xsq_valid[3]),
    .xsq_op(tile_xsq_op[3]),
    .xsq_node(tile_xsq_node[3]),
    .xsq_arg(tile_xsq_arg[3]),
    .xss_valid(tile_xss_valid[3]),
    .xss_data(tile_xss_data[3]),
    .seq_cmd_valid(tile_cmd_valid[3]),
    .seq_cmd(tile_cmd[3]),
    .seq_arg(tile_cmd_arg[3]),
    .seq_idle(tile_idle_out[3]),
    .seq_full(tile_full_out[3]),
    .seq_ended(tile_ended_out[3]),
    .seq_queued(tile_queued_out[3]),
    .seq_odd(tile_odd_out[3]),
    .seq_classes(tile_classes_out[3]),
    .seq_seam_valid(tile_seam_valid[3]),
    .seq_seam_layer(tile_seam_layer[3]),
    .seq_seam_data(tile_seam_data[3]),
    .seq_mirror_valid(tile_mirror_valid[3]),
    .seq_mirror_layer(tile_mirror_layer[3]),
    .seq_mirror_data(tile_mirror_data[3]),
    .cor_valid(tile_cor_valid_out[3]),
    .cor_data(tile_cor_data_out[3]),
    .cor_ready(tile_cor_ready_in[3]),
    .cfg_distance(tile_distance[3]),
    .cfg_req_valid(tile_cfg_valid[3]),
    .cfg_req_op(tile_cfg_op[3]),
    .cfg_req_addr(tile_cfg_addr[3]),
    .cfg_req_wdata(tile_cfg_wdata[3]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[3]),
    .cfg_rsp_data(tile_cfg_rsp_data[3]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[3][0], scan_in[3]}),
    .scan_out(tile_scan_out[3])
  );

  qdec_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .wake(wake[4]),
    .tile_id(3'd4),
    .syn_valid(tile_syn_valid[4]),
    .syn_kind(tile_syn_kind[4]),
    .syn_row(tile_syn_row[4]),
    .syn_data(tile_syn_data[4]),
    .xrq_valid(tile_xrq_valid[4]),
    .xrq_op(tile_xrq_op[4]),
    .xrq_node(tile_xrq_node[4]),
    .xrq_arg(tile_xrq_arg[4]),
    .xrs_valid(tile_xrs_valid[4]),
    .xrs_data(tile_xrs_data[4]),
    .xsq_valid(tile_xsq_valid[4]),
    .xsq_op(tile_xsq_op[4]),
    .xsq_node(tile_xsq_node[4]),
    .xsq_arg(tile_xsq_arg[4]),
    .xss_valid(tile_xss_valid[4]),
    .xss_data(tile_xss_data[4]),
    .seq_cmd_valid(tile_cmd_valid[4]),
    .seq_cmd(tile_cmd[4]),
    .seq_arg(tile_cmd_arg[4]),
    .seq_idle(tile_idle_out[4]),
    .seq_full(tile_full_out[4]),
    .seq_ended(tile_ended_out[4]),
    .seq_queued(tile_queued_out[4]),
    .seq_odd(tile_odd_out[4]),
    .seq_classes(tile_classes_out[4]),
    .seq_seam_valid(tile_seam_valid[4]),
    .seq_seam_layer(tile_seam_layer[4]),
    .seq_seam_data(tile_seam_data[4]),
    .seq_mirror_valid(tile_mirror_valid[4]),
    .seq_mirror_layer(tile_mirror_layer[4]),
    .seq_mirror_data(tile_mirror_data[4]),
    .cor_valid(tile_cor_valid_out[4]),
    .cor_data(tile_cor_data_out[4]),
    .cor_ready(tile_cor_ready_in[4]),
    .cfg_distance(tile_distance[4]),
    .cfg_req_valid(tile_cfg_valid[4]),
    .cfg_req_op(tile_cfg_op[4]),
    .cfg_req_addr(tile_cfg_addr[4]),
    .cfg_req_wdata(tile_cfg_wdata[4]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[4]),
    .cfg_rsp_data(tile_cfg_rsp_data[4]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[4][0], scan_in[4]}),
    .scan_out(tile_scan_out[4])
  );

  qdec_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .wake(wake[5]),
    .tile_id(3'd5),
    .syn_valid(tile_syn_valid[5]),
    .syn_kind(tile_syn_kind[5]),
    .syn_row(tile_syn_row[5]),
    .syn_data(tile_syn_data[5]),
    .xrq_valid(tile_xrq_valid[5]),
    .xrq_op(tile_xrq_op[5]),
    .xrq_node(tile_xrq_node[5]),
    .xrq_arg(tile_xrq_arg[5]),
    .xrs_valid(tile_xrs_valid[5]),
    .xrs_data(tile_xrs_data[5]),
    .xsq_valid(tile_xsq_valid[5]),
    .xsq_op(tile_xsq_op[5]),
    .xsq_node(tile_xsq_node[5]),
    .xsq_arg(tile_xsq_arg[5]),
    .xss_valid(tile_xss_valid[5]),
    .xss_data(tile_xss_data[5]),
    .seq_cmd_valid(tile_cmd_valid[5]),
    .seq_cmd(tile_cmd[5]),
    .seq_arg(tile_cmd_arg[5]),
    .seq_idle(tile_idle_out[5]),
    .seq_full(tile_full_out[5]),
    .seq_ended(tile_ended_out[5]),
    .seq_queued(tile_queued_out[5]),
    .seq_odd(tile_odd_out[5]),
    .seq_classes(tile_classes_out[5]),
    .seq_seam_valid(tile_seam_valid[5]),
    .seq_seam_layer(tile_seam_layer[5]),
    .seq_seam_data(tile_seam_data[5]),
    .seq_mirror_valid(tile_mirror_valid[5]),
    .seq_mirror_layer(tile_mirror_layer[5]),
    .seq_mirror_data(tile_mirror_data[5]),
    .cor_valid(tile_cor_valid_out[5]),
    .cor_data(tile_cor_data_out[5]),
    .cor_ready(tile_cor_ready_in[5]),
    .cfg_distance(tile_distance[5]),
    .cfg_req_valid(tile_cfg_valid[5]),
    .cfg_req_op(tile_cfg_op[5]),
    .cfg_req_addr(tile_cfg_addr[5]),
    .cfg_req_wdata(tile_cfg_wdata[5]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[5]),
    .cfg_rsp_data(tile_cfg_rsp_data[5]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[5][0], scan_in[5]}),
    .scan_out(tile_scan_out[5])
  );

  qdec_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .wake(wake[6]),
    .tile_id(3'd6),
    .syn_valid(tile_syn_valid[6]),
    .syn_kind(tile_syn_kind[6]),
    .syn_row(tile_syn_row[6]),
    .syn_data(tile_syn_data[6]),
    .xrq_valid(tile_xrq_valid[6]),
    .xrq_op(tile_xrq_op[6]),
    .xrq_node(tile_xrq_node[6]),
    .xrq_arg(tile_xrq_arg[6]),
    .xrs_valid(tile_xrs_valid[6]),
    .xrs_data(tile_xrs_data[6]),
    .xsq_valid(tile_xsq_valid[6]),
    .xsq_op(tile_xsq_op[6]),
    .xsq_node(tile_xsq_node[6]),
    .xsq_arg(tile_xsq_arg[6]),
    .xss_valid(tile_xss_valid[6]),
    .xss_data(tile_xss_data[6]),
    .seq_cmd_valid(tile_cmd_valid[6]),
    .seq_cmd(tile_cmd[6]),
    .seq_arg(tile_cmd_arg[6]),
    .seq_idle(tile_idle_out[6]),
    .seq_full(tile_full_out[6]),
    .seq_ended(tile_ended_out[6]),
    .seq_queued(tile_queued_out[6]),
    .seq_odd(tile_odd_out[6]),
    .seq_classes(tile_classes_out[6]),
    .seq_seam_valid(tile_seam_valid[6]),
    .seq_seam_layer(tile_seam_layer[6]),
    .seq_seam_data(tile_seam_data[6]),
    .seq_mirror_valid(tile_mirror_valid[6]),
    .seq_mirror_layer(tile_mirror_layer[6]),
    .seq_mirror_data(tile_mirror_data[6]),
    .cor_valid(tile_cor_valid_out[6]),
    .cor_data(tile_cor_data_out[6]),
    .cor_ready(tile_cor_ready_in[6]),
    .cfg_distance(tile_distance[6]),
    .cfg_req_valid(tile_cfg_valid[6]),
    .cfg_req_op(tile_cfg_op[6]),
    .cfg_req_addr(tile_cfg_addr[6]),
    .cfg_req_wdata(tile_cfg_wdata[6]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[6]),
    .cfg_rsp_data(tile_cfg_rsp_data[6]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[6][0], scan_in[6]}),
    .scan_out(tile_scan_out[6])
  );

  qdec_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .wake(wake[7]),
    .tile_id(3'd7),
    .syn_valid(tile_syn_valid[7]),
    .syn_kind(tile_syn_kind[7]),
    .syn_row(tile_syn_row[7]),
    .syn_data(tile_syn_data[7]),
    .xrq_valid(tile_xrq_valid[7]),
    .xrq_op(tile_xrq_op[7]),
    .xrq_node(tile_xrq_node[7]),
    .xrq_arg(tile_xrq_arg[7]),
    .xrs_valid(tile_xrs_valid[7]),
    .xrs_data(tile_xrs_data[7]),
    .xsq_valid(tile_xsq_valid[7]),
    .xsq_op(tile_xsq_op[7]),
    .xsq_node(tile_xsq_node[7]),
    .xsq_arg(tile_xsq_arg[7]),
    .xss_valid(tile_xss_valid[7]),
    .xss_data(tile_xss_data[7]),
    .seq_cmd_valid(tile_cmd_valid[7]),
    .seq_cmd(tile_cmd[7]),
    .seq_arg(tile_cmd_arg[7]),
    .seq_idle(tile_idle_out[7]),
    .seq_full(tile_full_out[7]),
    .seq_ended(tile_ended_out[7]),
    .seq_queued(tile_queued_out[7]),
    .seq_odd(tile_odd_out[7]),
    .seq_classes(tile_classes_out[7]),
    .seq_seam_valid(tile_seam_valid[7]),
    .seq_seam_layer(tile_seam_layer[7]),
    .seq_seam_data(tile_seam_data[7]),
    .seq_mirror_valid(tile_mirror_valid[7]),
    .seq_mirror_layer(tile_mirror_layer[7]),
    .seq_mirror_data(tile_mirror_data[7]),
    .cor_valid(tile_cor_valid_out[7]),
    .cor_data(tile_cor_data_out[7]),
    .cor_ready(tile_cor_ready_in[7]),
    .cfg_distance(tile_distance[7]),
    .cfg_req_valid(tile_cfg_valid[7]),
    .cfg_req_op(tile_cfg_op[7]),
    .cfg_req_addr(tile_cfg_addr[7]),
    .cfg_req_wdata(tile_cfg_wdata[7]),
    .cfg_rsp_valid(tile_cfg_rsp_valid[7]),
    .cfg_rsp_data(tile_cfg_rsp_data[7]),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[7][0], scan_in[7]}),
    .scan_out(tile_scan_out[7])
  );

  // Scan chain k of 0 to 7 runs through tile k's two chains, and chain 8 is stitched in the layout
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_out[k] = tile_scan_out[k][1];
  end

  assign scan_out[8] = 1'b0;

endmodule
