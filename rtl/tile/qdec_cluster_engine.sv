// Union-find cluster engine of one tile. It holds the node table behind its port, the edge
// queue, the touched, active and mirror maps, the growth engine with its passes and rebuild,
// the peeling pass and the crossbar client. Growth and peeling never run together, and each
// has one node operation in flight, which goes to the node port when the node is ours and to
// the crossbar otherwise.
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
  output logic [9:0] odd_count,
  output logic queue_nonempty,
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
  output logic [3:0] xrq_op,
  output logic [12:0] xrq_node,
  output logic [15:0] xrq_arg,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data,
  input  logic xsq_valid,
  input  logic [3:0] xsq_op,
  input  logic [9:0] xsq_node,
  input  logic [15:0] xsq_arg,
  output logic xss_valid,
  output logic [31:0] xss_data
);

  localparam int DEPTH = 24 * LANES;
  localparam int THRESHOLD = 6 * LANES;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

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
  logic entry_live;
  logic entry_picked;
  logic [11:0] entry_edge;
  logic kill_valid;
  logic pick_valid;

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

  logic growth_op_valid;
  logic [3:0] growth_op_code;
  logic [12:0] growth_op_node;
  logic [15:0] growth_op_arg;
  logic peel_op_valid;
  logic [3:0] peel_op_code;
  logic [12:0] peel_op_node;
  logic [15:0] peel_op_arg;

  logic op_valid;
  logic [3:0] op_code;
  logic [12:0] op_node;
  logic [15:0] op_arg;
  logic op_local;
  logic op_ready;
  logic op_response_valid;
  logic [31:0] op_response_data;

  logic local_ready;
  logic local_response_valid;
  logic [31:0] local_response_data;
  logic remote_ready;
  logic remote_response_valid;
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
                        && ((command == SEQ_OFFER) || (command == SEQ_PICK) || (command == SEQ_JOIN) || (command == SEQ_REBUILD));
  assign peel_command = command_valid && (command == SEQ_PEEL) && !growth_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else begin
      init_pending <= init_command;
    end
  end

  assign busy = init_pending || growth_busy || peel_busy || remote_outstanding || (peel_mode && serve_peel_pending);

  // Node port
  assign bulk_taken = bulk_valid && bulk_ready && bulk_write;

  qdec_node_port u_node_port (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .serve_valid(xsq_valid),
    .serve_op(xsq_op),
    .serve_node(xsq_node),
    .serve_arg(xsq_arg[14:0]),
    .serve_response_valid(xss_valid),
    .serve_response_data(xss_data),
    .local_valid(op_valid && op_local),
    .local_op(op_code),
    .local_node(op_node[9:0]),
    .local_arg(op_arg[14:0]),
    .local_ready(local_ready),
    .local_response_valid(local_response_valid),
    .local_response_data(local_response_data),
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
    .entry_live(entry_live),
    .entry_picked(entry_picked),
    .entry_edge(entry_edge),
    .kill_valid(kill_valid),
    .kill_index(read_index),
    .pick_valid(pick_valid),
    .pick_index(read_index),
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
    .odd_count(odd_count),
    .queue_nonempty(queue_nonempty),
    .queue_head(queue_head),
    .queue_tail(queue_tail),
    .read_index(read_index),
    .entry_live(entry_live),
    .entry_picked(entry_picked),
    .entry_edge(entry_edge),
    .pass_running(pass_running),
    .kill_valid(kill_valid),
    .pick_valid(pick_valid),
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
    .op_valid(growth_op_valid),
    .op_code(growth_op_code),
    .op_node(growth_op_node),
    .op_arg(growth_op_arg),
    .op_ready(op_ready),
    .response_valid(op_response_valid),
    .response_data(op_response_data)
  );

  // Peeling
  qdec_peel u_peel (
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
    .op_valid(peel_op_valid),
    .op_code(peel_op_code),
    .op_node(peel_op_node),
    .op_arg(peel_op_arg),
    .op_ready(op_ready),
    .response_valid(op_response_valid),
    .response_data(op_response_data),
    .carry_valid(carry_valid),
    .carry_slot(carry_slot)
  );

  // Operation routing
  always_comb begin
    if (peel_mode) begin
      op_valid = peel_op_valid;
      op_code = peel_op_code;
      op_node = peel_op_node;
      op_arg = peel_op_arg;
    end else begin
      op_valid = growth_op_valid;
      op_code = growth_op_code;
      op_node = growth_op_node;
      op_arg = growth_op_arg;
    end
  end

  assign op_local = op_node[12:10] == tile_id;
  assign op_ready = op_local ? local_ready : remote_ready;
  assign op_response_valid = local_response_valid || remote_response_valid;
  assign op_response_data = local_response_valid ? local_response_data : remote_response_data;

  // Crossbar client
  qdec_remote_client u_remote_client (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(op_valid && !op_local),
    .request_op(op_code),
    .request_node(op_node),
    .request_arg(op_arg),
    .request_ready(remote_ready),
    .response_valid(remote_response_valid),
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
