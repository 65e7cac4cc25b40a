// Self-checking top-level testbench of the decoder
`timescale 1ns/1ps

module qdec_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FLUSH = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ROUND = 12'h010;
  localparam logic [11:0] REG_HER_ACCEPTED = 12'h014;
  localparam logic [11:0] REG_HER_LATE = 12'h018;
  localparam logic [11:0] REG_HER_EARLY = 12'h01C;
  localparam logic [11:0] REG_BLOCKS = 12'h020;
  localparam logic [11:0] REG_SWEEPS = 12'h024;
  localparam logic [11:0] REG_BUSY_CYCLES = 12'h028;
  localparam logic [11:0] REG_FRAMING = 12'h02C;
  localparam logic [11:0] REG_LAT_CLEAR = 12'h030;
  localparam logic [11:0] REG_LAT = 12'h040;
  localparam logic [11:0] REG_WADDR = 12'h080;
  localparam logic [11:0] REG_WDATA_LO = 12'h084;
  localparam logic [11:0] REG_WDATA_HI = 12'h088;
  localparam logic [11:0] REG_WCMD = 12'h08C;
  localparam logic [11:0] REG_FADDR = 12'h090;
  localparam logic [11:0] REG_FDATA_LO = 12'h094;
  localparam logic [11:0] REG_FDATA_HI = 12'h098;
  localparam logic [31:0] ID_VALUE = 32'h0DEC0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000001F;

  localparam int STATUS_BLOCK = 2;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  // Clock edges after an assertion from which a port must be closed
  localparam int READY_CLOSED_EDGE = 4;
  localparam int READY_HELD_EDGES = 10;
  localparam int VALID_CLOSED_EDGE = 7;
  localparam int PREADY_CLOSED_EDGE = 4;

  localparam int APB_TIMEOUT_CYCLES = 400;

  // Core cycles per round that the decoder must sustain at the workload's 2% erasure
  localparam int ROUND_CYCLES_LIMIT = 1000;

  // Inputs driven from tasks change this long after the clock edge, because Verilator turns a
  // non-blocking assignment in an initial block into a blocking one, which races the edge.
  localparam real APB_DRIVE_DELAY = 1.0;

  // Clocks
  real clk_period = 1.0;
  real pclk_period = 10.034;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock runs 34 ps slow of 10 ns, so its edges drift through every phase of clk
  // every 30 cycles and no crossing is tested at one phase only.
  initial begin
    #2.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic det_valid = 1'b0;
  logic det_ready;
  logic [63:0] det_data = '0;
  logic det_last = 1'b0;
  logic her_valid = 1'b0;
  logic her_ready;
  logic [31:0] her_data = '0;
  logic cor_valid;
  logic cor_ready = 1'b0;
  logic [63:0] cor_data;
  logic cor_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  qdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .det_last(det_last),
    .her_valid(her_valid),
    .her_ready(her_ready),
    .her_data(her_data),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures
  string test_name = "";
  int errors = 0;
  int error_limit = 40;

  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, what);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // Watchdog. The wrap run decodes 8,217 blocks of about 770 cycles each, so it gets 10 ms.
  real watchdog_ns = 2.0e6;
  localparam real WRAP_WATCHDOG_NS = 1.0e7;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "wrap") begin
      watchdog_ns = WRAP_WATCHDOG_NS;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Pseudo-random numbers, independent of the simulator's seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000) / 1000.0;
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Core cycle count
  longint cycle = 0;
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lattice
  function automatic bit plaquette_present(input int row, input int column, input int distance);
    bit z_type;
    z_type = ((row + column) % 2) == 1;
    if (row >= 1 && row <= distance - 1 && column >= 1 && column <= distance - 1) begin
      return 1'b1;
    end
    if ((row == 0 || row == distance) && column >= 1 && column <= distance - 1 && !z_type) begin
      return 1'b1;
    end
    if ((column == 0 || column == distance) && row >= 1 && row <= distance - 1 && z_type) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Mask of the frame bits of qubit row `row` that lie in the patch
  function automatic logic [63:0] frame_row_mask(input int row, input int distance);
    logic [63:0] mask;
    mask = '0;
    if (row < distance) begin
      for (int column = 0; column < distance; column++) begin
        mask[2 * column] = 1'b1;
        mask[2 * column + 1] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Reset drivers
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * random_fraction()));
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(posedge pclk);
    #(pclk_period * (0.1 + 0.8 * random_fraction()));
    presetn = 1'b0;
    #(pclk_period * cycles);
    presetn = 1'b1;
  endtask

  // Reset combinations, each reset at its minimum length. With both, they fall together and
  // rst_n is released first, or presetn falls first and is released first, or the two are
  // released at one instant.
  localparam int RESETS_CORE = 0;
  localparam int RESETS_APB = 1;
  localparam int RESETS_CORE_FIRST = 2;
  localparam int RESETS_APB_FIRST = 3;
  localparam int RESETS_TOGETHER = 4;

  function automatic string resets_name(input int kind);
    case (kind)
      RESETS_CORE: return "core reset";
      RESETS_APB: return "APB reset";
      RESETS_CORE_FIRST: return "both resets, rst_n released first,";
      RESETS_APB_FIRST: return "both resets, presetn released first,";
      default: return "both resets, released together,";
    endcase
  endfunction

  // Drives the resets from now and returns when presetn is released, or rst_n for the core
  // reset alone. With presetn released first, rst_n rises one to eight clk cycles later while
  // the caller goes on.
  realtime core_reset_delay = 0.0;

  task automatic pulse_resets(input int kind);
    realtime apb_length;
    if (kind == RESETS_CORE) begin
      rst_n = 1'b0;
      #(clk_period * CORE_RESET_CYCLES);
      rst_n = 1'b1;
      return;
    end
    apb_length = pclk_period * APB_RESET_CYCLES;
    core_reset_delay = 0.0;
    if (kind == RESETS_APB_FIRST) begin
      core_reset_delay = apb_length - clk_period * (CORE_RESET_CYCLES - 1.0 - 7.0 * random_fraction());
    end else if (kind == RESETS_TOGETHER) begin
      core_reset_delay = apb_length - clk_period * CORE_RESET_CYCLES;
    end
    if (kind != RESETS_APB) begin
      fork
        begin
          #(core_reset_delay);
          rst_n = 1'b0;
          #(clk_period * CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join_none
    end
    presetn = 1'b0;
    #(apb_length);
    presetn = 1'b1;
  endtask

  // The same at a random phase of clk
  task automatic start_resets(input int kind);
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * random_fraction()));
    pulse_resets(kind);
  endtask

  // Reset monitors
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime apb_fall_time = 0.0;
  realtime apb_rise_time = 0.0;
  int core_resets = 0;
  event streams_cleared;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  always @(negedge presetn) begin
    apb_fall_time = $realtime;
  end

  always @(posedge presetn) begin
    apb_rise_time = $realtime;
  end

  // Ready outputs close on the fourth clk edge of rst_n and stay closed for ten edges after it
  // ends; cor_valid closes on the seventh, once the reset has reached the tiles, and stays
  // closed for two edges after it.
  always @(posedge clk) begin
    bit ready_closed;
    bit valid_closed;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        core_resets++;
      end
    end else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    ready_closed = (!rst_n && core_low_edges >= READY_CLOSED_EDGE)
                || (rst_n && core_high_edges <= READY_HELD_EDGES && core_last_low >= READY_CLOSED_EDGE);
    valid_closed = (!rst_n && core_low_edges >= VALID_CLOSED_EDGE)
                || (rst_n && core_high_edges <= 2 && core_last_low >= VALID_CLOSED_EDGE);
    if (!rst_n && core_low_edges == READY_CLOSED_EDGE) begin
      clear_streams();
      -> streams_cleared;
    end
    if (ready_closed && det_ready !== 1'b0) begin
      fail($sformatf("det_ready is %b while the core is in reset", det_ready));
    end
    if (ready_closed && her_ready !== 1'b0) begin
      fail($sformatf("her_ready is %b while the core is in reset", her_ready));
    end
    if (valid_closed && cor_valid !== 1'b0) begin
      fail($sformatf("cor_valid is %b while the core is in reset", cor_valid));
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (!presetn && apb_low_edges >= PREADY_CLOSED_EDGE && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b on pclk edge %0d of presetn (psel %b, penable %b)", apb_pready, apb_low_edges,
                     apb_psel, apb_penable));
    end
  end

  // Whether the core has been in reset for the whole span from `since` until now, with time
  // for the reset flag to cross to pclk
  function automatic bit core_reset_held_since(input realtime since);
    return !rst_n && (core_fall_time + 3.0 * pclk_period + 3.0 * clk_period <= since);
  endfunction

  // APB master
  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ENDED = 2;

  // Names for messages; a conditional of two string literals would pad the shorter one
  function automatic string operation_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string result_name(input int result);
    if (result == APB_OK) begin
      return "no error";
    end else if (result == APB_ERROR) begin
      return "apb_pslverr";
    end
    return "a reset";
  endfunction

  bit apb_busy = 1'b0;
  bit apb_start_now = 1'b0;
  int apb_gap_max = 0;
  realtime apb_end_time = -1.0;
  int apb_held_edges = 0;

  // A transfer whose first access edge at the slave comes while rst_n is low, or up to this
  // many clk cycles after it rises, is refused
  localparam int REFUSED_CYCLES = 36;

  function automatic bit refused_at_this_edge();
    return !rst_n || ($realtime <= core_rise_time + REFUSED_CYCLES * clk_period);
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    realtime setup_time;
    int waits;
    bit start_now;
    bit early_seen;
    bit late_seen;
    bit early_refused;
    bit late_refused;
    start_now = apb_start_now;
    apb_start_now = 1'b0;
    while (apb_busy) begin
      @(posedge pclk);
      start_now = 1'b0;
    end
    apb_busy = 1'b1;
    rdata = '0;
    result = APB_OK;
    if (apb_gap_max > 0) begin
      repeat (random_range(0, apb_gap_max)) @(posedge pclk);
    end

    // Setup phase, back to back with the previous transfer when it ended in this time step, and
    // at once for the first access after a reset, so that the first pclk edge after the
    // release already samples it
    if (!start_now && (apb_gap_max > 0 || $realtime != apb_end_time || !presetn)) begin
      @(posedge pclk);
      while (!presetn) begin
        @(posedge pclk);
      end
      #(APB_DRIVE_DELAY);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    @(posedge pclk);
    setup_time = $realtime;

    // Access phase with wait states. The slave takes the bus from the fourth pclk edge after
    // presetn rises, or the fifth after a metastable first stage, so its first access edge is
    // one of the two edges noted here.
    early_seen = 1'b0;
    late_seen = 1'b0;
    early_refused = 1'b0;
    late_refused = 1'b0;
    apb_held_edges = 0;
    if (!presetn) begin
      result = APB_ENDED;
    end else begin
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        apb_held_edges = waits + 1;
        if (!presetn) begin
          result = APB_ENDED;
          break;
        end
        if (!early_seen && $realtime - apb_rise_time > 3.0 * pclk_period) begin
          early_seen = 1'b1;
          early_refused = refused_at_this_edge();
        end
        if (!late_seen && $realtime - apb_rise_time > 4.0 * pclk_period) begin
          late_seen = 1'b1;
          late_refused = refused_at_this_edge();
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          result = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
            fail($sformatf("apb_pslverr is %b at the end of a transfer to 0x%03h", apb_pslverr, address));
          end
          break;
        end
        waits++;
        if (waits >= APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", operation_name(write),
                         address, waits));
          result = APB_ENDED;
          break;
        end
      end
    end
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Checks on every transfer
    if (result == APB_ERROR && !write && rdata !== '0) begin
      fail($sformatf("read of 0x%03h ended with apb_pslverr and data 0x%08h, not 0", address, rdata));
    end
    if (result == APB_OK && core_reset_held_since(setup_time)) begin
      fail($sformatf("%s of 0x%03h completed without apb_pslverr while the core was in reset",
                     operation_name(write), address));
    end
    if (result == APB_OK && early_refused && late_refused) begin
      fail($sformatf("%s of 0x%03h completed without apb_pslverr, but its access phase began while rst_n was low or within %0d cycles after",
                     operation_name(write), address, REFUSED_CYCLES));
    end
    apb_end_time = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    apb_access(1'b0, address, '0, data, result);
    if (result != APB_OK) begin
      fail($sformatf("read of 0x%03h ended with %s", address, result_name(result)));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    apb_access(1'b1, address, data, unused, result);
    if (result != APB_OK) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with %s", data, address,
                     result_name(result)));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input string what);
    logic [31:0] data;
    int result;
    apb_access(write, address, wdata, data, result);
    if (result != APB_ERROR) begin
      fail($sformatf("%s completed with %s, expected apb_pslverr", what, result_name(result)));
    end
  endtask

  // Weight table, written only where the bench does not know the word already
  logic [63:0] weight_shadow [0:1023];
  bit weight_known [0:1023];
  logic [31:0] wdata_lo_shadow = '0;
  logic [31:0] wdata_hi_shadow = '0;
  bit wdata_known = 1'b0;
  logic [31:0] waddr_shadow = '0;
  bit waddr_known = 1'b0;

  task automatic forget_weight_registers();
    wdata_known = 1'b0;
    waddr_known = 1'b0;
  endtask

  task automatic write_weight_word(input int tile, input int word, input logic [63:0] value);
    int index;
    logic [31:0] address;
    index = 128 * tile + word;
    if (weight_known[index] && weight_shadow[index] === value) begin
      return;
    end
    address = {21'b0, 3'(tile), 1'b0, 7'(word)};
    if (!waddr_known || waddr_shadow !== address) begin
      apb_write(REG_WADDR, address);
    end
    if (!wdata_known || wdata_lo_shadow !== value[31:0]) begin
      apb_write(REG_WDATA_LO, value[31:0]);
    end
    if (!wdata_known || wdata_hi_shadow !== value[63:32]) begin
      apb_write(REG_WDATA_HI, value[63:32]);
    end
    apb_write(REG_WCMD, 32'h1);
    waddr_shadow = address;
    waddr_known = 1'b1;
    wdata_lo_shadow = value[31:0];
    wdata_hi_shadow = value[63:32];
    wdata_known = 1'b1;
    weight_shadow[index] = value;
    weight_known[index] = 1'b1;
  endtask

  task automatic read_weight_word(input int tile, input int word, output logic [63:0] value);
    logic [31:0] address;
    address = {21'b0, 3'(tile), 1'b0, 7'(word)};
    apb_write(REG_WADDR, address);
    apb_write(REG_WCMD, 32'h2);
    apb_read(REG_WDATA_LO, value[31:0]);
    apb_read(REG_WDATA_HI, value[63:32]);
    waddr_shadow = address;
    waddr_known = 1'b1;
    wdata_lo_shadow = value[31:0];
    wdata_hi_shadow = value[63:32];
    wdata_known = 1'b1;
  endtask

  task automatic check_weight_word(input int tile, input int word);
    logic [63:0] value;
    read_weight_word(tile, word, value);
    if (weight_known[128 * tile + word] && value !== weight_shadow[128 * tile + word]) begin
      fail($sformatf("weight word %0d of tile %0d reads 0x%016h, expected 0x%016h", word, tile, value,
                     weight_shadow[128 * tile + word]));
    end
  endtask

  task automatic load_uniform_weights(input int page, input logic [7:0] weight);
    for (int tile = 0; tile < 8; tile++) begin
      for (int word = 0; word < 48; word++) begin
        write_weight_word(tile, 64 * page + word, {8{weight}});
      end
    end
  endtask

  // Stream drivers. An item waits until `det_wait` beats and `her_wait` heralds of the run have
  // completed their handshakes, and for 16 cycles after the last of those, so that each herald
  // is judged well away from the update of the current round.
  typedef struct {
    int det_wait;
    int her_wait;
    bit together;
    logic last;
    logic [63:0] data;
  } stream_item_t;

  localparam int STREAM_GAP = 16;

  // Block 0 starts with the first beat of this round
  localparam int FIRST_BLOCK_ROUND = 16;

  stream_item_t det_items [$];
  stream_item_t her_items [$];
  int gap_max = 0;
  int det_gap_left = 0;
  int her_gap_left = 0;
  int dets_done = 0;
  int heralds_done = 0;
  longint det_cycle [int];
  longint her_cycle [int];
  int det_beat_in_round = 0;
  int rounds_started = 0;
  int heralds_accepted = 0;
  int heralds_pushed = 0;
  int shot_first_beat = 0;
  realtime first_block_time = 0.0;

  function automatic bit may_start(input int det_wait, input int her_wait);
    if (dets_done < det_wait || heralds_done < her_wait) begin
      return 1'b0;
    end
    if (det_wait > 0 && cycle < det_cycle[det_wait - 1] + STREAM_GAP) begin
      return 1'b0;
    end
    if (her_wait > 0 && cycle < her_cycle[her_wait - 1] + STREAM_GAP) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit det_pending;
    bit her_pending;
    bit det_go;
    bit her_go;

    // Handshakes
    det_pending = det_valid;
    her_pending = her_valid;
    if (det_valid && det_ready === 1'b1) begin
      if (dets_done == 16 * FIRST_BLOCK_ROUND) begin
        first_block_time = $realtime;
      end
      det_cycle[dets_done] = cycle;
      if (trace) begin
        $display("TRACE cycle %0d beat %0d data 0x%016h last %b", cycle, dets_done, det_data, det_last);
      end
      dets_done++;
      if (det_items.size() > 0) begin
        void'(det_items.pop_front());
      end
      if (det_beat_in_round == 0) begin
        rounds_started++;
      end
      det_beat_in_round = det_last ? 0 : det_beat_in_round + 1;
      det_gap_left = random_range(0, gap_max);
      det_pending = 1'b0;
    end
    if (her_valid && her_ready === 1'b1) begin
      her_cycle[heralds_done] = cycle;
      if (trace) begin
        $display("TRACE cycle %0d herald %0d data 0x%08h", cycle, heralds_done, her_data);
      end
      heralds_done++;
      heralds_accepted++;
      if (her_items.size() > 0) begin
        void'(her_items.pop_front());
      end
      her_gap_left = random_range(0, gap_max);
      her_pending = 1'b0;
    end

    // Next items; a herald with the together bit rises with the beat that carries it too
    det_go = 1'b0;
    her_go = 1'b0;
    if (det_items.size() > 0 && det_pending) begin
      det_go = 1'b1;
    end else if (det_items.size() > 0 && !det_items[0].together
                 && may_start(det_items[0].det_wait, det_items[0].her_wait)) begin
      if (det_gap_left > 0) begin
        det_gap_left--;
      end else begin
        det_go = 1'b1;
      end
    end
    if (her_items.size() > 0 && her_pending) begin
      her_go = 1'b1;
    end else if (her_items.size() > 0 && may_start(her_items[0].det_wait, her_items[0].her_wait)) begin
      if (her_gap_left > 0) begin
        her_gap_left--;
      end else if (!her_items[0].together) begin
        her_go = 1'b1;
      end else if (det_items.size() > 0 && det_items[0].together && !det_pending
                   && may_start(det_items[0].det_wait, det_items[0].her_wait)) begin
        her_go = 1'b1;
        det_go = 1'b1;
      end
    end
    det_valid <= det_go;
    if (det_go) begin
      det_data <= det_items[0].data;
      det_last <= det_items[0].last;
    end
    her_valid <= her_go;
    if (her_go) begin
      her_data <= her_items[0].data[31:0];
    end
  end

  function automatic void clear_streams();
    det_items.delete();
    her_items.delete();
    det_beat_in_round = 0;
    rounds_started = 0;
    heralds_accepted = 0;
    shot_first_beat = dets_done;
    heralds_pushed = heralds_done;
  endfunction

  function automatic void push_beat(input int det_wait, input int her_wait, input bit together, input bit last,
                                    input logic [63:0] data);
    stream_item_t item;
    item.det_wait = det_wait;
    item.her_wait = her_wait;
    item.together = together;
    item.last = last;
    item.data = data;
    det_items.push_back(item);
  endfunction

  function automatic void push_herald(input int det_wait, input int her_wait, input bit together,
                                      input logic [31:0] data);
    stream_item_t item;
    item.det_wait = det_wait;
    item.her_wait = her_wait;
    item.together = together;
    item.last = 1'b0;
    item.data = {32'b0, data};
    her_items.push_back(item);
    heralds_pushed++;
  endfunction

  function automatic logic [31:0] herald_word(input int round, input int row, input int column,
                                              input bit erased, input bit leaked);
    return {4'b0, leaked, erased, 5'(row), 5'(column), 16'(round)};
  endfunction

  // One round of a shot of the reset tests. Its first beat waits for every herald pushed before
  // it, and its heralds, for rounds up to eight behind, wait for its first beat.
  function automatic void push_round(input int round, input logic [63:0] beats [16], input int herald_count,
                                     input int distance);
    int first;
    int herald_round;
    first = shot_first_beat + 16 * round;
    for (int beat = 0; beat < 16; beat++) begin
      push_beat(0, beat == 0 ? heralds_pushed : 0, 1'b0, beat == 15, beats[beat]);
    end
    for (int k = 0; k < herald_count; k++) begin
      herald_round = round - random_range(0, 8);
      if (herald_round >= 0) begin
        push_herald(first + 1, 0, 1'b0, herald_word(herald_round, random_range(0, distance - 1),
                                                    random_range(0, distance - 1), random_percent(70),
                                                    random_percent(20)));
      end
    end
  endfunction

  // Rounds with two random single-qubit errors each, or with none. An error gives a pair of
  // neighbouring events, or one beside the boundary, so that a block needs few sweeps.
  function automatic void push_rounds(input int first, input int count, input int distance, input bit random_events);
    logic [63:0] errors [32];
    logic [63:0] beats [16];
    int row;
    int column;
    for (int round = first; round < first + count; round++) begin
      for (int word = 0; word < 32; word++) begin
        errors[word] = '0;
      end
      if (random_events) begin
        for (int k = 0; k < 2; k++) begin
          errors[random_range(0, distance - 1)][2 * random_range(0, distance - 1) + random_range(0, 1)] ^= 1'b1;
        end
      end
      for (int beat = 0; beat < 16; beat++) begin
        beats[beat] = '0;
        for (int index = 0; index < 64; index++) begin
          row = 4 * (beat / 2) + index / 16;
          column = 2 * (index % 16) + (row + beat % 2) % 2;
          beats[beat][index] = plaquette_present(row, column, distance) && syndrome_bit(errors, row, column, distance);
        end
      end
      push_round(round, beats, random_range(0, 4), distance);
    end
  endfunction

  // Correction monitor
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_QUEUE = 2;

  int cor_ready_percent = 100;
  int cor_expect = EXPECT_NONE;
  int cor_distance = 31;
  int cor_words = 0;
  int cor_nonzero = 0;
  int cor_mismatches = 0;
  logic [64:0] cor_expected [$];
  logic [63:0] frame_seen [32];
  logic cor_stalled = 1'b0;
  logic [63:0] cor_stalled_data = '0;
  logic cor_stalled_last = 1'b0;
  bit cor_reset_seen = 1'b0;
  longint cor_hold_until = 0;
  logic [63:0] cor_received [$];

  always @(negedge rst_n) begin
    cor_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    int word;
    int row;

    // Valid data holds while stalled, unless a reset came in between
    if (cor_stalled && !cor_reset_seen && rst_n) begin
      if (cor_valid !== 1'b1) begin
        fail("cor_valid fell while cor_ready was low");
      end else if (cor_data !== cor_stalled_data || cor_last !== cor_stalled_last) begin
        fail($sformatf("cor_data changed from 0x%016h to 0x%016h while cor_ready was low", cor_stalled_data,
                       cor_data));
      end
    end
    if (!rst_n) begin
      cor_words = 0;
      cor_expected.delete();
      cor_received.delete();
    end
    cor_reset_seen = 1'b0;

    // Accepted word
    if (cor_valid === 1'b1 && cor_ready && rst_n) begin
      word = cor_words % 32;
      row = word;
      if (cor_last !== (word == 31)) begin
        fail($sformatf("cor_last is %b on word %0d of a round", cor_last, word));
      end
      if ((cor_data & ~frame_row_mask(row, cor_distance)) !== '0) begin
        fail($sformatf("word %0d (qubit row %0d) is 0x%016h, with bits set outside the patch of distance %0d",
                       cor_words, row, cor_data, cor_distance));
      end
      if (cor_data !== '0) begin
        cor_nonzero++;
      end
      if (cor_expect == EXPECT_ZERO && cor_data !== '0) begin
        fail($sformatf("word %0d is 0x%016h, expected 0 for a shot without detection events", cor_words,
                       cor_data));
      end
      if (cor_expect == EXPECT_QUEUE) begin
        if (cor_expected.size() == 0) begin
          fail($sformatf("unexpected correction word %0d: 0x%016h", cor_words, cor_data));
        end else begin
          if ({cor_last, cor_data} !== cor_expected[0]) begin
            cor_mismatches++;
          end
          if ({cor_last, cor_data} !== cor_expected[0] && cor_mismatches <= 10) begin
            fail($sformatf("correction word %0d (round %0d, tile %0d, row %0d) is 0x%016h last %b, expected 0x%016h last %b",
                           cor_words, cor_words / 32, word / 4, word % 4, cor_data, cor_last,
                           cor_expected[0][63:0], cor_expected[0][64]));
          end
          void'(cor_expected.pop_front());
        end
      end
      frame_seen[word] = cor_data;
      cor_received.push_back(cor_data);
      cor_words++;
    end
    cor_stalled = (cor_valid === 1'b1) && !cor_ready;
    cor_stalled_data = cor_data;
    cor_stalled_last = cor_last;

    // Back-pressure
    cor_ready <= cycle + 1 >= cor_hold_until && random_percent(cor_ready_percent);
  end

  // Waits up to `limit` cycles for `count` correction words since the last restart
  task automatic wait_for_words(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (cor_words < count && cycle < start + longint'(limit)) begin
      @(posedge clk);
    end
    if (cor_words < count) begin
      fail($sformatf("%s: %0d correction words after %0d cycles, expected %0d", what, cor_words, limit, count));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Polls STATUS until its bit `bit_index` reads `value`
  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        break;
      end
      if (cycle > start + longint'(limit)) begin
        fail($sformatf("%s: STATUS is 0x%08h after %0d cycles", what, status, limit));
        break;
      end
      wait_cycles(200);
    end
  endtask

  // Register reset values
  task automatic check_reset_values(input string when);
    string prefix;
    prefix = {"after ", when, ", "};
    apb_expect(REG_ID, ID_VALUE, {prefix, "ID"});
    apb_expect(REG_CTRL, CTRL_RESET, {prefix, "CTRL"});
    apb_expect(REG_STATUS, 32'h0, {prefix, "STATUS"});
    apb_expect(REG_ROUND, 32'h0000FFFF, {prefix, "ROUND"});
    apb_expect(REG_HER_ACCEPTED, 32'h0, {prefix, "HER_ACCEPTED"});
    apb_expect(REG_HER_LATE, 32'h0, {prefix, "HER_LATE"});
    apb_expect(REG_HER_EARLY, 32'h0, {prefix, "HER_EARLY"});
    apb_expect(REG_BLOCKS, 32'h0, {prefix, "BLOCKS"});
    apb_expect(REG_SWEEPS, 32'h0, {prefix, "SWEEPS"});
    apb_expect(REG_BUSY_CYCLES, 32'h0, {prefix, "BUSY_CYCLES"});
    apb_expect(REG_FRAMING, 32'h0, {prefix, "FRAMING"});
    for (int tile = 0; tile < 8; tile++) begin
      apb_expect(REG_LAT + 12'(4 * tile), 32'h000000FF, $sformatf("%sLAT[%0d]", prefix, tile));
    end
    apb_expect(REG_WADDR, 32'h0, {prefix, "WADDR"});
    apb_expect(REG_WDATA_LO, 32'h0, {prefix, "WDATA_LO"});
    apb_expect(REG_WDATA_HI, 32'h0, {prefix, "WDATA_HI"});
    apb_expect(REG_FADDR, 32'h0, {prefix, "FADDR"});
    for (int word = 0; word < 32; word += 9) begin
      apb_write(REG_FADDR, 32'(word));
      apb_expect(REG_FDATA_LO, 32'h0, $sformatf("%sframe word %0d [31:0]", prefix, word));
      apb_expect(REG_FDATA_HI, 32'h0, $sformatf("%sframe word %0d [63:32]", prefix, word));
    end
    apb_write(REG_FADDR, 32'h0);
    forget_weight_registers();
    waddr_shadow = '0;
    waddr_known = 1'b1;
    wdata_lo_shadow = '0;
    wdata_hi_shadow = '0;
    wdata_known = 1'b1;
  endtask

  // Background APB reads during traffic; counters never fall outside a core reset
  bit poll_enable = 1'b0;
  logic [31:0] poll_last [4];
  int poll_resets = 0;

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    int result;
    int pick;
    forever begin
      wait (poll_enable);
      pick = random_range(0, 3);
      address = (pick == 0) ? REG_HER_ACCEPTED : (pick == 1) ? REG_BLOCKS : (pick == 2) ? REG_BUSY_CYCLES : REG_ID;
      if (core_resets != poll_resets) begin
        for (int k = 0; k < 3; k++) begin
          poll_last[k] = '0;
        end
      end
      poll_resets = core_resets;
      apb_access(1'b0, address, '0, data, result);
      if (result == APB_OK && core_resets == poll_resets && rst_n) begin
        if (pick == 3 && data !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h during traffic", data));
        end
        if (pick != 3 && data < poll_last[pick]) begin
          fail($sformatf("counter at 0x%03h fell from %0d to %0d", address, poll_last[pick], data));
        end
      end
      if (core_resets != poll_resets || !rst_n) begin
        for (int k = 0; k < 3; k++) begin
          poll_last[k] = '0;
        end
      end else if (result == APB_OK && pick != 3) begin
        poll_last[pick] = data;
      end
      repeat (random_range(1, 12)) @(posedge pclk);
    end
  end

  // Power-up: both resets from time zero, each at its minimum length
  task automatic power_up();
    fork
      begin
        #(clk_period * (CORE_RESET_CYCLES + 0.37));
        rst_n = 1'b1;
      end
      begin
        #(pclk_period * APB_RESET_CYCLES + 1.1);
        presetn = 1'b1;
      end
    join
    wait_cycles(20);
  endtask

  // Starts a shot after a reset: stream, counters and expectation
  task automatic new_shot(input int distance, input int expect_mode);
    clear_streams();
    cor_distance = distance;
    cor_expect = expect_mode;
  endtask

  // Counters of a zero-syndrome shot: every herald on time, one sweep a block
  task automatic check_zero_shot_counters(input int blocks, input string what);
    logic [31:0] sweeps;
    apb_expect(REG_BLOCKS, 32'(blocks), {what, ", BLOCKS"});
    apb_read(REG_SWEEPS, sweeps);
    if (sweeps !== 32'(blocks)) begin
      fail($sformatf("%s, SWEEPS reads %0d, expected one class-0 sweep per block (%0d)", what, sweeps, blocks));
    end
    apb_expect(REG_HER_ACCEPTED, 32'(heralds_accepted), {what, ", HER_ACCEPTED"});
    apb_expect(REG_HER_LATE, 32'h0, {what, ", HER_LATE"});
    apb_expect(REG_HER_EARLY, 32'h0, {what, ", HER_EARLY"});
    apb_expect(REG_FRAMING, 32'h0, {what, ", FRAMING"});
  endtask

  // First APB access after rst_n: either a clean completion or apb_pslverr, never a hang
  task automatic first_access_after_core_reset(input string what);
    logic [31:0] data;
    int result;
    apb_start_now = 1'b1;
    apb_access(1'b0, REG_CTRL, '0, data, result);
    if (result == APB_OK && data !== CTRL_RESET) begin
      fail($sformatf("%s: CTRL reads 0x%08h in the first access, expected 0x%08h", what, data, CTRL_RESET));
    end
    if (result == APB_ENDED) begin
      fail($sformatf("%s: the first access after rst_n did not complete", what));
    end
  endtask

  // First access after resets, a write of WADDR in the first pclk cycle after presetn is
  // released. It completes and takes effect, or with a core reset it may end with apb_pslverr
  // and leave WADDR at its reset value.
  task automatic first_write_after_resets(input string what, input bit core_hit, input logic [31:0] value);
    logic [31:0] unused;
    logic [31:0] data;
    int result;
    apb_start_now = 1'b1;
    apb_access(1'b1, REG_WADDR, value, unused, result);
    apb_read(REG_WADDR, data);
    if (result == APB_ENDED) begin
      fail($sformatf("%s: the first access after the resets did not complete", what));
    end else if (result == APB_ERROR && !core_hit) begin
      fail($sformatf("%s: the first access after presetn ended with apb_pslverr", what));
    end else if (result == APB_OK && data !== value) begin
      fail($sformatf("%s: the first write after the resets completed, but WADDR reads 0x%08h, expected 0x%08h", what,
                     data, value));
    end else if (result == APB_ERROR && data !== 32'h0) begin
      fail($sformatf("%s: the first write after the resets ended with apb_pslverr, but WADDR reads 0x%08h", what,
                     data));
    end
    forget_weight_registers();
  endtask

  // Frame words read over APB against the last words of each row received
  task automatic check_frame_readback(input string what);
    logic [31:0] low;
    logic [31:0] high;
    for (int word = 0; word < 32; word++) begin
      apb_write(REG_FADDR, 32'(word));
      apb_read(REG_FDATA_LO, low);
      apb_read(REG_FDATA_HI, high);
      if ({high, low} !== frame_seen[word]) begin
        fail($sformatf("%s: frame word %0d reads 0x%016h, the last word sent was 0x%016h", what, word,
                       {high, low}, frame_seen[word]));
      end
    end
  endtask

  localparam int BLOCK_LIMIT = 40000;

  // Reset tests
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] saved [4];
    logic [63:0] weight_before;
    int result;
    int rounds_before_reset;

    check_reset_values("power-up with both resets at minimum length");
    load_uniform_weights(0, 8'd100);
    write_weight_word(3, 17, 64'h0123_4567_89AB_CDEF);
    check_weight_word(3, 17);
    check_weight_word(0, 0);
    gap_max = 4;
    cor_ready_percent = 70;

    // Core reset alone in mid-traffic, with an APB transfer in flight. The next shot offers its
    // first beat throughout the reset, so round 0 is taken in the first cycle that det_ready allows.
    new_shot(31, EXPECT_NONE);
    push_rounds(0, 24, 31, 1'b1);
    poll_enable = 1'b1;
    wait (rounds_started >= 18);
    poll_enable = 1'b0;
    fork
      begin
        apb_access(1'b0, REG_STATUS, '0, data, result);
        if (result == APB_ENDED) begin
          fail("a transfer in flight at rst_n did not complete");
        end
      end
      begin
        wait_cycles(random_range(2, 40));
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            @(streams_cleared);
            new_shot(31, EXPECT_ZERO);
            push_rounds(0, 20, 31, 1'b0);
          end
        join
      end
    join
    forget_weight_registers();

    // Core reset alone in the middle of the correction output, then an APB access in the first
    // cycle after it
    wait_for_words(random_range(40, 200), BLOCK_LIMIT, "zero shot after rst_n in mid-traffic");
    pulse_core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset("rst_n in mid-traffic");
    new_shot(29, EXPECT_ZERO);
    forget_weight_registers();
    wait_cycles(10);
    check_reset_values("rst_n in mid-traffic");

    // APB reset alone in mid-traffic: the decoder goes on and keeps its state
    apb_write(REG_CTRL, 32'h0000001D);
    push_rounds(0, 20, 29, 1'b0);
    poll_enable = 1'b1;
    wait (rounds_started >= 17);
    poll_enable = 1'b0;
    fork
      begin
        apb_access(1'b0, REG_BLOCKS, '0, data, result);
        if (result == APB_ERROR) begin
          fail("a transfer in flight at presetn ended with apb_pslverr");
        end
      end
      begin
        wait_cycles(random_range(2, 60));
        pulse_apb_reset(APB_RESET_CYCLES);
      end
    join
    apb_start_now = 1'b1;
    apb_expect(REG_CTRL, 32'h0000001D, "first access after presetn in mid-traffic, CTRL");
    wait_for_words(256, BLOCK_LIMIT, "zero shot across presetn");
    wait_status(STATUS_BLOCK, 1'b0, BLOCK_LIMIT, "zero shot across presetn");
    apb_expect(REG_ROUND, 32'd19, "after presetn in mid-traffic, ROUND");
    check_zero_shot_counters(1, "after presetn in mid-traffic");

    // Both resets together in mid-traffic, from a random start
    push_rounds(20, 10, 29, 1'b1);
    cor_expect = EXPECT_NONE;
    wait (rounds_started >= 25);
    wait_cycles(random_range(0, 100));
    fork
      start_resets(RESETS_CORE_FIRST);
      begin
        @(streams_cleared);
        new_shot(31, EXPECT_ZERO);
        push_rounds(0, 3, 31, 1'b0);
      end
    join
    forget_weight_registers();
    apb_start_now = 1'b1;
    apb_expect(REG_CTRL, CTRL_RESET, "first access after both resets, CTRL");
    wait (rounds_started >= 3);
    wait_cycles(100);
    apb_expect(REG_ROUND, 32'd2, "after both resets and three rounds, ROUND");
    apb_expect(REG_HER_ACCEPTED, 32'(heralds_accepted), "after both resets and three rounds, HER_ACCEPTED");
    apb_expect(REG_BLOCKS, 32'h0, "after both resets and three rounds, BLOCKS");

    // Both resets in mid-traffic again, with presetn released first and then with the two
    // released together. The write comes in the first pclk cycle after presetn, and the next
    // shot offers its first beat and a herald throughout.
    for (int kind = RESETS_APB_FIRST; kind <= RESETS_TOGETHER; kind++) begin
      push_rounds(3, 21, 31, 1'b1);
      cor_expect = EXPECT_NONE;
      rounds_before_reset = random_range(8, 20);
      wait (rounds_started >= rounds_before_reset);
      wait_cycles(random_range(0, 100));
      fork
        begin
          start_resets(kind);
          first_write_after_resets({resets_name(kind), " in mid-traffic"}, 1'b1, 32'h0000_0613 + 32'(kind));
        end
        begin
          @(streams_cleared);
          new_shot(31, EXPECT_ZERO);
          push_herald(0, 0, 1'b0, herald_word(0, 5, 7, 1'b1, 1'b0));
          push_rounds(0, 3, 31, 1'b0);
        end
      join
      wait (rounds_started >= 3);
      wait_cycles(100);
      apb_expect(REG_CTRL, CTRL_RESET, {"after ", resets_name(kind), " in mid-traffic, CTRL"});
      apb_expect(REG_ROUND, 32'd2, {"after ", resets_name(kind), " and three rounds, ROUND"});
      apb_expect(REG_HER_ACCEPTED, 32'(heralds_accepted), {"after ", resets_name(kind), " and three rounds, HER_ACCEPTED"});
      apb_expect(REG_BLOCKS, 32'h0, {"after ", resets_name(kind), " and three rounds, BLOCKS"});
      if (heralds_accepted < 1) begin
        fail({"the herald offered during ", resets_name(kind), " was not taken after it"});
      end
    end

    // Core reset while the tiles are gated, after traffic that left a frame and carries. It
    // comes 100 cycles after the last access, once every wake and the top's own clock gate have
    // closed. A tile that missed the reset sends its old frame in the next shot.
    pulse_core_reset(CORE_RESET_CYCLES);
    new_shot(31, EXPECT_NONE);
    forget_weight_registers();
    push_rounds(0, 24, 31, 1'b1);
    cor_nonzero = 0;
    wait_for_words(256, BLOCK_LIMIT, "random shot before the gated reset");
    wait_status(STATUS_BLOCK, 1'b0, BLOCK_LIMIT, "random shot before the gated reset");
    if (cor_nonzero == 0) begin
      fail("the random shot left no correction, so the gated reset is not tested");
    end
    check_frame_readback("after the random block");
    wait_cycles(100);
    pulse_core_reset(CORE_RESET_CYCLES);
    new_shot(31, EXPECT_ZERO);
    push_rounds(0, 17, 31, 1'b0);
    wait_for_words(256, BLOCK_LIMIT, "zero shot after the gated reset");
    wait_status(STATUS_BLOCK, 1'b0, BLOCK_LIMIT, "zero shot after the gated reset");
    check_zero_shot_counters(1, "zero shot after the gated reset");
    forget_weight_registers();

    // Long core reset: no port takes a transfer, and APB transfers end with apb_pslverr. The
    // herald and the first beat are offered throughout, and the write of CTRL comes last, so a
    // request left over from the reset would show in CTRL.
    read_weight_word(5, 40, weight_before);
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b0;
    @(streams_cleared);
    new_shot(31, EXPECT_ZERO);
    push_herald(0, 0, 1'b0, herald_word(0, 3, 3, 1'b1, 1'b0));
    push_rounds(0, 1, 31, 1'b0);
    wait_cycles(60);
    apb_expect_error(1'b0, REG_ID, '0, "read of ID during rst_n");
    apb_expect_error(1'b1, REG_WADDR, 32'h0000_0528, "write of WADDR during rst_n");
    apb_expect_error(1'b1, REG_WDATA_LO, 32'h5555_AAAA, "write of WDATA_LO during rst_n");
    apb_expect_error(1'b1, REG_WCMD, 32'h1, "weight write during rst_n");
    apb_expect_error(1'b1, REG_FLUSH, 32'h1, "write of FLUSH during rst_n");
    apb_expect_error(1'b0, REG_CTRL, '0, "read of CTRL during rst_n");
    apb_expect_error(1'b1, REG_CTRL, 32'h00000105, "write of CTRL during rst_n");
    #(clk_period * 0.43);
    rst_n = 1'b1;
    forget_weight_registers();
    wait (rounds_started >= 1);
    wait_cycles(100);
    apb_expect(REG_CTRL, CTRL_RESET, "after writes during rst_n, CTRL");
    apb_expect(REG_ROUND, 32'h0, "after the long reset and one round, ROUND");
    apb_expect(REG_STATUS, 32'h1, "after the long reset and one round, STATUS");
    apb_expect(REG_HER_ACCEPTED, 32'(heralds_accepted), "after the long reset, HER_ACCEPTED");
    if (heralds_accepted < 1) begin
      fail("the herald offered during the long reset was not taken after it");
    end
    weight_shadow[128 * 5 + 40] = weight_before;
    weight_known[128 * 5 + 40] = 1'b1;
    check_weight_word(5, 40);

    // APB reset alone while idle keeps every counter
    apb_read(REG_HER_ACCEPTED, saved[0]);
    apb_read(REG_BLOCKS, saved[1]);
    apb_read(REG_BUSY_CYCLES, saved[2]);
    apb_read(REG_ROUND, saved[3]);
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_start_now = 1'b1;
    apb_expect(REG_HER_ACCEPTED, saved[0], "first access after presetn while idle, HER_ACCEPTED");
    apb_expect(REG_BLOCKS, saved[1], "after presetn while idle, BLOCKS");
    apb_expect(REG_BUSY_CYCLES, saved[2], "after presetn while idle, BUSY_CYCLES");
    apb_expect(REG_ROUND, saved[3], "after presetn while idle, ROUND");
    apb_expect(REG_CTRL, CTRL_RESET, "after presetn while idle, CTRL");
    check_weight_word(3, 17);
  endtask

  // Reset sweep over one APB transfer to the core domain: the first reset falls `offset` clk
  // cycles after the edge that raises apb_psel. A read under test is followed by a write of
  // WADDR in the first pclk cycle after the release, and a write under test by a read.
  task automatic sweep_point(input int kind, input int offset, input bit write);
    logic [31:0] old_waddr;
    logic [31:0] new_waddr;
    logic [31:0] first_waddr;
    logic [31:0] base_waddr;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] final_waddr;
    int result;
    int first_result;
    int held_edges;
    bit core_hit;
    string what;
    string alternative;

    what = $sformatf("%s %0d cycles into a %s", resets_name(kind), offset, operation_name(write));
    core_hit = kind != RESETS_APB;
    old_waddr = {21'b0, 3'(offset), 1'b0, 7'(offset * 5 + (write ? 1 : 0))};
    new_waddr = old_waddr ^ 32'h0000_077F;
    first_waddr = old_waddr ^ 32'h0000_0555;
    alternative = "";
    if (write) begin
      alternative = $sformatf(" or 0x%08h", new_waddr);
    end

    // Known state
    apb_write(REG_CTRL, 32'h0000001D);
    apb_write(REG_WADDR, old_waddr);

    // Transfer under test, resets, and an access in the first cycle after them
    fork
      begin
        if (write) begin
          apb_access(1'b1, REG_WADDR, new_waddr, data, result);
        end else begin
          apb_access(1'b0, REG_CTRL, '0, data, result);
        end
        held_edges = apb_held_edges;
      end
      begin
        @(posedge pclk);
        #(clk_period * (offset + 0.1 + 0.8 * random_fraction()));
        pulse_resets(kind);
        wait (!apb_busy);
        apb_start_now = 1'b1;
        if (write) begin
          apb_access(1'b0, REG_WADDR, '0, first_data, first_result);
        end else begin
          apb_access(1'b1, REG_WADDR, first_waddr, first_data, first_result);
        end
      end
    join

    // Outcome of the transfer under test
    if (result == APB_ENDED && kind == RESETS_CORE) begin
      fail({what, ": the transfer did not complete"});
    end
    if (result == APB_ERROR && kind == RESETS_APB) begin
      fail({what, ": the transfer ended with apb_pslverr"});
    end
    if (!write && result == APB_OK && data !== 32'h0000001D) begin
      fail($sformatf("%s: CTRL read 0x%08h, not the value before the reset", what, data));
    end

    // Outcome of the first access after the resets
    if (first_result == APB_ENDED) begin
      fail({what, ": the first access after the resets did not complete"});
    end else if (first_result == APB_ERROR && (kind == RESETS_APB || kind == RESETS_CORE_FIRST)) begin
      fail({what, ": the first access after presetn ended with apb_pslverr"});
    end

    // State afterwards
    wait_cycles(40);
    apb_read(REG_WADDR, final_waddr);
    base_waddr = core_hit ? 32'h0 : old_waddr;
    if (write) begin
      if (final_waddr !== base_waddr && final_waddr !== new_waddr) begin
        fail($sformatf("%s: WADDR reads 0x%08h, expected 0x%08h%s", what, final_waddr, base_waddr, alternative));
      end
      if (result == APB_OK && !core_hit && final_waddr !== new_waddr) begin
        fail($sformatf("%s: the write completed but WADDR reads 0x%08h", what, final_waddr));
      end
      if (result == APB_ERROR && final_waddr !== base_waddr) begin
        fail($sformatf("%s: the write ended with apb_pslverr but took effect", what));
      end
      if (result == APB_ENDED && held_edges <= 1 && final_waddr !== base_waddr) begin
        fail($sformatf("%s: the write was dropped by the master at its first access edge but took effect", what));
      end
      if (first_result == APB_OK && first_data !== final_waddr) begin
        fail($sformatf("%s: the first access after the resets read WADDR as 0x%08h, then 0x%08h", what,
                       first_data, final_waddr));
      end
    end else begin
      if (first_result == APB_OK && final_waddr !== first_waddr) begin
        fail($sformatf("%s: the first write after the resets completed but WADDR reads 0x%08h, expected 0x%08h",
                       what, final_waddr, first_waddr));
      end
      if (first_result == APB_ERROR && final_waddr !== base_waddr) begin
        fail($sformatf("%s: the first write after the resets ended with apb_pslverr, and WADDR reads 0x%08h, expected 0x%08h",
                       what, final_waddr, base_waddr));
      end
    end
    apb_expect(REG_CTRL, core_hit ? CTRL_RESET : 32'h0000001D, {what, ", CTRL"});
  endtask

  int sweep_cycles = 64;

  task automatic test_reset_sweep();
    void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
    for (int kind = RESETS_CORE; kind <= RESETS_TOGETHER; kind++) begin
      for (int offset = 0; offset < sweep_cycles; offset++) begin
        sweep_point(kind, offset, 1'b1);
        sweep_point(kind, offset, 1'b0);
      end
    end
    start_resets(RESETS_CORE_FIRST);
    wait_cycles(100);
    check_reset_values("the sweep");
  endtask

  // Model-driven runs
  localparam int CASE_WORDS = 16384;
  localparam logic [7:0] KIND_DET = 8'h01;
  localparam logic [7:0] KIND_HER = 8'h02;
  localparam logic [7:0] KIND_EMPTY = 8'h03;
  localparam logic [7:0] KIND_WRITE = 8'h10;
  localparam logic [7:0] KIND_READ = 8'h11;
  localparam logic [7:0] KIND_POLL = 8'h12;
  localparam logic [7:0] KIND_WAIT = 8'h20;
  localparam logic [7:0] KIND_HOLD = 8'h21;
  localparam logic [7:0] KIND_WEIGHT = 8'h30;
  localparam logic [7:0] KIND_END = 8'hFF;
  localparam logic [7:0] KIND_COR = 8'h01;
  localparam logic [7:0] KIND_REG = 8'h02;
  localparam logic [7:0] KIND_DATAERR = 8'h03;
  localparam logic [7:0] KIND_MEASERR = 8'h04;
  localparam logic [7:0] KIND_TIMEFLIP = 8'h05;
  localparam logic [7:0] KIND_REPEAT = 8'h06;

  localparam int POLL_LIMIT = 100000;
  localparam int DRAIN_LIMIT = 100000;

  logic [127:0] stimulus [CASE_WORDS];
  logic [127:0] expected [CASE_WORDS];
  string case_folder = "tests/cases";

  // What each shot sent and what the model says about it, for the clearing check
  logic [63:0] sent_beats [longint];
  logic [63:0] time_flips [longint];
  logic [63:0] data_errors [longint];
  logic [63:0] measurement_errors [longint];
  int shot_rounds [int];
  int shot_distance [int];
  int case_distance = 31;

  // Rounds count on past 0xFFFF within a shot, so a key leaves them 24 bits
  function automatic longint round_key(input int shot, input int round, input int index);
    return ((longint'(shot) << 24) + longint'(round)) * 32 + longint'(index);
  endfunction

  function automatic int expected_round(input logic [127:0] word);
    return int'({word[87:80], word[111:96]});
  endfunction

  task automatic wait_to_start(input int det_wait, input int her_wait);
    while (!may_start(det_wait, her_wait)) begin
      @(posedge clk);
    end
  endtask

  // Parity of the parts of the 32 frame rows `change` that plaquette (row, column) sees
  function automatic bit syndrome_bit(input logic [63:0] change [32], input int row, input int column,
                                      input int distance);
    bit parity;
    int part;
    parity = 1'b0;
    part = ((row + column) % 2 == 0) ? 1 : 0;
    for (int qubit_row = row - 1; qubit_row <= row; qubit_row++) begin
      for (int qubit_column = column - 1; qubit_column <= column; qubit_column++) begin
        if (qubit_row >= 0 && qubit_row < distance && qubit_column >= 0 && qubit_column < distance) begin
          parity ^= change[qubit_row][2 * qubit_column + part];
        end
      end
    end
    return parity;
  endfunction

  function automatic logic [63:0] lookup(const ref logic [63:0] table_words [longint], input longint key);
    return table_words.exists(key) ? table_words[key] : 64'h0;
  endfunction

  // Every detection event of every shot against the corrections received with the model's
  // time-like flips, and against the injected errors
  task automatic check_clearing();
    logic [63:0] change [32];
    logic [63:0] errors [32];
    logic [63:0] previous [32];
    logic [63:0] received [32];
    int base;
    int row;
    int column;
    int distance;
    int key;
    longint beat_key;
    longint previous_key;
    int misses;
    int stimulus_misses;
    int rounds;
    logic [63:0] sent;
    logic [63:0] flips;
    logic [63:0] measured;
    bit event_bit;
    bit explained;
    bit injected;
    base = 0;
    misses = 0;
    stimulus_misses = 0;
    foreach (shot_rounds[shot]) begin
      distance = shot_distance[shot];
      for (int word = 0; word < 32; word++) begin
        previous[word] = '0;
      end
      // Rounds at the end of an unflushed shot that no block has reached have no words yet
      rounds = (cor_received.size() - base) / 32;
      if (rounds > shot_rounds[shot]) begin
        rounds = shot_rounds[shot];
      end
      for (int round = 0; round < rounds; round++) begin
        for (int word = 0; word < 32; word++) begin
          received[word] = cor_received[base + 32 * round + word];
          change[word] = received[word] ^ previous[word];
          errors[word] = lookup(data_errors, round_key(shot, round, word));
        end
        for (int beat = 0; beat < 16; beat++) begin
          beat_key = round_key(shot, round, beat);
          previous_key = round_key(shot, round - 1, beat);
          sent = lookup(sent_beats, beat_key);
          flips = lookup(time_flips, beat_key);
          measured = lookup(measurement_errors, beat_key);
          if (round > 0) begin
            flips ^= lookup(time_flips, previous_key);
            measured ^= lookup(measurement_errors, previous_key);
          end
          for (int index = 0; index < 64; index++) begin
            row = 4 * (beat / 2) + index / 16;
            column = 2 * (index % 16) + (row + beat % 2) % 2;
            if (!plaquette_present(row, column, distance)) begin
              continue;
            end
            event_bit = sent[index];
            explained = syndrome_bit(change, row, column, distance) ^ flips[index];
            injected = syndrome_bit(errors, row, column, distance) ^ measured[index];
            if (event_bit != explained) begin
              misses++;
              if (misses <= 8) begin
                fail($sformatf("shot %0d round %0d plaquette (%0d, %0d): detection event %b is not explained by the corrections and time-like flips",
                               shot, round, row, column, event_bit));
              end
            end
            if (event_bit != injected) begin
              stimulus_misses++;
              if (stimulus_misses <= 8) begin
                fail($sformatf("shot %0d round %0d plaquette (%0d, %0d): detection event %b disagrees with the injected errors",
                               shot, round, row, column, event_bit));
              end
            end
          end
        end
        previous = received;
      end
      base += 32 * shot_rounds[shot];
    end
    if (misses > 0 || stimulus_misses > 0) begin
      fail($sformatf("%0d detection events unexplained by the corrections, %0d disagreeing with the injected errors",
                     misses, stimulus_misses));
    end
  endtask

  // Latency monitor: every serving tile exactly seven cycles
  int latency_min = 255;
  int latency_max = 0;

  int tile_latency_min [8];
  int tile_latency_max [8];

  task automatic check_latency_monitor(input bit every_tile);
    logic [31:0] data;
    for (int tile = 0; tile < 8; tile++) begin
      apb_read(REG_LAT + 12'(4 * tile), data);
      tile_latency_min[tile] = int'(data[7:0]);
      tile_latency_max[tile] = int'(data[15:8]);
      if (data[16]) begin
        if (data[7:0] != 8'd7 || data[15:8] != 8'd7) begin
          fail($sformatf("LAT[%0d] reads minimum %0d and maximum %0d, expected 7 and 7", tile, data[7:0], data[15:8]));
        end
        latency_min = int'(data[7:0]) < latency_min ? int'(data[7:0]) : latency_min;
        latency_max = int'(data[15:8]) > latency_max ? int'(data[15:8]) : latency_max;
      end else if (every_tile) begin
        fail($sformatf("LAT[%0d] saw no remote access in the workload", tile));
      end
      if (data[31:17] !== '0) begin
        fail($sformatf("LAT[%0d] reads 0x%08h, with reserved bits set", tile, data));
      end
    end
  endtask

  // Frame reads while blocks decode. A read returns the frame register as it stands: each qubit
  // holds its frame after some round j or already after round j + 1, where round j is at most one
  // round behind the last word of that row received before the read and at most the last one
  // received after it. The rounds come from the model's words.
  logic [63:0] frame_expected [$];
  bit frame_reading = 1'b0;
  bit frame_reader_busy = 1'b0;
  int frame_reads = 0;
  int frame_reads_in_output = 0;
  int frame_reads_ahead = 0;

  function automatic logic [63:0] frame_after_round(input int round, input int word);
    int rounds;
    rounds = frame_expected.size() / 32;
    if (round < 0 || rounds == 0) begin
      return '0;
    end
    if (round >= rounds) begin
      round = rounds - 1;
    end
    return frame_expected[32 * round + word];
  endfunction

  // Rounds whose word `word` is among the first `count` words received
  function automatic int rounds_received(input int count, input int word);
    return (count + 31 - word) / 32;
  endfunction

  function automatic bit frame_word_allowed(input int word, input logic [63:0] value, input int first, input int last);
    logic [63:0] settled;
    logic [63:0] ahead;
    bit allowed;
    if (value[63:62] !== 2'b00) begin
      return 1'b0;
    end
    for (int round = first; round <= last; round++) begin
      settled = frame_after_round(round, word);
      ahead = frame_after_round(round + 1, word);
      allowed = 1'b1;
      for (int column = 0; column < 31; column++) begin
        if (value[2 * column +: 2] !== settled[2 * column +: 2] && value[2 * column +: 2] !== ahead[2 * column +: 2]) begin
          allowed = 1'b0;
        end
      end
      if (allowed) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_frames();
    logic [31:0] low;
    logic [31:0] high;
    int word;
    int words_before;
    int words_after;
    int first;
    int last;
    frame_reader_busy = 1'b1;
    while (frame_reading) begin
      word = random_range(0, 31);
      apb_write(REG_FADDR, 32'(word));
      words_before = cor_words;
      apb_read(REG_FDATA_LO, low);
      words_after = cor_words;
      apb_read(REG_FDATA_HI, high);
      first = rounds_received(words_before, word) - 1;
      last = rounds_received(words_after, word);
      frame_reads++;
      if (words_after != words_before || words_before % 256 != 0) begin
        frame_reads_in_output++;
      end
      if ({high, low} !== frame_after_round(last - 1, word)) begin
        frame_reads_ahead++;
      end
      if (!frame_word_allowed(word, {high, low}, first, last)) begin
        fail($sformatf("frame word %0d reads 0x%016h with %0d to %0d words received, which is the frame after no round from %0d to %0d, nor that frame with part of the next round's",
                       word, {high, low}, words_before, words_after, first, last));
      end
    end
    frame_reader_busy = 1'b0;
  endtask

  // Ring hold, from the ports: the first beat of round r (r at least 63) is accepted only once
  // every block with a round up to r - 63 has sent its last correction word. Rounds and words
  // count from the first beat of the shot, and a word that leaves at the edge of the beat counts
  // as sent before it. A beat accepted within 16 cycles of that word counts as released by the
  // hold, since the input takes 16 cycles a round.
  bit hold_check = 1'b0;
  bit hold_new_shot = 1'b1;
  int hold_beat = 0;
  int hold_round = -1;
  longint hold_words = 0;
  longint hold_block_end [longint];
  int hold_beats_checked = 0;
  int hold_beats_released = 0;
  longint hold_wait_min = -1;

  always @(posedge clk) begin
    longint words;
    longint block;
    longint waited;
    words = hold_words;
    if (cor_valid === 1'b1 && cor_ready && rst_n) begin
      words++;
      if (words % 256 == 0) begin
        hold_block_end[words / 256 - 1] = cycle;
      end
    end
    if (!rst_n) begin
      hold_new_shot = 1'b1;
      hold_beat = 0;
    end else if (det_valid && det_ready === 1'b1) begin
      if (hold_beat == 0) begin
        if (hold_new_shot) begin
          hold_new_shot = 1'b0;
          hold_round = 0;
          words = 0;
          hold_block_end.delete();
        end else begin
          hold_round++;
        end
        if (hold_check && hold_round >= 63) begin
          block = longint'(hold_round - 63) / 8;
          hold_beats_checked++;
          if (words < 256 * (block + 1)) begin
            fail($sformatf("first beat of round %0d (cur 0x%04h) accepted while block %0d (rounds %0d to %0d) has not finished: %0d of its 256 words sent",
                           hold_round, 16'(hold_round), block, 8 * block, 8 * block + 7,
                           words > 256 * block ? words - 256 * block : 0));
          end else begin
            waited = cycle - hold_block_end[block];
            if (hold_wait_min < 0 || waited < hold_wait_min) begin
              hold_wait_min = waited;
            end
            if (waited <= 16) begin
              hold_beats_released++;
            end
          end
        end
      end
      hold_beat = det_last ? 0 : (hold_beat + 1) % 16;
    end
    hold_words = words;
  end

  // Shots and rounds of the stimulus. A shot starts at the first beat after a flush, and its
  // rounds count on past 0xFFFF while the round field of a beat wraps.
  int case_shot = -1;
  int case_round = -1;
  bit case_flushed = 1'b1;

  function automatic void next_case_round(input int field);
    if (case_flushed) begin
      case_shot++;
      case_round = -1;
      shot_distance[case_shot] = case_distance;
      case_flushed = 1'b0;
    end
    case_round++;
    shot_rounds[case_shot] = case_round + 1;
    if (16'(case_round) != 16'(field)) begin
      fail($sformatf("stimulus round field 0x%04h where round %0d of shot %0d comes", 16'(field), case_round,
                     case_shot));
    end
  endfunction

  task automatic run_case(input string name);
    logic [127:0] word;
    logic [7:0] kind;
    logic [31:0] data;
    logic [31:0] busy;
    int det_wait;
    int her_wait;
    int beat;
    int result;
    int cor_count;
    int words_before;
    int beats_read;
    int count;
    logic [64:0] round_words [32];
    longint start;
    realtime wait_end_time;
    bit ended;
    string path;

    void'($value$plusargs("cases=%s", case_folder));
    for (int k = 0; k < CASE_WORDS; k++) begin
      stimulus[k] = '0;
      expected[k] = '0;
    end
    path = {case_folder, "/", name, ".stim.hex"};
    $readmemh(path, stimulus);
    $readmemh({case_folder, "/", name, ".expect.hex"}, expected);

    // Expected output
    cor_count = 0;
    ended = 1'b0;
    for (int k = 0; k < CASE_WORDS && !ended; k++) begin
      word = expected[k];
      case (word[127:120])
        KIND_COR: begin
          cor_expected.push_back(word[64:0]);
          frame_expected.push_back(word[63:0]);
          round_words[cor_count % 32] = word[64:0];
          cor_count++;
        end
        KIND_REG: ;
        KIND_REPEAT: begin
          if (cor_count == 0 || cor_count % 32 != 0) begin
            fail($sformatf("%s.expect.hex word %0d repeats a round that is not complete", name, k));
          end
          for (int number = 0; number < int'(word[31:0]); number++) begin
            for (int index = 0; index < 32; index++) begin
              cor_expected.push_back(round_words[index]);
              frame_expected.push_back(round_words[index][63:0]);
              cor_count++;
            end
          end
        end
        KIND_DATAERR: data_errors[round_key(word[119:112], expected_round(word), word[95:88])] = word[63:0];
        KIND_MEASERR: measurement_errors[round_key(word[119:112], expected_round(word), word[95:88])] = word[63:0];
        KIND_TIMEFLIP: time_flips[round_key(word[119:112], expected_round(word), word[95:88])] = word[63:0];
        KIND_END: begin
          ended = 1'b1;
          if (word[31:0] != 32'(cor_count)) begin
            fail($sformatf("%s.expect.hex holds %0d correction words, its end word says %0d", name, cor_count,
                           word[31:0]));
          end
        end
        default: fail($sformatf("%s.expect.hex word %0d has the unknown kind 0x%02h", name, k, word[127:120]));
      endcase
    end
    if (!ended) begin
      fail({"no end word in ", name, ".expect.hex"});
    end
    cor_expect = EXPECT_QUEUE;

    // The frame reads start once block 0 can start, and back-pressure stretches every output
    if (name == "frame_read") begin
      cor_ready_percent = 10;
      fork
        begin
          wait (rounds_started >= FIRST_BLOCK_ROUND);
          frame_reading = 1'b1;
          read_frames();
        end
      join_none
    end

    // Stimulus, item by item; beats and heralds go to their drivers, the rest is done here. An
    // item other than a beat holds its beat count modulo 2^16, and the count is the largest one
    // with that residue that the beats read so far allow.
    ended = 1'b0;
    beats_read = 0;
    for (int k = 0; k < CASE_WORDS && !ended; k++) begin
      word = stimulus[k];
      kind = word[127:120];
      det_wait = int'(word[119:104]);
      if (kind != KIND_DET && kind != KIND_EMPTY) begin
        det_wait = beats_read - ((beats_read - det_wait) & 32'hFFFF);
      end
      her_wait = int'(word[103:88]);
      case (kind)
        KIND_DET: begin
          beat = int'(word[71:68]);
          if (beat == 0) begin
            next_case_round(int'(word[87:72]));
          end
          sent_beats[round_key(case_shot, case_round, beat)] = word[63:0];
          push_beat(det_wait, her_wait, word[65], word[64], word[63:0]);
          beats_read++;
        end
        KIND_EMPTY: begin
          count = int'(word[63:32]);
          for (int number = 0; number < count; number++) begin
            next_case_round(int'(word[87:72]) + number);
            for (beat = 0; beat < 16; beat++) begin
              push_beat(0, beat == 0 ? her_wait : 0, 1'b0, beat == 15, '0);
            end
          end
          beats_read += 16 * count;
        end
        KIND_HER: push_herald(det_wait, her_wait, word[65], word[31:0]);
        KIND_WRITE: begin
          wait_to_start(det_wait, her_wait);
          apb_access(1'b1, word[75:64], word[63:32], data, result);
          if (result != (word[76] ? APB_ERROR : APB_OK)) begin
            fail($sformatf("write of 0x%08h to 0x%03h ended with %s, expected %s", word[63:32], word[75:64],
                           result_name(result),
                           result_name(word[76] ? APB_ERROR : APB_OK)));
          end
          if (word[75:64] == REG_CTRL && result == APB_OK) begin
            case_distance = int'(word[36:32]);
            cor_distance = case_distance;
          end
          if (word[75:64] == REG_FLUSH) begin
            case_flushed = 1'b1;
            hold_new_shot = 1'b1;
          end
          forget_weight_registers();
        end
        KIND_READ: begin
          wait_to_start(det_wait, her_wait);
          apb_access(1'b0, word[75:64], '0, data, result);
          if (result != (word[76] ? APB_ERROR : APB_OK)) begin
            fail($sformatf("read of 0x%03h ended with %s, expected %s", word[75:64],
                           result_name(result),
                           result_name(word[76] ? APB_ERROR : APB_OK)));
          end else if ((data & word[31:0]) !== word[63:32]) begin
            fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h under mask 0x%08h", word[75:64], data,
                           word[63:32], word[31:0]));
          end
        end
        KIND_POLL: begin
          wait_to_start(det_wait, her_wait);
          start = cycle;
          forever begin
            apb_read(word[75:64], data);
            if ((data & word[31:0]) == word[63:32]) begin
              break;
            end
            if (cycle > start + POLL_LIMIT) begin
              fail($sformatf("0x%03h reads 0x%08h after %0d cycles of polling for 0x%08h under mask 0x%08h",
                             word[75:64], data, POLL_LIMIT, word[63:32], word[31:0]));
              break;
            end
            wait_cycles(50);
          end
        end
        KIND_WAIT: begin
          wait_to_start(det_wait, her_wait);
          if (word[64]) begin
            start = det_cycle[det_wait - 1];
          end else begin
            start = cycle;
          end
          if (name == "idle") begin
            $display("FIGURE idle_start_ns %0.1f", $realtime);
          end
          while (cycle < start + longint'(word[63:32])) begin
            @(posedge clk);
          end
          if (name == "idle") begin
            $display("FIGURE idle_end_ns %0.1f", $realtime);
          end
          wait_end_time = $realtime;
        end
        KIND_HOLD: begin
          wait_to_start(det_wait, her_wait);
          cor_hold_until = cycle + longint'(word[63:32]);
        end
        KIND_WEIGHT: begin
          wait_to_start(det_wait, her_wait);
          write_weight_word(int'(word[74:72]), int'(word[70:64]), word[63:0]);
        end
        KIND_END: ended = 1'b1;
        default: fail($sformatf("%s.stim.hex word %0d has the unknown kind 0x%02h", name, k, kind));
      endcase
    end
    if (!ended) begin
      fail({"no end word in ", name, ".stim.hex"});
    end

    // Every correction word, and no other
    start = cycle;
    while (cor_expected.size() > 0 && cycle < start + DRAIN_LIMIT) begin
      @(posedge clk);
    end
    if (cor_expected.size() > 0) begin
      fail($sformatf("%0d of %0d correction words missing after the stimulus", cor_expected.size(), cor_count));
    end
    words_before = cor_words;
    wait_cycles(2000);
    if (cor_words != words_before) begin
      fail($sformatf("%0d correction words after the last expected one", cor_words - words_before));
    end

    if (cor_mismatches > 0) begin
      fail($sformatf("%0d of %0d correction words differ from the model", cor_mismatches, cor_count));
    end

    // Frame reads: the last one ends, then the frame after the last decoded round
    if (name == "frame_read") begin
      frame_reading = 1'b0;
      wait (!frame_reader_busy);
      wait_status(STATUS_BLOCK, 1'b0, POLL_LIMIT, "frame reads");
      check_frame_readback("once STATUS[2] is clear");
      $display("FIGURE frame_reads %0d", frame_reads);
      $display("FIGURE frame_reads_in_output %0d", frame_reads_in_output);
      $display("FIGURE frame_reads_ahead %0d", frame_reads_ahead);
      if (frame_reads_in_output < 8) begin
        fail($sformatf("only %0d frame reads overlapped a block's output, expected at least 8", frame_reads_in_output));
      end
    end

    // Final registers
    ended = 1'b0;
    for (int k = 0; k < CASE_WORDS && !ended; k++) begin
      word = expected[k];
      if (word[127:120] == KIND_REG) begin
        apb_read(word[75:64], data);
        if ((data & word[31:0]) !== word[63:32]) begin
          fail($sformatf("at the end, 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", word[75:64], data,
                         word[63:32], word[31:0]));
        end
      end
      ended = word[127:120] == KIND_END;
    end

    // Checks of our own
    if (cor_words == cor_count) begin
      check_clearing();
    end
    check_latency_monitor(name == "workload");
    apb_read(REG_BUSY_CYCLES, busy);
    if (name == "workload") begin
      $display("FIGURE load_start_ns %0.1f", first_block_time);
      $display("FIGURE load_end_ns %0.1f", wait_end_time);
      $display("FIGURE cycles_per_round %0.1f", real'(busy) / (real'(cor_words) / 32.0));
      // The decoder must sustain one round per 1,000 cycles at 2% erasure (specification, Sizing),
      // which is this case's erasure rate and input rate: the busy cycles per decoded round must
      // not exceed the input's period.
      if (cor_words == 0) begin
        fail("the workload decoded no round, so its cycles per round cannot be judged");
      end else if (64'(busy) * 32 > 64'(ROUND_CYCLES_LIMIT) * 64'(cor_words)) begin
        fail($sformatf("BUSY_CYCLES reads %0d for %0d rounds, %0.1f cycles per round, over the %0d the decoder must sustain",
                       busy, cor_words / 32, real'(busy) / (real'(cor_words) / 32.0), ROUND_CYCLES_LIMIT));
      end
      $display("FIGURE remote_latency_min %0d", latency_min);
      $display("FIGURE remote_latency_max %0d", latency_max);
      for (int tile = 0; tile < 8; tile++) begin
        $display("FIGURE remote_latency_min_tile%0d %0d", tile, tile_latency_min[tile]);
        $display("FIGURE remote_latency_max_tile%0d %0d", tile, tile_latency_max[tile]);
      end

      // Monitor clear
      apb_write(REG_LAT_CLEAR, 32'h1);
      for (int tile = 0; tile < 8; tile++) begin
        apb_expect(REG_LAT + 12'(4 * tile), 32'h000000FF, $sformatf("LAT[%0d] after LAT_CLEAR", tile));
      end
    end
  endtask

  // Run selection
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int k = 0; k < 4; k++) begin
      poll_last[k] = '0;
    end
    for (int k = 0; k < 1024; k++) begin
      weight_known[k] = 1'b0;
      weight_shadow[k] = '0;
    end
    hold_check = test_name == "wrap";
    power_up();
    case (test_name)
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      default: run_case(test_name);
    endcase
    if (hold_check) begin
      if (hold_beats_checked == 0) begin
        fail("no first beat came late enough in its shot for the ring hold to apply");
      end
      $display("FIGURE ring_hold_beats %0d", hold_beats_checked);
      $display("FIGURE ring_hold_released %0d", hold_beats_released);
      $display("FIGURE ring_hold_wait_min %0d", hold_wait_min);
      $display("FIGURE run_cycles %0d", cycle);
    end
    finish_run();
  end

endmodule
