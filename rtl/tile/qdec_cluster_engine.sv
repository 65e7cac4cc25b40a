// Union-find cluster engine of one tile. It holds the node table behind its port, the edge
// queue, the touched, active and mirror maps, the growth engine with its passes and rebuild,
// the peeling pass and the crossbar client. Growth and peeling never run together. Each keeps
// several node operations in flight, each tagged with its slot: local ones through the node
// port's issue register and up to four remote ones through the crossbar client.
module qdec_cluster_engine
  import qdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,

  // block parameters
  input  logic [4:0] distance,
  input  logic [3:0] layers,
  input  logic final_block,

  // commands
  input  logic command_valid,
  input  logic [3:0] command,
  output logic busy,
  output logic edges_left,
  output logic [9:0] odd_count,
  output logic queue_high,

  // queue pushes
  input  logic [LANES-1:0] push_valid,
  input  logic [LANES-1:0][14:0] push_id,

  // maps
  output logic [1023:0] active_map,
  output logic [255:0] mirror_map,
  input  logic mirror_valid,
  input  logic [2:0] mirror_layer,
  input  logic [31:0] mirror_data,
  output logic seam_valid,
  output logic [2:0] seam_layer,
  output logic [31:0] seam_data,

  // bulk node-table access
  input  logic bulk_valid,
  input  logic bulk_write,
  input  logic [7:0] bulk_address,
  input  logic [127:0] bulk_write_data,
  output logic bulk_ready,
  output logic bulk_read_valid,
  output logic [127:0] bulk_read_data,

  // carry toggles
  output logic carry_valid,
  output logic [6:0] carry_slot,

  // crossbar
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
  output logic [31:0] xss_data
);

  // Queue sizing: the stream adds at most one record a cycle, and it stops at most 12 cycles
  // after queue_high has left the tile, so 16 records above the threshold leave a margin of 4.
  localparam int DEPTH = 64;
  localparam int THRESHOLD = 48;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int GROWTH_SLOTS = 6;
  localparam int PEEL_SLOTS = 4;
  localparam int TAG_WIDTH = $clog2((GROWTH_SLOTS > PEEL_SLOTS) ? GROWTH_SLOTS : PEEL_SLOTS);
  localparam int PEEL_TAG_WIDTH = $clog2(PEEL_SLOTS);

  logic queue_nonempty;
  logic init_command;
  logic growth_command;
  logic peel_command;
  logic init_pending;

  logic growth_busy;
  logic pass_running;
  logic peel_mode;
  logic peel_busy;

  logic [INDEX_WIDTH-1:0] queue_head;
  logic [INDEX_WIDTH-1:0] queue_tail;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [8:0] entry_step;
  logic [LANES-1:0] entry_live;
  logic retire_valid;
  logic [INDEX_WIDTH-1:0] retire_index;
  logic [2:0] retire_lane;

  logic growth_scan_start;
  logic growth_scan_next;
  logic peel_scan_start;
  logic peel_scan_next;
  logic scan_valid;
  logic [9:0] scan_node;
  logic scan_done;
  logic active_write;
  logic [9:0] active_node;
  logic active_value;
  logic seam_start;
  logic seam_busy;

  logic growth_local_valid;
  logic [2:0] growth_local_op;
  logic [9:0] growth_local_node;
  logic [15:0] growth_local_arg;
  logic [TAG_WIDTH-1:0] growth_local_tag;
  logic growth_local_want;
  logic growth_remote_valid;
  logic [2:0] growth_remote_op;
  logic [12:0] growth_remote_node;
  logic [15:0] growth_remote_arg;
  logic [TAG_WIDTH-1:0] growth_remote_tag;
  logic growth_remote_want;

  logic peel_local_valid;
  logic [2:0] peel_local_op;
  logic [9:0] peel_local_node;
  logic [15:0] peel_local_arg;
  logic [PEEL_TAG_WIDTH-1:0] peel_local_tag;
  logic peel_local_want;
  logic peel_remote_valid;
  logic [2:0] peel_remote_op;
  logic [12:0] peel_remote_node;
  logic [15:0] peel_remote_arg;

  logic local_valid;
  logic [2:0] local_op;
  logic [9:0] local_node;
  logic [15:0] local_arg;
  logic [TAG_WIDTH-1:0] local_tag;
  logic local_want;
  logic local_ready;
  logic local_response_valid;
  logic [TAG_WIDTH-1:0] local_response_tag;
  logic [31:0] local_response_data;
  logic local_pending;

  logic remote_valid;
  logic [2:0] remote_op;
  logic [12:0] remote_node;
  logic [15:0] remote_arg;
  logic [TAG_WIDTH-1:0] remote_tag;
  logic remote_want;
  logic remote_ready;
  logic remote_response_valid;
  logic [TAG_WIDTH-1:0] remote_response_tag;
  logic [31:0] remote_response_data;
  logic remote_outstanding;

  logic bulk_taken;
  logic mark_event_valid;
  logic [9:0] mark_event_node;
  logic leaf_event_valid;
  logic [9:0] leaf_event_node;
  logic serve_peel_pending;

  // Command decode
  assign init_command = command_valid && (command == SEQ_INIT);
  assign growth_command = command_valid && !peel_mode
                        && ((command == SEQ_OFFER) || (command == SEQ_JOIN) || (command == SEQ_REBUILD));
  assign peel_command = command_valid && (command == SEQ_PEEL) && !growth_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else begin
      init_pending <= init_command;
    end
  end

  assign busy = init_pending || growth_busy || peel_busy || remote_outstanding || local_pending
              || (peel_mode && serve_peel_pending);

  // Node port
  assign bulk_taken = bulk_valid && bulk_ready && bulk_write;

  qdec_node_port #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_node_port (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .serve_valid(xsq_valid),
    .serve_op(xsq_op),
    .serve_node(xsq_node),
    .serve_arg(xsq_arg),
    .serve_response_valid(xss_valid),
    .serve_response_data(xss_data),
    .local_valid(local_valid),
    .local_op(local_op),
    .local_node(local_node),
    .local_arg(local_arg),
    .local_tag(local_tag),
    .local_want(local_want),
    .local_ready(local_ready),
    .local_response_valid(local_response_valid),
    .local_response_tag(local_response_tag),
    .local_response_data(local_response_data),
    .local_pending(local_pending),
    .bulk_valid(bulk_valid),
    .bulk_write(bulk_write),
    .bulk_address(bulk_address),
    .bulk_write_data(bulk_write_data),
    .bulk_ready(bulk_ready),
    .bulk_read_valid(bulk_read_valid),
    .bulk_read_data(bulk_read_data),
    .mark_event_valid(mark_event_valid),
    .mark_event_node(mark_event_node),
    .leaf_event_valid(leaf_event_valid),
    .leaf_event_node(leaf_event_node),
    .serve_peel_pending(serve_peel_pending)
  );

  // Edge queue
  qdec_edge_queue #(
    .LANES(LANES),
    .DEPTH(DEPTH),
    .THRESHOLD(THRESHOLD)
  ) u_edge_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(init_command),
    .push_valid(push_valid),
    .push_id(push_id),
    .queue_nonempty(queue_nonempty),
    .queue_high(queue_high),
    .head(queue_head),
    .tail(queue_tail),
    .read_index(read_index),
    .entry_step(entry_step),
    .entry_live(entry_live),
    .retire_valid(retire_valid),
    .retire_index(retire_index),
    .retire_lane(retire_lane),
    .hold_valid(pass_running),
    .hold_index(read_index)
  );

  // Node maps
  qdec_node_maps u_node_maps (
    .clk(clk),
    .rst_n(rst_n),
    .clear(init_command),
    .bulk_valid(bulk_taken),
    .bulk_address(bulk_address),
    .bulk_defects({bulk_write_data[96 + REC_DEFECT], bulk_write_data[64 + REC_DEFECT],
                   bulk_write_data[32 + REC_DEFECT], bulk_write_data[REC_DEFECT]}),
    .touch_valid(mark_event_valid || leaf_event_valid),
    .touch_node(mark_event_valid ? mark_event_node : leaf_event_node),
    .active_write(active_write),
    .active_node(active_node),
    .active_value(active_value),
    .mirror_valid(mirror_valid),
    .mirror_layer(mirror_layer),
    .mirror_data(mirror_data),
    .active_map(active_map),
    .mirror_map(mirror_map),
    .scan_start(growth_scan_start || peel_scan_start),
    .scan_take_mode(peel_scan_start),
    .scan_next(growth_scan_next || peel_scan_next),
    .scan_valid(scan_valid),
    .scan_node(scan_node),
    .scan_done(scan_done),
    .seam_start(seam_start),
    .seam_busy(seam_busy),
    .seam_valid(seam_valid),
    .seam_layer(seam_layer),
    .seam_data(seam_data)
  );

  // Growth
  qdec_growth #(
    .SLOTS(GROWTH_SLOTS),
    .TAG_WIDTH(TAG_WIDTH),
    .DEPTH(DEPTH)
  ) u_growth (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .distance(distance),
    .layers(layers),
    .start(growth_command),
    .command(command),
    .busy(growth_busy),
    .edges_left(edges_left),
    .odd_count(odd_count),
    .queue_nonempty(queue_nonempty),
    .queue_head(queue_head),
    .queue_tail(queue_tail),
    .read_index(read_index),
    .entry_step(entry_step),
    .entry_live(entry_live),
    .pass_running(pass_running),
    .retire_valid(retire_valid),
    .retire_index(retire_index),
    .retire_lane(retire_lane),
    .scan_start(growth_scan_start),
    .scan_next(growth_scan_next),
    .scan_valid(scan_valid),
    .scan_node(scan_node),
    .scan_done(scan_done),
    .active_write(active_write),
    .active_node(active_node),
    .active_value(active_value),
    .seam_start(seam_start),
    .seam_busy(seam_busy),
    .local_valid(growth_local_valid),
    .local_op(growth_local_op),
    .local_node(growth_local_node),
    .local_arg(growth_local_arg),
    .local_tag(growth_local_tag),
    .local_want(growth_local_want),
    .local_ready(local_ready && !peel_mode),
    .local_response_valid(local_response_valid && !peel_mode),
    .local_response_tag(local_response_tag),
    .local_response_data(local_response_data),
    .remote_valid(growth_remote_valid),
    .remote_op(growth_remote_op),
    .remote_node(growth_remote_node),
    .remote_arg(growth_remote_arg),
    .remote_tag(growth_remote_tag),
    .remote_want(growth_remote_want),
    .remote_ready(remote_ready && !peel_mode),
    .remote_response_valid(remote_response_valid && !peel_mode),
    .remote_response_tag(remote_response_tag),
    .remote_response_data(remote_response_data)
  );

  // Peeling
  qdec_peel #(
    .SLOTS(PEEL_SLOTS),
    .TAG_WIDTH(PEEL_TAG_WIDTH)
  ) u_peel (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .distance(distance),
    .layers(layers),
    .final_block(final_block),
    .start(peel_command),
    .stop(init_command),
    .peel_mode(peel_mode),
    .busy(peel_busy),
    .scan_start(peel_scan_start),
    .scan_next(peel_scan_next),
    .scan_valid(scan_valid),
    .scan_node(scan_node),
    .scan_done(scan_done),
    .local_valid(peel_local_valid),
    .local_op(peel_local_op),
    .local_node(peel_local_node),
    .local_arg(peel_local_arg),
    .local_tag(peel_local_tag),
    .local_want(peel_local_want),
    .local_ready(local_ready && peel_mode),
    .local_response_valid(local_response_valid && peel_mode),
    .local_response_tag(local_response_tag[PEEL_TAG_WIDTH-1:0]),
    .local_response_data(local_response_data),
    .remote_valid(peel_remote_valid),
    .remote_op(peel_remote_op),
    .remote_node(peel_remote_node),
    .remote_arg(peel_remote_arg),
    .remote_ready(remote_ready && peel_mode),
    .carry_valid(carry_valid),
    .carry_slot(carry_slot)
  );

  // Operation routing
  always_comb begin
    if (peel_mode) begin
      local_valid = peel_local_valid;
      local_op = peel_local_op;
      local_node = peel_local_node;
      local_arg = peel_local_arg;
      local_tag = TAG_WIDTH'(peel_local_tag);
      local_want = peel_local_want;
      remote_valid = peel_remote_valid;
      remote_op = peel_remote_op;
      remote_node = peel_remote_node;
      remote_arg = peel_remote_arg;
      remote_tag = '0;
      remote_want = 1'b0;
    end else begin
      local_valid = growth_local_valid;
      local_op = growth_local_op;
      local_node = growth_local_node;
      local_arg = growth_local_arg;
      local_tag = growth_local_tag;
      local_want = growth_local_want;
      remote_valid = growth_remote_valid;
      remote_op = growth_remote_op;
      remote_node = growth_remote_node;
      remote_arg = growth_remote_arg;
      remote_tag = growth_remote_tag;
      remote_want = growth_remote_want;
    end
  end

  // Crossbar client
  qdec_remote_client #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_remote_client (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(remote_valid),
    .request_op(remote_op),
    .request_node(remote_node),
    .request_arg(remote_arg),
    .request_tag(remote_tag),
    .request_want(remote_want),
    .request_ready(remote_ready),
    .response_valid(remote_response_valid),
    .response_tag(remote_response_tag),
    .response_data(remote_response_data),
    .outstanding(remote_outstanding),
    .xrq_valid(xrq_valid),
    .xrq_op(xrq_op),
    .xrq_node(xrq_node),
    .xrq_arg(xrq_arg),
    .xrs_valid(xrs_valid),
    .xrs_data(xrs_data)
  );

endmodule
