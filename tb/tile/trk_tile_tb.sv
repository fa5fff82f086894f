`timescale 1ns / 1ps
// ===========================================================================
// trk_tile_tb.sv: testbench of the channel tile at its own ports
// ===========================================================================
module trk_tile_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int E1            = 0;
  localparam int E5A           = 1;
  localparam int E5B           = 2;
  localparam int NO_DUMP       = 3;
  localparam int CHANNEL_BANDS = 12;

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

  // Test-length integrations as the top's distribution marks them
  localparam int E1_LENGTH      = 64;
  localparam int E5_LENGTH      = 96;
  localparam int E5_TIME_MODULO = 61380;

  // Cycles from the bench's drive edge, which stands for the top register
  localparam int ACK_CYCLES     = 3;
  localparam int PROMPT_CYCLES  = 7;
  localparam int BEAT_CYCLES    = 3;
  localparam int CODE_ACK_LIMIT = 200;
  localparam int SETTLE_CYCLES  = 10;
  localparam int MAX_WAIT       = 255;

  localparam real RESET_NS = 200.0;

  // Wipe-off factors by the top four bits of the carrier angle
  localparam int COS_TABLE [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int SIN_TABLE [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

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
  // Run bookkeeping
  // =========================================================================
  string       test_name;
  string       failed_checks;
  bit          failed [string];
  int          error_count;
  int unsigned random_state;
  longint      step;
  longint      watchdog_step;
  bit          judging;

  task automatic fail(input string check, input string message);
    error_count++;
    if (!failed[check]) begin
      failed[check] = 1'b1;
      failed_checks = {failed_checks, " ", check};
    end
    if (error_count <= 30)
      $display("BENCH FAIL %s: %s (%s, cycle %0d)", check, message, test_name, step);
  endtask

  task automatic finish_run();
    $display("%s: %0d accesses, %0d prompt words, longest wait %0d, %0d dump beats, %0d empty answers, %0d overrun cycles",
             test_name, accesses, words_seen, longest_wait, beats_seen, empty_answers, overruns_seen);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL checks:%s (%0d failed)", failed_checks, error_count);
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

  function automatic int band_of(input int cb);
    return cb % 3;
  endfunction

  function automatic int slot_of(input int cb);
    return cb / 3;
  endfunction

  function automatic logic [10:0] register_address(input int cb, input int register);
    return {1'b1, 2'b00, 4'(cb), 4'(register)};
  endfunction

  function automatic logic [10:0] code_address(input int row, input int half);
    return {1'b0, 9'(row), 1'(half)};
  endfunction

  // =========================================================================
  // Clock
  // =========================================================================
  // The bench observes the outputs an eighth of a period after each edge and
  // drives the inputs a quarter after it, so every input driven at cycle N is
  // taken at edge N + 1, as from a top register launched at edge N.
  realtime core_period;
  realtime edge_time;

  initial begin
    core_clk  = 1'b0;
    step      = 0;
    edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.145;
    #5.0;
    forever begin
      core_clk  = 1'b1;
      step      = step + 1;
      edge_time = $realtime;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // =========================================================================
  // Reference state of the channel-bands
  // =========================================================================
  bit           armed        [CHANNEL_BANDS];
  bit           running      [CHANNEL_BANDS];
  bit           known        [CHANNEL_BANDS];
  logic [31:0]  set_carr_phase [CHANNEL_BANDS];
  logic [23:0]  set_carr_cycles [CHANNEL_BANDS];
  logic [31:0]  set_code_phase [CHANNEL_BANDS];
  logic [13:0]  set_code_chip [CHANNEL_BANDS];
  logic [6:0]   set_sec_index [CHANNEL_BANDS];
  logic [15:0]  set_count    [CHANNEL_BANDS];
  int           replica_prompt [CHANNEL_BANDS];
  int           replica_early [CHANNEL_BANDS];
  int           replica_late [CHANNEL_BANDS];
  int           replica_data [CHANNEL_BANDS];

  // Dumps by channel-band
  bit           dump_pending [CHANNEL_BANDS];
  bit           word_expected [CHANNEL_BANDS];
  logic [63:0]  word_value   [CHANNEL_BANDS];
  longint       word_end_step [CHANNEL_BANDS];
  logic [127:0] beat0_value  [CHANNEL_BANDS];
  logic [127:0] beat1_value  [CHANNEL_BANDS];
  longint       settle_step  [CHANNEL_BANDS];
  int           overruns_expected;
  int           overruns_seen;
  longint       overrun_window_end;
  int           words_seen;
  int           longest_wait;
  int           empty_answers;
  int           beats_seen;
  bit           single_channel;

  // Register values that reads must return
  logic [31:0]  register_value [CHANNEL_BANDS][13];

  function automatic logic [31:0] register_mask(input int cb, input int register);
    int band;
    band = band_of(cb);
    case (register)
      CB_CTRL:                 return 32'h0000_0001;
      CARR_FREQ, CARR_OFFSET,
      CARR_PHASE, CODE_FREQ,
      CODE_PHASE:              return 32'hFFFF_FFFF;
      CARR_CYCLES:             return 32'h00FF_FFFF;
      CODE_CHIP:               return 32'h0000_3FFF;
      LFSR_STATE, LFSR_START:  return band == E1 ? 32'h0 : 32'h3FFF_3FFF;
      COUNT:                   return band == E1 ? 32'h0000_FFFF : 32'h0;
      SEC_INDEX:               return 32'h0000_007F;
      default:                 return 32'h0;
    endcase
  endfunction

  // State registers ignore writes while ENABLE is 1
  function automatic bit is_state_register(input int register);
    return register inside {CARR_PHASE, CARR_CYCLES, CODE_PHASE, CODE_CHIP, LFSR_STATE, COUNT, SEC_INDEX};
  endfunction

  function automatic void model_write(input int cb, input int register, input logic [31:0] value);
    if (register == CB_STATUS)
      return;
    if (register_value[cb][CB_CTRL][0] && is_state_register(register))
      return;
    register_value[cb][register] = value & register_mask(cb, register);
  endfunction

  function automatic void model_reset();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      armed[cb]         = 1'b0;
      running[cb]       = 1'b0;
      dump_pending[cb]  = 1'b0;
      word_expected[cb] = 1'b0;
      settle_step[cb]   = 0;
      for (int register = 0; register < 13; register++)
        register_value[cb][register] = 32'h0;
    end
  endfunction

  // =========================================================================
  // Sample streams
  // =========================================================================
  bit      stream_start;
  bit      stream_started;
  bit      stream_noise;
  longint  stream_base;
  int      e1_slot;
  int      e5_slot;
  int      e1_integration;
  int      e5_integration;
  int      sum_i [3];
  int      sum_q [3];
  longint  last_end_step;
  longint  next_end_step;

  function automatic int nibble(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [19:0] value20(input int value);
    return 20'(value);
  endfunction

  // A dump of every running channel-band of the band, as the slot ending at
  // this cycle leaves it
  task automatic close_integration(input int band, input longint end_step, input int slot_index);
    int wiped_i;
    int wiped_q;
    int k;
    int cb;
    int e1_cb;
    logic [15:0] count;
    logic [19:0] tail;
    for (int slot = 0; slot < 4; slot++) begin
      cb = slot * 3 + band;
      if (!running[cb])
        continue;

      // Overwrite of a waiting dump
      if (dump_pending[cb] || word_expected[cb]) begin
        overruns_expected++;
        overrun_window_end = end_step + SETTLE_CYCLES;
      end

      k       = int'(set_carr_phase[cb][31:28]);
      wiped_i = COS_TABLE[k] * sum_i[band] + SIN_TABLE[k] * sum_q[band];
      wiped_q = COS_TABLE[k] * sum_q[band] - SIN_TABLE[k] * sum_i[band];

      e1_cb = slot * 3 + E1;
      if (band == E1)
        count = set_count[cb] + 16'(e1_integration);
      else if (running[e1_cb])
        count = set_count[e1_cb] + 16'(e5_integration);
      else
        count = 16'h0;

      if (band == E1)
        tail = value20(replica_data[cb] * wiped_i);
      else
        tail = {16'(slot_index % E5_TIME_MODULO), 4'h0};

      word_value[cb] = {value20(replica_prompt[cb] * wiped_i), value20(replica_prompt[cb] * wiped_q), count, 8'h0};
      beat0_value[cb] = {value20(replica_prompt[cb] * wiped_i), value20(replica_prompt[cb] * wiped_q),
                         value20(replica_early[cb] * wiped_i), value20(replica_early[cb] * wiped_q),
                         value20(replica_late[cb] * wiped_i), value20(replica_late[cb] * wiped_q), 8'h0};
      beat1_value[cb] = {count, set_carr_cycles[cb], set_carr_phase[cb][31:16], set_code_chip[cb],
                         set_code_phase[cb][31:16], set_sec_index[cb], tail, 15'h0};
      word_expected[cb] = 1'b1;
      word_end_step[cb] = end_step;
      dump_pending[cb]  = 1'b1;
      settle_step[cb]   = end_step + SETTLE_CYCLES;
    end
    sum_i[band]   = 0;
    sum_q[band]   = 0;
    last_end_step = end_step;
  endtask

  // Drives the slot marks for edge s + 1
  task automatic drive_samples(input longint s);
    bit e1_strobe;
    bit e5_strobe;
    e1_strobe = (s - stream_base) % 3 == 0;
    e5_strobe = (s - stream_base) % 2 == 0;

    // Origin at a slot common to both bands
    if (stream_start && e1_strobe && e5_strobe && core_rst_n) begin
      stream_start   = 1'b0;
      stream_started = 1'b1;
      e1_slot        = 0;
      e5_slot        = 0;
      e1_integration = 0;
      e5_integration = 0;
      for (int band = 0; band < 3; band++) begin
        sum_i[band] = 0;
        sum_q[band] = 0;
      end
      for (int cb = 0; cb < CHANNEL_BANDS; cb++)
        running[cb] = armed[cb];
      next_end_step = s + 3 * (E1_LENGTH - 1);
    end

    smp_mode      = 1'b1;
    smp_e1_strobe = e1_strobe;
    smp_e5_strobe = e5_strobe;
    smp_e1_data   = 8'(random32());
    smp_e5a_data  = 8'(random32());
    smp_e5b_data  = 8'(random32());
    smp_e1_first  = 1'b0;
    smp_e1_valid  = 1'b0;
    smp_e1_end    = 1'b0;
    smp_e5_first  = 1'b0;
    smp_e5a_valid = 1'b0;
    smp_e5b_valid = 1'b0;
    smp_e5_end    = 1'b0;
    smp_e5_time   = 16'h0;

    // Marks at random while the tile is held in reset
    if (stream_noise) begin
      smp_e1_first  = random32() % 4 == 0;
      smp_e1_valid  = random32() % 2 == 0;
      smp_e1_end    = random32() % 4 == 0;
      smp_e5_first  = random32() % 4 == 0;
      smp_e5a_valid = random32() % 2 == 0;
      smp_e5b_valid = random32() % 2 == 0;
      smp_e5_end    = random32() % 4 == 0;
      smp_e5_time   = 16'(random32());
      return;
    end

    if (!stream_started)
      return;

    if (e1_strobe) begin
      smp_e1_first = e1_slot == 0;
      smp_e1_valid = e1_slot == 0 || random32() % 8 != 0;
      smp_e1_end   = e1_slot % E1_LENGTH == E1_LENGTH - 1;
      if (smp_e1_valid) begin
        sum_i[E1] += nibble(smp_e1_data[7:4]);
        sum_q[E1] += nibble(smp_e1_data[3:0]);
      end
      if (smp_e1_end) begin
        close_integration(E1, s, e1_slot);
        e1_integration++;
      end
      e1_slot++;
    end

    if (e5_strobe) begin
      smp_e5_first  = e5_slot == 0;
      smp_e5a_valid = e5_slot == 0 || random32() % 8 != 0;
      smp_e5b_valid = e5_slot == 0 || random32() % 8 != 0;
      smp_e5_end    = e5_slot % E5_LENGTH == E5_LENGTH - 1;
      smp_e5_time   = 16'(e5_slot % E5_TIME_MODULO);
      if (smp_e5a_valid) begin
        sum_i[E5A] += nibble(smp_e5a_data[7:4]);
        sum_q[E5A] += nibble(smp_e5a_data[3:0]);
      end
      if (smp_e5b_valid) begin
        sum_i[E5B] += nibble(smp_e5b_data[7:4]);
        sum_q[E5B] += nibble(smp_e5b_data[3:0]);
      end
      if (smp_e5_end) begin
        close_integration(E5A, s, e5_slot);
        close_integration(E5B, s, e5_slot);
        e5_integration++;
        next_end_step = s + 3 * E1_LENGTH - 1;
      end
      e5_slot++;
    end
  endtask

  // =========================================================================
  // Reset state
  // =========================================================================
  // A transfer driven at cycle N is taken at edge N + 1. The tile's two-flop
  // synchronizer holds its logic in reset up to the second edge after the
  // release, so the first transfer accepted is the one driven at that edge.
  bit      in_reset;
  longint  reset_assert_step;
  longint  accept_step;

  function automatic bit accepted(input longint s);
    return !in_reset && s >= accept_step;
  endfunction

  // =========================================================================
  // Configuration access
  // =========================================================================
  bit          access_open;
  bit          access_dropped;
  bit          access_register;
  longint      access_step;
  logic [31:0] access_data;
  longint      ack_step;
  longint      dropped_access_step;
  int          accesses;

  task automatic cfg_drive(input bit write, input logic [10:0] address, input logic [31:0] wdata);
    // An access dropped in reset is never answered
    if (access_open && access_dropped) begin
      access_open         = 1'b0;
      dropped_access_step = access_step;
    end
    while (access_open)
      tick();
    cfg_valid       = 1'b1;
    cfg_write       = write;
    cfg_addr        = address;
    cfg_wdata       = wdata;
    access_open     = 1'b1;
    access_register = address[10];
    access_step     = step;
    access_dropped  = !accepted(step);
    accesses++;
  endtask

  task automatic cfg_idle();
    cfg_valid = 1'b0;
    cfg_write = 1'(random32());
    cfg_addr  = 11'(random32());
    cfg_wdata = random32();
  endtask

  task automatic cfg_start(input bit write, input logic [10:0] address, input logic [31:0] wdata);
    cfg_drive(write, address, wdata);
    tick();
    cfg_idle();
  endtask

  task automatic cfg_finish(output logic [31:0] rdata);
    while (access_open)
      tick();
    rdata = access_data;
    ticks(random_range(0, 2));
  endtask

  task automatic cfg_access(input bit write, input logic [10:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_start(write, address, wdata);
    cfg_finish(rdata);
  endtask

  task automatic write_register(input int cb, input int register, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, register_address(cb, register), value, unused);
    model_write(cb, register, value);
  endtask

  task automatic check_register(input int cb, input int register, input string check);
    logic [31:0] rdata;
    logic [31:0] mask;
    cfg_access(1'b0, register_address(cb, register), random32(), rdata);
    mask = register == CB_STATUS ? 32'h0000_0007 : 32'hFFFF_FFFF;
    if ((rdata & mask) !== (register_value[cb][register] & mask))
      fail(check, $sformatf("channel-band %0d register %0d read %08h, expected %08h",
                            cb, register, rdata & mask, register_value[cb][register] & mask));
  endtask

  task automatic write_code(input int row, input int half, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, code_address(row, half), value, unused);
  endtask

  task automatic check_code(input int row, input int half, input logic [31:0] expected, input string check);
    logic [31:0] rdata;
    cfg_access(1'b0, code_address(row, half), random32(), rdata);
    if (rdata !== expected)
      fail(check, $sformatf("code row %0d half %0d read %08h, expected %08h", row, half, rdata, expected));
  endtask

  // =========================================================================
  // Loop update
  // =========================================================================
  task automatic update_drive(input int cb, input logic [31:0] carr_freq, input logic [31:0] code_freq);
    upd_valid     = 1'b1;
    upd_tag       = {2'(slot_of(cb)), 2'(band_of(cb))};
    upd_carr_freq = carr_freq;
    upd_code_freq = code_freq;
    if (accepted(step) && register_value[cb][CB_CTRL][0]) begin
      register_value[cb][CARR_FREQ] = carr_freq;
      register_value[cb][CODE_FREQ] = code_freq;
    end
  endtask

  task automatic update_idle();
    upd_valid     = 1'b0;
    upd_tag       = 4'(random32());
    upd_carr_freq = random32();
    upd_code_freq = random32();
  endtask

  task automatic update(input int cb, input logic [31:0] carr_freq, input logic [31:0] code_freq);
    update_drive(cb, carr_freq, code_freq);
    tick();
    update_idle();
  endtask

  // =========================================================================
  // Prompt words and full dumps
  // =========================================================================
  int          take_delay_limit;
  bit          take_words;
  bit          ready_force;
  bit          ready_driven;
  bit          word_held;
  logic [63:0] held_data;
  logic [3:0]  held_tag;
  longint      take_step;

  bit          dump_auto;
  bit [3:0]    dump_slots;
  bit          dump_force;
  int          dump_force_slot;
  bit          answer_open;
  bit          answer_dropped;
  longint      answer_step;
  longint      last_beat_step;
  int          answer_length;
  int          answer_cb   [6];
  logic [3:0]  answer_tag  [6];
  bit          answer_beat [6];
  bit          dropped_request;

  // The wait count goes on rising while the word is held, so the word that
  // the top takes at any edge carries its lateness at that edge
  longint held_launch_limit;

  task automatic check_wait(input longint s);
    logic [7:0] wait_count;
    wait_count = s - held_launch_limit > MAX_WAIT ? 8'(MAX_WAIT) : 8'(s - held_launch_limit);
    if (int'(wait_count) > longest_wait)
      longest_wait = int'(wait_count);
    if (pmt_data[7:0] !== wait_count)
      fail("pmt_latency", $sformatf("word with tag %h has wait %0d at %0d cycles late",
                                    pmt_tag, pmt_data[7:0], s - held_launch_limit));
  endtask

  // Word offered at edge s, first seen
  task automatic check_word(input longint s);
    int cb;
    longint launch_limit;
    words_seen++;
    if (pmt_tag[1:0] == 2'd3) begin
      fail("pmt_word", $sformatf("prompt word with band 3 (tag %h)", pmt_tag));
      return;
    end
    cb = int'(pmt_tag[3:2]) * 3 + int'(pmt_tag[1:0]);
    if (!word_expected[cb]) begin
      fail(dropped_request ? "reset_transfer" : "pmt_word",
           $sformatf("prompt word of channel-band %0d that no integration ended", cb));
      return;
    end
    word_expected[cb] = 1'b0;
    launch_limit = word_end_step[cb] + PROMPT_CYCLES;
    if (s < launch_limit) begin
      fail("pmt_latency", $sformatf("word of channel-band %0d left %0d cycles after its last slot",
                                    cb, s - word_end_step[cb]));
      return;
    end
    if (single_channel && s != launch_limit)
      fail("pmt_latency", $sformatf("uncontended word of channel-band %0d left %0d cycles after its last slot, expected %0d",
                                    cb, s - word_end_step[cb], PROMPT_CYCLES));
    held_launch_limit = launch_limit;
    check_wait(s);
    if (pmt_data[23:8] !== word_value[cb][23:8])
      fail("pmt_word", $sformatf("word of channel-band %0d has count %0d, expected %0d",
                                 cb, pmt_data[23:8], word_value[cb][23:8]));
    if (known[cb] && pmt_data[63:24] !== word_value[cb][63:24])
      fail("smp_data", $sformatf("word of channel-band %0d has prompt %h, expected %h",
                                 cb, pmt_data[63:24], word_value[cb][63:24]));
  endtask

  task automatic watch_words(input longint s);
    bit released;

    // Ready pulses at random while the tile is in reset
    if (!accepted(s)) begin
      word_held    = 1'b0;
      ready_driven = ready_force;
      ready_force  = 1'b0;
      pmt_ready    = ready_driven;
      return;
    end

    released = ready_driven;
    if (pmt_valid === 1'b1) begin
      if (word_held && !released) begin
        if (pmt_data[63:8] !== held_data[63:8] || pmt_tag !== held_tag)
          fail("pmt_hold", $sformatf("word changed from %h/%h to %h/%h without pmt_ready",
                                     held_tag, held_data, pmt_tag, pmt_data));
        check_wait(s);
      end else begin
        check_word(s);
        take_step = s + 1 + random_range(0, take_delay_limit);
      end
      word_held = 1'b1;
      held_data = pmt_data;
      held_tag  = pmt_tag;
    end else begin
      if (pmt_valid !== 1'b0)
        fail("pmt_hold", "pmt_valid unknown");
      if (word_held && !released)
        fail("pmt_hold", "pmt_valid dropped without pmt_ready");
      word_held = 1'b0;
    end

    // Take the word at the next edge; pmt_ready follows one cycle later
    ready_driven = word_held && take_words && s == take_step;
    if (ready_driven)
      word_held = 1'b1;
    pmt_ready = ready_driven;
  endtask

  task automatic open_answer(input longint s, input int slot);
    answer_open    = 1'b1;
    answer_dropped = !accepted(s);
    answer_step    = s + BEAT_CYCLES;
    answer_length  = 0;
    if (answer_dropped) begin
      dropped_request = 1'b1;
      answer_open     = 1'b0;
      return;
    end
    for (int band = 0; band < 3; band++) begin
      if (dump_pending[slot * 3 + band]) begin
        for (int beat = 0; beat < 2; beat++) begin
          answer_cb[answer_length]   = slot * 3 + band;
          answer_tag[answer_length]  = {2'(slot), 2'(band)};
          answer_beat[answer_length] = 1'(beat);
          answer_length++;
        end
      end
    end
    if (answer_length == 0) begin
      empty_answers++;
      answer_cb[0]   = -1;
      answer_tag[0]  = {2'(slot), 2'(NO_DUMP)};
      answer_beat[0] = 1'b0;
      answer_length  = 1;
    end
  endtask

  task automatic watch_dumps(input longint s);
    int index;
    int cb;
    logic [127:0] expected;

    // Beats
    if (answer_open && s >= answer_step) begin
      index = int'(s - answer_step);
      cb    = answer_cb[index];
      beats_seen++;
      if (dmp_valid !== 1'b1)
        fail("dmp_answer", $sformatf("beat %0d of %0d missing", index, answer_length));
      else if (dmp_tag !== answer_tag[index])
        fail("dmp_answer", $sformatf("beat %0d has tag %h, expected %h", index, dmp_tag, answer_tag[index]));
      else if (dmp_last !== (index == answer_length - 1))
        fail("dmp_answer", $sformatf("beat %0d of %0d has dmp_last %b", index, answer_length, dmp_last));
      else if (cb >= 0) begin
        expected = answer_beat[index] ? beat1_value[cb] : beat0_value[cb];
        if (known[cb] && answer_beat[index] == 1'b0 && dmp_data !== expected)
          fail("smp_data", $sformatf("beat 0 of channel-band %0d is %h, expected %h", cb, dmp_data, expected));
        if (known[cb] && answer_beat[index] == 1'b1 && dmp_data !== expected)
          fail(dmp_data[127:112] !== expected[127:112] ? "dmp_data" :
               dmp_data[34:15] !== expected[34:15] && band_of(cb) != E1 ? "smp_time" : "dmp_data",
               $sformatf("beat 1 of channel-band %0d is %h, expected %h", cb, dmp_data, expected));
        if (!known[cb] && answer_beat[index] == 1'b1 && dmp_data[127:112] !== expected[127:112])
          fail("dmp_data", $sformatf("beat 1 of channel-band %0d has count %0d, expected %0d",
                                     cb, dmp_data[127:112], expected[127:112]));
        if (answer_beat[index] == 1'b1)
          dump_pending[cb] = 1'b0;
      end
      if (index == answer_length - 1) begin
        answer_open    = 1'b0;
        last_beat_step = s;
      end
    end else if (dmp_valid !== 1'b0) begin
      fail(dropped_request ? "reset_transfer" : "dmp_answer",
           $sformatf("beat with tag %h and no request", dmp_tag));
    end

    // Pending bits, except while a dump loads
    for (cb = 0; cb < CHANNEL_BANDS; cb++)
      if (s > settle_step[cb] && dmp_pending[cb] !== dump_pending[cb])
        fail("dmp_pending", $sformatf("bit %0d is %b, expected %b", cb, dmp_pending[cb], dump_pending[cb]));

    // Overwritten dumps
    if (dmp_overrun === 1'b1) begin
      overruns_seen++;
      if (s > overrun_window_end)
        fail("dmp_overrun", "pulse with no dump overwritten");
    end else if (dmp_overrun !== 1'b0) begin
      fail("dmp_overrun", "dmp_overrun unknown");
    end

    // Requests, one answer at a time and away from dump loads
    dmp_ready = 1'b0;
    dmp_sel   = 2'(random32());
    if (dump_force) begin
      dump_force = 1'b0;
      dmp_ready  = 1'b1;
      dmp_sel    = 2'(dump_force_slot);
      open_answer(s, dump_force_slot);
    end else if (dump_auto && !answer_open && s > last_beat_step && s >= last_end_step + SETTLE_CYCLES
                 && s + 4 < next_end_step && random32() % 4 == 0) begin
      cb = random_range(0, 3);
      if (dump_slots[cb]) begin
        dmp_ready = 1'b1;
        dmp_sel   = 2'(cb);
        open_answer(s, cb);
      end
    end
  endtask

  // =========================================================================
  // Observer
  // =========================================================================
  task automatic watch_access(input longint s);
    if (cfg_ack === 1'b1) begin
      if (!access_open) begin
        fail("cfg_ack", "cfg_ack with no access open");
      end else if (access_dropped) begin
        fail("reset_transfer", $sformatf("access driven in reset at cycle %0d was acknowledged", access_step));
        access_open = 1'b0;
      end else begin
        ack_step    = s;
        access_data = cfg_rdata;
        access_open = 1'b0;
        if (access_register && s - access_step != ACK_CYCLES && s - dropped_access_step == ACK_CYCLES)
          fail("reset_transfer", $sformatf("access driven in reset at cycle %0d was acknowledged", dropped_access_step));
        else if (access_register && s - access_step != ACK_CYCLES)
          fail(s - access_step == ACK_CYCLES + 1 && accept_step == access_step ? "reset_first_access" : "cfg_ack",
               $sformatf("register access acknowledged %0d cycles after it was driven, expected %0d",
                         s - access_step, ACK_CYCLES));
      end
    end else if (cfg_ack !== 1'b0) begin
      fail("cfg_ack", "cfg_ack unknown");
    end
    if (access_open && s - access_step > CODE_ACK_LIMIT) begin
      if (!access_dropped)
        fail(access_step == accept_step ? "reset_first_access" : "cfg_ack",
             $sformatf("access driven at cycle %0d not acknowledged", access_step));
      access_open = 1'b0;
    end
  endtask

  task automatic watch_reset(input longint s);
    if (!(in_reset && s > reset_assert_step || !in_reset && s < accept_step))
      return;
    if (cfg_ack !== 1'b0 || pmt_valid !== 1'b0 || dmp_valid !== 1'b0 || dmp_overrun !== 1'b0 || dmp_pending !== 12'h0)
      fail("reset_clear", $sformatf("in reset cfg_ack %b pmt_valid %b dmp_valid %b dmp_overrun %b dmp_pending %h",
                                    cfg_ack, pmt_valid, dmp_valid, dmp_overrun, dmp_pending));
  endtask

  always @(posedge core_clk) begin
    #(core_period / 8.0);
    if (watchdog_step > 0 && step >= watchdog_step) begin
      fail("watchdog", "run did not finish");
      finish_run();
    end
    if (judging) begin
      watch_reset(step);
      watch_access(step);
      watch_words(step);
      watch_dumps(step);
    end else begin
      pmt_ready = 1'b0;
      dmp_ready = 1'b0;
      dmp_sel   = 2'd0;
    end
    drive_samples(step);
  end

  // =========================================================================
  // Reset
  // =========================================================================
  // Asserts core_rst_n for exactly the minimum length and releases it at the
  // given fraction of a cycle. With traffic set, accesses, updates, requests
  // and ready pulses are driven throughout.
  task automatic reset_tile(input real release_phase, input bit traffic);
    realtime release_time;
    realtime now;
    logic [31:0] unused;
    now          = $realtime;
    release_time = edge_time + release_phase * core_period;
    while (release_time - RESET_NS < now + 0.1)
      release_time += core_period;
    #(release_time - RESET_NS - now);

    core_rst_n        = 1'b0;
    in_reset          = 1'b1;
    reset_assert_step = step;
    access_dropped    = 1'b1;
    answer_open       = 1'b0;
    word_held         = 1'b0;
    stream_started    = 1'b0;
    stream_start      = 1'b0;
    stream_noise      = traffic;
    model_reset();

    while (traffic && $realtime + 3.0 * core_period < release_time) begin
      tick();
      case (random32() % 4)
        0: cfg_start(1'(random32()), 11'(random32()), random32());
        1: update(random_range(0, 11), random32(), random32());
        2: begin
          dump_force      = 1'b1;
          dump_force_slot = random_range(0, 3);
        end
        default: ready_force = 1'b1;
      endcase
    end
    if ($realtime < release_time)
      #(release_time - $realtime);

    core_rst_n   = 1'b1;
    in_reset     = 1'b0;
    stream_noise = 1'b0;
    accept_step  = step + 2;
    word_held    = 1'b0;
    take_words   = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n    = 1'b0;
    in_reset      = 1'b1;
    accept_step   = 0;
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
    ticks(2);
    reset_assert_step = step;
    judging           = 1'b1;
    ticks(30);
    reset_tile(0.5, 1'b0);
    ticks(3);
  endtask

  // =========================================================================
  // Channel-band setup
  // =========================================================================
  // Frequencies are 0, so the phases stay where they are written. On E1 the
  // prompt lies at chip 1 + 0.375 (subcarrier +1), the early tap at +0.625
  // (-1) and the late tap at +0.125 (+1). On E5 the code phase is 0.75, and
  // chips 0 and 1 both come from bit 13 and bit 12 of the start registers.
  function automatic bit pilot_chip(input int slot);
    return slot % 2 == 1;
  endfunction

  function automatic bit data_chip(input int slot);
    return slot == 0 || slot == 3;
  endfunction

  task automatic load_code(input int slot);
    int words [5] = '{62, 63, 0, 1, 2};
    for (int code = 0; code < 2; code++)
      for (int index = 0; index < 5; index++)
        for (int half = 0; half < 2; half++)
          write_code(slot * 128 + code * 64 + words[index], half,
                     (code == 0 ? data_chip(slot) : pilot_chip(slot)) ? 32'hFFFF_FFFF : 32'h0);
  endtask

  task automatic setup_channel(input int cb, input logic [31:0] code_freq);
    int slot;
    int band;
    int sign;
    logic [13:0] register1;
    logic [13:0] register2;
    slot = slot_of(cb);
    band = band_of(cb);

    set_carr_phase[cb]  = random32();
    set_carr_cycles[cb] = 24'(random32());
    set_count[cb]       = 16'(random32());
    known[cb]           = code_freq == 32'h0;
    if (band == E1) begin
      set_code_chip[cb]  = 14'd1;
      set_code_phase[cb] = 32'h6000_0000 | (random32() & 32'h0FFF_FFFF);
      set_sec_index[cb]  = 7'(random_range(0, 24));
      sign                = pilot_chip(slot) ? -1 : 1;
      replica_prompt[cb]  = sign;
      replica_early[cb]   = -sign;
      replica_late[cb]    = sign;
      replica_data[cb]    = data_chip(slot) ? -1 : 1;
    end else begin
      set_code_chip[cb]  = 14'd0;
      set_code_phase[cb] = 32'hC000_0000 | (random32() & 32'h0FFF_FFFF);
      set_sec_index[cb]  = 7'(random_range(0, 99));
      sign               = pilot_chip(slot) ? -1 : 1;
      replica_prompt[cb] = sign;
      replica_early[cb]  = sign;
      replica_late[cb]   = sign;
      replica_data[cb]   = 0;
    end
    register1 = 14'h3FFF;
    register2 = pilot_chip(slot) ? 14'h0FFF : 14'h3FFF;

    write_register(cb, CB_CTRL, 32'h0);
    write_register(cb, CARR_FREQ, 32'h0);
    write_register(cb, CARR_OFFSET, 32'h0);
    write_register(cb, CARR_PHASE, set_carr_phase[cb]);
    write_register(cb, CARR_CYCLES, 32'(set_carr_cycles[cb]));
    write_register(cb, CODE_FREQ, code_freq);
    write_register(cb, CODE_PHASE, set_code_phase[cb]);
    write_register(cb, CODE_CHIP, 32'(set_code_chip[cb]));
    write_register(cb, SEC_INDEX, 32'(set_sec_index[cb]));
    if (band == E1) begin
      write_register(cb, COUNT, 32'(set_count[cb]));
    end else begin
      write_register(cb, LFSR_START, {2'b00, register2, 2'b00, register1});
      write_register(cb, LFSR_STATE, {2'b00, register2, 2'b00, register1});
    end
  endtask

  task automatic arm(input int cb);
    write_register(cb, CB_CTRL, 32'h1);
    armed[cb] = 1'b1;
  endtask

  // Arms the channel-bands, lets the E1 code fetch finish and starts the
  // streams at their origin
  task automatic start_traffic(input bit [11:0] channels, input int slow_code_cb);
    for (int slot = 0; slot < 4; slot++)
      if (channels[slot * 3 + E1])
        load_code(slot);
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (channels[cb])
        setup_channel(cb, cb == slow_code_cb ? 32'h8000_0000 : 32'h0);
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (channels[cb])
        arm(cb);
    ticks(40);
    check_register(0, CB_CTRL, "cfg_rdata");
    stream_start = 1'b1;
    while (stream_start)
      tick();
  endtask

  task automatic run_integrations(input int count);
    longint stop;
    stop = step + longint'(count) * 3 * E1_LENGTH;
    while (step < stop)
      tick();
  endtask

  // Waits for the last words and answers, then holds every expected word
  // and beat to account
  task automatic drain();
    ticks(60);
    while (answer_open || word_held)
      tick();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++)
      if (word_expected[cb])
        fail("pmt_word", $sformatf("word of channel-band %0d ending at cycle %0d never offered", cb, word_end_step[cb]));
    if (overruns_seen != overruns_expected)
      fail("dmp_overrun", $sformatf("%0d overrun cycles, expected %0d", overruns_seen, overruns_expected));
  endtask

  task automatic stop_traffic();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      if (armed[cb])
        write_register(cb, CB_CTRL, 32'h0);
      armed[cb]   = 1'b0;
      running[cb] = 1'b0;
    end
    stream_started = 1'b0;
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  // Register map of every kind of channel-band, acknowledge timing, code
  // memory, and loop updates against register writes
  task automatic run_cfg();
    logic [31:0] value;
    int cb;
    int rows [8];
    logic [31:0] row_data [8][2];
    string outcome;
    int collisions;
    int collision_delay;
    watchdog_step = step + 20000;

    // Reset values
    for (cb = 0; cb < CHANNEL_BANDS; cb++)
      for (int register = 0; register <= CB_STATUS; register++)
        check_register(cb, register, "reset_clear");

    // Every register of three channel-bands
    foreach (rows[index]) begin
      cb = index < 3 ? index * 5 : random_range(0, 11);
      for (int register = 1; register <= CB_STATUS; register++) begin
        value = random32();
        if (register == CODE_CHIP)
          value = random_range(0, band_of(cb) == E1 ? 4091 : 10229);
        if (register == SEC_INDEX)
          value = random_range(0, band_of(cb) == E1 ? 24 : 99);
        write_register(cb, register, value);
      end
      for (int register = 0; register <= CB_STATUS; register++)
        check_register(cb, register, "cfg_rdata");
    end

    // State registers hold while enabled, frequency words do not
    cb = 7;
    write_register(cb, CB_CTRL, 32'h1);
    for (int register = 1; register <= SEC_INDEX; register++)
      write_register(cb, register, random32() & 32'h0000_0FFF);
    for (int register = 0; register <= SEC_INDEX; register++)
      check_register(cb, register, "cfg_rdata");
    write_register(cb, CB_CTRL, 32'h0);

    // Code memory
    foreach (rows[index]) begin
      rows[index] = random_range(0, 511);
      for (int half = 0; half < 2; half++) begin
        row_data[index][half] = random32();
        write_code(rows[index], half, row_data[index][half]);
      end
    end
    foreach (rows[index])
      for (int half = 0; half < 2; half++)
        check_code(rows[index], half, row_data[index][half], "cfg_rdata");

    // Updates reach enabled channel-bands only
    write_register(2, CB_CTRL, 32'h1);
    write_register(9, CB_CTRL, 32'h0);
    update(2, random32(), random32());
    update(9, random32(), random32());
    ticks(4);
    for (int register = 0; register <= CODE_FREQ; register++) begin
      check_register(2, register, "upd");
      check_register(9, register, "upd");
    end

    // Write and update swept against each other. One offset must meet at the
    // channel-band, where the write wins and the whole update is dropped.
    collisions      = 0;
    collision_delay = 0;
    for (int delay = -4; delay <= 4; delay++) begin
      logic [31:0] old_code;
      logic [31:0] write_value;
      logic [31:0] carr_update;
      logic [31:0] code_update;
      logic [31:0] carr_read;
      logic [31:0] code_read;
      write_register(2, CARR_FREQ, random32());
      write_register(2, CODE_FREQ, random32());
      old_code    = register_value[2][CODE_FREQ];
      write_value = random32();
      carr_update = random32();
      code_update = random32();
      for (int offset = delay < 0 ? delay : 0; offset <= (delay > 0 ? delay : 0); offset++) begin
        if (offset == 0)
          cfg_drive(1'b1, register_address(2, CARR_FREQ), write_value);
        if (offset == delay)
          update_drive(2, carr_update, code_update);
        tick();
        if (offset == 0)
          cfg_idle();
        if (offset == delay)
          update_idle();
      end
      cfg_finish(value);
      ticks(4);
      cfg_access(1'b0, register_address(2, CARR_FREQ), 32'h0, carr_read);
      cfg_access(1'b0, register_address(2, CODE_FREQ), 32'h0, code_read);
      if (carr_read === write_value && code_read === code_update)
        outcome = "update first";
      else if (carr_read === carr_update && code_read === code_update)
        outcome = "write first";
      else if (carr_read === write_value && code_read === old_code)
        outcome = "collision";
      else
        outcome = "illegal";
      if (outcome == "collision") begin
        collisions++;
        collision_delay = delay;
      end
      if (outcome == "illegal" || outcome == "update first" && collisions > 0
          || outcome == "write first" && collisions == 0 && delay <= 0)
        fail("upd", $sformatf("update %0d cycles after the write: carrier %08h code %08h (%s)",
                              delay, carr_read, code_read, outcome));
      register_value[2][CARR_FREQ] = carr_read;
      register_value[2][CODE_FREQ] = code_read;
    end
    if (collisions != 1)
      fail("upd", $sformatf("%0d offsets of write and update met at the channel-band, expected 1", collisions));
    write_register(2, CB_CTRL, 32'h0);

    // Code memory during code fetches
    start_traffic(12'b0000_0000_0001 << 9, 9);
    dump_auto  = 1'b1;
    dump_slots = 4'b1111;
    for (int round = 0; round < 3; round++)
      foreach (rows[index])
        for (int half = 0; half < 2; half++)
          check_code(rows[index], half, row_data[index][half], "cfg_rdata");
    drain();
  endtask

  // Prompt words of all twelve channel-bands, taken after random waits
  task automatic run_prompt();
    watchdog_step    = step + 20000;
    take_delay_limit = 4;
    dump_auto        = 1'b1;
    dump_slots       = 4'b1111;
    start_traffic(12'hFFF, 9);
    run_integrations(4);
    drain();
    if (words_seen != 48)
      fail("pmt_word", $sformatf("%0d words seen, expected 48", words_seen));
  endtask

  // Full dumps: slot 2 is never read, so its dumps are overwritten, and
  // slot 3 has none, so its answers are single beats
  task automatic run_dump();
    logic [31:0] status;
    watchdog_step    = step + 20000;
    take_delay_limit = 1;
    dump_auto        = 1'b1;
    dump_slots       = 4'b1011;
    start_traffic(12'b0001_0101_0111, -1);
    run_integrations(4);
    dump_auto = 1'b0;
    drain();
    cfg_access(1'b0, register_address(6, CB_STATUS), 32'h0, status);
    if (status[2:0] !== 3'b111)
      fail("dmp_overrun", $sformatf("CB_STATUS of channel-band 6 is %08h after overruns", status));
    cfg_access(1'b0, register_address(0, CB_STATUS), 32'h0, status);
    if (status[2] !== 1'b0)
      fail("dmp_overrun", $sformatf("CB_STATUS of channel-band 0 is %08h with no overrun", status));
    while (step < last_end_step + SETTLE_CYCLES)
      tick();
    dump_force      = 1'b1;
    dump_force_slot = 2;
    ticks(12);
    if (dmp_pending[8:6] !== 3'b000)
      fail("dmp_pending", $sformatf("slot 2 bits %b after its answer", dmp_pending[8:6]));
    if (overruns_expected < 4)
      fail("dmp_overrun", $sformatf("only %0d overruns arranged", overruns_expected));
  endtask

  // Resets in mid-traffic, transfers while in reset and in the cycles after
  // its release, and the first access once the synchronizer lets go
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] row_value;
    int row;
    watchdog_step    = step + 30000;
    take_delay_limit = 1;
    dump_slots       = 4'b1111;

    for (int variant = 0; variant < 4; variant++) begin
      row       = random_range(0, 511);
      row_value = random32();
      write_code(row, 1, row_value);

      // Traffic, with one transfer of each kind open when the reset hits
      start_traffic(variant == 0 ? 12'hFFF : 12'h0C3, -1);
      dump_auto = 1'b1;
      run_integrations(1);
      while (step < last_end_step + SETTLE_CYCLES)
        tick();
      dump_auto = 1'b0;
      while (answer_open)
        tick();
      case (variant)
        0: begin
          take_words = 1'b0;
          ticks(20);
        end
        1: begin
          dump_force      = 1'b1;
          dump_force_slot = 0;
          ticks(4);
        end
        2: begin
          cfg_start(1'b0, register_address(3, CARR_PHASE), 32'h0);
        end
        default: begin
          cfg_start(1'b0, code_address(row, 1), 32'h0);
        end
      endcase
      reset_tile(0.3 + 0.1 * variant, 1'b1);
      take_words = 1'b1;
      stop_traffic_model();

      // Transfers taken at the first and second edge after the release are
      // dropped
      case (variant)
        0: cfg_start(1'b0, register_address(0, CB_CTRL), 32'h0);
        1: begin
          dump_force      = 1'b1;
          dump_force_slot = 1;
          tick();
        end
        default: tick();
      endcase
      if (variant == 2)
        cfg_drive(1'b0, register_address(0, CB_CTRL), 32'h0);
      if (variant == 3)
        update(random_range(0, 11), random32(), random32());
      else if (variant % 2 == 0) begin
        dump_force      = 1'b1;
        dump_force_slot = random_range(0, 3);
      end
      if (variant != 3)
        tick();
      cfg_idle();

      // The first cycle after the reset ends
      if (step != accept_step)
        fail("reset_first_access", $sformatf("bench at cycle %0d, reset ends at %0d", step, accept_step));
      cfg_access(1'b0, register_address(random_range(0, 11), variant % 2 == 0 ? CB_CTRL : CB_STATUS), 32'h0, value);
      if (value !== 32'h0)
        fail("reset_clear", $sformatf("first read after the reset returned %08h", value));

      // Memories keep their contents
      check_code(row, 1, row_value, "reset_memory");

      // Channel-bands are stopped, and the streams make no words
      stream_start = 1'b1;
      ticks(3 * E1_LENGTH + 20);
      for (int cb = 0; cb < CHANNEL_BANDS; cb++)
        check_register(cb, CB_CTRL, "reset_clear");
      stream_started = 1'b0;
    end

    // Normal operation after the reset, one channel-band alone
    single_channel = 1'b1;
    start_traffic(12'b0000_0100_0000, -1);
    dump_auto = 1'b1;
    run_integrations(2);
    drain();
    stop_traffic();
    ticks(10);
    start_traffic(12'b0000_0000_0100, -1);
    run_integrations(2);
    drain();
  endtask

  function automatic void stop_traffic_model();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      armed[cb]   = 1'b0;
      running[cb] = 1'b0;
    end
  endfunction

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    error_count       = 0;
    failed_checks     = "";
    watchdog_step     = 0;
    judging           = 1'b0;
    random_state      = 32'h6A09_E667;
    stream_start      = 1'b0;
    stream_started    = 1'b0;
    stream_noise      = 1'b0;
    stream_base       = 7;
    last_end_step     = 0;
    next_end_step     = 64'h7FFF_FFFF_FFFF;
    access_open       = 1'b0;
    access_dropped    = 1'b0;
    dropped_access_step = -100;
    accesses          = 0;
    longest_wait      = 0;
    empty_answers     = 0;
    take_words        = 1'b1;
    ready_force       = 1'b0;
    take_delay_limit  = 0;
    ready_driven      = 1'b0;
    word_held         = 1'b0;
    take_step         = 0;
    dump_auto         = 1'b0;
    dump_slots        = 4'b0000;
    dump_force        = 1'b0;
    dump_force_slot   = 0;
    answer_open       = 1'b0;
    last_beat_step    = 0;
    dropped_request   = 1'b0;
    overruns_expected = 0;
    overruns_seen     = 0;
    overrun_window_end = 0;
    words_seen        = 0;
    beats_seen        = 0;
    single_channel    = 1'b0;
    model_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    power_on();
    dropped_request = 1'b0;
    case (test_name)
      "cfg":    run_cfg();
      "prompt": run_prompt();
      "dump":   run_dump();
      "resets": run_resets();
      default:  fail("bench", $sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
