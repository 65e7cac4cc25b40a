// Eight-by-eight crossbar for remote node operations, at the spine centre. A request from
// tile s waits in the holding register of source s, with up to three more behind it in the
// source's backlog, and each destination picks among the held requests round-robin into its
// issue register, which is cycle 0 of the fixed remote access. The response comes back in
// cycle 7 with the source tag that the spine station kept, and goes to the source's return
// register. The latency monitor stamps each request at issue and keeps per serving tile the
// minimum and maximum seen at cycle 7.
module qdec_crossbar
  import qdec_pkg::*;
#(
  parameter int IN_FLIGHT = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] request_valid,
  input  logic [7:0][2:0] request_op,
  input  logic [7:0][12:0] request_node,
  input  logic [7:0][15:0] request_arg,

  output logic [7:0] issue_valid,
  output logic [7:0][2:0] issue_op,
  output logic [7:0][9:0] issue_node,
  output logic [7:0][15:0] issue_arg,
  output logic [7:0][2:0] issue_tag,

  input  logic [7:0] response_valid,
  input  logic [7:0][2:0] response_tag,
  input  logic [7:0][31:0] response_data,

  output logic [7:0] return_valid,
  output logic [7:0][31:0] return_data,

  input  logic latency_clear,
  output logic [7:0][7:0] latency_min,
  output logic [7:0][7:0] latency_max,
  output logic [7:0] latency_seen,

  output logic busy
);

  function automatic logic [7:0] lowest_set(input logic [7:0] bits);
    lowest_set = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 8'(1) << i;
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        encode = encode | 3'(i);
      end
    end
  endfunction

  // Holding registers and backlogs
  // A source has at most IN_FLIGHT requests between its tile and its response, so the holding
  // register and a backlog of IN_FLIGHT - 1 entries never overflow.
  localparam int BACKLOG = IN_FLIGHT - 1;
  localparam int POINTER_WIDTH = $clog2(BACKLOG);
  localparam int COUNT_WIDTH = $clog2(IN_FLIGHT + 1);

  logic [7:0] held_valid;
  logic [7:0][2:0] held_op;
  logic [7:0][2:0] held_tile;
  logic [7:0][9:0] held_node;
  logic [7:0][15:0] held_arg;
  logic [7:0] granted;

  logic [7:0][BACKLOG-1:0][31:0] backlog;
  logic [7:0][POINTER_WIDTH-1:0] backlog_read;
  logic [7:0][POINTER_WIDTH-1:0] backlog_write;
  logic [7:0][COUNT_WIDTH-1:0] backlog_count;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    next_pointer = (pointer == POINTER_WIDTH'(BACKLOG - 1)) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_hold
    logic head_free;
    logic refill;
    logic push;
    logic [31:0] incoming;
    logic [31:0] waiting;

    assign head_free = !held_valid[s] || granted[s];
    assign refill = head_free && (backlog_count[s] != '0);
    assign push = request_valid[s] && !(head_free && (backlog_count[s] == '0));
    assign incoming = {request_op[s], request_node[s][12:10], request_node[s][9:0], request_arg[s]};
    assign waiting = backlog[s][backlog_read[s]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[s] <= 1'b0;
        backlog_read[s] <= '0;
        backlog_write[s] <= '0;
        backlog_count[s] <= '0;
      end else begin
        if (head_free) begin
          held_valid[s] <= refill || request_valid[s];
        end
        if (refill) begin
          backlog_read[s] <= next_pointer(backlog_read[s]);
        end
        if (push) begin
          backlog_write[s] <= next_pointer(backlog_write[s]);
        end
        backlog_count[s] <= backlog_count[s] + COUNT_WIDTH'(push) - COUNT_WIDTH'(refill);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        backlog[s][backlog_write[s]] <= incoming;
      end
      if (head_free) begin
        {held_op[s], held_tile[s], held_node[s], held_arg[s]} <= refill ? waiting : incoming;
      end
    end
  end

  // Round-robin pick per destination
  // A destination whose issue register holds a writing operation takes nothing this cycle,
  // because the owner's node port writes that operation back in the slot the next one needs.
  logic [7:0][7:0] candidate;
  logic [7:0][7:0] above_last;
  logic [7:0][7:0] grant;
  logic [7:0][2:0] last_grant;
  logic [7:0] issue_write;

  for (genvar d = 0; d < 8; d++) begin : g_pick
    for (genvar s = 0; s < 8; s++) begin : g_source
      assign candidate[d][s] = held_valid[s] && (held_tile[s] == 3'(d));
    end

    assign above_last[d] = candidate[d] & (8'hFE << last_grant[d]);
    assign grant[d] = issue_write[d] ? 8'd0
                    : (above_last[d] != '0) ? lowest_set(above_last[d])
                    : lowest_set(candidate[d]);
  end

  always_comb begin
    granted = '0;
    for (int d = 0; d < 8; d++) begin
      granted = granted | grant[d];
    end
  end

  // Issue registers
  logic [7:0][2:0] picked_op;
  logic [7:0][9:0] picked_node;
  logic [7:0][15:0] picked_arg;

  for (genvar d = 0; d < 8; d++) begin : g_select
    logic [2:0] op;
    logic [9:0] node;
    logic [15:0] arg;

    always_comb begin
      op = '0;
      node = '0;
      arg = '0;
      for (int s = 0; s < 8; s++) begin
        if (grant[d][s]) begin
          op = op | held_op[s];
          node = node | held_node[s];
          arg = arg | held_arg[s];
        end
      end
    end

    assign picked_op[d] = op;
    assign picked_node[d] = node;
    assign picked_arg[d] = arg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_write <= '0;
      last_grant <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        issue_valid[d] <= (grant[d] != '0);
        issue_write[d] <= (grant[d] != '0) && (picked_op[d] != OP_READ);
        if (grant[d] != '0) begin
          last_grant[d] <= encode(grant[d]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (grant[d] != '0) begin
        issue_op[d] <= picked_op[d];
        issue_node[d] <= picked_node[d];
        issue_arg[d] <= picked_arg[d];
        issue_tag[d] <= encode(grant[d]);
      end
    end
  end

  // Response registers
  logic [7:0] arrived_valid;
  logic [7:0][2:0] arrived_tag;
  logic [7:0][31:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (response_valid[d]) begin
        arrived_tag[d] <= response_tag[d];
        arrived_data[d] <= response_data[d];
      end
    end
  end

  // Return registers
  // A source is granted at most once a cycle and every access takes the same seven cycles,
  // so at most one serving tile answers it in any cycle and the selects of one source are
  // one-hot.
  logic [7:0][7:0] route;
  logic [7:0][31:0] routed_data;

  for (genvar s = 0; s < 8; s++) begin : g_route
    for (genvar d = 0; d < 8; d++) begin : g_server
      assign route[s][d] = arrived_valid[d] && (arrived_tag[d] == 3'(s));
    end

    logic [31:0] data;

    always_comb begin
      data = '0;
      for (int d = 0; d < 8; d++) begin
        if (route[s][d]) begin
          data = data | arrived_data[d];
        end
      end
    end

    assign routed_data[s] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        return_valid[s] <= (route[s] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (route[s] != '0) begin
        return_data[s] <= routed_data[s];
      end
    end
  end

  // Outstanding requests
  logic [7:0][COUNT_WIDTH-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        outstanding[s] <= outstanding[s] + COUNT_WIDTH'(request_valid[s]) - COUNT_WIDTH'(route[s] != '0);
      end
    end
  end

  assign busy = (outstanding != '0) || (return_valid != '0);

  // Issue stamps
  // A source's requests are issued one a cycle at most and answered after the same fixed
  // latency, so its stamps come back in the order they were taken. The stamp is the cycle in
  // which the issue register holds the request, so an access without delay reads 7.
  logic [7:0] now;
  logic [7:0][IN_FLIGHT-1:0][7:0] stamp;
  logic [7:0][$clog2(IN_FLIGHT)-1:0] stamp_write;
  logic [7:0][$clog2(IN_FLIGHT)-1:0] stamp_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      stamp_write <= '0;
      stamp_read <= '0;
    end else begin
      now <= now + 8'd1;
      for (int s = 0; s < 8; s++) begin
        if (granted[s]) begin
          stamp_write[s] <= stamp_write[s] + 1'b1;
        end
        if (route[s] != '0) begin
          stamp_read[s] <= stamp_read[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (granted[s]) begin
        stamp[s][stamp_write[s]] <= now + 8'd1;
      end
    end
  end

  // Age of each source's oldest issued request
  logic [7:0][7:0] stamp_age;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stamp_age[s] = now - stamp[s][stamp_read[s]];
    end
  end

  // Latency monitor
  logic [7:0] sample_valid;
  logic [7:0][7:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (arrived_valid[d]) begin
        sample[d] <= stamp_age[arrived_tag[d]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || latency_clear) begin
      latency_min <= {8{8'hFF}};
      latency_max <= '0;
      latency_seen <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (sample_valid[d]) begin
          latency_seen[d] <= 1'b1;
          if (sample[d] < latency_min[d]) begin
            latency_min[d] <= sample[d];
          end
          if (sample[d] > latency_max[d]) begin
            latency_max[d] <= sample[d];
          end
        end
      end
    end
  end

endmodule
