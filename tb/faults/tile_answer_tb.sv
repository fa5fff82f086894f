`timescale 1ns / 1ps
// ===========================================================================
// tile_answer_tb.sv: full-dump answers of the tile around dump loads
// ===========================================================================
module tile_answer_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int E1            = 0;
  localparam int E5A           = 1;
  localparam int E5B           = 2;
  localparam int NO_DUMP       = 3;
  localparam int CHANNEL_BANDS = 12;

  localparam int CB_CTRL    = 0;
  localparam int CARR_FREQ  = 1;
  localparam int LFSR_STATE = 8;
  localparam int LFSR_START = 9;
  localparam int COUNT      = 10;

  localparam int E1_LENGTH      = 64;
  localparam int E5_LENGTH      = 96;
  localparam int E1_SPACING     = 3;
  localparam int E5_SPACING     = 2;
  localparam int INTEGRATION    = 192;
  localparam int E5_TIME_MODULO = 61380;

  // Cycles from the drive of an end mark to the phase snapshot edge (edge 5)
  // and to the edge that loads the sums and count (edge 7)
  localparam int PHASE_EDGE = 3;
  localparam int CLOSE_EDGE = 5;

  localparam int FIRST_BEAT   = 3;
  localparam int ACK_LIMIT    = 20;
  localparam int SWEEP_LOW    = -10;
  localparam int SWEEP_HIGH   = 10;
  localparam int OFFSETS      = SWEEP_HIGH - SWEEP_LOW + 1;
  localparam int FOLLOW_DELAY = 25;
  localparam int HELD_DELAY   = 20;
  localparam int RECORDS      = 256;
  localparam int VOID_LOG     = 256;
  localparam int FAIL_LINES   = 40;
  localparam int RESET_CYCLES = 30;

  // The E5 streams start this many cycles after E1. Early puts every E5 end
  // 51 cycles after an E1 end, in the first half of the next E1
  // integration. Late puts it 141 cycles after, past that half point.
  localparam int EARLY_DELAY = 50;
  localparam int LATE_DELAY  = 140;

  localparam logic [15:0] FIRST_COUNT [4] = '{16'd1200, 16'd3400, 16'd5600, 16'd7800};

  // Outcome of a band in one answer
  localparam int ABSENT = 0;
  localparam int WHOLE  = 1;
  localparam int EMPTY  = 2;

  // Place of a sweep's dump load against its probe
  localparam int AFTER   = 0;
  localparam int INSIDE  = 1;
  localparam int LOADING = 2;
  localparam int BEFORE  = 3;
  localparam int PLACES  = 4;
  localparam int SWEEPS  = 3;

  localparam real CORE_PERIOD = 8.145;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         smp_mode;
  logic         smp_e1_strobe;
  logic         smp_e1_first;
  logic         smp_e1_valid;
  logic         smp_e1_end;
  logic [7:0]   smp_e1_data;
  logic         smp_e5_strobe;
  logic         smp_e5_first;
  logic         smp_e5a_valid;
  logic         smp_e5b_valid;
  logic         smp_e5_end;
  logic [15:0]  smp_e5_time;
  logic [7:0]   smp_e5a_data;
  logic [7:0]   smp_e5b_data;
  logic         upd_valid;
  logic [3:0]   upd_tag;
  logic [31:0]  upd_carr_freq;
  logic [31:0]  upd_code_freq;
  logic         cfg_valid;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         pmt_valid;
  logic [63:0]  pmt_data;
  logic [3:0]   pmt_tag;
  logic         pmt_ready;
  logic [11:0]  dmp_pending;
  logic [3:0]   dmp_half;
  logic         dmp_ready;
  logic [1:0]   dmp_sel;
  logic         dmp_valid;
  logic [127:0] dmp_data;
  logic [3:0]   dmp_tag;
  logic         dmp_last;
  logic         dmp_overrun;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  trk_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_mode      (smp_mode),
    .smp_e1_strobe (smp_e1_strobe),
    .smp_e1_first  (smp_e1_first),
    .smp_e1_valid  (smp_e1_valid),
    .smp_e1_end    (smp_e1_end),
    .smp_e1_data   (smp_e1_data),
    .smp_e5_strobe (smp_e5_strobe),
    .smp_e5_first  (smp_e5_first),
    .smp_e5a_valid (smp_e5a_valid),
    .smp_e5b_valid (smp_e5b_valid),
    .smp_e5_end    (smp_e5_end),
    .smp_e5_time   (smp_e5_time),
    .smp_e5a_data  (smp_e5a_data),
    .smp_e5b_data  (smp_e5b_data),
    .upd_valid     (upd_valid),
    .upd_tag       (upd_tag),
    .upd_carr_freq (upd_carr_freq),
    .upd_code_freq (upd_code_freq),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .pmt_valid     (pmt_valid),
    .pmt_data      (pmt_data),
    .pmt_tag       (pmt_tag),
    .pmt_ready     (pmt_ready),
    .dmp_pending   (dmp_pending),
    .dmp_half      (dmp_half),
    .dmp_ready     (dmp_ready),
    .dmp_sel       (dmp_sel),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_tag       (dmp_tag),
    .dmp_last      (dmp_last),
    .dmp_overrun   (dmp_overrun),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Pass and fail
  // =========================================================================
  string       run_name       = "tile_answer";
  int          error_count    = 0;
  longint      cycle          = 0;
  longint      watchdog_cycle = 0;
  bit          judging        = 1'b0;
  bit          closing        = 1'b0;  // summary checks print past the line limit
  int unsigned random_state   = 32'h3C6E_F372;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= FAIL_LINES || closing)
      $display("BENCH FAIL %s: %s (core cycle %0d)", run_name, message, cycle);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("%s: %0d failed checks", run_name, error_count);
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string band_name(input int cb);
    string names [3] = '{"E1", "E5a", "E5b"};
    return $sformatf("slot %0d %s", cb / 3, names[cb % 3]);
  endfunction

  function automatic logic [3:0] tag_of(input int slot, input int band);
    return {2'(slot), 2'(band)};
  endfunction

  // =========================================================================
  // Clock
  // =========================================================================
  // Cycle N begins at edge N. The observer looks at the outputs an eighth of
  // a period after the edge and drives the inputs there, and the main thread
  // acts a quarter after it, so an input set in cycle N is taken at edge
  // N + 1.
  initial begin
    core_clk = 1'b0;
    #5.0;
    forever begin
      core_clk = 1'b1;
      cycle++;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      next_cycle();
  endtask

  // =========================================================================
  // Configuration access
  // =========================================================================
  task automatic cfg_access(input bit write, input int cb, input int register, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = {1'b1, 2'b00, 4'(cb), 4'(register)};
    cfg_wdata = wdata;
    next_cycle();
    cfg_valid = 1'b0;
    waited    = 0;
    while (cfg_ack !== 1'b1) begin
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("access to register %0d of channel-band %0d not acknowledged", register, cb));
        break;
      end
      next_cycle();
    end
    rdata = cfg_rdata;
    next_cycle();
  endtask

  task automatic write_register(input int cb, input int register, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, cb, register, value, unused);
  endtask

  // =========================================================================
  // Dump registers of every channel-band
  // =========================================================================
  logic [127:0] probe_beat0 [CHANNEL_BANDS];
  logic [127:0] probe_beat1 [CHANNEL_BANDS];

  for (genvar slot = 0; slot < 4; slot++) begin : g_probe_slot
    for (genvar band = 0; band < 3; band++) begin : g_probe_band
      assign probe_beat0[3 * slot + band] = dut.g_slot[slot].g_band[band].u_band.dump_beat0;
      assign probe_beat1[3 * slot + band] = dut.g_slot[slot].g_band[band].u_band.dump_beat1;
    end
  end

  // Every dump that the registers held, recorded once its load is complete
  logic [127:0] record_beat0 [CHANNEL_BANDS][RECORDS];
  logic [127:0] record_beat1 [CHANNEL_BANDS][RECORDS];
  logic [15:0]  record_count [CHANNEL_BANDS][RECORDS];
  int           records      [CHANNEL_BANDS];

  // Reference state: pending bits, the dump in the registers and the next load
  bit           armed        [CHANNEL_BANDS];
  bit           pending      [CHANNEL_BANDS];
  int           serial       [CHANNEL_BANDS];
  longint       phase_due    [CHANNEL_BANDS];
  longint       close_due    [CHANNEL_BANDS];
  logic [15:0]  count_due    [CHANNEL_BANDS];
  longint       last_phase   [CHANNEL_BANDS];
  logic [15:0]  e1_count_now [4];

  // Dumps answered with an empty second beat, and E5 dumps left out of an answer
  int           carry_serial [CHANNEL_BANDS];
  int           held_serial  [CHANNEL_BANDS];

  function automatic void model_reset();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      armed[cb]        = 1'b0;
      pending[cb]      = 1'b0;
      phase_due[cb]    = -1;
      close_due[cb]    = -1;
      last_phase[cb]   = -1000;
      carry_serial[cb] = -1;
      held_serial[cb]  = -1;
    end
  endfunction

  task automatic schedule_load(input int cb, input longint end_cycle, input logic [15:0] count);
    phase_due[cb] = end_cycle + PHASE_EDGE;
    close_due[cb] = end_cycle + CLOSE_EDGE;
    count_due[cb] = count;
  endtask

  // A load edge of the channel-band's dump registers within the cycles
  function automatic bit loaded_between(input int cb, input longint first, input longint last);
    longint phase;
    longint close;
    phase = last_phase[cb];
    close = last_phase[cb] + CLOSE_EDGE - PHASE_EDGE;
    return (phase >= first && phase <= last) || (close >= first && close <= last);
  endfunction

  task automatic apply_loads(input longint n);
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      if (n == phase_due[cb]) begin
        pending[cb]    = 1'b0;
        last_phase[cb] = n;
      end
      if (n == close_due[cb]) begin
        if (held_serial[cb] >= 0)
          fail($sformatf("%s dump %0d, left out of an answer, was replaced before it was answered",
                         band_name(cb), held_serial[cb]));
        if (carry_serial[cb] >= 0 && carry_serial[cb] != records[cb])
          fail($sformatf("%s dump %0d, owed after an empty second beat, was replaced before the next request",
                         band_name(cb), carry_serial[cb]));
        if (records[cb] == RECORDS) begin
          fail($sformatf("more than %0d dumps of %s", RECORDS, band_name(cb)));
          continue;
        end
        serial[cb]                       = records[cb];
        record_beat0[cb][serial[cb]]     = probe_beat0[cb];
        record_beat1[cb][serial[cb]]     = probe_beat1[cb];
        record_count[cb][serial[cb]]     = count_due[cb];
        records[cb]++;
        pending[cb] = 1'b1;
        if (probe_beat1[cb][127:112] !== count_due[cb])
          fail($sformatf("%s dump loaded at edge %0d has count %0d, expected %0d",
                         band_name(cb), n, probe_beat1[cb][127:112], count_due[cb]));
        if (cb % 3 == E1)
          e1_count_now[cb / 3] = count_due[cb] + 16'd1;
      end
    end
  endtask

  // Dump registers hold still while their dump is pending
  task automatic watch_records(input longint n);
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (pending[cb] && dmp_pending[cb] === 1'b1 && n != close_due[cb] && records[cb] > 0)
        if (probe_beat0[cb] !== record_beat0[cb][serial[cb]] || probe_beat1[cb] !== record_beat1[cb][serial[cb]])
          fail($sformatf("%s dump registers changed while pending, with no load", band_name(cb)));
  endtask

  task automatic compare_pending();
    logic [11:0] expected;
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      expected[cb] = pending[cb];
    if (dmp_pending !== expected)
      fail($sformatf("dmp_pending %03h, expected %03h", dmp_pending, expected));
  endtask

  // =========================================================================
  // Sample streams
  // =========================================================================
  bit     streams_on  = 1'b0;
  longint e1_origin   = 0;
  longint e5_origin   = 0;
  int     e1_closed   = 0;
  int     e1_position = 0;

  // Count that an E5 dump ending now takes from its slot's E1 band
  function automatic logic [15:0] e5_count(input int slot);
    logic [15:0] progress;
    if (!armed[3 * slot + E1])
      return 16'd0;
    progress = FIRST_COUNT[slot] + 16'(e1_closed);
    return e1_position >= E1_LENGTH / 2 ? progress : progress - 16'd1;
  endfunction

  // Phase snapshot edge of the first load of the band after the cycle
  function automatic longint next_phase_edge(input int band, input longint after);
    longint edge_cycle;
    if (band == E1)
      edge_cycle = e1_origin + E1_SPACING * (E1_LENGTH - 1) + PHASE_EDGE;
    else
      edge_cycle = e5_origin + E5_SPACING * (E5_LENGTH - 1) + PHASE_EDGE;
    while (edge_cycle <= after)
      edge_cycle += INTEGRATION;
    return edge_cycle;
  endfunction

  task automatic drive_samples(input longint n);
    longint index;
    smp_mode      = 1'b1;
    smp_e1_strobe = 1'b0;
    smp_e1_first  = 1'b0;
    smp_e1_valid  = 1'b0;
    smp_e1_end    = 1'b0;
    smp_e5_strobe = 1'b0;
    smp_e5_first  = 1'b0;
    smp_e5a_valid = 1'b0;
    smp_e5b_valid = 1'b0;
    smp_e5_end    = 1'b0;
    smp_e5_time   = 16'h0;
    smp_e1_data   = 8'(random32());
    smp_e5a_data  = 8'(random32());
    smp_e5b_data  = 8'(random32());
    if (!streams_on)
      return;

    // E5 goes first, so that its count sees the E1 slots of earlier cycles only
    if (n >= e5_origin && (n - e5_origin) % E5_SPACING == 0) begin
      index         = (n - e5_origin) / E5_SPACING;
      smp_e5_strobe = 1'b1;
      smp_e5_first  = index == 0;
      smp_e5a_valid = index == 0 || random32() % 8 != 0;
      smp_e5b_valid = index == 0 || random32() % 8 != 0;
      smp_e5_end    = index % E5_LENGTH == E5_LENGTH - 1;
      smp_e5_time   = 16'(index % E5_TIME_MODULO);
      if (smp_e5_end)
        for (int slot = 0; slot < 4; slot++)
          for (int band = E5A; band <= E5B; band++)
            if (armed[3 * slot + band])
              schedule_load(3 * slot + band, n, e5_count(slot));
    end

    if (n >= e1_origin && (n - e1_origin) % E1_SPACING == 0) begin
      index         = (n - e1_origin) / E1_SPACING;
      smp_e1_strobe = 1'b1;
      smp_e1_first  = index == 0;
      smp_e1_valid  = index == 0 || random32() % 8 != 0;
      smp_e1_end    = index % E1_LENGTH == E1_LENGTH - 1;
      if (smp_e1_end) begin
        for (int slot = 0; slot < 4; slot++)
          if (armed[3 * slot + E1])
            schedule_load(3 * slot + E1, n, FIRST_COUNT[slot] + 16'(e1_closed));
        e1_closed++;
        e1_position = 0;
      end else begin
        e1_position++;
      end
    end
  endtask

  // =========================================================================
  // Requests and answers
  // =========================================================================
  bit           request_armed = 1'b0;
  longint       request_cycle;
  int           request_slot;

  bit           answer_open = 1'b0;
  longint       answer_request;
  longint       answer_start;
  int           answer_slot;
  int           answer_bands;
  int           answer_band    [3];
  int           answer_serial  [3];
  bit           answer_carry   [3];
  logic [127:0] answer_beat0   [3];
  int           answer_outcome [3];
  bit [2:0]     answer_held;
  bit           answer_e1_whole;
  logic [15:0]  answer_e1_count;
  int           answer_errors;

  // First beats of bands answered with an empty second beat
  int           void_cb     [VOID_LOG];
  int           void_serial [VOID_LOG];
  logic [127:0] void_beat0  [VOID_LOG];
  int           voids = 0;

  // Beats sent whole where an empty second beat was due, judged at the end
  int           whole_cb    [VOID_LOG];
  logic [127:0] whole_beat0 [VOID_LOG];
  logic [127:0] whole_beat1 [VOID_LOG];
  int           sent_whole = 0;

  int requests_made  = 0;
  int beats_checked  = 0;
  int pairs_checked  = 0;
  int empty_expected = 0;
  int empty_seen     = 0;
  int empty_answers  = 0;
  int carried_whole  = 0;
  int held_dumps     = 0;
  int held_joined    = 0;
  int answered_ended = 0;

  task automatic open_answer(input longint n, input int slot);
    answer_open     = 1'b1;
    answer_request  = n;
    answer_start    = n + FIRST_BEAT;
    answer_slot     = slot;
    answer_bands    = 0;
    answer_held     = '0;
    answer_e1_whole = 1'b0;
    answer_errors   = error_count;
    requests_made++;
    for (int band = E1; band <= E5B; band++) begin
      int cb;
      bit held;
      cb   = 3 * slot + band;
      held = band != E1 && armed[3 * slot + E1] && pending[cb] && record_count[cb][serial[cb]] == e1_count_now[slot];
      answer_outcome[band] = ABSENT;
      if (held) begin
        answer_held[band] = 1'b1;
        if (held_serial[cb] != serial[cb]) begin
          held_serial[cb] = serial[cb];
          held_dumps++;
        end
      end
      if (pending[cb] && !held) begin
        answer_band[answer_bands]   = band;
        answer_serial[answer_bands] = serial[cb];
        answer_carry[answer_bands]  = carry_serial[cb] >= 0;
        answer_bands++;
        if (band != E1 && armed[3 * slot + E1])
          answered_ended++;
      end else if (carry_serial[cb] >= 0) begin
        fail($sformatf("%s dump %0d, owed after an empty second beat, is not in the answer to the request at cycle %0d",
                       band_name(cb), carry_serial[cb], n));
        carry_serial[cb] = -1;
      end
    end
  endtask

  task automatic check_pair(input int cb, input int expected_serial, input logic [127:0] beat0,
                            input logic [127:0] beat1);
    int match;
    match = -1;
    pairs_checked++;
    for (int index = records[cb] - 1; index >= 0 && match < 0; index--)
      if (record_beat0[cb][index] === beat0 && record_beat1[cb][index] === beat1)
        match = index;
    if (match < 0)
      fail($sformatf("%s beats of the request at cycle %0d join no recorded dump: beat 0 %h, beat 1 %h (count %0d)",
                     band_name(cb), answer_request, beat0, beat1, beat1[127:112]));
    else if (match != expected_serial)
      fail($sformatf("%s answer to the request at cycle %0d carries dump %0d (count %0d), expected dump %0d pending at the request",
                     band_name(cb), answer_request, match, record_count[cb][match], expected_serial));
  endtask

  task automatic check_beats(input longint n);
    int         index;
    int         position;
    int         band;
    int         cb;
    bit         last;
    bit         empty;
    logic [3:0] tag;

    if (!answer_open || n < answer_start) begin
      if (dmp_valid !== 1'b0)
        fail($sformatf("dmp_valid %b outside an answer, tag %h", dmp_valid, dmp_tag));
      return;
    end

    index = int'(n - answer_start);
    beats_checked++;
    if (dmp_valid !== 1'b1)
      fail($sformatf("beat %0d of the answer to the request at cycle %0d is missing", index, answer_request));

    // No band pending
    if (answer_bands == 0) begin
      tag = tag_of(answer_slot, NO_DUMP);
      if (dmp_tag !== tag || dmp_last !== 1'b1 || dmp_data !== '0)
        fail($sformatf("empty answer to the request at cycle %0d has tag %h, dmp_last %b, data %h, expected tag %h",
                       answer_request, dmp_tag, dmp_last, dmp_data, tag));
      empty_answers++;
      answer_open = 1'b0;
      return;
    end

    position = index / 2;
    band     = answer_band[position];
    cb       = 3 * answer_slot + band;
    last     = index == 2 * answer_bands - 1;
    if (dmp_last !== last)
      fail($sformatf("beat %0d of %0d of the answer to the request at cycle %0d has dmp_last %b",
                     index, 2 * answer_bands, answer_request, dmp_last));

    // Sums
    if (index % 2 == 0) begin
      tag = tag_of(answer_slot, band);
      if (dmp_tag !== tag)
        fail($sformatf("first beat of %s in the answer to the request at cycle %0d has tag %h, expected %h",
                       band_name(cb), answer_request, dmp_tag, tag));
      answer_beat0[position] = dmp_data;
      return;
    end

    // Count, cycles and phases, or an empty beat after a load in the window
    empty = loaded_between(cb, answer_request + 1, n - 1);
    if (empty) begin
      empty_expected++;
      tag = tag_of(answer_slot, NO_DUMP);
      if (dmp_tag !== tag || dmp_data !== '0) begin
        fail($sformatf("%s loaded at edge %0d inside the answer to the request at cycle %0d, but its second beat has tag %h and count %0d, expected tag %h and zero data",
                       band_name(cb), last_phase[cb], answer_request, dmp_tag, dmp_data[127:112], tag));
        if (sent_whole < VOID_LOG) begin
          whole_cb[sent_whole]    = cb;
          whole_beat0[sent_whole] = answer_beat0[position];
          whole_beat1[sent_whole] = dmp_data;
          sent_whole++;
        end
      end else begin
        empty_seen++;
      end
      if (answer_carry[position])
        fail($sformatf("%s dump %0d answered with an empty second beat twice", band_name(cb), carry_serial[cb]));
      carry_serial[cb]       = answer_serial[position] + 1;
      answer_outcome[band]   = EMPTY;
      if (voids < VOID_LOG) begin
        void_cb[voids]     = cb;
        void_serial[voids] = answer_serial[position];
        void_beat0[voids]  = answer_beat0[position];
        voids++;
      end
    end else begin
      tag = tag_of(answer_slot, band);
      if (dmp_tag !== tag)
        fail($sformatf("second beat of %s in the answer to the request at cycle %0d has tag %h, expected %h, with no load between the request and the beat (last phase edge %0d)",
                       band_name(cb), answer_request, dmp_tag, tag, last_phase[cb]));
      else
        check_pair(cb, answer_serial[position], answer_beat0[position], dmp_data);
      pending[cb]          = 1'b0;
      answer_outcome[band] = WHOLE;

      // A dump owed after an empty beat comes whole in the next answer
      if (answer_carry[position]) begin
        if (answer_serial[position] != carry_serial[cb])
          fail($sformatf("%s answered dump %0d after its empty second beat, expected dump %0d",
                         band_name(cb), answer_serial[position], carry_serial[cb]));
        else
          carried_whole++;
        carry_serial[cb] = -1;
      end

      // A dump left out earlier comes with the E1 dump of its count
      if (band == E1) begin
        answer_e1_whole = 1'b1;
        answer_e1_count = dmp_data[127:112];
      end else if (held_serial[cb] == answer_serial[position]) begin
        if (!answer_e1_whole || answer_e1_count !== dmp_data[127:112])
          fail($sformatf("%s dump of count %0d, left out earlier, was answered without the E1 dump of its count",
                         band_name(cb), dmp_data[127:112]));
        else if (error_count == answer_errors)
          held_joined++;
        held_serial[cb] = -1;
      end
    end
    if (last)
      answer_open = 1'b0;
  endtask

  // The request is driven in its cycle and taken at the next edge
  task automatic request(input int slot, input longint at);
    if (at <= cycle)
      fail($sformatf("request of slot %0d for cycle %0d scheduled too late", slot, at));
    request_slot  = slot;
    request_cycle = at;
    request_armed = 1'b1;
    while (request_armed || answer_open)
      next_cycle();
  endtask

  // =========================================================================
  // Observer
  // =========================================================================
  bit word_taken = 1'b0;

  always @(posedge core_clk) begin
    bit ready_now;
    #(CORE_PERIOD / 8.0);
    if (watchdog_cycle > 0 && cycle >= watchdog_cycle) begin
      fail($sformatf("watchdog expired at core cycle %0d", watchdog_cycle));
      finish_run();
    end

    // Beats first, so a load in this cycle stays out of the beat's window
    if (judging) begin
      check_beats(cycle);
      apply_loads(cycle);
      watch_records(cycle);
      compare_pending();
    end

    // Prompt words are taken at once, with pmt_ready one cycle later
    ready_now  = word_taken;
    word_taken = judging && pmt_valid === 1'b1 && !ready_now;
    pmt_ready  = ready_now;

    dmp_ready = 1'b0;
    dmp_sel   = 2'(random32());
    if (judging && request_armed && cycle == request_cycle) begin
      request_armed = 1'b0;
      dmp_ready     = 1'b1;
      dmp_sel       = 2'(request_slot);
      open_answer(cycle, request_slot);
    end
    drive_samples(cycle);
  end

  // =========================================================================
  // Reset and set-up
  // =========================================================================
  task automatic reset_tile();
    streams_on = 1'b0;
    model_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      next_cycle();
    core_rst_n = 1'b1;
    repeat (5)
      next_cycle();
  endtask

  // The reset starts high, so that its assertion is an edge
  task automatic power_on();
    core_rst_n    = 1'b1;
    cfg_valid     = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = 11'h0;
    cfg_wdata     = 32'h0;
    upd_valid     = 1'b0;
    upd_tag       = 4'h0;
    upd_carr_freq = 32'h0;
    upd_code_freq = 32'h0;
    pmt_ready     = 1'b0;
    dmp_ready     = 1'b0;
    dmp_sel       = 2'd0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 4'h0;
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      records[cb] = 0;
    #1;
    judging = 1'b1;
    reset_tile();
  endtask

  // Arms the channel-bands, lets the E1 code fetch finish, and starts E1 and
  // then E5 at their origins. The carrier moves, so the phase snapshots of
  // every dump differ from those of the dump before.
  task automatic start_streams(input bit [11:0] channels, input int e5_delay);
    logic [31:0] value;
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (channels[cb]) begin
        write_register(cb, CARR_FREQ, 32'h0246_8ACE + 32'(cb) * 32'h0013_5791);
        if (cb % 3 == E1) begin
          write_register(cb, COUNT, 32'(FIRST_COUNT[cb / 3]));
        end else begin
          write_register(cb, LFSR_START, 32'h0FFF_3FFF);
          write_register(cb, LFSR_STATE, 32'h0FFF_3FFF);
        end
      end
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (channels[cb]) begin
        write_register(cb, CB_CTRL, 32'h1);
        armed[cb] = 1'b1;
      end
    for (int slot = 0; slot < 4; slot++)
      e1_count_now[slot] = FIRST_COUNT[slot];
    repeat (60)
      next_cycle();
    cfg_access(1'b0, 0, CB_CTRL, 32'h0, value);
    if (value !== 32'h1)
      fail($sformatf("CB_CTRL of channel-band 0 reads %08h after arming", value));

    e1_closed   = 0;
    e1_position = 0;
    e1_origin   = ((cycle + 20) / 6) * 6;
    e5_origin   = e1_origin + e5_delay;
    streams_on  = 1'b1;
    wait_cycle(e5_origin + 2 * INTEGRATION);
  endtask

  // =========================================================================
  // Part 1: requests at every offset around a dump load
  // =========================================================================
  // A probe that ends in an empty second beat is followed by a request
  // after the load, which must carry the owed dump whole. That request
  // leaves the band with nothing pending, so the next probe waits one
  // integration more for a dump that its load can replace.
  string sweep_name    [SWEEPS] = '{"slot 0 around E1 loads", "slot 0 around E5 loads", "slot 1 around E5 loads"};
  int    sweep_hits    [SWEEPS][OFFSETS];
  int    sweep_places  [SWEEPS][3][PLACES];
  int    sweep_follows [SWEEPS];

  task automatic sweep(input int index, input int slot, input int band);
    int target;
    bit owed;
    target = 3 * slot + band;

    // The first probe also waits for a load, as an earlier answer may have
    // taken the band's dump
    owed = 1'b1;
    for (int offset = SWEEP_LOW; offset <= SWEEP_HIGH; offset++) begin
      longint phase_edge;
      longint probe;
      longint reached;
      phase_edge = next_phase_edge(band, cycle + 4 - offset);
      if (owed)
        phase_edge += INTEGRATION;
      probe = phase_edge + offset;
      request(slot, probe);

      // Place of the load against the probe, for each band that loads there.
      // Only the two cycles of the load may find the band not pending.
      for (int other = band; other <= (band == E1 ? E1 : E5B); other++) begin
        int place;
        case (answer_outcome[other])
          ABSENT:  place = LOADING;
          EMPTY:   place = INSIDE;
          default: place = offset < 0 ? AFTER : BEFORE;
        endcase
        if (place == LOADING && offset != 0 && offset != 1)
          fail($sformatf("%s: %s not pending at the probe for offset %0d", sweep_name[index],
                         band_name(3 * slot + other), offset));
        else
          sweep_places[index][other][place]++;
      end

      owed = 1'b0;
      for (int other = E1; other <= E5B; other++)
        if (carry_serial[3 * slot + other] >= 0)
          owed = 1'b1;
      if (owed) begin
        request(slot, phase_edge + FOLLOW_DELAY);
        sweep_follows[index]++;
      end else begin
        wait_cycle(phase_edge + FOLLOW_DELAY);
      end

      reached = probe - last_phase[target];
      if (reached != offset)
        fail($sformatf("%s: probe meant for offset %0d came %0d cycles from the load", sweep_name[index], offset, reached));
      else
        sweep_hits[index][offset - SWEEP_LOW]++;
    end
  endtask

  task automatic judge_sweep(input int index, input int band);
    int    reached;
    string names  [3]      = '{"E1", "E5a", "E5b"};
    string places [PLACES] = '{"after the answer", "inside it", "during the request", "before the request"};
    reached = 0;
    for (int offset = 0; offset < OFFSETS; offset++)
      if (sweep_hits[index][offset] == 1)
        reached++;
    if (reached != OFFSETS)
      fail($sformatf("%s: %0d of %0d offsets reached", sweep_name[index], reached, OFFSETS));
    if (sweep_follows[index] == 0)
      fail($sformatf("%s: no request followed an empty second beat", sweep_name[index]));
    for (int other = band; other <= (band == E1 ? E1 : E5B); other++) begin
      $display("%s, %s: %0d offsets, load after the answer %0d, inside it %0d, during the request %0d, before the request %0d",
               sweep_name[index], names[other], reached,
               sweep_places[index][other][AFTER], sweep_places[index][other][INSIDE],
               sweep_places[index][other][LOADING], sweep_places[index][other][BEFORE]);
      for (int place = 0; place < PLACES; place++)
        if (sweep_places[index][other][place] == 0)
          fail($sformatf("%s: no %s load %s", sweep_name[index], names[other], places[place]));
    end
  endtask

  task automatic part_sweep();
    int requests_before;
    int beats_before;
    start_streams(12'h037, EARLY_DELAY);
    requests_before = requests_made;
    beats_before    = beats_checked;
    sweep(0, 0, E1);
    sweep(1, 0, E5A);
    sweep(2, 1, E5A);
    closing = 1'b1;
    judge_sweep(0, E1);
    judge_sweep(1, E5A);
    judge_sweep(2, E5A);
    $display("FIGURE tile_answer_sweep_requests %0d", requests_made - requests_before);
    $display("FIGURE tile_answer_sweep_beats %0d", beats_checked - beats_before);
    $display("FIGURE tile_answer_sweep_empty_beats %0d", empty_seen);
    $display("part 1: %0d dump pairs checked, %0d empty second beats of %0d expected, %0d owed dumps answered whole",
             pairs_checked, empty_seen, empty_expected, carried_whole);
    if (empty_expected == 0 || empty_seen != empty_expected)
      fail($sformatf("part 1: %0d empty second beats seen, %0d expected", empty_seen, empty_expected));
    if (carried_whole != empty_seen)
      fail($sformatf("part 1: %0d owed dumps answered whole after %0d empty second beats", carried_whole, empty_seen));
    closing = 1'b0;
  endtask

  // =========================================================================
  // Part 2: E5 dumps that carry the count of the E1 integration in progress
  // =========================================================================
  // A probe walks across each E1 load. Before the E1 dump is pending the E5
  // dumps of its count must stay out, and from then on they come with it. A
  // request after every E5 load finds them carrying the count of the E1
  // integration in progress.
  task automatic part_count();
    int     requests_before;
    int     beats_before;
    int     ended_before;
    int     held_before;
    int     joined_before;
    int     held_empty;
    int     last_held;
    int     first_joined;
    longint phase_edge;
    start_streams(12'h007, LATE_DELAY);
    requests_before = requests_made;
    beats_before    = beats_checked;
    ended_before    = answered_ended;
    held_before     = held_dumps;
    joined_before   = held_joined;
    held_empty      = 0;
    last_held       = SWEEP_LOW - 1;
    first_joined    = SWEEP_HIGH + 1;

    for (int offset = SWEEP_LOW; offset <= SWEEP_HIGH; offset++) begin
      phase_edge = next_phase_edge(E1, cycle + 4 - offset);
      request(0, phase_edge + offset);
      if (answer_held == 3'b110)
        last_held = offset;
      if (answer_outcome[E5A] == WHOLE && answer_outcome[E5B] == WHOLE && first_joined > offset)
        first_joined = offset;
      request(0, phase_edge + FOLLOW_DELAY);

      // The E5 dumps of this round carry the count of the E1 integration in progress
      request(0, next_phase_edge(E5A, cycle) + HELD_DELAY);
      if (answer_held != 3'b110 || answer_bands != 0 || error_count != answer_errors)
        fail($sformatf("request at cycle %0d after the E5 loads left out bands %03b and answered %0d, expected both E5 dumps left out and an empty answer",
                       answer_request, answer_held, answer_bands));
      else
        held_empty++;
      repeat (2)
        next_cycle();
      if (dmp_pending[2:1] !== 2'b11)
        fail($sformatf("E5 dumps of slot 0 not pending after the answer that left them out (dmp_pending %03h)", dmp_pending));
    end
    request(0, next_phase_edge(E1, cycle) + FOLLOW_DELAY);
    closing = 1'b1;

    $display("part 2: E5 dumps left out up to offset %0d of the E1 load, answered with it from offset %0d",
             last_held, first_joined);
    $display("FIGURE tile_answer_count_requests %0d", requests_made - requests_before);
    $display("FIGURE tile_answer_count_beats %0d", beats_checked - beats_before);
    $display("FIGURE tile_answer_count_held %0d", held_dumps - held_before);
    $display("FIGURE tile_answer_count_joined %0d", held_joined - joined_before);
    $display("part 2: %0d E5 dumps left out, %0d empty answers with both left out, %0d E5 dumps of an ended E1 count answered",
             held_dumps - held_before, held_empty, answered_ended - ended_before);
    if (held_empty != OFFSETS)
      fail($sformatf("part 2: %0d of %0d requests after the E5 loads left both E5 dumps out", held_empty, OFFSETS));
    if (held_dumps == held_before || held_joined - joined_before != held_dumps - held_before)
      fail($sformatf("part 2: %0d E5 dumps left out, %0d answered with the E1 dump of their count",
                     held_dumps - held_before, held_joined - joined_before));
    if (last_held < SWEEP_LOW || first_joined > SWEEP_HIGH)
      fail("part 2: the probes never found the E5 dumps both left out and answered");
    if (answered_ended == ended_before)
      fail("part 2: no E5 dump with the count of an ended E1 integration was answered");
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    watchdog_cycle = 40_000;
    power_on();
    part_sweep();
    reset_tile();
    part_count();

    // The first beat of a band with an empty second beat is one of its two dumps
    for (int index = 0; index < voids; index++) begin
      int cb;
      int old_serial;
      cb         = void_cb[index];
      old_serial = void_serial[index];
      if (void_beat0[index] !== record_beat0[cb][old_serial]
          && (old_serial + 1 >= records[cb] || void_beat0[index] !== record_beat0[cb][old_serial + 1]))
        fail($sformatf("%s first beat before an empty second beat belongs to neither dump %0d nor %0d",
                       band_name(cb), old_serial, old_serial + 1));
    end

    // Whole beats where an empty one was due, against every recorded dump
    if (sent_whole > 0) begin
      int joined;
      joined = 0;
      for (int index = 0; index < sent_whole; index++) begin
        bit found;
        found = 1'b0;
        for (int record = 0; record < records[whole_cb[index]]; record++)
          if (record_beat0[whole_cb[index]][record] === whole_beat0[index]
              && record_beat1[whole_cb[index]][record] === whole_beat1[index])
            found = 1'b1;
        if (!found)
          joined++;
      end
      fail($sformatf("%0d second beats sent whole across a load, %0d of them joining fields of two integrations",
                     sent_whole, joined));
    end
    finish_run();
  end

endmodule
