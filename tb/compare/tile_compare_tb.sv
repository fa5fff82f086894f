`timescale 1ns / 1ps
// ===========================================================================
// tile_compare_tb.sv: directed and random traffic for the tile comparison
// ===========================================================================
module tile_compare_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int CHANNEL_BANDS = 12;
  localparam int E1_LENGTH     = 64;
  localparam int E5_LENGTH     = 96;
  localparam int E5_TIME_SLOTS = 61380;
  localparam int ACK_LIMIT     = 400;
  localparam int ANSWER_LIMIT  = 40;
  localparam real RESET_NS     = 200.0;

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

  localparam int STATE_REGISTERS [7] = '{CARR_PHASE, CARR_CYCLES, CODE_PHASE, CODE_CHIP, LFSR_STATE, COUNT, SEC_INDEX};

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
  // Clock, random numbers and run bookkeeping
  // =========================================================================
  // Inputs change a quarter period after the edge, as from a top register
  realtime     core_period;
  longint      cycle;
  int unsigned seed;
  int          errors;

  initial begin
    core_clk = 1'b0;
    cycle    = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.145;
    end
    #5.0;
    forever begin
      core_clk = 1'b1;
      cycle++;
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
    repeat (count) begin
      tick();
    end
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL tile_compare: %s (cycle %0d)", message, cycle);
    end
  endtask

  // =========================================================================
  // Sample slots as the top's distribution marks them
  // =========================================================================
  // Test mode ends integrations by marks, 1 ms mode by code epochs. During a
  // reset the slot inputs carry noise.
  bit          streaming;
  bit          stream_noise;
  bit          test_int;
  longint      stream_base;
  longint      e1_slot;
  longint      e5_slot;
  int unsigned stream_random;

  always @(posedge core_clk) begin
    bit e1_strobe;
    bit e5_strobe;
    #(core_period / 4.0);
    e1_strobe     = streaming && (cycle - stream_base) % 3 == 0;
    e5_strobe     = streaming && (cycle - stream_base) % 2 == 0;
    smp_mode      = test_int;
    smp_e1_data   = 8'(next_random(stream_random));
    smp_e5a_data  = 8'(next_random(stream_random));
    smp_e5b_data  = 8'(next_random(stream_random));
    smp_e1_strobe = e1_strobe;
    smp_e5_strobe = e5_strobe;
    smp_e1_first  = 1'b0;
    smp_e1_valid  = 1'b0;
    smp_e1_end    = 1'b0;
    smp_e5_first  = 1'b0;
    smp_e5a_valid = 1'b0;
    smp_e5b_valid = 1'b0;
    smp_e5_end    = 1'b0;
    smp_e5_time   = 16'h0;
    if (stream_noise) begin
      smp_e1_strobe = next_random(stream_random) % 3 == 0;
      smp_e5_strobe = next_random(stream_random) % 2 == 0;
      smp_e1_first  = next_random(stream_random) % 4 == 0;
      smp_e1_valid  = next_random(stream_random) % 2 == 0;
      smp_e1_end    = next_random(stream_random) % 4 == 0;
      smp_e5_first  = next_random(stream_random) % 4 == 0;
      smp_e5a_valid = next_random(stream_random) % 2 == 0;
      smp_e5b_valid = next_random(stream_random) % 2 == 0;
      smp_e5_end    = next_random(stream_random) % 4 == 0;
      smp_e5_time   = 16'(next_random(stream_random));
    end
    if (e1_strobe) begin
      smp_e1_first = e1_slot == 0;
      smp_e1_valid = e1_slot == 0 || next_random(stream_random) % 8 != 0;
      smp_e1_end   = test_int && e1_slot % E1_LENGTH == E1_LENGTH - 1;
      e1_slot++;
    end
    if (e5_strobe) begin
      smp_e5_first  = e5_slot == 0;
      smp_e5a_valid = e5_slot == 0 || next_random(stream_random) % 8 != 0;
      smp_e5b_valid = e5_slot == 0 || next_random(stream_random) % 8 != 0;
      smp_e5_end    = test_int && e5_slot % E5_LENGTH == E5_LENGTH - 1;
      smp_e5_time   = 16'(e5_slot % E5_TIME_SLOTS);
      e5_slot++;
    end
  end

  // Origin at a cycle common to both bands
  task automatic start_streams();
    stream_base = cycle + 1;
    e1_slot     = 0;
    e5_slot     = 0;
    streaming   = 1'b1;
  endtask

  // =========================================================================
  // Prompt words and full dumps, taken as the top takes them
  // =========================================================================
  // A word is taken at the edge after it is seen and pmt_ready follows for
  // one cycle. Requests wait for the last beat of the previous answer, or
  // for the answer limit when a reset cut it off.
  int unsigned take_random;
  int unsigned request_random;
  int          take_percent;
  bit          take_pending;

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    if (pmt_ready) begin
      pmt_ready = 1'b0;
    end else if (take_pending) begin
      pmt_ready    = 1'b1;
      take_pending = 1'b0;
    end else if (pmt_valid && pick(take_random, 1, 100) <= take_percent) begin
      take_pending = 1'b1;
    end
  end

  initial begin
    dmp_ready = 1'b0;
    dmp_sel   = 2'd0;
    @(posedge core_rst_n);
    forever begin
      int waited;
      ticks(pick(request_random, 0, 30));
      dmp_ready = 1'b1;
      dmp_sel   = 2'(next_random(request_random));
      tick();
      dmp_ready = 1'b0;
      dmp_sel   = 2'(next_random(request_random));
      waited    = 0;
      while (!(dmp_valid && dmp_last) && waited < ANSWER_LIMIT) begin
        tick();
        waited++;
      end
    end
  end

  // =========================================================================
  // Loop updates
  // =========================================================================
  // Updates come at random, and in bursts on one channel-band while its
  // frequency words are written, so that both reach it at one edge
  int unsigned update_random;
  int          update_gap;
  int          burst_cb;

  initial begin
    upd_valid     = 1'b0;
    upd_tag       = 4'h0;
    upd_carr_freq = 32'h0;
    upd_code_freq = 32'h0;
    burst_cb     = -1;
    @(posedge core_rst_n);
    forever begin
      tick();
      if (burst_cb >= 0 || pick(update_random, 0, update_gap) == 0) begin
        int cb;
        cb            = burst_cb >= 0 ? burst_cb : pick(update_random, 0, CHANNEL_BANDS - 1);
        upd_valid     = 1'b1;
        upd_tag       = {2'(cb / 3), 2'(cb % 3)};
        upd_carr_freq = next_random(update_random);
        upd_code_freq = code_word(update_random);
      end else begin
        upd_valid     = 1'b0;
        upd_tag       = 4'(next_random(update_random));
        upd_carr_freq = next_random(update_random);
        upd_code_freq = next_random(update_random);
      end
    end
  end

  // A code word of 0.5 to 1 chip a slot in 1 ms mode, so that epochs come
  // within a few thousand slots; any word in test mode
  function automatic logic [31:0] code_word(inout int unsigned state);
    logic [31:0] word;
    word = next_random(state);
    return test_int ? word : (word | 32'h8000_0000);
  endfunction

  // =========================================================================
  // Configuration accesses
  // =========================================================================
  // One access at a time. An access that meets a reset is never answered,
  // so it is abandoned after the limit.
  int unsigned cfg_random;
  longint      last_reset_cycle;
  int          accesses;
  int          lost_accesses;

  function automatic logic [10:0] register_address(input int cb, input int register);
    return {1'b1, 2'b00, 4'(cb), 4'(register)};
  endfunction

  function automatic logic [10:0] code_address(input int row, input int half);
    return {1'b0, 9'(row), 1'(half)};
  endfunction

  task automatic access(input bit write, input logic [10:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    longint start;
    start     = cycle;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    accesses++;
    tick();
    cfg_valid = 1'b0;
    cfg_write = 1'(next_random(cfg_random));
    cfg_addr  = 11'(next_random(cfg_random));
    cfg_wdata = next_random(cfg_random);
    while (!cfg_ack && cycle - start < ACK_LIMIT) begin
      tick();
    end
    rdata = cfg_rdata;
    if (!cfg_ack) begin
      lost_accesses++;
      if (last_reset_cycle < start - 2) begin
        fail($sformatf("access to 0x%03h from cycle %0d got no cfg_ack", address, start));
      end
    end
    tick();
  endtask

  task automatic write_register(input int cb, input int register, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, register_address(cb, register), value, unused);
  endtask

  task automatic read_register(input int cb, input int register);
    logic [31:0] unused;
    access(1'b0, register_address(cb, register), next_random(cfg_random), unused);
  endtask

  // Oscillator state of one channel-band, written while it is disabled
  task automatic write_state(input int cb);
    write_register(cb, CARR_PHASE, next_random(cfg_random));
    write_register(cb, CARR_CYCLES, next_random(cfg_random));
    write_register(cb, CODE_PHASE, next_random(cfg_random));
    write_register(cb, CODE_CHIP, pick(cfg_random, 0, cb % 3 == 0 ? 4091 : 10229));
    write_register(cb, SEC_INDEX, pick(cfg_random, 0, cb % 3 == 0 ? 24 : 99));
    if (cb % 3 == 0) begin
      write_register(cb, COUNT, next_random(cfg_random));
    end else begin
      write_register(cb, LFSR_STATE, next_random(cfg_random) & 32'h3FFF_3FFF);
    end
  endtask

  task automatic setup_band(input int cb);
    write_register(cb, CB_CTRL, 32'h0);
    write_register(cb, CARR_FREQ, next_random(cfg_random));
    write_register(cb, CARR_OFFSET, next_random(cfg_random));
    write_register(cb, CODE_FREQ, code_word(cfg_random));
    if (cb % 3 != 0) begin
      write_register(cb, LFSR_START, next_random(cfg_random) & 32'h3FFF_3FFF);
    end
    write_state(cb);
  endtask

  // Random chips in every code row
  task automatic load_code();
    logic [31:0] unused;
    for (int row = 0; row < 512; row++) begin
      for (int half = 0; half < 2; half++) begin
        access(1'b1, code_address(row, half), next_random(cfg_random), unused);
      end
    end
  endtask

  // =========================================================================
  // Actions while the channel-bands run
  // =========================================================================
  longint rearm_cycle [CHANNEL_BANDS];
  bit     band_enabled [CHANNEL_BANDS];

  task automatic random_action();
    int          cb;
    int          register;
    logic [31:0] unused;
    cb = pick(cfg_random, 0, CHANNEL_BANDS - 1);

    // Channel-bands due to be armed again
    for (int index = 0; index < CHANNEL_BANDS; index++) begin
      if (!band_enabled[index] && rearm_cycle[index] != 0 && cycle >= rearm_cycle[index]) begin
        write_register(index, CB_CTRL, 32'h1);
        band_enabled[index] = 1'b1;
        rearm_cycle[index]  = 0;
        return;
      end
    end

    case (pick(cfg_random, 0, 12))
      // Frequency words and offset
      0, 1: begin
        register = pick(cfg_random, 0, 2) == 0 ? CARR_OFFSET : (pick(cfg_random, 0, 1) == 0 ? CARR_FREQ : CODE_FREQ);
        write_register(cb, register, register == CODE_FREQ ? code_word(cfg_random) : next_random(cfg_random));
      end

      // Frequency write against a burst of updates to the same channel-band
      2: begin
        burst_cb = cb;
        ticks(pick(cfg_random, 0, 3));
        write_register(cb, pick(cfg_random, 0, 1) == 0 ? CARR_FREQ : CODE_FREQ, code_word(cfg_random));
        burst_cb = -1;
      end

      // Stop in mid-integration, new state while stopped, armed again later
      3: begin
        if (band_enabled[cb]) begin
          write_register(cb, CB_CTRL, 32'h0);
          band_enabled[cb] = 1'b0;
          if (pick(cfg_random, 0, 1) == 0) begin
            write_state(cb);
          end
          rearm_cycle[cb] = cycle + pick(cfg_random, 1, 3000);
        end
      end

      // Stop within a few cycles of a test-length integration end, so that
      // the last slots finish after the stop
      10: begin
        if (band_enabled[cb] && test_int && streaming) begin
          while (!(cb % 3 == 0 ? smp_e1_end : smp_e5_end)) begin
            tick();
          end
          ticks(pick(cfg_random, 0, 4));
          write_register(cb, CB_CTRL, 32'h0);
          band_enabled[cb] = 1'b0;
          rearm_cycle[cb]  = cycle + pick(cfg_random, 1, 600);
        end
      end

      // State registers while enabled, which the channel-band ignores
      4: begin
        write_register(cb, STATE_REGISTERS[pick(cfg_random, 0, 6)], next_random(cfg_random));
      end

      // Start registers of the E5 codes
      5: begin
        write_register(cb, LFSR_START, next_random(cfg_random) & 32'h3FFF_3FFF);
      end

      // Reads of any register, the unused numbers and indices included
      6, 7: begin
        access(1'b0, {1'b1, 2'b00, 4'(pick(cfg_random, 0, 15)), 4'(pick(cfg_random, 0, 15))},
               next_random(cfg_random), unused);
      end

      // Code memory against the E1 code fetch
      8: begin
        access(pick(cfg_random, 0, 1) == 0, code_address(pick(cfg_random, 0, 511), pick(cfg_random, 0, 1)),
               next_random(cfg_random), unused);
      end

      // ENABLE written again with its own value
      9: begin
        write_register(cb, CB_CTRL, 32'(band_enabled[cb]));
      end

      default: begin
        ticks(pick(cfg_random, 0, 40));
      end
    endcase
  endtask

  task automatic run_actions(input longint count);
    longint stop;
    stop = cycle + count;
    while (cycle < stop) begin
      random_action();
    end
  endtask

  // Every channel-band set up and armed before the streams start, so most
  // start at the origin, and the rest at a later boundary
  task automatic start_run(input bit test_length, input bit [11:0] channels);
    test_int = test_length;
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      setup_band(cb);
    end
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      band_enabled[cb] = channels[cb];
      rearm_cycle[cb]  = 0;
      if (channels[cb]) begin
        write_register(cb, CB_CTRL, 32'h1);
      end
    end
    ticks(40);
    start_streams();
    for (int cb = 0; cb < CHANNEL_BANDS; cb++) begin
      if (!channels[cb]) begin
        rearm_cycle[cb] = cycle + pick(cfg_random, 1, 2000);
      end
    end
  endtask

  // =========================================================================
  // Reset in mid-run
  // =========================================================================
  // The reset is asserted at a random point of a cycle, held for the
  // specification's minimum or up to twice it, and released at a random
  // point, while an access, a request and the slots go on.
  task automatic reset_in_run();
    logic [31:0] unused;
    realtime     length;

    // A register access still open when the reset comes
    cfg_valid = 1'b1;
    cfg_write = 1'(next_random(cfg_random));
    cfg_addr  = register_address(pick(cfg_random, 0, CHANNEL_BANDS - 1), pick(cfg_random, 0, 12));
    cfg_wdata = next_random(cfg_random);
    tick();
    cfg_valid = 1'b0;
    ticks(pick(cfg_random, 0, 2));

    length = RESET_NS + real'(pick(cfg_random, 0, 200));
    #(real'(pick(cfg_random, 0, 99)) * core_period / 100.0);
    core_rst_n       = 1'b0;
    streaming        = 1'b0;
    stream_noise     = 1'b1;
    last_reset_cycle = cycle;
    #(length);
    core_rst_n       = 1'b1;
    stream_noise     = 1'b0;

    // An access in the first cycle after the release
    tick();
    last_reset_cycle = cycle;
    read_register(pick(cfg_random, 0, CHANNEL_BANDS - 1), pick(cfg_random, 0, 12));
    last_reset_cycle = cycle;
  endtask

  // =========================================================================
  // Scenarios reached, counted on the 1.0 copy
  // =========================================================================
  localparam int EVENTS = 23;
  localparam string EVENT_NAMES [EVENTS] = '{
    "load", "stop_mid_integration", "stop_with_offset", "arm_after_stop", "dump_after_stop",
    "frequency_write_running", "state_write_stopped", "state_write_ignored", "update_applied",
    "update_write_same_edge", "update_dropped", "dump_test_mode", "dump_1ms_mode_e1", "dump_1ms_mode_e5",
    "overrun", "code_fill", "e5_code_wrap", "lfsr_start_write_running", "count_write", "lfsr_state_write",
    "code_word_crossing", "carrier_cycle_step", "secondary_step"
  };
  longint     event_count [EVENTS];
  longint     resets_running;
  logic [11:0] band_running;

`define BAND dut.u_r10.g_slot[slot].g_band[band].u_band

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar band = 0; band < 3; band++) begin : g_band
      bit stopped;

      assign band_running[3 * slot + band] = `BAND.running_q;

      always @(posedge core_clk) begin
        if (!`BAND.rst_n) begin
          stopped = 1'b0;
        end else begin
          if (`BAND.load) begin
            event_count[0]++;
          end
          if (`BAND.stop & `BAND.running_q) begin
            event_count[1]++;
            stopped = 1'b1;
            if (`BAND.offset_phase_q != 0) begin
              event_count[2]++;
            end
          end
          if (`BAND.arm & stopped) begin
            event_count[3]++;
          end
          if (`BAND.close & ~`BAND.running_q) begin
            event_count[4]++;
          end
          if ((`BAND.write_carr_freq | `BAND.write_carr_offset | `BAND.write_code_freq) & `BAND.running_q) begin
            event_count[5]++;
          end
          if (`BAND.write_carr_phase | `BAND.write_carr_cycles | `BAND.write_code_phase | `BAND.write_code_chip
              | `BAND.write_sec_index) begin
            event_count[6]++;
          end
          if (`BAND.write_access & `BAND.enable_q
              & (`BAND.access_register inside {4'd3, 4'd4, 4'd6, 4'd7, 4'd8, 4'd10, 4'd11})) begin
            event_count[7]++;
          end
          if (`BAND.update_apply & `BAND.running_q) begin
            event_count[8]++;
          end
          if (dut.u_r10.u_config.update_valid && dut.u_r10.u_config.update_tag == {2'(slot), 2'(band)}
              && `BAND.access_select && `BAND.access_write && `BAND.access_register inside {4'd1, 4'd5}) begin
            event_count[9]++;
          end
          if (`BAND.update_write & ~`BAND.enable_q) begin
            event_count[10]++;
          end
          if (`BAND.close & `BAND.slot_mode) begin
            event_count[11]++;
          end
          if (`BAND.close & ~`BAND.slot_mode) begin
            event_count[band == 0 ? 12 : 13]++;
          end
          if (`BAND.overrun) begin
            event_count[14]++;
          end
          if (band == 0 && `BAND.fetch_fill) begin
            event_count[15]++;
          end
          if (band != 0 && `BAND.advance && `BAND.code_carry && `BAND.chip_last) begin
            event_count[16]++;
          end
          if (band != 0 && `BAND.write_access && `BAND.access_register == 4'd9 && `BAND.running_q) begin
            event_count[17]++;
          end
          if (band == 0 && `BAND.write_state && `BAND.access_register == 4'd10) begin
            event_count[18]++;
          end
          if (band != 0 && `BAND.write_state && `BAND.access_register == 4'd8) begin
            event_count[19]++;
          end
          if (band == 0 && `BAND.advance && `BAND.code_carry && `BAND.chip_q[5:0] == 6'd63) begin
            event_count[20]++;
          end
          if (`BAND.advance & `BAND.carr_wrap) begin
            event_count[21]++;
          end
          if (`BAND.advance & `BAND.code_carry & `BAND.chip_last) begin
            event_count[22]++;
          end
        end
      end
    end
  end

`undef BAND

  // Resets that found a channel-band running
  always @(negedge core_rst_n) begin
    if (band_running != 0) begin
      resets_running++;
    end
  end

  // =========================================================================
  // Run
  // =========================================================================
  initial begin
    longint run_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 120000;
    end
    stream_random    = seed * 32'h9E37_79B9 + 1;
    take_random      = seed * 32'h85EB_CA6B + 3;
    request_random   = seed * 32'hC2B2_AE35 + 5;
    update_random    = seed * 32'h27D4_EB2F + 7;
    cfg_random       = seed * 32'h1656_67B1 + 9;
    errors           = 0;
    accesses         = 0;
    lost_accesses    = 0;
    last_reset_cycle = 0;
    resets_running   = 0;
    streaming        = 1'b0;
    stream_noise     = 1'b0;
    test_int         = 1'b1;
    take_percent     = 60;
    update_gap       = 20;
    take_pending     = 1'b0;
    pmt_ready        = 1'b0;
    cfg_valid        = 1'b0;
    cfg_write        = 1'b0;
    cfg_addr         = 11'h0;
    cfg_wdata        = 32'h0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = 4'h0;
    for (int index = 0; index < EVENTS; index++) begin
      event_count[index] = 0;
    end

    // Power-on reset
    core_rst_n   = 1'b0;
    stream_noise = 1'b1;
    #(RESET_NS + 50.0);
    core_rst_n   = 1'b1;
    stream_noise = 1'b0;
    ticks(4);
    load_code();

    // Test-length integrations, one reset in mid-run
    start_run(1'b1, 12'(next_random(cfg_random)) | 12'h249);
    run_actions(run_cycles / 3);
    take_percent = 5;
    run_actions(run_cycles / 12);
    take_percent = 60;
    reset_in_run();
    start_run(1'b1, 12'hFFF);
    run_actions(run_cycles / 6);

    // 1 ms integrations, entered while the channel-bands run, then a reset
    test_int = 1'b0;
    run_actions(run_cycles / 6);
    reset_in_run();
    start_run(1'b0, 12'(next_random(cfg_random)) | 12'h492);
    run_actions(run_cycles / 4);
    reset_in_run();
    ticks(100);

    // Every scenario must have happened
    for (int index = 0; index < EVENTS; index++) begin
      $display("SCENARIO %-26s %0d", EVENT_NAMES[index], event_count[index]);
      if (event_count[index] == 0) begin
        fail($sformatf("scenario %s never happened", EVENT_NAMES[index]));
      end
    end
    $display("SCENARIO %-26s %0d", "reset_while_running", resets_running);
    if (resets_running < 3) begin
      fail($sformatf("%0d of 3 resets found a channel-band running", resets_running));
    end
    $display("FIGURE compare_tile_cycles %0d", cycle);
    $display("tile_compare seed %0d: %0d accesses, %0d lost in resets", seed, accesses, lost_accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL tile_compare: %0d errors", errors);
    end
    $finish;
  end

endmodule
