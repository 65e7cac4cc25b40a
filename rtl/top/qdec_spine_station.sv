// Spine station of one tile: the registers beside the tile's pins on the spine side, so
// that every tile input comes from a register next to it and every tile output goes into
// one. The source tags of the requests the tile serves wait in a small queue until the
// tile answers, and the answer leaves with its tag. Correction words are moved at the pins
// by the tile's valid and ready, and passed on to the merge one credit each.
module qdec_spine_station (
  input  logic clk,
  input  logic rst_n,

  // tile reset
  output logic tile_rst_n,

  // requests served by the tile
  input  logic issue_valid,
  input  logic [2:0] issue_op,
  input  logic [9:0] issue_node,
  input  logic [15:0] issue_arg,
  input  logic [2:0] issue_tag,
  output logic xsq_valid,
  output logic [2:0] xsq_op,
  output logic [9:0] xsq_node,
  output logic [15:0] xsq_arg,
  input  logic xss_valid,
  input  logic [31:0] xss_data,
  output logic response_valid,
  output logic [2:0] response_tag,
  output logic [31:0] response_data,

  // the tile's own requests
  input  logic xrq_valid,
  input  logic [2:0] xrq_op,
  input  logic [12:0] xrq_node,
  input  logic [15:0] xrq_arg,
  output logic request_valid,
  output logic [2:0] request_op,
  output logic [12:0] request_node,
  output logic [15:0] request_arg,
  input  logic return_valid,
  input  logic [31:0] return_data,
  output logic xrs_valid,
  output logic [31:0] xrs_data,

  // sequencer
  input  logic command_valid,
  input  logic [3:0] command,
  input  logic [15:0] command_arg,
  output logic seq_cmd_valid,
  output logic [3:0] seq_cmd,
  output logic [15:0] seq_arg,
  input  logic seq_idle,
  input  logic seq_full,
  input  logic seq_ended,
  input  logic seq_queued,
  input  logic [9:0] seq_odd,
  input  logic [8:0] seq_classes,
  output logic status_idle,
  output logic status_full,
  output logic status_ended,
  output logic status_queued,
  output logic [9:0] status_odd,
  output logic [8:0] status_classes,

  // seam rows
  input  logic seq_seam_valid,
  input  logic [2:0] seq_seam_layer,
  input  logic [31:0] seq_seam_data,
  output logic seam_valid,
  output logic [2:0] seam_layer,
  output logic [31:0] seam_data,
  input  logic mirror_valid,
  input  logic [2:0] mirror_layer,
  input  logic [31:0] mirror_data,
  output logic seq_mirror_valid,
  output logic [2:0] seq_mirror_layer,
  output logic [31:0] seq_mirror_data,

  // ring words
  input  logic ring_valid,
  input  logic [1:0] ring_kind,
  input  logic [5:0] ring_row,
  input  logic [63:0] ring_data,
  output logic syn_valid,
  output logic [1:0] syn_kind,
  output logic [5:0] syn_row,
  output logic [63:0] syn_data,

  // correction words
  input  logic cor_valid,
  input  logic [63:0] cor_data,
  output logic cor_ready,
  output logic frame_valid,
  output logic [63:0] frame_data,
  input  logic frame_credit,

  // configuration
  input  logic [4:0] config_distance,
  input  logic config_valid,
  input  logic [1:0] config_op,
  input  logic [6:0] config_addr,
  input  logic [63:0] config_wdata,
  output logic [4:0] cfg_distance,
  output logic cfg_req_valid,
  output logic [1:0] cfg_req_op,
  output logic [6:0] cfg_req_addr,
  output logic [63:0] cfg_req_wdata,
  input  logic cfg_rsp_valid,
  input  logic [63:0] cfg_rsp_data,
  output logic config_rsp_valid,
  output logic [63:0] config_rsp_data
);

  // Tile reset register
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Valid bits
  logic transfer;
  logic tag_push;
  logic tag_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xsq_valid <= 1'b0;
      response_valid <= 1'b0;
      request_valid <= 1'b0;
      xrs_valid <= 1'b0;
      seq_cmd_valid <= 1'b0;
      seam_valid <= 1'b0;
      seq_mirror_valid <= 1'b0;
      syn_valid <= 1'b0;
      frame_valid <= 1'b0;
      cfg_req_valid <= 1'b0;
      config_rsp_valid <= 1'b0;
    end else begin
      xsq_valid <= issue_valid;
      response_valid <= tag_pop;
      request_valid <= xrq_valid;
      xrs_valid <= return_valid;
      seq_cmd_valid <= command_valid;
      seam_valid <= seq_seam_valid;
      seq_mirror_valid <= mirror_valid;
      syn_valid <= ring_valid;
      frame_valid <= transfer;
      cfg_req_valid <= config_valid;
      config_rsp_valid <= cfg_rsp_valid;
    end
  end

  // Data registers
  // They load every cycle and have no reset. Their sources hold their values, and each is
  // read only with the valid bit beside it, except the distance, which is a level.
  always_ff @(posedge clk) begin
    xsq_op <= issue_op;
    xsq_node <= issue_node;
    xsq_arg <= issue_arg;
    request_op <= xrq_op;
    request_node <= xrq_node;
    request_arg <= xrq_arg;
    xrs_data <= return_data;
    seq_cmd <= command;
    seq_arg <= command_arg;
    seam_layer <= seq_seam_layer;
    seam_data <= seq_seam_data;
    seq_mirror_layer <= mirror_layer;
    seq_mirror_data <= mirror_data;
    syn_kind <= ring_kind;
    syn_row <= ring_row;
    syn_data <= ring_data;
    frame_data <= cor_data;
    cfg_distance <= config_distance;
    cfg_req_op <= config_op;
    cfg_req_addr <= config_addr;
    cfg_req_wdata <= config_wdata;
    config_rsp_data <= cfg_rsp_data;
  end

  // Source tags of served requests
  // The queue holds a tag from the request register until the tile's answer. At most five
  // are in the tile at once, and eight entries leave room for a tile that answers late.
  logic [7:0][2:0] tag_queue;
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic tag_empty;

  assign tag_push = issue_valid;
  assign tag_empty = (tag_write == tag_read);
  assign tag_pop = xss_valid && !tag_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 4'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_write[2:0]] <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= tag_queue[tag_read[2:0]];
    response_data <= xss_data;
  end

  // Tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
      status_full <= 1'b0;
      status_ended <= 1'b0;
      status_queued <= 1'b0;
      status_odd <= '0;
      status_classes <= '0;
    end else begin
      status_idle <= seq_idle;
      status_full <= seq_full;
      status_ended <= seq_ended;
      status_queued <= seq_queued;
      status_odd <= seq_odd;
      status_classes <= seq_classes;
    end
  end

  // Correction words
  // A word moves at the pins when the tile's cor_valid meets cor_ready. cor_ready is high
  // while credits from the merge are left, so each credit takes exactly one word even when
  // it arrives before the tile has a word ready.
  logic [2:0] credits;
  logic [2:0] credits_next;

  assign transfer = cor_valid && cor_ready;
  assign credits_next = credits + 3'(frame_credit) - 3'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      cor_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      cor_ready <= (credits_next != '0);
    end
  end

endmodule
