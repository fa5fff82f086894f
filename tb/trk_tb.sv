`timescale 1ns / 1ps
// ===========================================================================
// trk_tb.sv: self-checking top-level testbench of trk_top
// ===========================================================================
module trk_tb;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_SAT_ENABLE    = 16'h0008;
  localparam logic [15:0] ADDR_SAT_BUSY      = 16'h000C;
  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_QUEUE_DROPS   = 16'h0014;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_JOB_OVERRUNS  = 16'h001C;
  localparam logic [15:0] ADDR_GAIN_E1       = 16'h0020;
  localparam logic [15:0] ADDR_GAIN_E5       = 16'h0024;
  localparam logic [15:0] ADDR_GAIN_CODE     = 16'h0028;
  localparam logic [15:0] ADDR_LOCK          = 16'h002C;
  localparam logic [15:0] ADDR_FIX           = 16'h0030;
  localparam logic [15:0] ADDR_QUEUE_LO      = 16'h0040;
  localparam logic [15:0] ADDR_QUEUE_HI      = 16'h0044;
  localparam logic [15:0] ADDR_QUEUE_LEVEL   = 16'h0048;

  localparam logic [31:0] ID_VALUE           = 32'h4252_4E54;
  localparam logic [31:0] CTRL_TEST_INT      = 32'h0000_0001;
  localparam logic [31:0] CTRL_FIX_EN        = 32'h0000_0002;

  // Channel-band register numbers
  localparam int CB_CTRL     = 0;
  localparam int CARR_FREQ   = 1;
  localparam int CARR_OFFSET = 2;
  localparam int CARR_PHASE  = 3;
  localparam int CARR_CYCLES = 4;
  localparam int CODE_FREQ   = 5;
  localparam int CODE_PHASE  = 6;
  localparam int CODE_CHIP   = 7;
  localparam int LFSR_STATE  = 8;
  localparam int LFSR_START  = 9;
  localparam int COUNT       = 10;
  localparam int SEC_INDEX   = 11;
  localparam int CB_STATUS   = 12;

  // Loop gains with every shift at 31, so each term is off
  localparam logic [31:0] GAIN_E1_OFF   = 32'h001F_1F1F;
  localparam logic [31:0] GAIN_E5_OFF   = 32'h0000_1F1F;
  localparam logic [31:0] GAIN_CODE_OFF = 32'h0000_1F1F;

  // KC of 16 adds each code discriminator output to G unscaled
  localparam logic [31:0] GAIN_CODE_DELTA = 32'h0000_1F10;
  localparam int          DELTA_LIMIT     = 32767;

  // =========================================================================
  // Timing of the sample path
  // =========================================================================
  localparam int E1               = 0;
  localparam int E5A              = 1;
  localparam int E5B              = 2;
  localparam int INTEGRATION      = 192;
  localparam int LATENCY          = 11;
  localparam int LATENCY_LIMIT    = 12;
  localparam int SAMPLE_PERIOD [3] = '{3, 2, 2};
  localparam int E1_END_OFFSET    = 189;
  localparam int E5_END_OFFSET    = 190;
  localparam int RESET_NS         = 200;
  localparam int APB_WAIT_LIMIT   = 400;
  localparam int POSTED_WRITES    = 4;
  localparam int APB_RESET_SETTLE = 4;

  localparam logic [47:0] CASE_MARKER = 48'hFFFF_0000_0000;
  localparam int CASE_SLOTS       = 1 << 18;
  localparam int CASE_WRITES      = 1 << 14;
  localparam int CASE_PROMPTS     = 1 << 16;
  localparam int CASE_READS       = 1 << 10;
  localparam int WORD_LOG_SIZE    = 1 << 16;
  localparam int RECORD_LOG_SIZE  = 1 << 14;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic        core_clk;
  logic        e1_clk;
  logic        e5_clk;
  logic        apb_pclk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        e1_rst_n;
  logic        e5_rst_n;
  logic        apb_presetn;
  logic [7:0]  e1_data;
  logic        e1_valid;
  logic [7:0]  e5a_data;
  logic        e5a_valid;
  logic [7:0]  e5b_data;
  logic        e5b_valid;
  logic [63:0] dump_data;
  logic        dump_valid;
  logic [5:0]  dump_tag;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  trk_top dut (
    .core_clk    (core_clk),
    .e1_clk      (e1_clk),
    .e5_clk      (e5_clk),
    .core_rst_n  (core_rst_n),
    .e1_rst_n    (e1_rst_n),
    .e5_rst_n    (e5_rst_n),
    .e1_data     (e1_data),
    .e1_valid    (e1_valid),
    .e5a_data    (e5a_data),
    .e5a_valid   (e5a_valid),
    .e5b_data    (e5b_data),
    .e5b_valid   (e5b_valid),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_tag    (dump_tag),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run bookkeeping
  // =========================================================================
  string  test_name;
  int     error_count;
  longint core_cycle;
  longint watchdog_cycle;
  int unsigned random_state;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, error_count);
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint align6(input longint cycle);
    return ((cycle + 5) / 6) * 6;
  endfunction

  function automatic int end_offset(input int band);
    return band == E1 ? E1_END_OFFSET : E5_END_OFFSET;
  endfunction

  function automatic int tag_of(input int tile, input int slot, input int band);
    return tile * 16 + slot * 4 + band;
  endfunction

  function automatic logic [15:0] cb_address(input int tile, input int index, input int register);
    return 16'h5000 + 16'(tile * 16'h2000) + 16'(index * 64) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] broadcast_address(input int index, input int register);
    return 16'hD000 + 16'(index * 64) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] code_address(input int tile, input int row, input int half);
    return 16'h4000 + 16'(tile * 16'h2000) + 16'(row * 8) + 16'(half * 4);
  endfunction

  function automatic logic [15:0] state_address(input int bank, input int row, input int half);
    return 16'h2000 + 16'(bank * 16'h0800) + 16'(row * 8) + 16'(half * 4);
  endfunction

  // Aid and code-aid products of the loop filter equations
  function automatic logic [31:0] aid_product(input logic [31:0] frequency, input longint factor);
    longint product;
    product = longint'($signed(frequency)) * factor;
    return 32'(product >>> 24);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // The sample clocks are derived from the core half-period count so that
  // their rising edges coincide exactly with core edges 0 mod 2 and 0 mod 3.
  realtime core_period;
  bit      functional_clocks;
  bit      apb_on_scan;
  logic    bus_clk;

  initial begin
    realtime start;
    core_clk   = 1'b0;
    e1_clk     = 1'b0;
    e5_clk     = 1'b0;
    core_cycle = -1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.145;
    start = 5.0;
    #(start);
    for (longint half = 0; ; half++) begin
      if (half % 2 == 0)
        core_cycle = half / 2;
      core_clk = functional_clocks && (half % 2 == 0);
      e5_clk   = functional_clocks && (half % 4 < 2);
      e1_clk   = functional_clocks && (half % 6 < 3);
      #(start + (half + 1) * core_period / 2.0 - $realtime);
    end
  end

  // APB clock: 20 ns, offset from the core so that its phase drifts
  initial begin
    bit apb_phase;
    apb_pclk  = 1'b0;
    apb_phase = 1'b0;
    #3.3;
    forever begin
      #10.0;
      apb_phase = ~apb_phase;
      apb_pclk  = apb_phase & functional_clocks;
    end
  end

  // The APB master follows scan_clk while the block is in shift
  assign bus_clk = apb_on_scan ? scan_clk : apb_pclk;

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  always @(posedge core_clk) begin
    if (watchdog_cycle > 0 && core_cycle >= watchdog_cycle) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits for a planned cycle and fails if the bench is already past it
  task automatic wait_action(input longint cycle, input int slack, input string what);
    if (core_cycle > cycle + slack)
      fail($sformatf("%s planned at cycle %0d came at %0d", what, cycle, core_cycle));
    wait_cycle(cycle);
  endtask

  task automatic wait_until_time(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // =========================================================================
  // APB master
  // =========================================================================
  realtime apb_free_time;
  longint  apb_access_cycle;
  bit      apb_aborted;
  int      apb_posted;
  int      apb_cycles_out_of_reset;

  // APB cycles since the APB reset ended
  always @(posedge bus_clk or negedge apb_presetn) begin
    if (!apb_presetn)
      apb_cycles_out_of_reset = 0;
    else
      apb_cycles_out_of_reset++;
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    bit settled;
    if ($realtime != apb_free_time) begin
      @(posedge bus_clk);
      #1;
    end
    settled     = apb_cycles_out_of_reset >= APB_RESET_SETTLE;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    @(posedge bus_clk);
    #1;
    apb_penable      = 1'b1;
    apb_access_cycle = core_cycle;
    apb_aborted      = 1'b0;
    waits            = 0;
    forever begin
      @(negedge bus_clk);
      if (!apb_presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      // A transfer that never completes leaves the bus undefined, so the run ends here
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%04h got no PREADY in %0d cycles", write ? "write" : "read", address, waits));
        finish_run();
      end
      @(posedge bus_clk);
      #1;
    end
    rdata = apb_prdata;
    error = apb_pslverr | apb_aborted;

    // Queue reads never wait, and a write waits only on a full posted-write queue.
    // A completed read of the core domain leaves that queue empty. Just after an
    // APB reset a transfer may wait until the slave's reset synchronizer and its
    // synchronizer of the core's reset state have settled, two cycles each.
    if (settled && !apb_aborted && waits != 0) begin
      if (!write && (address == ADDR_QUEUE_LO || address == ADDR_QUEUE_HI))
        fail($sformatf("read of 0x%04h took %0d wait states, expected none", address, waits));
      if (write && apb_posted < POSTED_WRITES)
        fail($sformatf("write of 0x%04h took %0d wait states with only %0d writes since the last read of the core domain",
                       address, waits, apb_posted));
    end
    if (write)
      apb_posted++;
    else if (!error && (address < ADDR_QUEUE_LO || address > ADDR_QUEUE_LEVEL))
      apb_posted = 0;
    @(posedge bus_clk);
    #1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at 0x%04h: expected 0x%08h, got 0x%08h", what, address, expected, data));
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input string what);
    logic [31:0] data;
    bit error;
    apb_transfer(write, address, 32'hA5A5_5A5A, data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%04h completed without PSLVERR", what, write ? "write" : "read", address));
    else if (!write && data !== 32'h0)
      fail($sformatf("%s: read of 0x%04h with PSLVERR returned 0x%08h, expected 0", what, address, data));
  endtask

  // A read of the core domain returns after every earlier posted write
  task automatic apb_flush();
    apb_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic cb_write(input int tile, input int index, input int register, input logic [31:0] data);
    apb_write(cb_address(tile, index, register), data);
  endtask

  task automatic state_write(input int bank, input int row, input logic [63:0] data);
    apb_write(state_address(bank, row, 0), data[31:0]);
    apb_write(state_address(bank, row, 1), data[63:32]);
  endtask

  task automatic state_read(input int bank, input int row, output logic [63:0] data);
    apb_read(state_address(bank, row, 0), data[31:0]);
    apb_read(state_address(bank, row, 1), data[63:32]);
  endtask

  // Latency rule: a word leaves 11 cycles plus its wait after a boundary
  longint      band_origin [3];
  logic [2:0]  origin_known;
  logic [2:0]  origin_learn;
  bit          wait_zero_rule;
  bit          tag_rule;
  bit          tag_allowed [64];
  bit          quiet;
  longint      last_end [64];
  logic [15:0] last_count [64];


  // =========================================================================
  // Sample streams
  // =========================================================================
  // Mode 0 drives no samples, mode 1 generated samples from the first
  // cycles below, mode 2 the case files from case_start_cycle.
  int     stream_mode;
  longint e1_first_cycle;
  longint e5_first_cycle;
  int     stream_signal;
  int     e1_phase;
  int     e5a_phase;
  int     e5b_phase;
  longint case_start_cycle;

  logic [11:0] case_e1  [CASE_SLOTS];
  logic [11:0] case_e5a [CASE_SLOTS];
  logic [11:0] case_e5b [CASE_SLOTS];
  int          case_e1_length;
  int          case_e5a_length;
  int          case_e5b_length;

  localparam logic signed [3:0] TONE_COS [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam logic signed [3:0] TONE_SIN [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

  function automatic logic [7:0] sample_byte(inout int phase, input int step);
    logic [7:0] value;
    case (stream_signal)
      0:       value = 8'h00;
      1:       value = {TONE_COS[phase[31:28]], TONE_SIN[phase[31:28]]};
      default: value = 8'(random32());
    endcase
    phase = phase + step;
    return value;
  endfunction

  // Each slot is set up 1 ns after the edge before the one that captures it
  always @(posedge e1_clk) begin
    longint slot_cycle;
    longint slot;
    #1;
    slot_cycle = core_cycle + 3;
    if (stream_mode == 1 && slot_cycle >= e1_first_cycle) begin
      e1_valid = 1'b1;
      e1_data  = sample_byte(e1_phase, 32'h0B00_0000);
    end else if (stream_mode == 2 && slot_cycle >= case_start_cycle) begin
      slot = (slot_cycle - case_start_cycle) / 3;
      if (slot < case_e1_length) begin
        e1_valid = case_e1[slot][8];
        e1_data  = case_e1[slot][7:0];
      end else begin
        e1_valid = 1'b0;
        e1_data  = 8'h00;
      end
    end else begin
      e1_valid = 1'b0;
      e1_data  = 8'h00;
    end
  end

  always @(posedge e5_clk) begin
    longint slot_cycle;
    longint slot;
    #1;
    slot_cycle = core_cycle + 2;
    if (stream_mode == 1 && slot_cycle >= e5_first_cycle) begin
      e5a_valid = 1'b1;
      e5b_valid = 1'b1;
      e5a_data  = sample_byte(e5a_phase, 32'h0700_0000);
      e5b_data  = sample_byte(e5b_phase, 32'hF600_0000);
    end else if (stream_mode == 2 && slot_cycle >= case_start_cycle) begin
      slot = (slot_cycle - case_start_cycle) / 2;
      e5a_valid = 1'b0;
      e5a_data  = 8'h00;
      e5b_valid = 1'b0;
      e5b_data  = 8'h00;
      if (slot < case_e5a_length) begin
        e5a_valid = case_e5a[slot][8];
        e5a_data  = case_e5a[slot][7:0];
      end
      if (slot < case_e5b_length) begin
        e5b_valid = case_e5b[slot][8];
        e5b_data  = case_e5b[slot][7:0];
      end
    end else begin
      e5a_valid = 1'b0;
      e5a_data  = 8'h00;
      e5b_valid = 1'b0;
      e5b_data  = 8'h00;
    end
  end

  // Generated streams with their origins at the given core edges
  task automatic start_streams(input longint e1_first, input longint e5_first, input int signal);
    stream_signal  = signal;
    e1_first_cycle = e1_first;
    e5_first_cycle = e5_first;
    stream_mode    = 1;
    band_origin[E1]  = e1_first;
    band_origin[E5A] = e5_first;
    band_origin[E5B] = e5_first;
    origin_known     = 3'b111;
  endtask

  task automatic stop_streams();
    stream_mode  = 0;
    origin_known = 3'b000;
  endtask

  // Next integration boundary of a band at or after a cycle
  function automatic longint next_boundary(input int band, input longint cycle);
    longint first;
    first = band_origin[band] + end_offset(band);
    if (cycle <= first)
      return first;
    return first + ((cycle - first + INTEGRATION - 1) / INTEGRATION) * INTEGRATION;
  endfunction

  // =========================================================================
  // East dump port monitor
  // =========================================================================
  int unsigned word_count;
  logic [5:0]  word_tag_log   [WORD_LOG_SIZE];
  logic [63:0] word_data_log  [WORD_LOG_SIZE];
  longint      word_cycle_log [WORD_LOG_SIZE];

  // Case prompt comparison
  bit          prompt_rule;
  logic [63:0] case_prompts [CASE_PROMPTS];
  int          case_prompt_length;
  int          prompt_next [64];
  bit          tag_has_prompts [64];
  int          prompt_matched;
  int          prompt_extra;

  function automatic longint word_end(input int index);
    return word_cycle_log[index] - LATENCY - longint'(word_data_log[index][7:0]);
  endfunction

  task automatic check_case_prompt(input logic [5:0] tag, input logic [63:0] data);
    int line;
    line = prompt_next[tag];
    while (line < case_prompt_length && case_prompts[line][61:56] != tag)
      line++;
    if (line >= case_prompt_length) begin
      if (!tag_has_prompts[tag])
        fail($sformatf("prompt word of tag 0x%02h, which the case does not expect", tag));
      else
        prompt_extra++;
      return;
    end
    prompt_next[tag] = line + 1;
    if (data[63:8] !== case_prompts[line][55:0])
      fail($sformatf("tag 0x%02h prompt line %0d: expected I %0d Q %0d count %0d, got I %0d Q %0d count %0d",
                     tag, line,
                     $signed(case_prompts[line][55:36]), $signed(case_prompts[line][35:16]), case_prompts[line][15:0],
                     $signed(data[63:44]), $signed(data[43:24]), data[23:8]));
    else
      prompt_matched++;
  endtask

  task automatic check_word(input logic [5:0] tag, input logic [63:0] data, input longint cycle);
    int     band;
    longint end_cycle;
    longint relative;
    band      = int'(tag[1:0]);
    end_cycle = cycle - LATENCY - longint'(data[7:0]);
    if (band == 3) begin
      fail($sformatf("prompt word with band 3 in tag 0x%02h", tag));
      return;
    end
    if (quiet)
      fail($sformatf("prompt word of tag 0x%02h while no channel-band may dump", tag));
    if (origin_learn[band] && !origin_known[band]) begin
      if (end_cycle % (band == E1 ? 3 : 2) != 0)
        fail($sformatf("tag 0x%02h word implies an integration end at core edge %0d, which is no sample edge", tag, end_cycle));
      band_origin[band]  = end_cycle - end_offset(band);
      origin_known[band] = 1'b1;
    end
    if (origin_known[band]) begin
      relative = end_cycle - band_origin[band] - end_offset(band);
      if (relative < 0 || relative % INTEGRATION != 0)
        fail($sformatf("tag 0x%02h word left at edge %0d with wait %0d, so its end %0d is no boundary (origin %0d)",
                       tag, cycle, data[7:0], end_cycle, band_origin[band]));
    end
    if (tag_rule) begin
      if (!tag_allowed[tag])
        fail($sformatf("prompt word of tag 0x%02h, which is not enabled", tag));
      if (wait_zero_rule && data[7:0] != 0)
        fail($sformatf("tag 0x%02h word has wait %0d without competition", tag, data[7:0]));
      if (band == E1 && last_end[tag] + INTEGRATION == end_cycle && data[23:8] != last_count[tag] + 16'd1)
        fail($sformatf("tag 0x%02h count %0d follows count %0d", tag, data[23:8], last_count[tag]));
    end
    last_end[tag]   = end_cycle;
    last_count[tag] = data[23:8];
    if (prompt_rule)
      check_case_prompt(tag, data);
  endtask

  // The east port is judged only once the first core reset has been asserted,
  // since until then its flops and the reset input hold their start values.
  bit core_reset_applied = 1'b0;

  always @(negedge core_clk) begin
    if (core_reset_applied && core_rst_n === 1'b0 && dump_valid !== 1'b0)
      fail("dump_valid is not 0 while the core is in reset");
    if (core_reset_applied && core_rst_n === 1'b1 && dump_valid === 1'b1) begin
      if (word_count < WORD_LOG_SIZE) begin
        word_tag_log[word_count]   = dump_tag;
        word_data_log[word_count]  = dump_data;
        word_cycle_log[word_count] = core_cycle;
        word_count++;
      end
      check_word(dump_tag, dump_data, core_cycle);
    end
  end

  task automatic clear_tag_rule();
    for (int tag = 0; tag < 64; tag++) begin
      tag_allowed[tag] = 1'b0;
      last_end[tag]    = -1000;
      last_count[tag]  = 16'h0;
    end
  endtask

  // =========================================================================
  // Measurement queue
  // =========================================================================
  int unsigned record_count;
  logic [63:0] record_log       [RECORD_LOG_SIZE];
  longint      record_cycle_log [RECORD_LOG_SIZE];
  logic [31:0] last_queue_hi;

  task automatic queue_read(output bit got, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    record = '0;
    apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
    if (error) begin
      got = 1'b0;
      if (low !== 32'h0)
        fail($sformatf("QUEUE_LO of an empty queue returned 0x%08h", low));
      return;
    end
    apb_transfer(1'b0, ADDR_QUEUE_HI, 32'h0, high, error);
    if (error)
      fail("QUEUE_HI read ended with PSLVERR");
    got           = 1'b1;
    record        = {high, low};
    last_queue_hi = high;
    if (record_count < RECORD_LOG_SIZE) begin
      record_log[record_count]       = record;
      record_cycle_log[record_count] = core_cycle;
      record_count++;
    end else begin
      fail("record log full");
    end
  endtask

  // Reads records at the full APB rate until the given cycle
  task automatic serve_queue_until(input longint cycle);
    bit got;
    logic [63:0] record;
    while (core_cycle < cycle)
      queue_read(got, record);
  endtask

  task automatic drain_queue();
    bit got;
    logic [63:0] record;
    got = 1'b1;
    while (got)
      queue_read(got, record);
  endtask

  function automatic int find_record(input int satellite, input int count, input int from);
    for (int index = from; index < int'(record_count); index++)
      if (record_log[index][63:60] == 4'(satellite) && record_log[index][59:44] == 16'(count))
        return index;
    return -1;
  endfunction

  function automatic int count_records(input int satellite, input int count);
    int total;
    total = 0;
    for (int index = 0; index < int'(record_count); index++)
      if (record_log[index][63:60] == 4'(satellite) && record_log[index][59:44] == 16'(count))
        total++;
    return total;
  endfunction

  task automatic expect_record(input int satellite, input int count, input logic [2:0] bands, input string what);
    int index;
    int total;
    index = find_record(satellite, count, 0);
    total = count_records(satellite, count);
    if (index < 0)
      fail($sformatf("%s: no record of satellite %0d count %0d", what, satellite, count));
    else if (total != 1)
      fail($sformatf("%s: %0d records of satellite %0d count %0d", what, total, satellite, count));
    else if (record_log[index][43:41] != bands)
      fail($sformatf("%s: record of satellite %0d count %0d has bands %03b, expected %03b",
                     what, satellite, count, record_log[index][43:41], bands));
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic assert_all_resets();
    core_rst_n  = 1'b0;
    e1_rst_n    = 1'b0;
    e5_rst_n    = 1'b0;
    apb_presetn = 1'b0;
  endtask

  // The resets start high so that the first assertion is a real edge
  task automatic power_on_reset();
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    #1;
    assert_all_resets();
    core_reset_applied = 1'b1;
    #(RESET_NS + 50);
    wait_cycles(1);
    #1;
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(30);
  endtask

  // Releases core, E1 and E5 resets 1 ns after chosen core edges
  task automatic release_at(input longint core_edge, input longint e1_edge, input longint e5_edge);
    fork
      begin
        wait_cycle(core_edge);
        #1;
        core_rst_n  = 1'b1;
        apb_presetn = 1'b1;
      end
      begin
        wait_cycle(e1_edge);
        #1;
        e1_rst_n = 1'b1;
      end
      begin
        wait_cycle(e5_edge);
        #1;
        e5_rst_n = 1'b1;
      end
    join
  endtask

  // =========================================================================
  // Case files
  // =========================================================================
  logic [47:0] case_writes [CASE_WRITES];
  logic [71:0] case_expect [16];
  logic [31:0] case_params [1];
  int          case_write_length;
  logic [63:0] case_records [16];
  logic [47:0] case_readback [CASE_READS];
  int          case_readback_length;

  function automatic int slot_length(input logic [11:0] slots [CASE_SLOTS]);
    for (int index = 0; index < CASE_SLOTS; index++)
      if (slots[index][11])
        return index;
    return CASE_SLOTS;
  endfunction

  task automatic load_case(input string name, input bit with_prompts, input bit with_expect);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < CASE_SLOTS; index++) begin
      case_e1[index]  = 12'hFFF;
      case_e5a[index] = 12'hFFF;
      case_e5b[index] = 12'hFFF;
    end
    for (int index = 0; index < CASE_WRITES; index++)
      case_writes[index] = '1;
    for (int index = 0; index < CASE_PROMPTS; index++)
      case_prompts[index] = '1;
    for (int index = 0; index < 16; index++)
      case_expect[index] = '1;
    case_params[0] = 32'h0;

    $readmemh({folder, "apb.hex"}, case_writes);
    $readmemh({folder, "e1.hex"}, case_e1);
    $readmemh({folder, "e5a.hex"}, case_e5a);
    $readmemh({folder, "e5b.hex"}, case_e5b);
    $readmemh({folder, "params.hex"}, case_params);
    if (with_prompts)
      $readmemh({folder, "prompts.hex"}, case_prompts);
    if (with_expect)
      $readmemh({folder, "expect.hex"}, case_expect);
    if (name == "loops") begin
      for (int index = 0; index < CASE_READS; index++)
        case_readback[index] = '1;
      for (int index = 0; index < 16; index++)
        case_records[index] = '1;
      $readmemh({folder, "records.hex"}, case_records);
      $readmemh({folder, "readback.hex"}, case_readback);
      case_readback_length = CASE_READS;
      for (int index = 0; index < CASE_READS; index++)
        if (case_readback[index] === '1) begin
          case_readback_length = index;
          break;
        end
      if (case_readback_length == 0 || case_readback_length == CASE_READS)
        fail($sformatf("case %s: readback.hex is missing, empty or too long", name));
      for (int index = 0; index < 16; index++)
        if (case_records[index] === '1)
          fail($sformatf("case %s: records.hex has no line %0d", name, index));
    end

    case_write_length = CASE_WRITES;
    for (int index = 0; index < CASE_WRITES; index++)
      if (case_writes[index] === '1) begin
        case_write_length = index;
        break;
      end
    case_prompt_length = CASE_PROMPTS;
    for (int index = 0; index < CASE_PROMPTS; index++)
      if (case_prompts[index] === '1) begin
        case_prompt_length = index;
        break;
      end
    case_e1_length  = slot_length(case_e1);
    case_e5a_length = slot_length(case_e5a);
    case_e5b_length = slot_length(case_e5b);

    if (case_write_length == 0 || case_write_length == CASE_WRITES)
      fail($sformatf("case %s: apb.hex is missing, empty or too long", name));
    if (case_e1_length == 0 || case_e5a_length == 0 || case_e5b_length == 0)
      fail($sformatf("case %s: a sample file is missing or empty", name));
    if (case_e1_length == CASE_SLOTS || case_e5a_length == CASE_SLOTS || case_e5b_length == CASE_SLOTS)
      fail($sformatf("case %s: a sample file is longer than %0d slots", name, CASE_SLOTS));
    if (case_params[0] == 0)
      fail($sformatf("case %s: params.hex is missing or 0", name));
    if (with_prompts && (case_prompt_length == 0 || case_prompt_length == CASE_PROMPTS))
      fail($sformatf("case %s: prompts.hex is missing, empty or too long", name));
    if (with_expect)
      for (int index = 0; index < 16; index++)
        if (case_expect[index] === '1)
          fail($sformatf("case %s: expect.hex has no line for satellite %0d", name, index));

    for (int tag = 0; tag < 64; tag++) begin
      tag_has_prompts[tag] = 1'b0;
      prompt_next[tag]     = 0;
    end
    for (int line = 0; line < case_prompt_length; line++)
      tag_has_prompts[case_prompts[line][61:56]] = 1'b1;
    $display("case %s: %0d writes, %0d E1, %0d E5a, %0d E5b slots, %0d prompt words, %0d cycles",
             name, case_write_length, case_e1_length, case_e5a_length, case_e5b_length,
             case_prompt_length, case_params[0]);
  endtask

  // =========================================================================
  // Run: latency
  // =========================================================================
  task automatic run_latency();
    longint latency_min;
    longint latency_max;
    longint launch_min [3];
    longint launch_max [3];
    longint launch_worst;
    longint launch_spread;
    int     measured;
    latency_min    = 1000;
    latency_max    = -1000;
    for (int band = 0; band < 3; band++) begin
      launch_min[band] = 1000;
      launch_max[band] = -1000;
    end
    measured       = 0;
    watchdog_cycle = 50000;

    for (int phase = 0; phase < 6; phase++) begin
      longint base;

      // Reset release at one phase of the 6-cycle clock pattern
      stop_streams();
      wait_cycles(4);
      #1;
      assert_all_resets();
      wait_cycles(26);
      base = align6(core_cycle + 6);
      if (phase % 2 == 0)
        release_at(base + phase, base + 6 + (phase + 2) % 6, base + 12 + 5 - phase);
      else
        release_at(base + 12 + phase, base + (phase + 2) % 6, base + 6 + 5 - phase);
      wait_cycles(30);
      apb_write(ADDR_CTRL, CTRL_TEST_INT);

      for (int step = 0; step < 8; step++) begin
        int     index;
        int     satellite;
        int     band;
        int     tile;
        int     slot;
        int     tag;
        int     first_word;
        int     found;
        longint expected_end;
        longint boundary;

        index      = phase * 8 + step;
        satellite  = index / 3;
        band       = index % 3;
        tile       = satellite / 4;
        slot       = satellite % 4;
        tag        = tag_of(tile, slot, band);
        first_word = int'(word_count);

        // Arm one channel-band alone
        if (step == 0) begin
          cb_write(tile, 3 * slot + band, CB_CTRL, 1);
          apb_flush();
          base = align6(core_cycle + 30);
          start_streams(base, base, 2);
          expected_end = base + end_offset(band);
        end else if (step % 2 == 0) begin
          // Armed at least 16 slots before a boundary, so it starts there
          boundary = next_boundary(band, core_cycle);
          if (boundary - core_cycle < 80) begin
            wait_cycle(boundary + 2);
            boundary = boundary + INTEGRATION;
          end
          cb_write(tile, 3 * slot + band, CB_CTRL, 1);
          apb_flush();
          if (boundary - core_cycle < 3 * 16 + 4)
            fail($sformatf("arming of tag 0x%02h came too close to the boundary at %0d", tag, boundary));
          expected_end = boundary + INTEGRATION;
        end else begin
          // Armed fewer than 16 slots before a boundary, so that boundary is skipped
          boundary = next_boundary(band, core_cycle + 45);
          wait_cycle(boundary - 30);
          cb_write(tile, 3 * slot + band, CB_CTRL, 1);
          if (apb_access_cycle > boundary - 14)
            fail($sformatf("late arming of tag 0x%02h reached the bus at %0d, too close to the boundary at %0d", tag, apb_access_cycle, boundary));
          apb_flush();
          expected_end = boundary + 2 * INTEGRATION;
        end

        // One word at the boundary plus 11
        wait_cycle(expected_end + 30);
        found = 0;
        for (int word = first_word; word < int'(word_count); word++) begin
          longint latency;
          if (word_tag_log[word] != 6'(tag)) begin
            fail($sformatf("word of tag 0x%02h while only tag 0x%02h is enabled", word_tag_log[word], tag));
            continue;
          end
          found++;
          latency = word_cycle_log[word] - expected_end;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          // The requirement counts from the last sample's arrival at the west pins, which the
          // front end launches one sample period before the port register captures it
          if (latency + SAMPLE_PERIOD[band] < launch_min[band]) launch_min[band] = latency + SAMPLE_PERIOD[band];
          if (latency + SAMPLE_PERIOD[band] > launch_max[band]) launch_max[band] = latency + SAMPLE_PERIOD[band];
          measured++;
          if (latency != LATENCY)
            fail($sformatf("tag 0x%02h: latency %0d cycles, expected %0d (end at edge %0d, word at edge %0d)",
                           tag, latency, LATENCY, expected_end, word_cycle_log[word]));
          if (word_data_log[word][7:0] != 0)
            fail($sformatf("tag 0x%02h: wait %0d without competition", tag, word_data_log[word][7:0]));
          if (word_data_log[word][23:8] != 0)
            fail($sformatf("tag 0x%02h: count %0d in its first integration, expected 0", tag, word_data_log[word][23:8]));
        end
        if (found != 1)
          fail($sformatf("tag 0x%02h: %0d words for the integration ending at edge %0d, expected 1",
                         tag, found, expected_end));

        cb_write(tile, 3 * slot + band, CB_CTRL, 0);
        apb_flush();
      end
    end

    launch_worst  = -1000;
    launch_spread = 0;
    for (int band = 0; band < 3; band++) begin
      if (launch_max[band] > launch_worst) launch_worst = launch_max[band];
      if (launch_max[band] - launch_min[band] > launch_spread) launch_spread = launch_max[band] - launch_min[band];
    end
    $display("latency measured on %0d channel-bands over 6 reset phases", measured);
    $display("latency from the capture of the last sample %0d cycles; from its launch E1 %0d, E5a %0d, E5b %0d cycles",
             latency_max, launch_max[E1], launch_max[E5A], launch_max[E5B]);
    $display("FIGURE dump_latency_cycles %0d", launch_worst);
    $display("FIGURE dump_latency_spread_cycles %0d", launch_spread);
    if (measured != 48)
      fail($sformatf("latency measured on %0d channel-bands, expected 48", measured));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("dump latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT));
    if (latency_max != latency_min)
      fail($sformatf("dump latency spread %0d, expected 0", latency_max - latency_min));
  endtask

  // =========================================================================
  // Run: burst
  // =========================================================================
  task automatic run_burst();
    localparam logic [15:0] SPARSE = 16'b0101_1000_0000_0010;
    longint      base;
    longint      first_end;
    int          integrations;
    int          jobs [16];
    logic [31:0] lfsr_start [3];
    logic [31:0] value;
    integrations   = 4;
    watchdog_cycle = 16000;

    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_GAIN_E1, GAIN_E1_OFF);
    apb_write(ADDR_GAIN_E5, GAIN_E5_OFF);
    apb_write(ADDR_GAIN_CODE, GAIN_CODE_DELTA);

    // Code oscillators held still, so every job sees the same taps
    lfsr_start[E5A] = 32'h1A5B_3FFF;
    lfsr_start[E5B] = 32'h2C3D_1234;
    for (int index = 0; index < 12; index++) begin
      int band;
      band = index % 3;
      if (band == E1)
        apb_write(broadcast_address(index, CODE_PHASE), 32'hA000_0000);
      else begin
        int chip;
        chip = flat_chip(lfsr_start[band], band);
        apb_write(broadcast_address(index, CODE_PHASE), 32'hC000_0000);
        apb_write(broadcast_address(index, CODE_CHIP), chip);
        apb_write(broadcast_address(index, LFSR_START), lfsr_start[band]);
        apb_write(broadcast_address(index, LFSR_STATE), lfsr_advance(lfsr_start[band], band, chip));
      end
    end
    for (int satellite = 0; satellite < 16; satellite++) begin
      apb_write(state_address(0, 16 * satellite, 0), 32'h0);
      for (int band = 0; band < 3; band++)
        state_write(1, 16 * satellite + band, 64'h0);
    end

    apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
    for (int index = 0; index < 12; index++)
      apb_write(broadcast_address(index, CB_CTRL), 1);
    apb_flush();

    // E5 starts one cycle ahead, so that every band ends at one core edge
    base = align6(core_cycle + 30);
    start_streams(base + 3, base + 2, 2);
    first_end = base + 3 + E1_END_OFFSET;
    serve_queue_until(first_end + integrations * INTEGRATION + 150);

    for (int integration = 0; integration < integrations; integration++) begin
      longint      end_cycle;
      int          order [48];
      int          total;
      bit          seen [64];
      int          previous_tile;
      int          previous_index [4];
      end_cycle = first_end + integration * INTEGRATION;
      total     = 0;
      for (int tag = 0; tag < 64; tag++)
        seen[tag] = 1'b0;
      for (int word = 0; word < int'(word_count); word++) begin
        if (word_cycle_log[word] <= end_cycle || word_cycle_log[word] > end_cycle + 90)
          continue;
        if (total < 48)
          order[total] = word;
        total++;
      end
      if (total != 48) begin
        fail($sformatf("integration %0d: %0d prompt words, expected 48", integration, total));
        continue;
      end

      // Departure, wait and count of every word
      for (int position = 0; position < 48; position++) begin
        int          word;
        logic [5:0]  tag;
        word = order[position];
        tag  = word_tag_log[word];
        if (seen[tag] || tag[1:0] == 2'd3)
          fail($sformatf("integration %0d: tag 0x%02h repeated or invalid", integration, tag));
        seen[tag] = 1'b1;
        if (word_cycle_log[word] != end_cycle + LATENCY + position)
          fail($sformatf("integration %0d: word %0d (tag 0x%02h) left at edge %0d, expected %0d",
                         integration, position, tag, word_cycle_log[word], end_cycle + LATENCY + position));
        if (word_end(word) != end_cycle)
          fail($sformatf("integration %0d: tag 0x%02h left at edge %0d with wait %0d, expected wait %0d",
                         integration, tag, word_cycle_log[word], word_data_log[word][7:0],
                         word_cycle_log[word] - end_cycle - LATENCY));
        if (word_data_log[word][23:8] != 16'(integration))
          fail($sformatf("integration %0d: tag 0x%02h count %0d", integration, tag, word_data_log[word][23:8]));
      end

      // Round robin over the tiles and over each tile's channel-bands
      for (int tile = 0; tile < 4; tile++)
        previous_index[tile] = -1;
      previous_tile = -1;
      for (int position = 0; position < 48; position++) begin
        logic [5:0] tag;
        int tile;
        int index;
        tag   = word_tag_log[order[position]];
        tile  = int'(tag[5:4]);
        index = 3 * int'(tag[3:2]) + int'(tag[1:0]);
        if (previous_tile >= 0 && tile != (previous_tile + 1) % 4)
          fail($sformatf("integration %0d: tile %0d follows tile %0d on the east port", integration, tile, previous_tile));
        if (previous_index[tile] >= 0 && index != (previous_index[tile] + 1) % 12)
          fail($sformatf("integration %0d: tile %0d sent channel-band %0d after %0d", integration, tile, index, previous_index[tile]));
        previous_tile        = tile;
        previous_index[tile] = index;
      end
    end

    // One record per satellite and integration, all three bands
    drain_queue();
    for (int satellite = 0; satellite < 16; satellite++)
      for (int integration = 0; integration < integrations; integration++)
        expect_record(satellite, integration, 3'b111, "burst");

    // Four satellites alone, with gaps of 10, 1, 2 and 3 in the round robin.
    // E5 stops ahead of E1, so that no E5 dump is left without a job.
    for (int band = 2; band >= 0; band--)
      for (int satellite = 0; satellite < 16; satellite++)
        if (!SPARSE[satellite])
          cb_write(satellite / 4, 3 * (satellite % 4) + band, CB_CTRL, 0);
    apb_flush();
    base = next_boundary(E1, core_cycle + 1);
    for (int satellite = 0; satellite < 16; satellite++)
      jobs[satellite] = 0;
    for (int index = 0; index < int'(record_count); index++)
      jobs[record_log[index][63:60]]++;
    record_count = 0;
    serve_queue_until(base + INTEGRATION + 150);
    drain_queue();
    for (int count = int'((base - first_end) / INTEGRATION); count < int'((base - first_end) / INTEGRATION) + 2; count++) begin
      int previous;
      previous = -1;
      for (int index = 0; index < int'(record_count); index++) begin
        int satellite;
        if (record_log[index][59:44] != 16'(count))
          continue;
        satellite = int'(record_log[index][63:60]);
        if (!SPARSE[satellite])
          fail($sformatf("record of satellite %0d count %0d after its channel-bands stopped", satellite, count));
        if (previous >= 0)
          for (int skipped = (previous + 1) % 16; skipped != satellite; skipped = (skipped + 1) % 16)
            if (SPARSE[skipped])
              fail($sformatf("count %0d: satellite %0d follows %0d, passing due satellite %0d", count, satellite, previous, skipped));
        previous = satellite;
      end
      for (int satellite = 0; satellite < 16; satellite++)
        if (SPARSE[satellite])
          expect_record(satellite, count, 3'b111, "round robin over four satellites");
    end
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS");
    apb_expect(ADDR_DUMP_OVERRUNS, 32'h0, "DUMP_OVERRUNS");
    apb_expect(ADDR_QUEUE_DROPS, 32'h0, "QUEUE_DROPS");

    // Code integrators after the last job
    #1;
    e1_rst_n = 1'b0;
    e5_rst_n = 1'b0;
    wait_cycles(INTEGRATION);
    value = 32'h1;
    while (value != 32'h0)
      apb_read(ADDR_SAT_BUSY, value);
    drain_queue();
    for (int index = 0; index < int'(record_count); index++)
      jobs[record_log[index][63:60]]++;
    for (int satellite = 0; satellite < 16; satellite++)
      for (int band = 0; band < 3; band++) begin
        logic [31:0] expected;
        expected = band == E1 ? 32'(jobs[satellite] * DELTA_LIMIT) : 32'h0;
        apb_read(state_address(1, 16 * satellite + band, 1), value);
        if (value != expected)
          fail($sformatf("satellite %0d band %0d code integrator 0x%08h after %0d jobs, expected 0x%08h",
                         satellite, band, value, jobs[satellite], expected));
      end
  endtask

  // =========================================================================
  // Loop state of one satellite with the loop terms off
  // =========================================================================
  task automatic load_satellite_state(input int satellite, input logic [31:0] e1_frequency,
                                      input logic [31:0] code_e1, input logic [31:0] code_e5);
    int row;
    row = 16 * satellite;
    state_write(0, row + 0, {32'h0, e1_frequency});
    state_write(0, row + 1, 64'h0);
    state_write(0, row + 2, 64'h0);
    state_write(1, row + 0, {32'h0, code_e1});
    state_write(1, row + 1, {32'h0, code_e5});
    state_write(1, row + 2, {32'h0, code_e5});
    state_write(2, row + 0, 64'h0);
    state_write(2, row + 2, 64'h0);
    state_write(2, row + 3, 64'h0);
    state_write(2, row + 4, 64'h0);
    state_write(2, row + 5, 64'h0);
    state_write(3, row + 0, 64'h0);
    state_write(3, row + 1, 64'h0);
    state_write(3, row + 2, 64'h0);
  endtask

  // =========================================================================
  // Run: e5_first
  // =========================================================================
  task automatic run_e5_first();
    longint      base;
    logic [31:0] e1_frequency [4];
    logic [31:0] value;
    watchdog_cycle = 40000;

    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_GAIN_E1, GAIN_E1_OFF);
    apb_write(ADDR_GAIN_E5, GAIN_E5_OFF);
    apb_write(ADDR_GAIN_CODE, GAIN_CODE_OFF);
    for (int satellite = 0; satellite < 4; satellite++) begin
      e1_frequency[satellite] = 32'h0800_0000 + 32'(satellite) * 32'h0001_3579;
      load_satellite_state(satellite, e1_frequency[satellite], 32'h0666_6666, 32'h2AAA_AAAB);
    end
    apb_write(ADDR_SAT_ENABLE, 32'h000F);

    // E5a and E5b of satellites 0 to 3 first
    clear_tag_rule();
    for (int slot = 0; slot < 4; slot++) begin
      cb_write(0, 3 * slot + 1, CB_CTRL, 1);
      cb_write(0, 3 * slot + 2, CB_CTRL, 1);
      cb_write(0, 3 * slot + 0, COUNT, 100);
      tag_allowed[tag_of(0, slot, E5A)] = 1'b1;
      tag_allowed[tag_of(0, slot, E5B)] = 1'b1;
    end
    apb_flush();
    base = align6(core_cycle + 30);
    start_streams(base, base, 2);
    tag_rule = 1'b1;
    serve_queue_until(base + E5_END_OFFSET + 2 * INTEGRATION + 20);

    // E1 joins mid-integration and loads at the next E1 boundary
    for (int slot = 0; slot < 4; slot++) begin
      cb_write(0, 3 * slot, CB_CTRL, 1);
      tag_allowed[tag_of(0, slot, E1)] = 1'b1;
    end
    apb_flush();
    if (core_cycle > base + E1_END_OFFSET + 3 * INTEGRATION - 3 * 16)
      fail("E1 arming came less than 16 slots before the boundary");
    apb_read(cb_address(0, 0, CB_STATUS), value);
    if (value[2:0] != 3'b000)
      fail($sformatf("E1 CB_STATUS 0x%08h while armed and not started, expected bits 2:0 at 0", value));
    wait_cycle(base + E5_END_OFFSET + 2 * INTEGRATION + 60);

    // Without E1 no satellite is due, so every E5 dump after the first is overwritten
    if (record_count != 0)
      fail($sformatf("%0d records before any E1 channel-band was enabled", record_count));
    apb_expect(ADDR_DUMP_OVERRUNS, 32'd16, "DUMP_OVERRUNS after three E5-only integrations");
    apb_read(ADDR_STATUS, value);
    if (value[2] != 1'b1)
      fail("STATUS dump overrun bit not set after E5-only integrations");
    for (int word = 0; word < int'(word_count); word++)
      if (word_end(word) < base + E5_END_OFFSET + 3 * INTEGRATION && word_data_log[word][23:8] != 0)
        fail($sformatf("tag 0x%02h count %0d while its E1 channel-band is disabled", word_tag_log[word], word_data_log[word][23:8]));
    apb_expect(cb_address(0, 1, CARR_FREQ), 32'h0, "E5a CARR_FREQ before any job");

    // CB_STATUS with E5 dumps that no job reads
    for (int band = E5A; band <= E5B; band++) begin
      apb_read(cb_address(0, band, CB_STATUS), value);
      if (value[2:0] != 3'b111)
        fail($sformatf("band %0d CB_STATUS 0x%08h with its dumps unread, expected integrating, pending and overrun", band, value));
    end
    serve_queue_until(base + E1_END_OFFSET + 4 * INTEGRATION + 150);

    // CB_STATUS with all three bands running and their dumps read
    wait_cycle(next_boundary(E1, core_cycle) + 60);
    apb_read(cb_address(0, 0, CB_STATUS), value);
    if (value[2:0] != 3'b001 || value[31:16] != last_count[tag_of(0, 0, E1)] + 16'd1)
      fail($sformatf("E1 CB_STATUS 0x%08h after count %0d, expected integrating count %0d with nothing pending",
                     value, last_count[tag_of(0, 0, E1)], last_count[tag_of(0, 0, E1)] + 16'd1));
    apb_read(cb_address(0, 1, CB_STATUS), value);
    if (value[2:0] != 3'b101)
      fail($sformatf("E5a CB_STATUS 0x%08h after its dump was read, expected integrating with the earlier overrun", value));

    // E5a of satellite 0 restarts on its own
    serve_queue_until(base + E1_END_OFFSET + 7 * INTEGRATION + 30);
    wait_action(base + E1_END_OFFSET + 7 * INTEGRATION + 30, 60, "E5a stop");
    cb_write(0, 1, CB_CTRL, 0);

    // The stopped E5a stands still while E5b of the same satellite moves on
    begin
      logic [31:0] stopped [3];
      logic [31:0] running;
      apb_read(cb_address(0, 1, CARR_PHASE), stopped[0]);
      apb_read(cb_address(0, 1, CODE_PHASE), stopped[1]);
      apb_read(cb_address(0, 1, CODE_CHIP), stopped[2]);
      apb_read(cb_address(0, 2, CARR_PHASE), running);
      apb_read(cb_address(0, 1, CB_STATUS), value);
      if (value[0])
        fail($sformatf("E5a CB_STATUS 0x%08h after ENABLE was written to 0, still integrating", value));
      apb_expect(cb_address(0, 1, CARR_PHASE), stopped[0], "stopped E5a CARR_PHASE");
      apb_expect(cb_address(0, 1, CODE_PHASE), stopped[1], "stopped E5a CODE_PHASE");
      apb_expect(cb_address(0, 1, CODE_CHIP), stopped[2], "stopped E5a CODE_CHIP");
      apb_read(cb_address(0, 2, CARR_PHASE), value);
      if (value == running)
        fail("E5b CARR_PHASE stood still while enabled, so the stopped E5a proves nothing");
    end
    serve_queue_until(base + E1_END_OFFSET + 8 * INTEGRATION + 30);
    cb_write(0, 1, CODE_CHIP, 4090);
    cb_write(0, 1, CB_CTRL, 1);
    apb_flush();

    // E1 of satellite 1 restarts on its own with a new count
    serve_queue_until(base + E1_END_OFFSET + 10 * INTEGRATION + 30);
    wait_action(base + E1_END_OFFSET + 10 * INTEGRATION + 30, 60, "E1 stop");
    cb_write(0, 3, CB_CTRL, 0);
    serve_queue_until(base + E1_END_OFFSET + 11 * INTEGRATION + 30);
    cb_write(0, 3, COUNT, 200);
    cb_write(0, 3, CB_CTRL, 1);
    apb_flush();
    serve_queue_until(base + E1_END_OFFSET + 14 * INTEGRATION + 150);
    drain_queue();

    // Records: counts 100 onwards, with the restarted bands missing only while stopped
    for (int slot = 0; slot < 4; slot++)
      for (int count = 100; count <= 110; count++) begin
        logic [2:0] bands;
        bands = 3'b111;
        if (slot == 0 && (count == 104 || count == 105))
          bands = 3'b101;
        if (slot == 1 && count >= 107) begin
          if (count_records(1, count) != 0)
            fail($sformatf("record of satellite 1 count %0d while its E1 channel-band was stopped", count));
          continue;
        end
        expect_record(slot, count, bands, "e5_first");
      end
    expect_record(1, 200, 3'b111, "e5_first after the E1 restart");
    expect_record(1, 201, 3'b111, "e5_first after the E1 restart");

    // E5 counts follow E1 once E1 runs
    for (int word = 0; word < int'(word_count); word++) begin
      longint     end_cycle;
      longint     integration;
      logic [5:0] tag;
      logic [15:0] expected;
      tag         = word_tag_log[word];
      end_cycle   = word_end(word);
      integration = (end_cycle - base - end_offset(int'(tag[1:0]))) / INTEGRATION;
      // The E5 end one cycle after the boundary at which E1 starts may take 0 or COUNT - 1
      expected = 16'(100 + integration - 4);
      if (integration < 3 || (tag[3:2] == 2'd1 && integration == 11))
        expected = 16'd0;
      if (tag[3:2] == 2'd1 && integration >= 13)
        expected = 16'(200 + integration - 13);
      if (integration == 3 && word_data_log[word][23:8] inside {16'd0, 16'd99})
        continue;
      if (tag[3:2] == 2'd1 && integration == 12 && word_data_log[word][23:8] inside {16'd0, 16'd199})
        continue;
      if (word_data_log[word][23:8] != expected)
        fail($sformatf("tag 0x%02h integration %0d: count %0d, expected %0d",
                       tag, integration, word_data_log[word][23:8], expected));
    end
    // Loop outputs, constant from the first job on with every loop term off
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] f1;
      f1 = e1_frequency[slot];
      apb_expect(cb_address(0, 3 * slot + 0, CARR_FREQ), f1, $sformatf("satellite %0d E1 CARR_FREQ after a job", slot));
      apb_expect(cb_address(0, 3 * slot + 1, CARR_FREQ), aid_product(f1, 8352294), $sformatf("satellite %0d E5a CARR_FREQ (aid 115/154)", slot));
      apb_expect(cb_address(0, 3 * slot + 2, CARR_FREQ), aid_product(f1, 8570180), $sformatf("satellite %0d E5b CARR_FREQ (aid 118/154)", slot));
      apb_expect(cb_address(0, 3 * slot + 0, CODE_FREQ), 32'h0666_6666 + aid_product(f1, 10894), $sformatf("satellite %0d E1 CODE_FREQ", slot));
      apb_expect(cb_address(0, 3 * slot + 1, CODE_FREQ), 32'h2AAA_AAAB + aid_product(f1, 72629), $sformatf("satellite %0d E5a CODE_FREQ", slot));
      apb_expect(cb_address(0, 3 * slot + 2, CODE_FREQ), 32'h2AAA_AAAB + aid_product(f1, 72629), $sformatf("satellite %0d E5b CODE_FREQ", slot));
    end

    // Overrun since enable: cleared by the E5a restart, kept by E5b
    apb_read(cb_address(0, 1, CB_STATUS), value);
    if (value[2])
      fail($sformatf("E5a CB_STATUS 0x%08h still shows the overrun from before its restart", value));
    apb_read(cb_address(0, 2, CB_STATUS), value);
    if (!value[2])
      fail($sformatf("E5b CB_STATUS 0x%08h lost the overrun of the E5-only integrations", value));

    // The restarted E5a passed chip 4,095 without a wrap
    apb_read(cb_address(0, 1, CODE_CHIP), value);
    if (value < 4096 || value > 4090 + 200)
      fail($sformatf("E5a CODE_CHIP %0d after a restart at chip 4090", value));

    // A write to the E5a channel-band of satellite 1 against its update
    collision_sweep(0, 4, aid_product(e1_frequency[1], 8352294), 32'h2AAA_AAAB + aid_product(e1_frequency[1], 72629));

    // ENABLE written to 1 again is no arming, so the overrun flags stay
    for (int index = 2; index < 12; index++) begin
      if (index % 3 == E1)
        continue;
      cb_write(0, index, CB_CTRL, 1);
      apb_read(cb_address(0, index, CB_STATUS), value);
      if (value[2:0] != 3'b101 && value[2:0] != 3'b111)
        fail($sformatf("channel-band %0d CB_STATUS 0x%08h after ENABLE was written to 1 again, expected integrating with its overrun",
                       index, value));
    end

    // Neither a stop nor a state write of a stopped channel-band clears the flag
    cb_write(0, 2, CB_CTRL, 0);
    cb_write(0, 2, CARR_PHASE, 32'h0000_0001);
    apb_read(cb_address(0, 2, CB_STATUS), value);
    if (value[2] != 1'b1 || value[0] != 1'b0)
      fail($sformatf("stopped E5b CB_STATUS 0x%08h after a state write, expected the overrun and no integration", value));

    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS");
  endtask

  // =========================================================================
  // Case runs: datapath, fullscale, fixing
  // =========================================================================
  task automatic run_case(input string name, input bit with_prompts, input bit with_fix);
    int     line;
    longint start;
    longint tracking_start;
    longint fix_cycle;
    bit     tracking;
    bit     seen_kind [16][4];
    bit     wrong [16];
    int     first_fixes;
    int     fixed;
    logic [31:0] drops;

    load_case(name, with_prompts, with_fix);
    watchdog_cycle = core_cycle + 20 * case_write_length + longint'(case_params[0]) + 20000;
    if (error_count != 0)
      return;

    // Configuration before the stream start
    tracking = 1'b0;
    line     = 0;
    while (line < case_write_length && case_writes[line] != CASE_MARKER) begin
      apb_write(case_writes[line][47:32], case_writes[line][31:0]);
      if (!tracking && case_writes[line][47:32] == ADDR_SAT_ENABLE && case_writes[line][31:0] != 0) begin
        tracking       = 1'b1;
        tracking_start = apb_access_cycle;
      end
      line++;
    end
    if (line == case_write_length)
      fail($sformatf("case %s: apb.hex has no stream marker", name));
    apb_flush();

    // Streams start at an edge where all three clocks rise
    start            = align6(core_cycle + 30);
    case_start_cycle = start;
    stream_mode      = 2;
    prompt_rule      = with_prompts;
    prompt_matched   = 0;
    prompt_extra     = 0;
    wait_cycle(start);
    line++;
    while (line < case_write_length) begin
      apb_write(case_writes[line][47:32], case_writes[line][31:0]);
      if (!tracking && case_writes[line][47:32] == ADDR_SAT_ENABLE && case_writes[line][31:0] != 0) begin
        tracking       = 1'b1;
        tracking_start = apb_access_cycle;
      end
      line++;
    end

    if (!with_fix) begin
      wait_cycle(start + longint'(case_params[0]));
      prompt_rule = 1'b0;
      for (int tag = 0; tag < 64; tag++)
        if (tag_has_prompts[tag])
          for (int index = prompt_next[tag]; index < case_prompt_length; index++)
            if (case_prompts[index][61:56] == 6'(tag)) begin
              fail($sformatf("tag 0x%02h: expected prompt line %0d never arrived", tag, index));
              break;
            end
      $display("case %s: %0d prompt words matched, %0d expected, %0d later words not compared",
               name, prompt_matched, case_prompt_length, prompt_extra);
      return;
    end

    // Fixing: read every record at the full APB rate
    if (!tracking)
      fail($sformatf("case %s: no write of SAT_ENABLE starts tracking", name));
    for (int satellite = 0; satellite < 16; satellite++) begin
      wrong[satellite] = 1'b0;
      for (int kind = 0; kind < 4; kind++)
        seen_kind[satellite][kind] = 1'b0;
    end
    // The run ends two integrations after the 16th narrow-lane fix
    first_fixes = 0;
    fix_cycle   = -1;
    while (core_cycle < start + longint'(case_params[0])
           && !(fix_cycle >= 0 && core_cycle > tracking_start + fix_cycle + 2 * INTEGRATION)) begin
      bit          got;
      logic [63:0] record;
      int          satellite;
      int          kind;
      logic [23:0] expected;
      queue_read(got, record);
      if (!got)
        continue;
      satellite = int'(record[63:60]);
      kind      = int'(record[33:32]);
      if (kind == 0)
        continue;
      if (record[31:24] != {8{record[23]}})
        fail($sformatf("satellite %0d kind %0d record value 0x%08h is not sign-extended", satellite, kind, record[31:0]));
      expected = kind == 1 ? case_expect[satellite][71:48] : kind == 2 ? case_expect[satellite][47:24] : case_expect[satellite][23:0];
      if (record[23:0] != expected && !wrong[satellite]) begin
        wrong[satellite] = 1'b1;
        $display("satellite %0d kind %0d reports %0d, expected %0d", satellite, kind,
                 $signed(record[23:0]), $signed(expected));
      end
      if (kind == 3 && !seen_kind[satellite][3]) begin
        first_fixes++;
        if (first_fixes == 16)
          fix_cycle = core_cycle - tracking_start;
      end
      seen_kind[satellite][kind] = 1'b1;
    end

    fixed = 0;
    for (int satellite = 0; satellite < 16; satellite++)
      if (!wrong[satellite] && seen_kind[satellite][1] && seen_kind[satellite][2] && seen_kind[satellite][3])
        fixed++;
      else
        $display("satellite %0d not fixed: kinds seen %0b%0b%0b, wrong %0b", satellite,
                 seen_kind[satellite][3], seen_kind[satellite][2], seen_kind[satellite][1], wrong[satellite]);
    apb_read(ADDR_QUEUE_DROPS, drops);
    $display("case %s: %0d records read, QUEUE_DROPS %0d", name, record_count, drops);
    if (fix_cycle < 0) begin
      fix_cycle = core_cycle - tracking_start;
      fail($sformatf("only %0d satellites reached a narrow-lane fix in %0d cycles", first_fixes, fix_cycle));
    end
    $display("FIGURE fix_cycles %0d", fix_cycle);
    $display("FIGURE fixed_satellites %0d", fixed);
    if (fix_cycle > 50000)
      fail($sformatf("fix took %0d cycles, limit 50000", fix_cycle));
    if (fixed < 16)
      fail($sformatf("%0d satellites fixed with the known integers, expected 16", fixed));
    if (drops != 0)
      fail($sformatf("QUEUE_DROPS %0d with the queue read at the full APB rate", drops));
  endtask

  // =========================================================================
  // Run: loops
  // =========================================================================
  // One test integration on all 48 channel-bands from written loop state.
  // The sample resets then hold every oscillator, so each satellite makes
  // exactly one job, and its records, updates and state rows are compared
  // with the model.
  task automatic run_loops();
    int          line;
    longint      start;
    logic [31:0] data;
    logic [31:0] busy_seen;
    logic [63:0] record;
    bit          got;
    int          polls;

    load_case("loops", 1'b1, 1'b0);
    watchdog_cycle = core_cycle + 20 * case_write_length + 20 * case_readback_length + 20000;
    if (error_count != 0)
      return;

    line = 0;
    while (line < case_write_length && case_writes[line] != CASE_MARKER) begin
      apb_write(case_writes[line][47:32], case_writes[line][31:0]);
      line++;
    end
    if (line != case_write_length - 1)
      fail("case loops: the stream marker is not the last write");
    apb_flush();

    start            = align6(core_cycle + 30);
    case_start_cycle = start;
    stream_mode      = 2;
    prompt_rule      = 1'b1;
    prompt_matched   = 0;
    prompt_extra     = 0;

    // Freeze once the last E5 slot has crossed into the core domain
    wait_cycle(start + E5_END_OFFSET + 1);
    #1;
    e1_rst_n = 1'b0;
    e5_rst_n = 1'b0;

    // Every satellite shows busy while its job runs. A read takes about 30
    // cycles, less than a job is busy, so no job can pass unseen.
    busy_seen = 32'h0;
    polls     = 0;
    data      = 32'h0;
    while ((busy_seen == 32'h0 || data != 32'h0) && polls < 100) begin
      apb_read(ADDR_SAT_BUSY, data);
      busy_seen |= data;
      polls++;
    end
    if (busy_seen != 32'h0000_FFFF)
      fail($sformatf("SAT_BUSY showed 0x%04h over the jobs of all 16 satellites", busy_seen));
    polls = 0;
    while (data[9:0] != 10'd16 && polls < 20) begin
      apb_read(ADDR_QUEUE_LEVEL, data);
      polls++;
    end
    if (data[9:0] != 10'd16)
      fail($sformatf("QUEUE_LEVEL %0d once every job is done, expected 16", data[9:0]));
    prompt_rule = 1'b0;
    if (prompt_matched != case_prompt_length)
      fail($sformatf("case loops: %0d of %0d prompt words matched", prompt_matched, case_prompt_length));

    // Records in round-robin order, each as the model wrote it
    record_count = 0;
    for (int index = 0; index < 16; index++) begin
      queue_read(got, record);
      if (!got) begin
        fail($sformatf("queue empty after %0d of 16 records", index));
        break;
      end
    end
    apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO after the 16 records of one integration");
    for (int index = 0; index < int'(record_count); index++) begin
      logic [63:0] expected;
      expected = case_records[record_log[index][63:60]];
      if (index > 0 && record_log[index][63:60] != record_log[index - 1][63:60] + 4'd1)
        fail($sformatf("record of satellite %0d follows satellite %0d", record_log[index][63:60], record_log[index - 1][63:60]));
      if (record_log[index] !== expected)
        fail($sformatf("satellite %0d record 0x%016h, expected 0x%016h", record_log[index][63:60], record_log[index], expected));
    end

    // Loop words and state rows
    for (int index = 0; index < case_readback_length; index++)
      apb_expect(case_readback[index][47:32], case_readback[index][31:0], "state after the job");
    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS");
    apb_expect(ADDR_DUMP_OVERRUNS, 32'h0, "DUMP_OVERRUNS");
  endtask

  // =========================================================================
  // Run: shift
  // =========================================================================
  // The RTL has no scan chains, so in shift every flop still runs its own
  // logic, now on scan_clk. With the functional clocks stopped, anything
  // that still moves proves that its root mux selected scan_clk.
  task automatic wait_scan(input int count);
    repeat (count) @(posedge scan_clk);
  endtask

  // scan_en stays 0: in a netlist with stitched chains it turns every flop
  // into a shift register stage, and the chains' shift has a check of its own
  task automatic enter_shift();
    @(negedge scan_clk);
    test_mode   = 1'b1;
    apb_on_scan = 1'b1;
    wait_scan(2);
    functional_clocks = 1'b0;
    apb_free_time     = -1.0;
    wait_scan(4);
  endtask

  task automatic leave_shift();
    @(negedge scan_clk);
    functional_clocks = 1'b1;
    wait_scan(2);
    test_mode   = 1'b0;
    apb_on_scan = 1'b0;
    apb_free_time = -1.0;
    wait_cycles(4);
  endtask

  // Asserts one raw reset for 10 scan cycles and releases it
  task automatic shift_reset(input int which);
    @(negedge scan_clk);
    case (which)
      0:       core_rst_n  = 1'b0;
      1:       e1_rst_n    = 1'b0;
      2:       e5_rst_n    = 1'b0;
      default: apb_presetn = 1'b0;
    endcase
    wait_scan(10);
    @(negedge scan_clk);
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    wait_scan(6);
  endtask

  task automatic run_shift();
    localparam string RESET_NAMES [4] = '{"core_rst_n", "e1_rst_n", "e5_rst_n", "apb_presetn"};
    longint      base;
    logic [31:0] data;
    logic [31:0] first_e1;
    logic [31:0] first_e5;
    logic [31:0] level;
    logic [63:0] record;
    logic [63:0] code_row [2];
    logic [63:0] state_row [2];
    int          last_count;
    int          polls;
    bit          got;
    watchdog_cycle = 30000;

    // Memory contents, registers and two slot counters in tile 0
    for (int index = 0; index < 2; index++) begin
      code_row[index]  = {random32(), random32()};
      state_row[index] = {random32(), random32()};
    end
    apb_write(code_address(0, 100, 0), code_row[0][31:0]);
    apb_write(code_address(0, 100, 1), code_row[0][63:32]);
    apb_write(code_address(3, 301, 0), code_row[1][31:0]);
    apb_write(code_address(3, 301, 1), code_row[1][63:32]);
    state_write(0, 5, state_row[0]);
    state_write(3, 77, state_row[1]);

    // With the loop terms off, the jobs of satellite 0 write both counters' word of 1 again
    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_GAIN_E1, GAIN_E1_OFF);
    apb_write(ADDR_GAIN_E5, GAIN_E5_OFF);
    apb_write(ADDR_GAIN_CODE, GAIN_CODE_OFF);
    load_satellite_state(0, 32'h1, 32'h0, 32'h0);
    load_satellite_state(5, 32'h0, 32'h0, 32'h0);
    state_write(0, 1, {32'h0, 32'h1});
    cb_write(0, 0, CARR_FREQ, 1);
    cb_write(0, 1, CARR_FREQ, 1);
    cb_write(0, 0, CB_CTRL, 1);
    cb_write(0, 1, CB_CTRL, 1);
    cb_write(1, 3, CARR_CYCLES, 32'h0000_ABCD);
    cb_write(1, 3, CB_CTRL, 1);
    apb_write(ADDR_SAT_ENABLE, 32'h0021);
    apb_flush();
    base = align6(core_cycle + 30);
    start_streams(base, base, 2);

    // Records read so that QUEUE_HI holds one, then two left at the head
    serve_queue_until(base + E1_END_OFFSET + 2 * INTEGRATION + 150);
    if (record_count < 4)
      fail($sformatf("%0d records before the shift, expected 4", record_count));
    wait_cycle(base + E1_END_OFFSET + 3 * INTEGRATION + 150);

    // Jobs in shift only for satellite 5. Its carrier stands at cycle
    // 0x00ABCD, which its records carry in the low half.
    apb_write(ADDR_SAT_ENABLE, 32'h0020);
    apb_flush();
    origin_known = 3'b000;

    // ---------------------------------------------------------------------
    // Every domain on scan_clk
    // ---------------------------------------------------------------------
    enter_shift();
    apb_expect(ADDR_ID, ID_VALUE, "ID read on scan_clk");
    apb_expect(ADDR_GAIN_E1, GAIN_E1_OFF, "GAIN_E1 in shift");
    apb_read(cb_address(0, 0, CARR_PHASE), first_e1);
    apb_read(cb_address(0, 1, CARR_PHASE), first_e5);
    wait_scan(300);
    apb_read(cb_address(0, 0, CARR_PHASE), data);
    if (data == first_e1)
      fail("the E1 slot counter stood still in shift, so the E1 port is not on scan_clk");
    first_e1 = data;
    apb_read(cb_address(0, 1, CARR_PHASE), data);
    if (data == first_e5)
      fail("the E5 slot counter stood still in shift, so the E5 port is not on scan_clk");
    first_e5 = data;

    // Writes through the windows leave both memories as they were
    apb_write(code_address(0, 100, 0), ~code_row[0][31:0]);
    apb_write(code_address(3, 301, 1), ~code_row[1][63:32]);
    apb_write(state_address(0, 5, 0), ~state_row[0][31:0]);
    apb_write(state_address(3, 77, 1), ~state_row[1][63:32]);

    // The last jobs end before func returns, so every record since the
    // shift began was written with the queue memory held idle
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    data  = 32'hFFFF;
    polls = 0;
    while (data != 32'h0 && polls < 20) begin
      apb_read(ADDR_SAT_BUSY, data);
      polls++;
    end
    leave_shift();

    // Only the two records from before the shift come out as records
    apb_read(ADDR_QUEUE_LEVEL, level);
    if (level < 4)
      fail($sformatf("QUEUE_LEVEL %0d after the shift, so fewer than two jobs ran in it", level));
    last_count = -1;
    for (int index = 0; index < int'(level) && index < 16; index++) begin
      queue_read(got, record);
      if (index < 2 && record[63:60] == 4'd5)
        last_count = int'(record[59:44]);
      if (index >= 2 && record[63:60] == 4'd5 && int'(record[59:44]) > last_count && int'(record[59:44]) < last_count + 20)
        fail($sformatf("record %0d of satellite 5 count %0d was stored while the block was in shift", index, record[59:44]));
      if (index >= 2 && record[31:0] == 32'h0000_ABCD)
        fail($sformatf("record %0d holds the low half of a record written in shift", index));
    end
    if (last_count < 0)
      fail("no record of satellite 5 among the two from before the shift");

    // ---------------------------------------------------------------------
    // Each reset alone clears nothing in shift
    // ---------------------------------------------------------------------
    enter_shift();
    for (int which = 0; which < 4; which++) begin
      shift_reset(which);
      apb_expect(ADDR_GAIN_E1, GAIN_E1_OFF, {"GAIN_E1 after ", RESET_NAMES[which], " in shift"});
      apb_expect(ADDR_CTRL, CTRL_TEST_INT, {"CTRL after ", RESET_NAMES[which], " in shift"});
      apb_expect(cb_address(0, 0, CB_CTRL), 32'h1, {"E1 CB_CTRL after ", RESET_NAMES[which], " in shift"});
      apb_expect(cb_address(0, 1, CARR_FREQ), 32'h1, {"E5a CARR_FREQ after ", RESET_NAMES[which], " in shift"});
      apb_expect(ADDR_QUEUE_HI, last_queue_hi, {"QUEUE_HI after ", RESET_NAMES[which], " in shift"});
      apb_read(cb_address(0, 0, CARR_PHASE), data);
      if (data - first_e1 > 32'h8000_0000 || data == first_e1)
        fail({"the E1 slot counter went back or stood still over ", RESET_NAMES[which], " in shift"});
      first_e1 = data;
      apb_read(cb_address(0, 1, CARR_PHASE), data);
      if (data - first_e5 > 32'h8000_0000 || data == first_e5)
        fail({"the E5 slot counter went back or stood still over ", RESET_NAMES[which], " in shift"});
      first_e5 = data;
    end
    leave_shift();

    // ---------------------------------------------------------------------
    // Back in func after a full reset
    // ---------------------------------------------------------------------
    stop_streams();
    quiet = 1'b1;
    #1;
    assert_all_resets();
    #(RESET_NS + 50);
    wait_cycles(1);
    #1;
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(30);
    quiet = 1'b0;
    apb_expect(code_address(0, 100, 0), code_row[0][31:0], "code memory row written in shift");
    apb_expect(code_address(0, 100, 1), code_row[0][63:32], "code memory row beside the shift write");
    apb_expect(code_address(3, 301, 1), code_row[1][63:32], "code memory row written in shift");
    apb_expect(state_address(0, 5, 0), state_row[0][31:0], "state row written in shift");
    apb_expect(state_address(3, 77, 1), state_row[1][63:32], "state row written in shift");
    apb_expect(state_address(3, 77, 0), state_row[1][31:0], "state row beside the shift write");
    apb_expect(ADDR_GAIN_E1, 32'h0, "GAIN_E1 after the reset that follows the shift");
    queue_read(got, record);
    if (got)
      fail("a record in the queue after the reset that follows the shift");
  endtask

  // =========================================================================
  // Run: resets
  // =========================================================================
  task automatic reconfigure_traffic();
    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_SAT_ENABLE, 32'h0001);
    cb_write(0, 0, CB_CTRL, 1);
    cb_write(1, 4, CB_CTRL, 1);
    apb_flush();
  endtask

  // Polls ID until the core domain answers again after a reset
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_transfer(1'b0, ADDR_ID, 32'h0, data, error);
      if (!error && data == ID_VALUE)
        return;
    end
    fail("core domain still answers with PSLVERR 50 transfers after its reset");
  endtask

  task automatic run_resets();
    longint      base;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    bit          got;
    logic [63:0] record;
    int          first_ok [3];
    int          first_error [3];
    int          write_landed;
    int          queue_emptied;
    watchdog_cycle = 60000;
    for (int kind = 0; kind < 3; kind++) begin
      first_ok[kind]    = 0;
      first_error[kind] = 0;
    end
    write_landed  = 0;
    queue_emptied = 0;

    // Random start state and traffic: E1 of satellite 0, E5a of satellite 5
    apb_write(ADDR_GAIN_E1, random32() & 32'h001F_1F1F);
    apb_write(ADDR_GAIN_E5, random32() & 32'h0000_1F1F);
    apb_write(ADDR_LOCK, random32() & 32'h00FF_FFFF);
    reconfigure_traffic();
    clear_tag_rule();
    tag_allowed[tag_of(0, 0, E1)]  = 1'b1;
    tag_allowed[tag_of(1, 1, E5A)] = 1'b1;
    tag_rule       = 1'b1;
    wait_zero_rule = 1'b1;
    base = align6(core_cycle + 30);
    start_streams(base, base + 96, 2);

    // ---------------------------------------------------------------------
    // Core reset between the two reads of a record
    // ---------------------------------------------------------------------
    wait_cycle(base + E1_END_OFFSET + 3 * INTEGRATION + 150);
    queue_read(got, record);
    if (!got)
      fail("no record after three integrations");
    apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
    if (error)
      fail("second record missing");
    quiet = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    apb_transfer(1'b0, ADDR_QUEUE_HI, 32'h0, high, error);
    if (high[31:28] != 4'd0 || high[27:12] != record[59:44] + 16'd1)
      fail($sformatf("QUEUE_HI during the core reset is 0x%08h, expected satellite 0 count %0d", high, record[59:44] + 16'd1));
    core_rst_n = 1'b1;
    wait_core_ready();
    apb_transfer(1'b0, ADDR_QUEUE_HI, 32'h0, high, error);
    if (high[31:28] != 4'd0 || high[27:12] != record[59:44] + 16'd1)
      fail($sformatf("QUEUE_HI after the core reset is 0x%08h, expected satellite 0 count %0d: records joined", high, record[59:44] + 16'd1));
    apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO after a core reset emptied the queue");

    // ---------------------------------------------------------------------
    // Core reset alone, swept across an APB write
    // ---------------------------------------------------------------------
    // From here on the resets choose the origins, so E1 and E5 words may meet.
    origin_known   = 3'b000;
    wait_zero_rule = 1'b0;
    for (int point = 0; point < 40; point++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] late_value;
      bit          late_error;
      bit          late_write;
      realtime     assert_time;
      old_value  = 32'h0001_0100 | (32'(point) << 16);
      new_value  = 32'h0000_1E1E ^ 32'(point);
      late_value = 32'h0000_0A00 | 32'(point);
      late_write = (point % 2 == 0);
      apb_write(ADDR_GAIN_E1, old_value);
      apb_flush();

      // The reset edge moves by 3.7 ns per point across the write
      quiet = 1'b0;
      fork
        begin
          logic [31:0] unused;
          apb_transfer(1'b1, ADDR_GAIN_E1, new_value, unused, error);
        end
        begin
          #(3.7 * point);
          quiet       = 1'b1;
          core_rst_n  = 1'b0;
          assert_time = $realtime;
        end
      join
      wait (core_rst_n == 1'b0);

      // Transfers to the core end with PSLVERR while it is in reset
      wait_until_time(assert_time + 70.0);
      if (point % 2 == 0)
        apb_expect_error(1'b1, ADDR_GAIN_E5, "write during the core reset");
      else
        apb_expect_error(1'b0, ADDR_CTRL, "read during the core reset");
      apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO during the core reset");
      wait_until_time(assert_time + RESET_NS);
      core_rst_n = 1'b1;

      // Access in the first APB cycle after the reset
      @(posedge apb_pclk);
      #1;
      apb_free_time = $realtime;
      if (late_write)
        apb_transfer(1'b1, ADDR_GAIN_CODE, late_value, data, late_error);
      else begin
        apb_transfer(1'b0, ADDR_ID, 32'h0, data, late_error);
        if (!late_error && data != ID_VALUE)
          fail($sformatf("first read after the core reset returned 0x%08h without PSLVERR", data));
      end
      wait_core_ready();

      // Nothing written before or during the reset survives it
      apb_expect(ADDR_GAIN_E1, 32'h0, $sformatf("GAIN_E1 after core reset point %0d", point));
      apb_expect(ADDR_GAIN_E5, 32'h0, $sformatf("GAIN_E5 after core reset point %0d", point));
      apb_expect(ADDR_CTRL, 32'h0, $sformatf("CTRL after core reset point %0d", point));
      if (late_write)
        apb_expect(ADDR_GAIN_CODE, late_error ? 32'h0 : late_value,
                   $sformatf("GAIN_CODE after a first-cycle write with PSLVERR %0d, point %0d", late_error, point));
      if (late_error)
        first_error[0]++;
      else
        first_ok[0]++;
      wait_cycles(40);
      apb_expect(ADDR_GAIN_E1, 32'h0, $sformatf("GAIN_E1 40 cycles after core reset point %0d", point));
      apb_write(ADDR_GAIN_CODE, 32'h0);
    end

    // Traffic again, with origins learnt from the first words
    quiet = 1'b0;
    origin_known = 3'b000;
    origin_learn = 3'b111;
    reconfigure_traffic();
    serve_queue_until(core_cycle + 3 * INTEGRATION);
    if (!origin_known[E1] || !origin_known[E5A])
      fail("no prompt words after the core reset sweep");

    // ---------------------------------------------------------------------
    // APB reset alone, swept across an APB write
    // ---------------------------------------------------------------------
    for (int point = 0; point < 30; point++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] after_value;
      logic [31:0] late_value;
      logic [31:0] level_before;
      logic [31:0] level_after;
      bit          late_error;
      realtime     assert_time;
      longint      assert_cycle;
      old_value   = 32'h0002_0300 | 32'(point);
      new_value   = 32'h001E_0000 | 32'(point);
      after_value = 32'h0003_0400 | 32'(point);
      late_value  = 32'h0000_0B00 | 32'(point);
      apb_read(ADDR_QUEUE_LEVEL, level_before);
      apb_write(ADDR_GAIN_E1, old_value);
      apb_write(ADDR_GAIN_E5, 32'h0000_0707);
      apb_flush();
      fork
        begin
          logic [31:0] unused;
          apb_transfer(1'b1, ADDR_GAIN_E1, new_value, unused, error);
        end
        begin
          #(4.9 * point);
          apb_presetn  = 1'b0;
          assert_time  = $realtime;
          assert_cycle = core_cycle;
        end
      join
      wait (apb_presetn == 1'b0);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      wait_until_time(assert_time + RESET_NS);
      apb_presetn = 1'b1;

      // Access in the first APB cycle after the reset
      @(posedge apb_pclk);
      #1;
      apb_free_time = $realtime;
      apb_transfer(1'b1, ADDR_GAIN_CODE, late_value, data, late_error);
      wait_core_ready();

      // The reset empties the queue, which then holds only records written since.
      // Satellite 0 writes one record per integration.
      apb_read(ADDR_QUEUE_LEVEL, level_after);
      if (level_after > 32'((core_cycle - assert_cycle) / INTEGRATION + 1))
        fail($sformatf("QUEUE_LEVEL %0d %0d cycles after APB reset point %0d, %0d before it: the reset left records",
                       level_after, core_cycle - assert_cycle, point, level_before));
      if (level_before > level_after)
        queue_emptied++;

      // The core keeps its registers, and no write is invented or repeated
      if (late_error)
        first_error[1]++;
      else
        first_ok[1]++;
      apb_read(ADDR_GAIN_E1, data);
      if (data == new_value)
        write_landed++;
      if (data != old_value && data != new_value)
        fail($sformatf("GAIN_E1 after APB reset point %0d is 0x%08h, neither 0x%08h nor 0x%08h", point, data, old_value, new_value));
      apb_expect(ADDR_GAIN_E5, 32'h0000_0707, $sformatf("GAIN_E5 after APB reset point %0d", point));
      apb_expect(ADDR_CTRL, CTRL_TEST_INT, $sformatf("CTRL after APB reset point %0d", point));
      apb_expect(ADDR_SAT_ENABLE, 32'h0001, $sformatf("SAT_ENABLE after APB reset point %0d", point));
      apb_expect(ADDR_GAIN_CODE, late_error ? 32'h0 : late_value,
                 $sformatf("GAIN_CODE after a first-cycle write with PSLVERR %0d, APB reset point %0d", late_error, point));
      apb_write(ADDR_GAIN_E1, after_value);
      apb_flush();
      wait_cycles(40);
      apb_expect(ADDR_GAIN_E1, after_value, $sformatf("GAIN_E1 40 cycles after APB reset point %0d", point));
      apb_write(ADDR_GAIN_CODE, 32'h0);
    end

    $display("APB resets emptied the measurement queue of older records at %0d of 30 points", queue_emptied);
    if (queue_emptied == 0)
      fail("no APB reset of the sweep met records in the queue");

    // Records after the APB resets are whole and in order
    record_count = 0;
    serve_queue_until(core_cycle + 3 * INTEGRATION);
    for (int index = 1; index < int'(record_count); index++)
      if (record_log[index][63:60] != 4'd0 || record_log[index][59:44] != record_log[index - 1][59:44] + 16'd1)
        fail($sformatf("record %0d after the APB resets: satellite %0d count %0d after count %0d",
                       index, record_log[index][63:60], record_log[index][59:44], record_log[index - 1][59:44]));
    if (record_count < 2)
      fail("fewer than two records after the APB resets");

    // ---------------------------------------------------------------------
    // E1 and E5 resets alone, at every phase of the sample transfer
    // ---------------------------------------------------------------------
    for (int point = 0; point < 12; point++) begin
      int     band;
      longint assert_edge;
      longint release_edge;
      longint first_slot;
      longint expected_end;
      int     step;
      int     first_word;
      band = point < 6 ? E1 : E5A;
      step = band == E1 ? 3 : 2;
      wait_cycle(next_boundary(band, core_cycle + 20) + 20);
      assert_edge = align6(core_cycle) + point % 6;
      wait_cycle(assert_edge);
      #1;
      if (band == E1)
        e1_rst_n = 1'b0;
      else
        e5_rst_n = 1'b0;
      origin_known[band]  = 1'b0;
      origin_learn[band]  = 1'b0;
      if (band == E5A) begin
        origin_known[E5B] = 1'b0;
        origin_learn[E5B] = 1'b0;
      end
      first_word = int'(word_count);
      #(RESET_NS);
      wait_cycles(1);
      #1;
      release_edge = core_cycle;
      if (band == E1)
        e1_rst_n = 1'b1;
      else
        e5_rst_n = 1'b1;

      // Access in the first APB cycle after the reset
      apb_expect(ADDR_SAT_ENABLE, 32'h0001, "SAT_ENABLE after a sample reset");

      // Two-flop synchronizer: the port first captures at the third sample edge
      first_slot   = ((release_edge / step) + 3) * step;
      expected_end = first_slot + end_offset(band);
      band_origin[band] = first_slot;
      if (band == E5A)
        band_origin[E5B] = first_slot;
      serve_queue_until(expected_end + 40);
      for (int word = first_word; word < int'(word_count); word++) begin
        if (int'(word_tag_log[word][1:0]) != band)
          continue;
        if (word_cycle_log[word] > assert_edge + LATENCY + 1 && word_cycle_log[word] != expected_end + LATENCY)
          fail($sformatf("%s reset point %0d: word at edge %0d, expected the first at %0d",
                         band == E1 ? "E1" : "E5", point, word_cycle_log[word], expected_end + LATENCY));
      end
      origin_known[band] = 1'b1;
      if (band == E5A)
        origin_known[E5B] = 1'b1;
      if (last_end[band == E1 ? tag_of(0, 0, E1) : tag_of(1, 1, E5A)] != expected_end)
        fail($sformatf("%s reset point %0d: no word for the integration ending at edge %0d",
                       band == E1 ? "E1" : "E5", point, expected_end));
    end

    // ---------------------------------------------------------------------
    // Slot counts across E1 and E5 resets
    // ---------------------------------------------------------------------
    // Two channel-bands of satellite 15, which makes no jobs, count slots in
    // their carrier phase. Each reset comes two E1 or one E5 core cycles after
    // a sample edge, so that slot has crossed and no captured slot is in
    // doubt. The count of slots between two resets must equal the number of
    // samples that the port took, whichever way the port toggle stood.
    cb_write(3, 9, CARR_FREQ, 1);
    cb_write(3, 10, CARR_FREQ, 1);
    cb_write(3, 9, CB_CTRL, 1);
    cb_write(3, 10, CB_CTRL, 1);
    tag_allowed[tag_of(3, 3, E1)]  = 1'b1;
    tag_allowed[tag_of(3, 3, E5A)] = 1'b1;
    serve_queue_until(core_cycle + 2 * INTEGRATION);
    begin
      logic [31:0] count_before;
      logic [31:0] count_now;
      longint      release_edge;
      for (int point = 0; point < 8; point++) begin
        int     band;
        int     step;
        int     samples;
        longint last_sample;
        band    = point < 4 ? E1 : E5A;
        step    = band == E1 ? 3 : 2;
        samples = 40 + point;
        if (point % 4 == 0)
          last_sample = ((core_cycle + 10) / step) * step;
        else
          last_sample = ((release_edge / step) + 3) * step + (samples - 1) * step;
        wait_cycle(last_sample + step - 1);
        #1;
        if (band == E1)
          e1_rst_n = 1'b0;
        else
          e5_rst_n = 1'b0;
        origin_known[band] = 1'b0;
        origin_learn[band] = 1'b1;
        if (band == E5A) begin
          origin_known[E5B] = 1'b0;
          origin_learn[E5B] = 1'b1;
        end
        wait_cycles(30);
        apb_read(cb_address(3, 9 + band, CARR_PHASE), count_now);
        if (point % 4 != 0 && count_now - count_before != 32'(samples))
          fail($sformatf("%s reset after %0d samples: %0d slots reached the channel-band",
                         band == E1 ? "E1" : "E5", samples, count_now - count_before));
        count_before = count_now;
        wait_until_time($realtime + RESET_NS);
        wait_cycles(1);
        #1;
        release_edge = core_cycle;
        if (band == E1)
          e1_rst_n = 1'b1;
        else
          e5_rst_n = 1'b1;
      end
    end
    serve_queue_until(core_cycle + 2 * INTEGRATION);

    // ---------------------------------------------------------------------
    // All resets together, in mid-traffic
    // ---------------------------------------------------------------------
    for (int point = 0; point < 4; point++) begin
      logic [31:0] late_value;
      bit          late_error;
      late_value = 32'h0000_0C00 | 32'(point);
      apb_write(ADDR_FIX, random32());
      wait_cycles(random_range(10, 150));
      #(0.7 * point);
      quiet = 1'b1;
      assert_all_resets();
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      origin_known = 3'b000;
      origin_learn = 3'b000;
      #(RESET_NS);
      core_rst_n  = 1'b1;
      e1_rst_n    = 1'b1;
      e5_rst_n    = 1'b1;
      apb_presetn = 1'b1;
      @(posedge apb_pclk);
      #1;
      apb_free_time = $realtime;
      apb_transfer(1'b1, ADDR_GAIN_CODE, late_value, data, late_error);
      wait_core_ready();
      apb_expect(ADDR_GAIN_CODE, late_error ? 32'h0 : late_value, "GAIN_CODE after a first-cycle write, all resets");
      if (late_error)
        first_error[2]++;
      else
        first_ok[2]++;
      apb_expect(ADDR_FIX, 32'h0, "FIX after all resets");
      apb_expect(ADDR_SAT_ENABLE, 32'h0, "SAT_ENABLE after all resets");
      apb_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after all resets");
      apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO after all resets");
      wait_cycles(100);
      quiet = 1'b0;
      origin_learn = 3'b111;
      reconfigure_traffic();
      serve_queue_until(core_cycle + 2 * INTEGRATION + 40);
      if (!origin_known[E1] || !origin_known[E5A])
        fail($sformatf("no prompt words after all resets, point %0d", point));
    end
    $display("first access after a core reset: %0d completed, %0d with PSLVERR", first_ok[0], first_error[0]);
    $display("first access after an APB reset: %0d completed, %0d with PSLVERR", first_ok[1], first_error[1]);
    $display("first access after all resets: %0d completed, %0d with PSLVERR", first_ok[2], first_error[2]);
    $display("write swept by the APB reset took effect at %0d of 30 points", write_landed);
  endtask

  // =========================================================================
  // Run: apb
  // =========================================================================
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
  } field_t;

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] hold;
    field_t      globals [8];
    logic [31:0] cb_masks [12];
    logic [31:0] patterns [4][12][12];
    longint      base;
    int          produced;
    bit          busy_seen;
    bit          error;
    watchdog_cycle = 100000;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    globals[0] = '{ADDR_CTRL,       32'h0000_0003};
    globals[1] = '{ADDR_SAT_ENABLE, 32'h0000_FFFF};
    globals[2] = '{ADDR_GAIN_E1,    32'h001F_1F1F};
    globals[3] = '{ADDR_GAIN_E5,    32'h0000_1F1F};
    globals[4] = '{ADDR_GAIN_CODE,  32'h0000_1F1F};
    globals[5] = '{ADDR_LOCK,       32'h00FF_FFFF};
    globals[6] = '{ADDR_FIX,        32'hFFFF_FF1F};
    globals[7] = '{ADDR_SAT_BUSY,   32'h0000_0000};
    for (int index = 0; index < 8; index++)
      apb_expect(globals[index].address, 32'h0, "reset value");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    apb_expect(ADDR_QUEUE_DROPS, 32'h0, "QUEUE_DROPS reset value");
    apb_expect(ADDR_DUMP_OVERRUNS, 32'h0, "DUMP_OVERRUNS reset value");
    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS reset value");
    apb_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL reset value");
    apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO of the empty queue after reset");

    cb_masks = '{32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF,
                 32'hFFFF_FFFF, 32'h0000_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h0000_FFFF, 32'h0000_007F};
    for (int tile = 0; tile < 4; tile++)
      for (int index = 0; index < 12; index += 11)
        for (int register = 0; register <= CB_STATUS; register++)
          apb_expect(cb_address(tile, index, register), 32'h0,
                     $sformatf("tile %0d channel-band %0d register %0d reset value", tile, index, register));

    // Writable fields, undefined bits read as 0
    for (int index = 0; index < 7; index++) begin
      apb_write(globals[index].address, 32'hFFFF_FFFF);
      apb_expect(globals[index].address, globals[index].mask, "all-ones write");
      apb_write(globals[index].address, 32'h5A5A_A5A5);
      apb_expect(globals[index].address, 32'h5A5A_A5A5 & globals[index].mask, "pattern write");
      apb_write(globals[index].address, 32'h0);
    end
    apb_transfer(1'b1, ADDR_ID, 32'h0, data, error);
    apb_transfer(1'b1, ADDR_SAT_BUSY, 32'hFFFF, data, error);
    apb_transfer(1'b1, ADDR_QUEUE_DROPS, 32'hFFFF, data, error);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_SAT_BUSY, 32'h0, "SAT_BUSY after a write");
    apb_expect(ADDR_QUEUE_DROPS, 32'h0, "QUEUE_DROPS after a write");

    // Channel-band registers: every register of all 48 holds its own value,
    // a random one and then its inverse
    for (int tile = 0; tile < 4; tile++)
      for (int index = 0; index < 12; index++)
        for (int register = CARR_FREQ; register < CB_STATUS; register++)
          patterns[tile][index][register] = random32();
    for (int pass = 0; pass < 2; pass++) begin
      for (int tile = 0; tile < 4; tile++)
        for (int index = 0; index < 12; index++)
          for (int register = CARR_FREQ; register < CB_STATUS; register++)
            cb_write(tile, index, register, pass == 0 ? patterns[tile][index][register] : ~patterns[tile][index][register]);
      for (int tile = 0; tile < 4; tile++)
        for (int index = 0; index < 12; index++)
          for (int register = CARR_FREQ; register < CB_STATUS; register++) begin
            logic [31:0] mask;
            mask = cb_masks[register];

            // LFSR registers exist on E5 channel-bands and COUNT on E1 ones
            if ((register == LFSR_STATE || register == LFSR_START) && index % 3 == E1)
              mask = 32'h0;
            if (register == COUNT && index % 3 != E1)
              mask = 32'h0;
            apb_expect(cb_address(tile, index, register),
                       (pass == 0 ? patterns[tile][index][register] : ~patterns[tile][index][register]) & mask,
                       $sformatf("tile %0d channel-band %0d register %0d", tile, index, register));
          end
    end
    for (int tile = 0; tile < 4; tile++)
      for (int index = 0; index < 12; index++)
        for (int register = CARR_FREQ; register < CB_STATUS; register++)
          cb_write(tile, index, register, 32'h0);

    // State registers ignore writes while ENABLE is 1
    cb_write(2, 6, CB_CTRL, 1);
    cb_write(2, 6, CARR_PHASE, 32'h1234_5678);
    cb_write(2, 6, CODE_CHIP, 32'h0000_0123);
    cb_write(2, 6, COUNT, 32'h0000_0077);
    apb_expect(cb_address(2, 6, CARR_PHASE), 32'h0, "CARR_PHASE written while enabled");
    apb_expect(cb_address(2, 6, CODE_CHIP), 32'h0, "CODE_CHIP written while enabled");
    apb_expect(cb_address(2, 6, COUNT), 32'h0, "COUNT written while enabled");
    cb_write(2, 6, CB_CTRL, 0);
    cb_write(2, 6, CARR_PHASE, 32'h1234_5678);
    apb_expect(cb_address(2, 6, CARR_PHASE), 32'h1234_5678, "CARR_PHASE written while disabled");
    cb_write(2, 6, CARR_PHASE, 32'h0);

    // Broadcast writes reach all four tiles
    apb_write(broadcast_address(7, CARR_OFFSET), 32'hC0DE_0007);
    for (int tile = 0; tile < 4; tile++)
      apb_expect(cb_address(tile, 7, CARR_OFFSET), 32'hC0DE_0007, $sformatf("tile %0d after a broadcast write", tile));
    apb_write(broadcast_address(7, CARR_OFFSET), 32'h0);

    // Code memory and loop state windows
    for (int tile = 0; tile < 4; tile++) begin
      apb_write(code_address(tile, 37 + tile, 0), 32'hA000_0000 + 32'(tile));
      apb_write(code_address(tile, 37 + tile, 1), 32'hB000_0000 + 32'(tile));
      apb_write(code_address(tile, 511, 1), 32'hD000_0000 + 32'(tile));
    end
    for (int bank = 0; bank < 4; bank++) begin
      state_write(bank, 17 * bank + 3, {32'h7700_0000 + 32'(bank), 32'h6600_0000 + 32'(bank)});
      state_write(bank, 255, {32'h5500_0000 + 32'(bank), 32'h4400_0000 + 32'(bank)});
    end
    for (int tile = 0; tile < 4; tile++) begin
      apb_expect(code_address(tile, 37 + tile, 0), 32'hA000_0000 + 32'(tile), "code memory low half");
      apb_expect(code_address(tile, 37 + tile, 1), 32'hB000_0000 + 32'(tile), "code memory high half");
      apb_expect(code_address(tile, 511, 1), 32'hD000_0000 + 32'(tile), "code memory last row");
    end
    for (int bank = 0; bank < 4; bank++) begin
      apb_expect(state_address(bank, 17 * bank + 3, 0), 32'h6600_0000 + 32'(bank), "loop state low half");
      apb_expect(state_address(bank, 17 * bank + 3, 1), 32'h7700_0000 + 32'(bank), "loop state high half");
      apb_expect(state_address(bank, 255, 0), 32'h4400_0000 + 32'(bank), "loop state last row");
    end

    // Write then read of one register, back to back
    for (int value = 1; value < 4; value++) begin
      apb_write(ADDR_LOCK, 32'(value) * 32'h0011_1111);
      apb_expect(ADDR_LOCK, 32'(value) * 32'h0011_1111, "LOCK read right after its write");
    end
    apb_write(ADDR_LOCK, 32'h0);

    // Addresses outside the map, and broadcast reads
    begin
      logic [15:0] unmapped [10];
      unmapped = '{16'h0034, 16'h004C, 16'h00FC, 16'h0104, 16'h1FFC, 16'hE004, 16'hFFFC,
                   16'h5304, 16'h53C4, 16'hB3C4};
      apb_write(ADDR_CTRL, 32'h0);
      for (int index = 0; index < 10; index++) begin
        apb_expect_error(1'b1, unmapped[index], "write outside the map");
        apb_expect_error(1'b0, unmapped[index], "read outside the map");
      end
      apb_expect(ADDR_CTRL, 32'h0, "CTRL after writes outside the map");
      apb_expect(cb_address(0, 0, CB_CTRL), 32'h0, "CB_CTRL after writes outside the map");
      apb_expect_error(1'b0, broadcast_address(0, CARR_FREQ), "broadcast read");
      apb_expect_error(1'b0, 16'hC000, "broadcast code memory read");
    end

    // Queue: fill it to 512 records and overflow it
    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
    for (int index = 0; index < 12; index += 3)
      apb_write(broadcast_address(index, CB_CTRL), 1);
    apb_flush();
    base = align6(core_cycle + 30);
    start_streams(base, base, 2);

    wait_cycle(base + E1_END_OFFSET + 4 * INTEGRATION);
    // SAT_BUSY shows jobs after an integration end
    busy_seen = 1'b0;
    while (core_cycle < base + E1_END_OFFSET + 4 * INTEGRATION + 150) begin
      apb_read(ADDR_SAT_BUSY, data);
      if (data != 0)
        busy_seen = 1'b1;
      if (data[31:16] != 0)
        fail($sformatf("SAT_BUSY 0x%08h has bits above satellite 15", data));
    end
    if (!busy_seen)
      fail("SAT_BUSY never showed a job in flight after an integration end");
    wait_cycle(base + E1_END_OFFSET + 5 * INTEGRATION + 5);
    apb_expect(ADDR_QUEUE_LEVEL, 32'd80, "QUEUE_LEVEL after five integrations");

    // Stop the dumps after 34 integrations and let the last jobs finish
    wait_cycle(base + E1_END_OFFSET + 33 * INTEGRATION + 20);
    for (int index = 0; index < 12; index += 3)
      apb_write(broadcast_address(index, CB_CTRL), 0);
    apb_flush();
    if (core_cycle > base + E1_END_OFFSET + 34 * INTEGRATION - 30)
      fail("the stop came too late");
    wait_cycle(base + E1_END_OFFSET + 33 * INTEGRATION + 7);
    data = 32'hFFFF;
    while (data != 0 && core_cycle < base + E1_END_OFFSET + 35 * INTEGRATION)
      apb_read(ADDR_SAT_BUSY, data);
    $display("last jobs done %0d cycles after their integration end", core_cycle - (base + E1_END_OFFSET + 33 * INTEGRATION));
    if (data != 0)
      fail($sformatf("SAT_BUSY still 0x%04h two integrations after the last dumps", data));
    produced = 0;
    for (int word = 0; word < int'(word_count); word++)
      if (word_tag_log[word][1:0] == 2'd0 && word_end(word) <= base + E1_END_OFFSET + 33 * INTEGRATION)
        produced++;
    if (produced != 16 * 34)
      fail($sformatf("%0d E1 prompt words in 34 integrations, expected %0d", produced, 16 * 34));
    apb_expect(ADDR_QUEUE_LEVEL, 32'd512, "QUEUE_LEVEL of the full queue");
    apb_expect(ADDR_QUEUE_DROPS, 32'(produced - 512), "QUEUE_DROPS");
    apb_read(ADDR_STATUS, data);
    if (data != 32'h2)
      fail($sformatf("STATUS 0x%08h with dropped records, expected 0x2", data));

    // W1C: a 0 keeps the bit, a 1 clears it
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to the drop bit");
    apb_expect(ADDR_QUEUE_DROPS, 32'(produced - 512), "QUEUE_DROPS after clearing STATUS");

    // The oldest 512 records are kept, in order
    record_count = 0;
    for (int index = 0; index < 512; index++) begin
      bit got;
      logic [63:0] record;
      queue_read(got, record);
      if (!got) begin
        fail($sformatf("queue empty after %0d of 512 records", index));
        break;
      end
      if (index == 99)
        apb_expect(ADDR_QUEUE_LEVEL, 32'd412, "QUEUE_LEVEL after 100 reads");
    end
    for (int satellite = 0; satellite < 16; satellite++)
      for (int count = 0; count < 32; count++)
        expect_record(satellite, count, 3'b001, "full queue");
    hold = last_queue_hi;
    apb_expect_error(1'b0, ADDR_QUEUE_LO, "QUEUE_LO of the drained queue");
    apb_expect(ADDR_QUEUE_HI, hold, "QUEUE_HI after an empty QUEUE_LO read");
    apb_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL of the drained queue");
  endtask

  // =========================================================================
  // One CARR_FREQ write against a loop update
  // =========================================================================
  // Outcome 0: the update followed the write; 1: the write followed the
  // update; 2: both met at one edge and the whole update was dropped.
  task automatic collision_point(input int tile, input int index, input logic [31:0] update_carrier,
                                 input logic [31:0] update_code, input int point, input int delay,
                                 output int outcome);
    longint      end_cycle;
    logic [31:0] written;
    logic [31:0] marker;
    logic [31:0] carrier;
    logic [31:0] code;
    longint      access;
    written = 32'h7000_0000 + 32'(point);
    marker  = 32'h0333_0000 + 32'(point);

    // The marker goes in after the update of the boundary before the target
    // one, since an update lands well within 120 cycles of its end
    end_cycle = next_boundary(E1, core_cycle + 1);
    serve_queue_until(end_cycle + 120);
    cb_write(tile, index, CODE_FREQ, marker);
    end_cycle = end_cycle + INTEGRATION;
    serve_queue_until(end_cycle + delay);
    cb_write(tile, index, CARR_FREQ, written);
    access = apb_access_cycle - end_cycle;
    serve_queue_until(end_cycle + 120);
    apb_read(cb_address(tile, index, CARR_FREQ), carrier);
    apb_read(cb_address(tile, index, CODE_FREQ), code);
    if (carrier == update_carrier && code == update_code)
      outcome = 0;
    else if (carrier == written && code == update_code)
      outcome = 1;
    else if (carrier == written && code == marker)
      outcome = 2;
    else begin
      outcome = 0;
      fail($sformatf("CARR_FREQ 0x%08h and CODE_FREQ 0x%08h after a write at end+%0d: no allowed outcome", carrier, code, delay));
    end
    $display("CARR_FREQ write at end+%0d (access phase at end+%0d): outcome %0d", delay, access, outcome);
  endtask

  // Coarse steps find where the write passes the update, then single cycles
  // around that point, each three times as the APB phase drifts
  task automatic collision_sweep(input int tile, input int index, input logic [31:0] update_carrier,
                                 input logic [31:0] update_code);
    int flip;
    int collisions;
    int outcome;
    flip       = -1;
    collisions = 0;
    for (int point = 0; point < 12; point++) begin
      collision_point(tile, index, update_carrier, update_code, point, 12 * point, outcome);
      if (outcome != 0 && flip < 0)
        flip = 12 * point;
      if (outcome == 0 && flip >= 0)
        fail($sformatf("CARR_FREQ write at end+%0d came before the update, one at end+%0d after it", 12 * point, flip));
    end
    if (flip < 0) begin
      fail("no CARR_FREQ write in the sweep came after the update");
      return;
    end
    for (int point = 0; point < 30; point++) begin
      collision_point(tile, index, update_carrier, update_code, 100 + point, flip - 8 + point / 3, outcome);
      if (outcome == 2)
        collisions++;
    end
    $display("CARR_FREQ write and loop update met at one edge in %0d of 30 fine points", collisions);
    if (collisions == 0)
      fail("the fine sweep never met the update at its edge, or the update was not dropped as a whole");

    // The next update overwrites both words again
    serve_queue_until(next_boundary(E1, core_cycle + 1) + 120);
    apb_expect(cb_address(tile, index, CARR_FREQ), update_carrier, "CARR_FREQ after the following update");
    apb_expect(cb_address(tile, index, CODE_FREQ), update_code, "CODE_FREQ after the following update");
  endtask

  // =========================================================================
  // Run: conflicts
  // =========================================================================
  task automatic run_conflicts();
    longint      base;
    logic [31:0] data;
    logic [31:0] code_rows [16][2];
    watchdog_cycle = 60000;

    apb_write(ADDR_CTRL, CTRL_TEST_INT);
    apb_write(ADDR_GAIN_E1, GAIN_E1_OFF);
    apb_write(ADDR_GAIN_E5, GAIN_E5_OFF);
    apb_write(ADDR_GAIN_CODE, GAIN_CODE_OFF);

    // ---------------------------------------------------------------------
    // Code memory writes while the E1 fetches run
    // ---------------------------------------------------------------------
    // E1 of slot 0 in tiles 0 and 1 is set up identically, so their prompt
    // words must match while tile 0's code memory takes writes.
    for (int row = 0; row < 16; row++) begin
      code_rows[row][0] = random32();
      code_rows[row][1] = random32();
      apb_write(16'hC000 + 16'((row % 8 + 64 * (row / 8)) * 8), code_rows[row][0]);
      apb_write(16'hC004 + 16'((row % 8 + 64 * (row / 8)) * 8), code_rows[row][1]);
    end
    apb_write(broadcast_address(0, CARR_FREQ), 32'h0123_4567);
    apb_write(broadcast_address(0, CODE_FREQ), 32'h4000_0000);
    cb_write(0, 0, CB_CTRL, 1);
    cb_write(1, 0, CB_CTRL, 1);

    // E5a and E5b of tile 2 slot 1, E5a of tile 3 slot 2
    cb_write(2, 4, CODE_FREQ, 32'h2AAA_AAAB);
    cb_write(2, 5, CODE_FREQ, 32'h2AAA_AAAB);
    cb_write(3, 7, CODE_FREQ, 32'h2AAA_AAAB);
    cb_write(2, 4, LFSR_START, 32'h1FFF_3FFF);
    cb_write(2, 4, LFSR_STATE, 32'h1FFF_3FFF);
    cb_write(2, 4, CB_CTRL, 1);
    cb_write(2, 5, CB_CTRL, 1);
    cb_write(3, 7, CB_CTRL, 1);
    apb_flush();

    clear_tag_rule();
    tag_allowed[tag_of(0, 0, E1)]  = 1'b1;
    tag_allowed[tag_of(1, 0, E1)]  = 1'b1;
    tag_allowed[tag_of(2, 1, E5A)] = 1'b1;
    tag_allowed[tag_of(2, 1, E5B)] = 1'b1;
    tag_allowed[tag_of(3, 2, E5A)] = 1'b1;
    tag_rule = 1'b1;

    // E5 ends 96 cycles after E1 ends, so the two groups never meet
    base = align6(core_cycle + 30);
    start_streams(base, base + 96, 2);
    for (int integration = 0; integration < 10; integration++) begin
      longint end_cycle;
      end_cycle = base + E1_END_OFFSET + integration * INTEGRATION;
      wait_cycle(end_cycle + 40);
      if (integration >= 1 && integration < 9)
        for (int row = 0; row < 8; row++) begin
          apb_write(code_address(0, 384 + 8 * integration + row, 0), random32());
          apb_write(code_address(0, 384 + 8 * integration + row, 1), random32());
        end
      apb_expect(code_address(0, 1, 0), code_rows[1][0], "code memory read while fetching");
    end
    wait_cycle(base + E1_END_OFFSET + 10 * INTEGRATION + 100);

    for (int integration = 0; integration < 10; integration++) begin
      longint e1_end;
      longint e5_end;
      int     e1_words [2];
      int     e1_found;
      int     e5_found;
      int     e5_waits [3];
      longint tile2_cycle;
      e1_end   = base + E1_END_OFFSET + integration * INTEGRATION;
      e5_end   = base + 96 + E5_END_OFFSET + integration * INTEGRATION;
      e1_found = 0;
      e5_found = 0;
      tile2_cycle = -10;
      for (int word = 0; word < int'(word_count); word++) begin
        if (word_end(word) == e1_end && word_tag_log[word][1:0] == 2'd0) begin
          if (e1_found < 2)
            e1_words[e1_found] = word;
          e1_found++;
        end
        if (word_end(word) == e5_end && word_tag_log[word][1:0] != 2'd0) begin
          if (e5_found < 3)
            e5_waits[e5_found] = int'(word_data_log[word][7:0]);
          e5_found++;
          if (word_tag_log[word][5:4] == 2'd2) begin
            if (word_cycle_log[word] - tile2_cycle < 2)
              fail($sformatf("integration %0d: tile 2 sent two words one cycle apart", integration));
            tile2_cycle = word_cycle_log[word];
          end
        end
      end

      // Two tiles tie: waits 0 and 1, and identical prompts
      if (e1_found != 2)
        fail($sformatf("integration %0d: %0d E1 words, expected 2", integration, e1_found));
      else begin
        if (word_data_log[e1_words[0]][7:0] + word_data_log[e1_words[1]][7:0] != 8'd1)
          fail($sformatf("integration %0d: E1 waits %0d and %0d, expected 0 and 1", integration,
                         word_data_log[e1_words[0]][7:0], word_data_log[e1_words[1]][7:0]));
        if (word_data_log[e1_words[0]][63:8] != word_data_log[e1_words[1]][63:8])
          fail($sformatf("integration %0d: tile 0 and tile 1 E1 prompts differ (0x%014h, 0x%014h) while code memory was written",
                         integration, word_data_log[e1_words[0]][63:8], word_data_log[e1_words[1]][63:8]));
      end

      // Three E5 words, two of them from one tile
      if (e5_found != 3)
        fail($sformatf("integration %0d: %0d E5 words, expected 3", integration, e5_found));
      else if (!((e5_waits[0] + e5_waits[1] + e5_waits[2] == 3 || e5_waits[0] + e5_waits[1] + e5_waits[2] == 4)
                 && (e5_waits[0] == 0 || e5_waits[1] == 0 || e5_waits[2] == 0)))
        fail($sformatf("integration %0d: E5 waits %0d %0d %0d, expected 0 1 2 or 0 1 3", integration,
                       e5_waits[0], e5_waits[1], e5_waits[2]));
    end
    for (int row = 0; row < 16; row++) begin
      apb_expect(code_address(0, row % 8 + 64 * (row / 8), 0), code_rows[row][0], "code memory after the fetches");
      apb_expect(code_address(1, row % 8 + 64 * (row / 8), 1), code_rows[row][1], "code memory after the fetches");
    end

    // Stop this group
    cb_write(1, 0, CB_CTRL, 0);
    cb_write(2, 4, CB_CTRL, 0);
    cb_write(2, 5, CB_CTRL, 0);
    cb_write(3, 7, CB_CTRL, 0);
    apb_flush();
    tag_allowed[tag_of(1, 0, E1)]  = 1'b0;
    tag_allowed[tag_of(2, 1, E5A)] = 1'b0;
    tag_allowed[tag_of(2, 1, E5B)] = 1'b0;
    tag_allowed[tag_of(3, 2, E5A)] = 1'b0;

    // ---------------------------------------------------------------------
    // Satellite disabled while its job is in flight
    // ---------------------------------------------------------------------
    // The target's jobs come at one fixed age in every integration, so the
    // later the disable lands, the more of the job is written: nothing, the
    // record (age 33), then the E1 update (age 42).
    begin
      localparam int POINTS = 14;
      int          target;
      int          in_flight;
      int          target_count [POINTS];
      bit          target_busy [POINTS];
      bit          target_updated [POINTS];
      bit          target_stored [POINTS];
      int          outcome [POINTS];
      logic [63:0] row;
      target = 6;
      tag_rule = 1'b0;
      for (int satellite = 0; satellite < 16; satellite++)
        load_satellite_state(satellite, 32'h0100_0000 + 32'(satellite), 32'h0666_6666, 32'h2AAA_AAAB);
      for (int index = 0; index < 12; index += 3)
        apb_write(broadcast_address(index, CB_CTRL), 1);
      apb_write(ADDR_SAT_ENABLE, 32'hFFFF & ~(32'h1 << target));
      apb_flush();
      record_count = 0;
      in_flight    = 0;
      serve_queue_until(next_boundary(E1, core_cycle + 1) + 150);
      for (int point = 0; point < POINTS; point++) begin
        longint      end_cycle;
        logic [31:0] busy;
        int          polls;

        // Settings written after the previous jobs were requested
        end_cycle = next_boundary(E1, core_cycle + 1);
        state_write(0, 16 * target, {32'h0, 32'h0100_0000 + 32'(target)});
        cb_write(target / 4, 3 * (target % 4), CARR_FREQ, 32'h7777_0000 + 32'(point));
        apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
        if (core_cycle > end_cycle - 4)
          fail("settings of the disable sweep written too late");

        // Disable at a swept time after the end
        serve_queue_until(end_cycle + 6 + 16 * point);
        apb_write(ADDR_SAT_ENABLE, 32'hFFFF & ~(32'h1 << target));
        apb_read(ADDR_SAT_BUSY, busy);
        target_busy[point] = busy[target];
        if (target_busy[point])
          in_flight++;
        polls = 0;
        while (busy[target] && polls < 40) begin
          apb_read(ADDR_SAT_BUSY, busy);
          polls++;
        end
        if (busy[target])
          fail($sformatf("disable point %0d: the target stays busy", point));

        // What the old job wrote
        state_read(0, 16 * target, row);
        apb_read(cb_address(target / 4, 3 * (target % 4), CARR_FREQ), data);
        target_stored[point]  = row[56];
        target_updated[point] = (data == 32'h0100_0000 + 32'(target));

        // New settings once busy is clear stay as written
        state_write(0, 16 * target, {32'h0, 32'h0200_0000 + 32'(point)});
        cb_write(target / 4, 3 * (target % 4), CARR_FREQ, 32'h5555_0000 + 32'(point));
        wait_cycles(60);
        state_read(0, 16 * target, row);
        if (row != {32'h0, 32'h0200_0000 + 32'(point)})
          fail($sformatf("disable point %0d: new carrier state overwritten with 0x%016h", point, row));
        apb_expect(cb_address(target / 4, 3 * (target % 4), CARR_FREQ), 32'h5555_0000 + 32'(point),
                   $sformatf("disable point %0d: new CARR_FREQ", point));

        // Count of the target's integration from its prompt word
        target_count[point] = -1;
        for (int word = 0; word < int'(word_count); word++)
          if (word_tag_log[word] == 6'(tag_of(target / 4, target % 4, E1)) && word_end(word) == end_cycle)
            target_count[point] = int'(word_data_log[word][23:8]);
        if (target_count[point] < 0)
          fail($sformatf("disable point %0d: no prompt word of the target for the end at %0d", point, end_cycle));
        serve_queue_until(next_boundary(E1, core_cycle + 1) + 150);
      end
      apb_write(ADDR_SAT_ENABLE, 32'h0);
      apb_flush();
      drain_queue();

      // Outcomes grow with the disable time and never skip the record
      for (int point = 0; point < POINTS; point++) begin
        bit recorded;
        recorded = count_records(target, target_count[point]) != 0;
        outcome[point] = target_updated[point] ? 2 : recorded ? 1 : 0;
        if (target_updated[point] && !recorded)
          fail($sformatf("disable point %0d: the E1 update was written without the record", point));
        if (point > 0 && outcome[point] < outcome[point - 1])
          fail($sformatf("disable point %0d at end+%0d wrote less of the job than point %0d",
                         point, 6 + 16 * point, point - 1));
        $display("disable at end+%0d: busy %0d, record %0d, update %0d, state %0d", 6 + 16 * point,
                 target_busy[point], recorded, target_updated[point], target_stored[point]);
      end
      $display("disable sweep: the job was in flight at %0d of %0d points", in_flight, POINTS);
      if (in_flight == 0)
        fail("the disable sweep never met a job in flight");
      if (outcome[0] != 0 || outcome[POINTS - 1] != 2)
        fail("the disable sweep did not span from no write to the whole job");
    end
  endtask

  // =========================================================================
  // E5 code registers and record order
  // =========================================================================
  // Stage k of a register is bit k - 1; each register shifts towards bit 13
  function automatic logic [31:0] lfsr_advance(input logic [31:0] start, input int band, input int chips);
    logic [13:0] r1;
    logic [13:0] r2;
    logic [13:0] taps1;
    logic [13:0] taps2;
    r1    = start[13:0];
    r2    = start[29:16];
    taps1 = band == E5A ? 14'b10_0000_1010_0001 : 14'b11_0100_0000_1000;
    taps2 = band == E5A ? 14'b10_1000_1101_1000 : 14'b10_0011_0011_0001;
    for (int chip = 0; chip < chips; chip++) begin
      r1 = {r1[12:0], ^(r1 & taps1)};
      r2 = {r2[12:0], ^(r2 & taps2)};
    end
    return {2'b00, r2, 2'b00, r1};
  endfunction

  // First chip after chip 0 that equals its successor and differs from chip 0
  function automatic int flat_chip(input logic [31:0] start, input int band);
    for (int chip = 1; chip < 100; chip++) begin
      logic [31:0] state;
      state = lfsr_advance(start, band, chip);
      if ((state[13] ^ state[29]) == (state[12] ^ state[28]) && (state[13] ^ state[29]) != (start[13] ^ start[29]))
        return chip;
    end
    return 0;
  endfunction

  // Records of one integration count come in round-robin order of satellites
  task automatic check_record_order(input string what);
    for (int index = 1; index < int'(record_count); index++)
      if (record_log[index][59:44] == record_log[index - 1][59:44]
          && record_log[index][63:60] != record_log[index - 1][63:60] + 4'd1)
        fail($sformatf("%s: record of satellite %0d follows satellite %0d within count %0d", what,
                       record_log[index][63:60], record_log[index - 1][63:60], record_log[index][59:44]));
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================
  // Sixteen identical satellites: every channel-band of a band must deliver
  // the same prompt words and end in the same oscillator state. The loop
  // terms are off and the state is chosen so that every update writes the
  // configured words again, because updates reach the satellites 9 cycles
  // apart and would otherwise shift their phases.
  task automatic run_workload();
    longint      base;
    longint      last_end_cycle;
    int          integrations;
    longint      e1_cycles;
    longint      e1_samples;
    longint      e5_cycles;
    longint      e5_samples;
    logic [31:0] drops;
    logic [31:0] code_words [2][4];
    logic [63:0] secondary_rows [6];
    logic [31:0] lfsr_start [3];
    logic [31:0] carrier [3];
    logic [31:0] code [3];
    integrations   = 10;
    watchdog_cycle = 40000;

    apb_write(ADDR_CTRL, CTRL_TEST_INT | CTRL_FIX_EN);
    apb_write(ADDR_GAIN_E1, GAIN_E1_OFF);
    apb_write(ADDR_GAIN_E5, GAIN_E5_OFF);
    apb_write(ADDR_GAIN_CODE, GAIN_CODE_OFF);
    apb_write(ADDR_LOCK, 32'h0001_FFFF);
    apb_write(ADDR_FIX, 32'h0800_0404);
    carrier[E1]  = 32'h0B00_0000;
    carrier[E5A] = 32'h0700_0000;
    carrier[E5B] = 32'hF600_0000;
    code[E1]     = 32'h0664_6666;
    code[E5A]    = 32'h2AA8_AAAB;
    code[E5B]    = 32'h2AA8_AAAB;

    // Code words around the E1 code wrap, the same in every slot
    for (int code = 0; code < 2; code++)
      for (int word = 0; word < 4; word++)
        code_words[code][word] = random32();
    for (int slot = 0; slot < 4; slot++)
      for (int code = 0; code < 2; code++) begin
        apb_write(16'hC000 + 16'((slot * 128 + code * 64 + 63) * 8), code_words[code][0]);
        apb_write(16'hC004 + 16'((slot * 128 + code * 64 + 63) * 8), code_words[code][1]);
        apb_write(16'hC000 + 16'((slot * 128 + code * 64) * 8), code_words[code][2]);
        apb_write(16'hC004 + 16'((slot * 128 + code * 64) * 8), code_words[code][3]);
      end

    // Oscillators a few chips before their code and secondary wraps
    lfsr_start[E5A] = 32'h1A5B_3FFF;
    lfsr_start[E5B] = 32'h2C3D_1234;
    for (int index = 0; index < 12; index++) begin
      int band;
      band = index % 3;
      apb_write(broadcast_address(index, CARR_FREQ), carrier[band]);
      apb_write(broadcast_address(index, CARR_OFFSET), 32'h0010_0000 * 32'(band + 1));
      apb_write(broadcast_address(index, CARR_PHASE), 32'h3000_0000);
      apb_write(broadcast_address(index, CARR_CYCLES), 32'h0000_0410);
      apb_write(broadcast_address(index, CODE_FREQ), code[band]);
      apb_write(broadcast_address(index, CODE_CHIP), band == E1 ? 32'd4080 : 32'd10200);
      apb_write(broadcast_address(index, SEC_INDEX), band == E1 ? 32'd24 : 32'd99);
      if (band == E1)
        apb_write(broadcast_address(index, COUNT), 32'h0000_0100);
      else begin
        apb_write(broadcast_address(index, LFSR_START), lfsr_start[band]);
        apb_write(broadcast_address(index, LFSR_STATE), lfsr_advance(lfsr_start[band], band, 10200));
      end
    end

    // The same loop state for every satellite
    for (int row = 0; row < 6; row++)
      secondary_rows[row] = {random32(), random32()};
    for (int satellite = 0; satellite < 16; satellite++) begin
      int row;
      row = 16 * satellite;
      state_write(0, row + 0, {32'h0, carrier[E1]});
      state_write(0, row + 1, {32'h0, carrier[E5A] - aid_product(carrier[E1], 8352294)});
      state_write(0, row + 2, {32'h0, carrier[E5B] - aid_product(carrier[E1], 8570180)});
      state_write(1, row + 0, {32'h0, code[E1] - aid_product(carrier[E1], 10894)});
      state_write(1, row + 1, {32'h0, code[E5A] - aid_product(carrier[E1], 72629)});
      state_write(1, row + 2, {32'h0, code[E5B] - aid_product(carrier[E1], 72629)});
      for (int secondary = 0; secondary < 6; secondary++)
        if (secondary != 1)
          state_write(2, row + secondary, secondary_rows[secondary]);
      state_write(3, row + 0, 64'h0);
      state_write(3, row + 1, 64'h0);
      state_write(3, row + 2, 64'h0);
    end
    for (int index = 0; index < 12; index++)
      apb_write(broadcast_address(index, CB_CTRL), 1);
    apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
    apb_flush();

    clear_tag_rule();
    for (int tag = 0; tag < 64; tag++)
      tag_allowed[tag] = tag[1:0] != 2'd3;
    tag_rule = 1'b1;
    base = align6(core_cycle + 30);
    start_streams(base, base, 1);
    last_end_cycle = base + E5_END_OFFSET + (integrations - 1) * INTEGRATION;
    serve_queue_until(last_end_cycle + 80);

    // Every channel-band delivers every integration, 192 cycles apart
    e1_cycles  = 0;
    e1_samples = 0;
    e5_cycles  = 0;
    e5_samples = 0;
    for (int tag = 0; tag < 64; tag++) begin
      longint first_end;
      longint previous_end;
      int     first_count;
      int     previous_count;
      int     words;
      if (tag[1:0] == 2'd3)
        continue;
      words = 0;
      for (int word = 0; word < int'(word_count); word++) begin
        if (word_tag_log[word] != 6'(tag) || word_end(word) > last_end_cycle)
          continue;
        if (words == 0) begin
          first_end   = word_end(word);
          first_count = int'(word_data_log[word][23:8]);
        end else begin
          if (word_end(word) != previous_end + INTEGRATION)
            fail($sformatf("tag 0x%02h: integrations end %0d cycles apart", tag, word_end(word) - previous_end));
          if (int'(word_data_log[word][23:8]) != previous_count + 1)
            fail($sformatf("tag 0x%02h: count %0d follows %0d", tag, word_data_log[word][23:8], previous_count));
        end
        previous_end   = word_end(word);
        previous_count = int'(word_data_log[word][23:8]);
        words++;
      end
      if (words != integrations) begin
        fail($sformatf("tag 0x%02h: %0d words in %0d integrations", tag, words, integrations));
        continue;
      end
      if (tag[1:0] == 2'd0) begin
        e1_cycles  += previous_end - first_end;
        e1_samples += 64 * (previous_count - first_count);
      end else begin
        e5_cycles  += previous_end - first_end;
        e5_samples += 96 * (previous_count - first_count);
      end
    end
    if (e1_samples == 0 || e5_samples == 0) begin
      fail("no samples measured");
      return;
    end
    $display("FIGURE e1_cycles_per_sample %0.3f", real'(e1_cycles) / real'(e1_samples));
    $display("FIGURE e5_cycles_per_sample %0.3f", real'(e5_cycles) / real'(e5_samples));
    if (e1_cycles > 3 * e1_samples)
      fail($sformatf("E1 takes %0.3f cycles per sample, limit 3", real'(e1_cycles) / real'(e1_samples)));
    if (e5_cycles > 2 * e5_samples)
      fail($sformatf("E5 takes %0.3f cycles per sample, limit 2", real'(e5_cycles) / real'(e5_samples)));

    // Identical satellites give identical prompt words
    for (int word = 0; word < int'(word_count); word++) begin
      logic [5:0] reference_tag;
      reference_tag = {4'b0000, word_tag_log[word][1:0]};
      if (word_tag_log[word] == reference_tag)
        continue;
      for (int other = 0; other < int'(word_count); other++)
        if (word_tag_log[other] == reference_tag && word_end(other) == word_end(word)) begin
          if (word_data_log[other][63:8] != word_data_log[word][63:8])
            fail($sformatf("tag 0x%02h prompt 0x%014h differs from satellite 0's 0x%014h at the end at %0d",
                           word_tag_log[word], word_data_log[word][63:8], word_data_log[other][63:8], word_end(word)));
          break;
        end
    end

    // Freeze every oscillator at one slot and compare their states
    #1;
    e1_rst_n = 1'b0;
    e5_rst_n = 1'b0;
    for (int band = 0; band < 3; band++) begin
      int registers [5];
      int register_count;
      registers      = '{CARR_PHASE, CARR_CYCLES, CODE_CHIP, SEC_INDEX, LFSR_STATE};
      register_count = band == E1 ? 4 : 5;
      for (int register = 0; register < register_count; register++) begin
        logic [31:0] reference;
        for (int satellite = 0; satellite < 16; satellite++) begin
          logic [31:0] value;
          apb_read(cb_address(satellite / 4, 3 * (satellite % 4) + band, registers[register]), value);
          if (satellite == 0)
            reference = value;
          else if (value != reference)
            fail($sformatf("satellite %0d band %0d register %0d is 0x%08h, satellite 0 has 0x%08h",
                           satellite, band, registers[register], value, reference));
        end
        if (registers[register] == SEC_INDEX && reference != 0)
          fail($sformatf("band %0d secondary index %0d after one code wrap, expected 0", band, reference));
        if (registers[register] == CODE_CHIP && reference > 200)
          fail($sformatf("band %0d chip index %0d, expected a wrap from %0d", band, reference, band == E1 ? 4080 : 10200));
      end
    end

    // Carrier rows and lane averages, the same for every satellite
    for (int bank = 0; bank < 4; bank += 3)
      for (int row = 0; row < 3; row++)
        for (int half = bank == 0 ? 1 : 0; half < 2; half++) begin
          logic [31:0] reference;
          for (int satellite = 0; satellite < 16; satellite++) begin
            logic [31:0] value;
            apb_read(state_address(bank, 16 * satellite + row, half), value);
            if (satellite == 0)
              reference = value;
            else if (value != reference)
              fail($sformatf("satellite %0d bank %0d row %0d half %0d is 0x%08h, satellite 0 has 0x%08h",
                             satellite, bank, row, half, value, reference));
          end
        end

    // Records at the stated rate without drops, the same for every satellite
    drain_queue();
    for (int satellite = 0; satellite < 16; satellite++)
      for (int count = 256; count < 256 + integrations; count++)
        expect_record(satellite, count, 3'b111, "workload");
    check_record_order("workload");
    for (int index = 0; index < int'(record_count); index++)
      for (int other = 0; other < index; other++)
        if (record_log[other][59:44] == record_log[index][59:44] && record_log[other][59:0] != record_log[index][59:0]) begin
          fail($sformatf("record of satellite %0d count %0d is 0x%015h, satellite %0d has 0x%015h",
                         record_log[index][63:60], record_log[index][59:44], record_log[index][59:0],
                         record_log[other][63:60], record_log[other][59:0]));
          break;
        end
    apb_read(ADDR_QUEUE_DROPS, drops);
    $display("workload: %0d records, QUEUE_DROPS %0d", record_count, drops);
    if (drops != 0)
      fail($sformatf("QUEUE_DROPS %0d at 16 records per integration", drops));
    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS");
    apb_expect(ADDR_DUMP_OVERRUNS, 32'h0, "DUMP_OVERRUNS");
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    error_count    = 0;
    watchdog_cycle = 0;
    functional_clocks = 1'b1;
    apb_on_scan    = 1'b0;
    random_state   = 32'h2545_F491;
    apb_free_time  = -1.0;
    apb_aborted    = 1'b0;
    apb_posted     = 0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 16'h0;
    apb_pwdata     = 32'h0;
    stream_mode    = 0;
    stream_signal  = 0;
    e1_phase       = 0;
    e5a_phase      = 0;
    e5b_phase      = 0;
    e1_valid       = 1'b0;
    e1_data        = 8'h00;
    e5a_valid      = 1'b0;
    e5a_data       = 8'h00;
    e5b_valid      = 1'b0;
    e5b_data       = 8'h00;
    word_count     = 0;
    record_count   = 0;
    origin_known   = 3'b000;
    origin_learn   = 3'b000;
    wait_zero_rule = 1'b0;
    tag_rule       = 1'b0;
    quiet          = 1'b0;
    prompt_rule    = 1'b0;
    case_prompt_length = 0;
    last_queue_hi  = 32'h0;
    for (int band = 0; band < 3; band++)
      band_origin[band] = 0;
    clear_tag_rule();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    power_on_reset();
    case (test_name)
      "latency":   run_latency();
      "burst":     run_burst();
      "e5_first":  run_e5_first();
      "fixing":    run_case("fixing", 1'b0, 1'b1);
      "datapath":  run_case("datapath", 1'b1, 1'b0);
      "fullscale": run_case("fullscale", 1'b1, 1'b0);
      "resets":    run_resets();
      "apb":       run_apb();
      "conflicts": run_conflicts();
      "workload":  run_workload();
      "loops":     run_loops();
      "shift":     run_shift();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
