`timescale 1ns / 1ps
// ===========================================================================
// e5_window_1ms_tb.sv: E5 dumps inside the 1 ms job window
// ===========================================================================
module e5_window_1ms_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_QUEUE_LEVEL   = 16'h0048;

  localparam int CODE_FREQ  = 5;
  localparam int CODE_PHASE = 6;
  localparam int CODE_CHIP  = 7;
  localparam int LFSR_STATE = 8;
  localparam int LFSR_START = 9;

  localparam longint      E1_EPOCH_CHIPS = 1023;
  localparam longint      E5_EPOCH_CHIPS = 10230;
  localparam logic [31:0] LFSR_FIRST     = 32'h1F5A_3FFF;

  // Nominal code words
  localparam int          SATELLITES     = 3;
  localparam logic [31:0] E1_NOMINAL     = 32'd107_374_182;
  localparam logic [31:0] E5_NOMINAL     = 32'd715_827_882;
  localparam int          NOMINAL_PERIOD = 122_760;
  localparam logic [15:0] NOMINAL_COUNT  = 16'd3000;
  localparam int          NOMINAL_JOBS   = 6;

  // Each satellite's first E1 end falls at the E1 slot index below, and the
  // E5 ends of a count follow the E1 end by the given E1 slots. The E1 ends
  // of the three satellites lie 213 slots apart, so their windows meet the
  // E1 slot count at different phases.
  localparam int E1_FIRST_END [SATELLITES] = '{40_919, 40_706, 40_493};
  localparam int E5_DELAY     [SATELLITES] = '{20_389, 20_412, 20_433};

  // Short integrations
  localparam logic [31:0] E1_SHORT     = 32'd429_496_730;
  localparam logic [31:0] E5_SHORT     = 32'hAAAA_AAAA;
  localparam int          SHORT_PERIOD = 30_690;
  localparam int          SHORT_LEAD   = 5;
  localparam int          SHORT_E1_END = 10_229;
  localparam int          SHORT_E5_END = (3 * SHORT_E1_END - SHORT_LEAD) / 2;
  localparam logic [15:0] SHORT_COUNT  = 16'd7000;
  localparam int          SHORT_JOBS   = 8;

  // Stopped E1 band
  localparam int          STOP_FIRST_END = 1_000;
  localparam int          STOP_E5_DELAY  = 12_000;
  localparam int          STOP_AFTER     = 300;
  localparam logic [15:0] STOP_COUNT     = 16'd9000;
  localparam logic [15:0] STOP_LAST      = STOP_COUNT + 16'd2;

  // The record of the last count is judged 1,000 core cycles after the stop
  // write. The job needs about 53 of them (the posted write up to 9, the
  // flag registers 2, the grid slot up to 9, the record 33) and QUEUE_LEVEL
  // follows through its crossing, while the next E5 dumps, which end the
  // wait when the stop does not, are 35,700 cycles away.
  localparam int          RECORD_BOUND   = 1_000;

  // =========================================================================
  // Code phases
  // =========================================================================
  // Start phase in 2^-32 chip that makes slot index `slot` the first slot
  // whose advance crosses the epoch, half an advance clear on either side.
  function automatic longint start_phase(input longint epoch_chips, input logic [31:0] word, input longint slot);
    return (epoch_chips << 32) - ((2 * slot + 1) * longint'(word)) / 2;
  endfunction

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

  // =========================================================================
  // Set-up
  // =========================================================================
  task automatic setup_globals();
    apb_write(ADDR_CTRL, CTRL_FIX_EN);
    apb_write(ADDR_GAIN_E1, 32'h001F_1F1F);
    apb_write(ADDR_GAIN_E5, 32'h0000_1F1F);
    apb_write(ADDR_GAIN_CODE, 32'h0000_1F1F);
  endtask

  // E1-B and E1-C rows of the first slots of tile 0
  task automatic load_code_memory(input int slots);
    for (int row = 0; row < slots * 128; row++)
      for (int half = 0; half < 2; half++)
        apb_write(16'h4000 + 16'(row * 8 + half * 4), {random_byte(), random_byte(), random_byte(), random_byte()});
  endtask

  // Zero loop state, the code words as B, and all three bands armed
  task automatic arm_satellite(input int satellite, input logic [15:0] count, input logic [31:0] e1_word,
                               input logic [31:0] e5_word, input longint e1_phase, input longint e5_phase);
    int row;
    int index;
    int chip;
    row = 16 * satellite;
    for (int band = E1; band <= E5B; band++) begin
      state_write(0, row + band, 64'h0);
      state_write(1, row + band, {32'h0, band == E1 ? e1_word : e5_word});
      state_write(3, row + band, 64'h0);
    end
    for (int offset = 0; offset < 6; offset++)
      state_write(2, row + offset, 64'h0);

    index = 3 * satellite;
    cb_write(0, index + E1, CODE_FREQ, e1_word);
    cb_write(0, index + E1, CODE_PHASE, e1_phase[31:0]);
    cb_write(0, index + E1, CODE_CHIP, 32'(e1_phase >>> 32));
    cb_write(0, index + E1, COUNT, 32'(count));
    chip = int'(e5_phase >>> 32);
    for (int band = E5A; band <= E5B; band++) begin
      cb_write(0, index + band, CODE_FREQ, e5_word);
      cb_write(0, index + band, CODE_PHASE, e5_phase[31:0]);
      cb_write(0, index + band, CODE_CHIP, 32'(chip));
      cb_write(0, index + band, LFSR_START, LFSR_FIRST);
      cb_write(0, index + band, LFSR_STATE, lfsr_advance(LFSR_FIRST, band, chip));
    end

    for (int band = E1; band <= E5B; band++)
      cb_write(0, index + band, CB_CTRL, 1);
  endtask

  // =========================================================================
  // Checks
  // =========================================================================
  // Core edge of the last sample of an integration, from its prompt word
  function automatic longint end_of(input int first_word, input int satellite, input int band, input logic [15:0] count);
    for (int index = first_word; index < int'(word_count); index++)
      if (word_tag[index] == 6'(4 * satellite + band) && word_count_field(index) == count)
        return word_end(index);
    return -1;
  endfunction

  // The E5 integrations of each count end at the set distance from the E1 end
  task automatic expect_offset(input string what, input int first_word, input int satellite,
                               input logic [15:0] first, input logic [15:0] last, input longint offset);
    for (logic [15:0] count = first; count <= last; count++) begin
      longint e1_end;
      e1_end = end_of(first_word, satellite, E1, count);
      if (e1_end < 0) begin
        fail($sformatf("%s: satellite %0d has no E1 prompt word of count %0d", what, satellite, count));
        continue;
      end
      for (int band = E5A; band <= E5B; band++) begin
        longint e5_end;
        e5_end = end_of(first_word, satellite, band, count);
        if (e5_end < 0)
          fail($sformatf("%s: satellite %0d has no band %0d prompt word of count %0d", what, satellite, band, count));
        else if (e5_end - e1_end != offset)
          fail($sformatf("%s: satellite %0d band %0d count %0d ends %0d cycles after E1, expected %0d",
                         what, satellite, band, count, e5_end - e1_end, offset));
      end
    end
  endtask

  task automatic expect_bands(input string what, input int satellite, input logic [15:0] count, input logic [2:0] bands);
    logic [63:0] record;
    int          total;
    total = records_of(satellite, count, record);
    if (total != 1)
      fail($sformatf("%s: satellite %0d has %0d records of count %0d, expected 1", what, satellite, total, count));
    else if (record[43:41] != bands)
      fail($sformatf("%s: satellite %0d record of count %0d has bands %03b, expected %03b",
                     what, satellite, count, record[43:41], bands));
  endtask

  task automatic expect_no_overrun(input string what);
    logic [31:0] overruns;
    logic [31:0] status;
    apb_read(ADDR_DUMP_OVERRUNS, overruns);
    apb_read(ADDR_STATUS, status);
    $display("%s: DUMP_OVERRUNS %0d, STATUS 0x%08h", what, overruns, status);
    if (overruns != 0)
      fail($sformatf("%s: DUMP_OVERRUNS %0d, expected 0", what, overruns));
    if (status[2])
      fail($sformatf("%s: STATUS dump overrun bit set", what));
  endtask

  // Core edges counted from a marked edge
  longint  mark_cycle;
  realtime mark_time;

  task automatic mark_core_edge();
    @(posedge core_clk);
    mark_cycle = core_cycle;
    mark_time  = $realtime;
  endtask

  function automatic longint edge_at_or_after(input realtime moment);
    return mark_cycle + longint'($ceil((moment - mark_time) / CORE_PERIOD - 0.001));
  endfunction

  function automatic longint edge_at_or_before(input realtime moment);
    return mark_cycle + longint'($floor((moment - mark_time) / CORE_PERIOD + 0.001));
  endfunction

  // Stops the E1 band of satellite 0 and reads QUEUE_LEVEL from the edge at
  // which the record of its last count is due. A late record is polled for
  // until the limit, so that the log shows when it came.
  task automatic stop_and_expect_record(input string what, input longint limit);
    logic [31:0] level;
    longint      stop_edge;
    longint      due_edge;
    longint      start_edge;

    mark_core_edge();
    apb_read(ADDR_QUEUE_LEVEL, level);
    if (level != 0)
      fail($sformatf("%s: QUEUE_LEVEL %0d before the stop, expected 0", what, level));

    // The transfer ends at the rising APB edge half a period after PREADY is seen
    cb_write(0, E1, CB_CTRL, 0);
    stop_edge = edge_at_or_after(apb_end_time + 10.0);
    due_edge  = stop_edge + RECORD_BOUND;
    wait_cycle(due_edge);

    apb_read(ADDR_QUEUE_LEVEL, level);
    start_edge = edge_at_or_before(apb_start_time);
    if (level == 0)
      fail($sformatf("%s: QUEUE_LEVEL 0 at a read from %0d cycles after the stop write, record due by %0d",
                     what, start_edge - stop_edge, RECORD_BOUND));
    while (level == 0 && core_cycle < limit) begin
      apb_read(ADDR_QUEUE_LEVEL, level);
      start_edge = edge_at_or_before(apb_start_time);
    end

    if (level == 0) begin
      fail($sformatf("%s: no record %0d cycles after the stop write", what, core_cycle - stop_edge));
    end else begin
      $display("%s: record shown at a read from %0d cycles after the stop write, due by %0d",
               what, start_edge - stop_edge, RECORD_BOUND);
      if (level != 1)
        fail($sformatf("%s: QUEUE_LEVEL %0d after the stop, expected 1", what, level));
    end
  endtask

  // The E5 dumps after the stop carry count 0 and keep their distance from
  // the last E1 end
  task automatic expect_stopped_counts(input string what, input int first_word, input logic [15:0] last);
    longint e1_end;
    e1_end = end_of(first_word, 0, E1, last);
    if (e1_end < 0) begin
      fail($sformatf("%s: no E1 prompt word of count %0d", what, last));
      return;
    end
    for (int band = E5A; band <= E5B; band++) begin
      longint e5_end;
      e5_end = end_of(first_word, 0, band, 16'd0);
      if (e5_end < 0)
        fail($sformatf("%s: no band %0d prompt word of count 0 after the stop", what, band));
      else if (e5_end - e1_end != 3 * STOP_E5_DELAY)
        fail($sformatf("%s: band %0d count 0 ends %0d cycles after the last E1 end, expected %0d",
                       what, band, e5_end - e1_end, 3 * STOP_E5_DELAY));
    end
  endtask

  task automatic show_records(input string what, input int satellite);
    string line;
    line = "";
    for (int index = 0; index < int'(record_count); index++)
      if (record_log[index][63:60] == 4'(satellite))
        line = {line, $sformatf(" %0d:%03b", record_log[index][59:44], record_log[index][43:41])};
    $display("%s: satellite %0d records%s", what, satellite, line);
  endtask

  initial begin
    longint base;
    longint last_e1_end;
    int     first_word;
    bench_start("e5_window_1ms", 1_200_000);

    // -----------------------------------------------------------------------
    // Nominal code words
    // -----------------------------------------------------------------------
    // Each E5 code starts inside its period, so its first integration ends
    // before the first E1 end with the count before it. The first job then
    // takes those dumps and discards them, and from the second job on every
    // E5 dump comes before the E1 integration is half done.
    setup_globals();
    load_code_memory(SATELLITES);
    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      int e5_first_end;
      e5_first_end = (3 * (E1_FIRST_END[satellite] + E5_DELAY[satellite]) - NOMINAL_PERIOD) / 2;
      arm_satellite(satellite, NOMINAL_COUNT, E1_NOMINAL, E5_NOMINAL,
                    start_phase(E1_EPOCH_CHIPS, E1_NOMINAL, E1_FIRST_END[satellite]),
                    start_phase(E5_EPOCH_CHIPS, E5_NOMINAL, e5_first_end));
    end
    apb_write(ADDR_SAT_ENABLE, 32'h7);
    apb_flush();
    base       = ((core_cycle + 40) / 6) * 6;
    first_word = word_count;
    start_e1(base);
    start_e5(base);
    wait_cycle(base + 3 * (E1_FIRST_END[0] + E5_DELAY[0]) + (NOMINAL_JOBS - 1) * NOMINAL_PERIOD + 300);
    drain_queue();

    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      expect_offset("nominal", first_word, satellite, NOMINAL_COUNT, NOMINAL_COUNT + 16'(NOMINAL_JOBS - 1),
                    3 * E5_DELAY[satellite]);
      expect_bands("nominal", satellite, NOMINAL_COUNT, 3'b001);
      for (int job = 1; job < NOMINAL_JOBS; job++)
        expect_bands("nominal", satellite, NOMINAL_COUNT + 16'(job), 3'b111);
      show_records("nominal", satellite);
    end
    expect_no_overrun("nominal");
    record_count = 0;

    // -----------------------------------------------------------------------
    // Short integrations
    // -----------------------------------------------------------------------
    // Integrations of 10,230 E1 slots, so a window that stays open past half
    // an integration meets the next count. The E5 codes wrap 5 cycles before
    // every E1 epoch, so each job finds its E5 dumps pending and the next
    // count's E5 dumps must wait for the next job.
    stop_streams();
    power_on_reset();
    watchdog_cycle = core_cycle + 300_000;
    setup_globals();
    arm_satellite(0, SHORT_COUNT, E1_SHORT, E5_SHORT,
                  start_phase(E1_EPOCH_CHIPS, E1_SHORT, SHORT_E1_END),
                  start_phase(E5_EPOCH_CHIPS, E5_SHORT, SHORT_E5_END));
    apb_write(ADDR_SAT_ENABLE, 32'h1);
    apb_flush();
    base       = ((core_cycle + 40) / 6) * 6;
    first_word = word_count;
    start_e1(base);
    start_e5(base);
    wait_cycle(base + 3 * SHORT_E1_END + (SHORT_JOBS - 1) * SHORT_PERIOD + 300);
    drain_queue();

    expect_offset("short", first_word, 0, SHORT_COUNT, SHORT_COUNT + 16'(SHORT_JOBS - 1), -SHORT_LEAD);
    for (int job = 0; job < SHORT_JOBS; job++)
      expect_bands("short", 0, SHORT_COUNT + 16'(job), 3'b111);
    show_records("short", 0);
    expect_no_overrun("short");

    // -----------------------------------------------------------------------
    // Stopped E1 band
    // -----------------------------------------------------------------------
    // The E5 ends follow the E1 ends by 12,000 E1 slots. The first job finds
    // no awaited E5 band and takes E1 alone, and its E5 dumps come late. The
    // second job waits for its E5 dumps. The E1 band is stopped 300 cycles
    // after the third E1 end, which closes that window at once, so the job
    // must not wait for the E5 dumps that follow with count 0.
    stop_streams();
    power_on_reset();
    watchdog_cycle = core_cycle + 400_000;
    record_count   = 0;
    setup_globals();
    arm_satellite(0, STOP_COUNT, E1_NOMINAL, E5_NOMINAL,
                  start_phase(E1_EPOCH_CHIPS, E1_NOMINAL, STOP_FIRST_END),
                  start_phase(E5_EPOCH_CHIPS, E5_NOMINAL, 3 * (STOP_FIRST_END + STOP_E5_DELAY) / 2));
    apb_write(ADDR_SAT_ENABLE, 32'h1);
    apb_flush();
    base        = ((core_cycle + 40) / 6) * 6;
    first_word  = word_count;
    last_e1_end = base + 3 * STOP_FIRST_END + 2 * NOMINAL_PERIOD;
    start_e1(base);
    start_e5(base);
    wait_cycle(last_e1_end - NOMINAL_PERIOD + 3 * STOP_E5_DELAY + 300);
    drain_queue();

    wait_cycle(last_e1_end + STOP_AFTER);
    if (end_of(first_word, 0, E1, STOP_LAST) < 0)
      fail($sformatf("stop: no E1 prompt word of count %0d before the stop", STOP_LAST));
    stop_and_expect_record("stop", last_e1_end + 3 * STOP_E5_DELAY + 300);
    wait_cycle(last_e1_end + 3 * STOP_E5_DELAY + 300);
    drain_queue();

    expect_offset("stop", first_word, 0, STOP_COUNT, STOP_COUNT + 16'd1, 3 * STOP_E5_DELAY);
    expect_stopped_counts("stop", first_word, STOP_LAST);
    expect_bands("stop", 0, STOP_COUNT, 3'b001);
    expect_bands("stop", 0, STOP_COUNT + 16'd1, 3'b111);
    expect_bands("stop", 0, STOP_LAST, 3'b001);
    if (record_count != 3)
      fail($sformatf("stop: %0d records, expected 3", record_count));
    show_records("stop", 0);
    expect_no_overrun("stop");
    finish_run();
  end

endmodule
