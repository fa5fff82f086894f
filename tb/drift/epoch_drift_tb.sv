`timescale 1ns / 1ps
// ===========================================================================
// epoch_drift_tb.sv: 1 ms integrations with Doppler across many epochs
// ===========================================================================
module epoch_drift_tb;

  // =========================================================================
  // Registers and limits
  // =========================================================================
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_SAT_ENABLE    = 16'h0008;
  localparam logic [15:0] ADDR_SAT_BUSY      = 16'h000C;
  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_QUEUE_DROPS   = 16'h0014;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_JOB_OVERRUNS  = 16'h001C;
  localparam logic [15:0] ADDR_QUEUE_LO      = 16'h0040;
  localparam logic [15:0] ADDR_QUEUE_HI      = 16'h0044;
  localparam logic [31:0] ID_VALUE           = 32'h4252_4E54;
  localparam logic [47:0] CASE_MARKER        = 48'hFFFF_0000_0000;

  localparam int  E1             = 0;
  localparam int  LATENCY        = 11;
  localparam int  EPOCH_SLOTS    = 61380;
  localparam int  APB_WAIT_LIMIT = 400;
  localparam int  RESET_NS       = 200;
  localparam int  POLL_CYCLES    = 1000;
  localparam int  WORD_SLACK     = 300;
  localparam int  RECORD_SLACK   = 1000;
  localparam real POWER_BAR      = 0.5;

  localparam int CASE_SLOTS   = 1 << 23;
  localparam int CASE_WRITES  = 1 << 14;
  localparam int CASE_DUMPS   = 1 << 13;
  localparam int CASE_RECORDS = 1 << 11;
  localparam int CASE_READS   = 1 << 10;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run bookkeeping
  // =========================================================================
  int     error_count;
  longint core_cycle;
  longint watchdog_cycle;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL epoch_drift: %s (core cycle %0d)", message, core_cycle);
  endtask

  // Power verdicts are printed even after the first 40 failures, since the
  // bad case is judged by them
  task automatic fail_power(input string message);
    error_count++;
    $display("BENCH FAIL epoch_drift: %s", message);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL epoch_drift: %0d failed checks", error_count);
    $finish;
  endtask

  function automatic longint align6(input longint cycle);
    return ((cycle + 5) / 6) * 6;
  endfunction

  function automatic logic [15:0] state_address(input int bank, input int row, input int half);
    return 16'h2000 + 16'(bank * 16'h0800) + 16'(row * 8) + 16'(half * 4);
  endfunction

  function automatic int signed_field(input logic [19:0] value);
    return int'($signed(value));
  endfunction

  function automatic int distance(input longint a, input longint b);
    return int'(a > b ? a - b : b - a);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // The sample clocks are derived from the core half-period count, so their
  // rising edges coincide with core edges 0 mod 2 and 0 mod 3.
  initial begin
    realtime period;
    core_clk   = 1'b0;
    e1_clk     = 1'b0;
    e5_clk     = 1'b0;
    core_cycle = -1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.145;
    #5.0;
    for (longint half = 0; ; half++) begin
      if (half % 2 == 0)
        core_cycle = half / 2;
      core_clk = (half % 2 == 0);
      e5_clk   = (half % 4 < 2);
      e1_clk   = (half % 6 < 3);
      #(5.0 + (half + 1) * period / 2.0 - $realtime);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = ~scan_clk;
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

  // =========================================================================
  // APB master
  // =========================================================================
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%04h got no PREADY in %0d cycles", address, waits));
        finish_run();
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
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

  // =========================================================================
  // Case files
  // =========================================================================
  string       case_folder;
  logic [47:0] case_writes   [CASE_WRITES];
  logic [11:0] case_e1       [CASE_SLOTS];
  logic [11:0] case_e5a      [CASE_SLOTS];
  logic [11:0] case_e5b      [CASE_SLOTS];
  logic [31:0] case_params   [1];
  logic [95:0] case_dumps    [CASE_DUMPS];
  logic [95:0] case_records  [CASE_RECORDS];
  logic [47:0] case_readback [CASE_READS];
  logic [75:0] case_expect   [16];
  int          write_length;
  int          e1_length;
  int          e5a_length;
  int          e5b_length;
  int          dump_length;
  int          record_length;
  int          readback_length;

  function automatic int slot_length(input logic [11:0] slots [CASE_SLOTS]);
    for (int index = 0; index < CASE_SLOTS; index++)
      if (slots[index][11])
        return index;
    return CASE_SLOTS;
  endfunction

  task automatic load_case();
    for (int index = 0; index < CASE_SLOTS; index++) begin
      case_e1[index]  = 12'hFFF;
      case_e5a[index] = 12'hFFF;
      case_e5b[index] = 12'hFFF;
    end
    for (int index = 0; index < CASE_WRITES; index++)
      case_writes[index] = '1;
    for (int index = 0; index < CASE_DUMPS; index++)
      case_dumps[index] = '1;
    for (int index = 0; index < CASE_RECORDS; index++)
      case_records[index] = '1;
    for (int index = 0; index < CASE_READS; index++)
      case_readback[index] = '1;
    for (int index = 0; index < 16; index++)
      case_expect[index] = '1;
    case_params[0] = 32'h0;

    $readmemh({case_folder, "apb.hex"}, case_writes);
    $readmemh({case_folder, "e1.hex"}, case_e1);
    $readmemh({case_folder, "e5a.hex"}, case_e5a);
    $readmemh({case_folder, "e5b.hex"}, case_e5b);
    $readmemh({case_folder, "params.hex"}, case_params);
    $readmemh({case_folder, "dumps.hex"}, case_dumps);
    $readmemh({case_folder, "records.hex"}, case_records);
    $readmemh({case_folder, "readback.hex"}, case_readback);
    $readmemh({case_folder, "expect.hex"}, case_expect);

    write_length    = CASE_WRITES;
    dump_length     = CASE_DUMPS;
    record_length   = CASE_RECORDS;
    readback_length = CASE_READS;
    for (int index = CASE_WRITES - 1; index >= 0; index--)
      if (case_writes[index] === '1)
        write_length = index;
    for (int index = CASE_DUMPS - 1; index >= 0; index--)
      if (case_dumps[index] === '1)
        dump_length = index;
    for (int index = CASE_RECORDS - 1; index >= 0; index--)
      if (case_records[index] === '1)
        record_length = index;
    for (int index = CASE_READS - 1; index >= 0; index--)
      if (case_readback[index] === '1)
        readback_length = index;
    e1_length  = slot_length(case_e1);
    e5a_length = slot_length(case_e5a);
    e5b_length = slot_length(case_e5b);

    if (write_length == 0 || write_length == CASE_WRITES)
      fail("apb.hex is missing, empty or too long");
    if (e1_length == 0 || e5a_length == 0 || e5b_length == 0)
      fail("a sample file is missing or empty");
    if (e1_length == CASE_SLOTS || e5a_length == CASE_SLOTS || e5b_length == CASE_SLOTS)
      fail($sformatf("a sample file is longer than %0d slots", CASE_SLOTS));
    if (case_params[0] == 0)
      fail("params.hex is missing or 0");
    if (dump_length == 0 || dump_length == CASE_DUMPS)
      fail("dumps.hex is missing, empty or too long");
    if (record_length == 0 || record_length == CASE_RECORDS)
      fail("records.hex is missing, empty or too long");
    if (readback_length == 0 || readback_length == CASE_READS)
      fail("readback.hex is missing, empty or too long");
    if (case_expect[0] === '1)
      fail("expect.hex is missing or empty");
    $display("case %s: %0d writes, %0d E1, %0d E5a, %0d E5b slots, %0d prompt words, %0d records",
             case_folder, write_length, e1_length, e5a_length, e5b_length, dump_length, record_length);
  endtask

  // =========================================================================
  // Sample streams
  // =========================================================================
  bit     streaming;
  longint start_cycle;

  // Each slot is set up 1 ns after the edge before the one that captures it
  always @(posedge e1_clk) begin
    longint slot;
    #1;
    slot     = (core_cycle + 3 - start_cycle) / 3;
    e1_valid = 1'b0;
    e1_data  = 8'h00;
    if (streaming && core_cycle + 3 >= start_cycle && slot < e1_length) begin
      e1_valid = case_e1[slot][8];
      e1_data  = case_e1[slot][7:0];
    end
  end

  always @(posedge e5_clk) begin
    longint slot;
    #1;
    slot      = (core_cycle + 2 - start_cycle) / 2;
    e5a_valid = 1'b0;
    e5a_data  = 8'h00;
    e5b_valid = 1'b0;
    e5b_data  = 8'h00;
    if (streaming && core_cycle + 2 >= start_cycle) begin
      if (slot < e5a_length) begin
        e5a_valid = case_e5a[slot][8];
        e5a_data  = case_e5a[slot][7:0];
      end
      if (slot < e5b_length) begin
        e5b_valid = case_e5b[slot][8];
        e5b_data  = case_e5b[slot][7:0];
      end
    end
  end

  // =========================================================================
  // Prompt words
  // =========================================================================
  // The expected words are sorted by tag and then by their last slot
  int     tag_first [64];
  int     tag_end   [64];
  int     tag_next  [64];
  longint tag_last_end [64];
  int     words_matched;
  bit     monitor_on;

  // Power of the whole integrations without a secondary sign change, and
  // the integrations that follow one
  real    quiet_power [64];
  int     quiet_count [64];
  real    change_power [CASE_DUMPS];
  int     change_tag   [CASE_DUMPS];
  longint change_slot  [CASE_DUMPS];
  int     change_count;
  int     crossings;

  function automatic longint slot_edge(input int band, input longint slot);
    return start_cycle + (band == E1 ? 3 : 2) * slot;
  endfunction

  task automatic check_word(input logic [5:0] tag, input logic [63:0] data, input longint cycle);
    int     line;
    int     band;
    longint end_cycle;
    longint expected_end;
    longint slot;
    real    power;
    band      = int'(tag[1:0]);
    end_cycle = cycle - LATENCY - longint'(data[7:0]);
    line      = tag_next[tag];
    if (line >= tag_end[tag]) begin
      fail($sformatf("prompt word of tag 0x%02h beyond the %0d that the case expects",
                     tag, tag_end[tag] - tag_first[tag]));
      return;
    end
    tag_next[tag] = line + 1;
    slot         = longint'(case_dumps[line][31:4]);
    expected_end = slot_edge(band, slot);
    if (data[63:8] !== case_dumps[line][87:32])
      fail($sformatf("tag 0x%02h word %0d: expected I %0d Q %0d count %0d, got I %0d Q %0d count %0d",
                     tag, line - tag_first[tag],
                     signed_field(case_dumps[line][87:68]), signed_field(case_dumps[line][67:48]),
                     case_dumps[line][47:32], signed_field(data[63:44]), signed_field(data[43:24]), data[23:8]));
    else
      words_matched++;
    if (end_cycle != expected_end)
      fail($sformatf("tag 0x%02h word %0d ends at core edge %0d, expected %0d (slot %0d)",
                     tag, line - tag_first[tag], end_cycle, expected_end, slot));

    // Epoch moves across slot boundaries
    if (band != E1 && tag_last_end[tag] >= 0)
      crossings += distance((end_cycle - tag_last_end[tag]) / 2, EPOCH_SLOTS);
    tag_last_end[tag] = end_cycle;

    // The first integration is partial and stays out of the power figures
    power = real'(signed_field(data[63:44])) ** 2 + real'(signed_field(data[43:24])) ** 2;
    if (!case_dumps[line][1] && case_dumps[line][0]) begin
      change_power[change_count] = power;
      change_tag[change_count]   = int'(tag);
      change_slot[change_count]  = (end_cycle - start_cycle) / (band == E1 ? 3 : 2);
      change_count++;
    end else if (!case_dumps[line][1]) begin
      quiet_power[tag] += power;
      quiet_count[tag]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (monitor_on && dump_valid === 1'b1)
      check_word(dump_tag, dump_data, core_cycle);
  end

  task automatic index_dumps();
    for (int tag = 0; tag < 64; tag++) begin
      tag_first[tag]    = 0;
      tag_end[tag]      = 0;
      tag_next[tag]     = 0;
      tag_last_end[tag] = -1;
      quiet_power[tag]  = 0.0;
      quiet_count[tag]  = 0;
    end
    for (int line = dump_length - 1; line >= 0; line--) begin
      int tag;
      tag = int'(case_dumps[line][93:88]);
      if (tag_end[tag] == 0)
        tag_end[tag] = line + 1;
      tag_first[tag] = line;
    end
    for (int tag = 0; tag < 64; tag++)
      tag_next[tag] = tag_first[tag];
  endtask

  function automatic int first_e5_tag();
    for (int tag = 0; tag < 64; tag++)
      if (tag[1:0] != 2'(E1) && tag_end[tag] > tag_first[tag])
        return tag;
    return -1;
  endfunction

  // Whole E5 integrations of the channel-band with the fewest before the stop
  function automatic int whole_epochs(input longint stop);
    int fewest;
    fewest = -1;
    for (int tag = 0; tag < 64; tag++)
      if (tag[1:0] != 2'(E1) && tag_end[tag] > tag_first[tag]) begin
        int whole;
        whole = 0;
        for (int line = tag_first[tag]; line < tag_end[tag]; line++)
          if (!case_dumps[line][1] && slot_edge(int'(tag[1:0]), longint'(case_dumps[line][31:4])) < stop)
            whole++;
        if (fewest < 0 || whole < fewest)
          fewest = whole;
      end
    return fewest;
  endfunction

  // =========================================================================
  // Measurement records
  // =========================================================================
  int record_next [16];
  int record_end  [16];
  int records_matched;
  int last_integer [16];
  int first_integer [16];

  task automatic check_record(input logic [63:0] record);
    int satellite;
    int line;
    satellite = int'(record[63:60]);
    line      = record_next[satellite];
    while (line < record_length && case_records[line][95:92] != 4'(satellite))
      line++;
    if (line >= record_length) begin
      fail($sformatf("record 0x%016h of satellite %0d, which the case does not expect", record, satellite));
      return;
    end
    record_next[satellite] = line + 1;
    if (record !== case_records[line][95:32])
      fail($sformatf("satellite %0d record of count %0d: expected 0x%016h, got 0x%016h",
                     satellite, record[59:44], case_records[line][95:32], record));
    else
      records_matched++;
    if (record[33:32] == 2'd3) begin
      if (first_integer[satellite] == 32'h7FFF_FFFF)
        first_integer[satellite] = int'($signed(record[23:0]));
      last_integer[satellite] = int'($signed(record[23:0]));
    end
  endtask

  task automatic poll_queue();
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
    if (error) begin
      repeat (POLL_CYCLES) @(posedge core_clk);
      return;
    end
    apb_transfer(1'b0, ADDR_QUEUE_HI, 32'h0, high, error);
    if (error)
      fail("QUEUE_HI read ended with PSLVERR");
    check_record({high, low});
  endtask

  // =========================================================================
  // Final checks
  // =========================================================================
  task automatic check_arrivals(input longint stop);
    for (int tag = 0; tag < 64; tag++)
      for (int line = tag_next[tag]; line < tag_end[tag]; line++)
        if (slot_edge(int'(tag[1:0]), longint'(case_dumps[line][31:4])) + LATENCY + WORD_SLACK < stop) begin
          fail($sformatf("tag 0x%02h: expected word %0d never arrived", tag, line - tag_first[tag]));
          break;
        end
    for (int line = 0; line < record_length; line++) begin
      int satellite;
      satellite = int'(case_records[line][95:92]);
      if (line >= record_next[satellite] && slot_edge(E1, longint'(case_records[line][31:0])) + RECORD_SLACK < stop) begin
        fail($sformatf("satellite %0d: expected record line %0d never arrived", satellite, line));
        break;
      end
    end
  endtask

  task automatic check_power();
    real lowest;
    real total;
    int  lowest_index;
    int  low_count;
    int  judged;
    int  e5_changes;
    lowest       = 1.0e9;
    total        = 0.0;
    lowest_index = -1;
    low_count    = 0;
    judged       = 0;
    e5_changes   = 0;
    for (int index = 0; index < change_count; index++) begin
      real ratio;
      int  tag;
      tag = change_tag[index];
      if (quiet_count[tag] == 0) begin
        fail($sformatf("tag 0x%02h has no whole integration without a sign change", tag));
        continue;
      end
      ratio = change_power[index] / (quiet_power[tag] / real'(quiet_count[tag]));
      total += ratio;
      judged++;
      if (tag[1:0] != 2'(E1))
        e5_changes++;
      if (ratio < lowest) begin
        lowest       = ratio;
        lowest_index = index;
      end
      if (ratio < POWER_BAR) begin
        low_count++;
        if (low_count <= 5)
          fail_power($sformatf("prompt power of tag 0x%02h ending at slot %0d after a secondary sign change is %.3f of its mean, bar %.2f",
                               tag, change_slot[index], ratio, POWER_BAR));
      end
    end
    if (judged == 0)
      fail("no integration after a secondary sign change could be judged");
    else begin
      if (low_count > 5)
        fail_power($sformatf("prompt power below the bar after %0d sign changes in all", low_count));
      $display("FIGURE epoch_drift_sign_changes %0d", e5_changes);
      $display("FIGURE epoch_drift_power_min %.3f", lowest);
      $display("FIGURE epoch_drift_power_mean %.3f", total / real'(judged));
      $display("lowest power ratio %.3f on tag 0x%02h at slot %0d, over %0d integrations after a sign change",
               lowest, change_tag[lowest_index], change_slot[lowest_index], change_count);
    end
  endtask

  // Fixed integers from the ambiguity rows, against the known ones
  task automatic check_integers();
    int held;
    held = 0;
    for (int line = 0; line < 16 && case_expect[line] !== '1; line++) begin
      logic [63:0] row;
      int          satellite;
      int          found [3];
      int          known [3];
      bit          fixed;
      satellite = int'(case_expect[line][75:72]);
      known[0]  = int'($signed(case_expect[line][71:48]));
      known[1]  = int'($signed(case_expect[line][47:24]));
      known[2]  = int'($signed(case_expect[line][23:0]));
      fixed    = 1'b1;
      for (int step = 0; step < 3; step++) begin
        apb_read(state_address(3, 16 * satellite + step, 0), row[31:0]);
        apb_read(state_address(3, 16 * satellite + step, 1), row[63:32]);
        found[step] = int'($signed(row[39:16]));
        if (!row[48] || row[15:0] != 16'h0)
          fixed = 1'b0;
      end
      $display("satellite %0d: integers %0d %0d %0d before, %0d %0d %0d after, fixed %0b, N_E1 in records %0d to %0d",
               satellite, known[0], known[1], known[2], found[0], found[1], found[2], fixed,
               first_integer[satellite], last_integer[satellite]);
      for (int step = 0; step < 3; step++)
        if (found[step] != known[step])
          fixed = 1'b0;
      if (fixed && first_integer[satellite] == known[2] && last_integer[satellite] == known[2])
        held++;
      else
        fail($sformatf("satellite %0d did not keep its fixed integers", satellite));
    end
    $display("FIGURE epoch_drift_fixed_satellites %0d", held);
  endtask

  task automatic check_readback();
    logic [31:0] data;
    int differ;
    differ = 0;
    for (int line = 0; line < readback_length; line++) begin
      apb_read(case_readback[line][47:32], data);
      if (data !== case_readback[line][31:0]) begin
        differ++;
        if (differ <= 10)
          fail($sformatf("state at 0x%04h: expected 0x%08h, got 0x%08h",
                         case_readback[line][47:32], case_readback[line][31:0], data));
      end
    end
    $display("%0d state words read back, %0d differ", readback_length, differ);
  endtask

  // =========================================================================
  // Run
  // =========================================================================
  initial begin
    int     line;
    int     epochs;
    longint stop;
    logic [31:0] busy;

    error_count    = 0;
    watchdog_cycle = 0;
    streaming      = 1'b0;
    monitor_on     = 1'b0;
    start_cycle    = 0;
    change_count   = 0;
    crossings      = 0;
    words_matched  = 0;
    records_matched = 0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 16'h0;
    apb_pwdata     = 32'h0;
    e1_valid       = 1'b0;
    e1_data        = 8'h00;
    e5a_valid      = 1'b0;
    e5a_data       = 8'h00;
    e5b_valid      = 1'b0;
    e5b_data       = 8'h00;
    for (int satellite = 0; satellite < 16; satellite++) begin
      record_next[satellite]   = 0;
      first_integer[satellite] = 32'h7FFF_FFFF;
      last_integer[satellite]  = 32'h7FFF_FFFF;
    end
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "build/epoch_drift/epoch_drift/";
    if (!$value$plusargs("epochs=%d", epochs))
      epochs = 0;

    load_case();
    if (error_count != 0)
      finish_run();
    index_dumps();

    // Resets, held for longer than their minimum
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    #1;
    core_rst_n  = 1'b0;
    e1_rst_n    = 1'b0;
    e5_rst_n    = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS + 50);
    @(posedge core_clk);
    #1;
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    repeat (30) @(posedge core_clk);
    monitor_on = 1'b1;

    // Configuration, then the streams at an edge where all three clocks rise
    line = 0;
    while (line < write_length && case_writes[line] != CASE_MARKER) begin
      apb_write(case_writes[line][47:32], case_writes[line][31:0]);
      line++;
    end
    if (line == write_length)
      fail("apb.hex has no stream marker");
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    start_cycle = align6(core_cycle + 30);
    streaming   = 1'b1;
    wait_cycle(start_cycle);

    // A shortened run stops half an epoch after its last whole integration
    stop = start_cycle + longint'(case_params[0]);
    if (epochs > 0) begin
      int tag;
      tag = first_e5_tag();
      if (tag < 0 || tag_end[tag] <= tag_first[tag] + epochs)
        fail($sformatf("the case has fewer than %0d whole E5 integrations", epochs));
      else
        stop = slot_edge(int'(tag[1:0]), longint'(case_dumps[tag_first[tag] + epochs][31:4])) + EPOCH_SLOTS;
    end
    watchdog_cycle = stop + 200000;
    $display("streams start at core edge %0d, run stops at %0d", start_cycle, stop);

    while (core_cycle < stop)
      poll_queue();

    // Jobs end before the next epoch, and no word may follow
    streaming = 1'b0;
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    do
      apb_read(ADDR_SAT_BUSY, busy);
    while (busy[15:0] != 16'h0);
    begin
      logic [31:0] low;
      logic [31:0] high;
      bit error;
      apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
      while (!error) begin
        apb_transfer(1'b0, ADDR_QUEUE_HI, 32'h0, high, error);
        check_record({high, low});
        apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
      end
    end

    check_arrivals(stop);
    apb_expect(ADDR_DUMP_OVERRUNS, 32'h0, "DUMP_OVERRUNS");
    apb_expect(ADDR_JOB_OVERRUNS, 32'h0, "JOB_OVERRUNS");
    apb_expect(ADDR_QUEUE_DROPS, 32'h0, "QUEUE_DROPS");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
    check_integers();
    if (stop == start_cycle + longint'(case_params[0]))
      check_readback();
    else
      $display("state rows not compared in a run shortened to %0d epochs", epochs);
    check_power();

    $display("%0d prompt words and %0d records matched the model", words_matched, records_matched);
    $display("FIGURE epoch_drift_epochs %0d", whole_epochs(stop));
    $display("FIGURE epoch_drift_crossings %0d", crossings);
    monitor_on = 1'b0;
    finish_run();
  end

endmodule
