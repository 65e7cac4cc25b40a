// Register block: the APB slave on pclk hands each transfer to the core domain
// through a four-phase request and acknowledge, and the core side decodes it
// against the register file, counters and tile configuration ports. The read
// data and error stay in core registers while the acknowledge is high. Apart
// from the request synchronizer and the reset flag, the core side runs on a
// clock that is gated off while no request is pending and no counter moves.
module qdec_regs
  import qdec_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_ready_enable,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_in_reset,
  output logic [4:0] distance,
  output logic page,
  output logic flush,
  output logic lat_clear,
  input  logic shot_active,
  input  logic flush_busy,
  input  logic block_busy,
  input  logic page_in_use,
  input  logic active_page,
  input  logic [15:0] cur_round,
  input  logic count_accepted,
  input  logic count_late,
  input  logic count_early,
  input  logic count_framing,
  input  logic count_block,
  input  logic count_sweep,
  input  logic [7:0][7:0] latency_min,
  input  logic [7:0][7:0] latency_max,
  input  logic [7:0] latency_seen,
  output logic [7:0] cfg_req_valid,
  output logic [1:0] cfg_req_op,
  output logic [6:0] cfg_req_addr,
  output logic [63:0] cfg_req_wdata,
  input  logic [7:0] cfg_rsp_valid,
  input  logic [7:0][63:0] cfg_rsp_data,
  output logic [7:0] cfg_wake,
  output logic busy
);

  // Word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_FLUSH = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ROUND = 10'h004;
  localparam logic [9:0] ADDR_HER_ACCEPTED = 10'h005;
  localparam logic [9:0] ADDR_HER_LATE = 10'h006;
  localparam logic [9:0] ADDR_HER_EARLY = 10'h007;
  localparam logic [9:0] ADDR_BLOCKS = 10'h008;
  localparam logic [9:0] ADDR_SWEEPS = 10'h009;
  localparam logic [9:0] ADDR_BUSY_CYCLES = 10'h00A;
  localparam logic [9:0] ADDR_FRAMING = 10'h00B;
  localparam logic [9:0] ADDR_LAT_CLEAR = 10'h00C;
  localparam logic [6:0] ADDR_LAT = 7'h02;
  localparam logic [9:0] ADDR_WADDR = 10'h020;
  localparam logic [9:0] ADDR_WDATA_LO = 10'h021;
  localparam logic [9:0] ADDR_WDATA_HI = 10'h022;
  localparam logic [9:0] ADDR_WCMD = 10'h023;
  localparam logic [9:0] ADDR_FADDR = 10'h024;
  localparam logic [9:0] ADDR_FDATA_LO = 10'h025;
  localparam logic [9:0] ADDR_FDATA_HI = 10'h026;

  localparam logic [31:0] ID_VALUE = 32'h0DEC0001;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAKE,
    RESPONSE,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  typedef enum logic [1:0] {
    DELIVER_NONE,
    DELIVER_WEIGHT,
    DELIVER_FRAME
  } deliver_t;

  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic core_reset_flag;
  logic request_sync;

  state_t state;
  logic abort;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_wdata;
  logic wake_lead;
  logic [2:0] cfg_tile;
  deliver_t deliver;
  logic answered;
  logic [63:0] answer;

  logic [31:0] read_value;
  logic address_known;
  logic distance_legal;
  logic distance_locked;
  logic ctrl_refused;
  logic weight_write;
  logic weight_read;
  logic weight_refused;
  logic frame_read;
  logic cfg_start;
  logic access_error;

  logic [6:0] weight_word;
  logic [2:0] weight_tile;
  logic [63:0] weight_data;
  logic [4:0] frame_address;
  logic [31:0] frame_high;

  logic [31:0] her_accepted;
  logic [31:0] her_late;
  logic [31:0] her_early;
  logic [31:0] blocks;
  logic [31:0] sweeps;
  logic [31:0] busy_cycles;
  logic [31:0] framing;

  logic regs_work;
  logic regs_clk;

  qdec_apb_slave u_apb_slave (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .ready_enable(apb_ready_enable),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_reset_flag(core_reset_flag)
  );

  qdec_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // Core-reset flag
  // It rises with the reset and falls only once no request is pending, so a
  // request raised before or during the reset is never served. The APB side
  // sees the flag two pclk cycles late, so a request raised just after the
  // fall may still end with apb_pslverr. We therefore serve no request for
  // RESET_QUIET cycles after the reset and raise the flag again for one that
  // arrives then.
  // The quiet time counts from the reset, not from the fall of the flag,
  // because at power-up the APB side's request register holds an arbitrary
  // value until presetn reaches it. A presetn that falls with rst_n has
  // cleared it within 50 ns, and the quiet time ends no earlier than 66
  // cycles after rst_n falls.
  localparam int RESET_QUIET = 48;

  logic [5:0] quiet_count;
  logic quiet;
  logic request_live;

  assign quiet = (quiet_count != '0);

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      quiet_count <= 6'(RESET_QUIET);
    end else if (quiet) begin
      quiet_count <= quiet_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_flag <= core_in_reset || ((core_reset_flag || quiet) && request_sync);
  end

  assign request_live = request_sync && !core_reset_flag && !quiet;

  // Clock gate
  // The synchronized request opens the gate in the cycle in which it rises, so the access
  // starts at the same edge as with a free clock. The flush and latency-clear pulses fall in
  // a state other than IDLE, and every counter input is a register.
  assign regs_work = !rst_n || request_live || (state != IDLE) || block_busy
                  || count_accepted || count_late || count_early || count_framing || count_block || count_sweep;

  qdec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(regs_work),
    .test_enable(scan_en),
    .gated_clk(regs_clk)
  );

  // Decode
  assign weight_write = access_write && (access_address == ADDR_WCMD) && (access_wdata[1:0] == 2'b01);
  assign weight_read = access_write && (access_address == ADDR_WCMD) && (access_wdata[1:0] == 2'b10);
  assign weight_refused = access_write && (access_address == ADDR_WCMD)
                       && ((access_wdata[1:0] == 2'b11) || (weight_write && page_in_use && (weight_word[6] == active_page)));
  assign frame_read = !access_write && (access_address == ADDR_FDATA_LO);

  assign distance_legal = access_wdata[0] && (access_wdata[4:1] != '0);
  assign distance_locked = (shot_active || flush_busy) && (access_wdata[4:0] != distance);
  assign ctrl_refused = access_write && (access_address == ADDR_CTRL) && (!distance_legal || distance_locked);

  assign cfg_start = (weight_write || weight_read || frame_read) && !weight_refused;
  assign access_error = !address_known || ctrl_refused || weight_refused;

  always_comb begin
    address_known = 1'b1;
    read_value = '0;
    case (access_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {23'd0, page, 3'd0, distance};
      ADDR_FLUSH: read_value = '0;
      ADDR_STATUS: read_value = {28'd0, page_in_use, block_busy, flush_busy, shot_active};
      ADDR_ROUND: read_value = {16'd0, cur_round};
      ADDR_HER_ACCEPTED: read_value = her_accepted;
      ADDR_HER_LATE: read_value = her_late;
      ADDR_HER_EARLY: read_value = her_early;
      ADDR_BLOCKS: read_value = blocks;
      ADDR_SWEEPS: read_value = sweeps;
      ADDR_BUSY_CYCLES: read_value = busy_cycles;
      ADDR_FRAMING: read_value = framing;
      ADDR_LAT_CLEAR: read_value = '0;
      ADDR_WADDR: read_value = {21'd0, weight_tile, 1'b0, weight_word};
      ADDR_WDATA_LO: read_value = weight_data[31:0];
      ADDR_WDATA_HI: read_value = weight_data[63:32];
      ADDR_WCMD: read_value = '0;
      ADDR_FADDR: read_value = {27'd0, frame_address};
      ADDR_FDATA_LO: read_value = '0;
      ADDR_FDATA_HI: read_value = frame_high;
      default: begin
        if (access_address[9:3] == ADDR_LAT) begin
          read_value = {15'd0, latency_seen[access_address[2:0]], latency_max[access_address[2:0]],
                        latency_seen[access_address[2:0]] ? latency_min[access_address[2:0]] : 8'hFF};
        end else begin
          address_known = 1'b0;
        end
      end
    endcase
  end

  // Access sequence
  // A request that falls before its access is done was ended by an APB
  // reset, so it gets no acknowledge. The response registers keep their
  // value through a core reset, because the APB side may still take an
  // acknowledge that it synchronized just before the reset.
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abort <= 1'b0;
      acknowledge <= 1'b0;
      wake_lead <= 1'b0;
      deliver <= DELIVER_NONE;
    end else begin
      if ((state != IDLE) && (state != ACKNOWLEDGE) && !request_sync) begin
        abort <= 1'b1;
      end
      case (state)
        IDLE: begin
          abort <= 1'b0;
          if (request_live) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          response_rdata <= read_value;
          response_error <= access_error;
          wake_lead <= 1'b0;
          if (weight_read) begin
            deliver <= DELIVER_WEIGHT;
          end else if (frame_read) begin
            deliver <= DELIVER_FRAME;
          end else begin
            deliver <= DELIVER_NONE;
          end
          if (cfg_start) begin
            state <= WAKE;
          end else begin
            state <= FINISH;
          end
        end
        WAKE: begin
          wake_lead <= 1'b1;
          if (wake_lead) begin
            state <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (answered) begin
            if (deliver == DELIVER_FRAME) begin
              response_rdata <= answer[31:0];
            end
            state <= FINISH;
          end
        end
        FINISH: begin
          if (abort || !request_sync) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge regs_clk) begin
    if ((state == IDLE) && request_live) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // Tile configuration requests
  assign answered = cfg_rsp_valid[cfg_tile];
  assign answer = cfg_rsp_data[cfg_tile];

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      cfg_wake <= '0;
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= '0;
      if ((state == EXECUTE) && cfg_start) begin
        cfg_wake <= 8'd1 << (frame_read ? frame_address[4:2] : weight_tile);
      end else if ((state == WAKE) && wake_lead) begin
        cfg_req_valid <= cfg_wake;
      end else if ((state == RESPONSE) && answered) begin
        cfg_wake <= '0;
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if ((state == EXECUTE) && cfg_start) begin
      cfg_tile <= frame_read ? frame_address[4:2] : weight_tile;
      cfg_req_addr <= frame_read ? {5'd0, frame_address[1:0]} : weight_word;
      cfg_req_wdata <= weight_data;
      if (frame_read) begin
        cfg_req_op <= CFG_FRAME_READ;
      end else if (weight_read) begin
        cfg_req_op <= CFG_WEIGHT_READ;
      end else begin
        cfg_req_op <= CFG_WEIGHT_WRITE;
      end
    end
  end

  // Register file
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      distance <= 5'd31;
      page <= 1'b0;
      flush <= 1'b0;
      lat_clear <= 1'b0;
      weight_word <= '0;
      weight_tile <= '0;
      weight_data <= '0;
      frame_address <= '0;
      frame_high <= '0;
    end else begin
      flush <= 1'b0;
      lat_clear <= 1'b0;
      if ((state == EXECUTE) && access_write) begin
        case (access_address)
          ADDR_CTRL: begin
            if (!ctrl_refused) begin
              distance <= access_wdata[4:0];
              page <= access_wdata[8];
            end
          end
          ADDR_FLUSH: flush <= 1'b1;
          ADDR_LAT_CLEAR: lat_clear <= 1'b1;
          ADDR_WADDR: begin
            weight_word <= access_wdata[6:0];
            weight_tile <= access_wdata[10:8];
          end
          ADDR_WDATA_LO: weight_data[31:0] <= access_wdata;
          ADDR_WDATA_HI: weight_data[63:32] <= access_wdata;
          ADDR_FADDR: frame_address <= access_wdata[4:0];
          default: ;
        endcase
      end
      if ((state == RESPONSE) && answered) begin
        if (deliver == DELIVER_WEIGHT) begin
          weight_data <= answer;
        end
        if (deliver == DELIVER_FRAME) begin
          frame_high <= answer[63:32];
        end
      end
    end
  end

  // Counters
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      her_accepted <= '0;
      her_late <= '0;
      her_early <= '0;
      blocks <= '0;
      sweeps <= '0;
      busy_cycles <= '0;
      framing <= '0;
    end else begin
      her_accepted <= her_accepted + 32'(count_accepted);
      her_late <= her_late + 32'(count_late);
      her_early <= her_early + 32'(count_early);
      blocks <= blocks + 32'(count_block);
      sweeps <= sweeps + 32'(count_sweep);
      busy_cycles <= busy_cycles + 32'(block_busy);
      framing <= framing + 32'(count_framing);
    end
  end

  assign busy = (state != IDLE) || request_live;

endmodule
