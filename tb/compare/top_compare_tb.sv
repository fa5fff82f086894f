`timescale 1ns / 1ps
// ===========================================================================
// top_compare_tb.sv: directed and random traffic for the top comparison
// ===========================================================================
module top_compare_tb;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_SAT_ENABLE  = 16'h0008;
  localparam logic [15:0] ADDR_SAT_BUSY    = 16'h000C;
  localparam logic [15:0] ADDR_STATUS      = 16'h0010;
  localparam logic [15:0] ADDR_GAIN_E1     = 16'h0020;
  localparam logic [15:0] ADDR_GAIN_E5     = 16'h0024;
  localparam logic [15:0] ADDR_GAIN_CODE   = 16'h0028;
  localparam logic [15:0] ADDR_LOCK        = 16'h002C;
  localparam logic [15:0] ADDR_FIX         = 16'h0030;
  localparam logic [15:0] ADDR_QUEUE_LO    = 16'h0040;
  localparam logic [15:0] ADDR_QUEUE_HI    = 16'h0044;
  localparam logic [15:0] ADDR_QUEUE_LEVEL = 16'h0048;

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

  localparam int  APB_WAIT_LIMIT = 400;
  localparam real RESET_NS       = 200.0;
  localparam int  SATELLITES     = 16;

  function automatic logic [15:0] cb_address(input int tile, input int cb, input int register);
    return 16'h5000 + 16'(tile * 16'h2000) + 16'(cb * 64) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] broadcast_address(input int cb, input int register);
    return 16'hD000 + 16'(cb * 64) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] code_address(input int tile, input int row, input int half);
    return 16'h4000 + 16'(tile * 16'h2000) + 16'(row * 8) + 16'(half * 4);
  endfunction

  function automatic logic [15:0] state_address(input int bank, input int row, input int half);
    return 16'h2000 + 16'(bank * 16'h0800) + 16'(row * 8) + 16'(half * 4);
  endfunction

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
  // Clocks, random numbers and run bookkeeping
  // =========================================================================
  // The sample clocks come from the core half-period count, so their rising
  // edges fall exactly on core edges 0 mod 2 and 0 mod 3. The APB clock is
  // offset so that its phase to the core drifts.
  realtime     core_period;
  longint      cycle;
  int unsigned seed;
  int          errors;

  initial begin
    realtime start;
    core_clk = 1'b0;
    e1_clk   = 1'b0;
    e5_clk   = 1'b0;
    cycle    = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.145;
    end
    start = 5.0;
    #(start);
    for (longint half = 0; ; half++) begin
      if (half % 2 == 0) begin
        cycle = half / 2;
      end
      core_clk = half % 2 == 0;
      e5_clk   = half % 4 < 2;
      e1_clk   = half % 6 < 3;
      #(start + (half + 1) * core_period / 2.0 - $realtime);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever begin
      #10.0 apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #20.0 scan_clk = ~scan_clk;
    end
  end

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
      $display("BENCH FAIL top_compare: %s (core cycle %0d)", message, cycle);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  // =========================================================================
  // Sample streams
  // =========================================================================
  // Random samples, with one slot in eight empty, set up 1 ns after each
  // sample edge
  int unsigned sample_random;

  always @(posedge e1_clk) begin
    #1;
    e1_valid = next_random(sample_random) % 8 != 0;
    e1_data  = 8'(next_random(sample_random));
  end

  always @(posedge e5_clk) begin
    #1;
    e5a_valid = next_random(sample_random) % 8 != 0;
    e5b_valid = next_random(sample_random) % 8 != 0;
    e5a_data  = 8'(next_random(sample_random));
    e5b_data  = 8'(next_random(sample_random));
  end

  // =========================================================================
  // APB master
  // =========================================================================
  // Transfers start 1 ns after an APB edge. A transfer that meets an APB
  // reset is abandoned, and one without PREADY after the limit is an error.
  int unsigned apb_random;
  int          transfers;
  int          error_responses;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : next_random(apb_random);
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    error       = 1'b1;
    rdata       = 32'h0;
    forever begin
      @(negedge apb_pclk);
      if (!apb_presetn) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to 0x%04h got no PREADY", address));
        break;
      end
    end
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'(next_random(apb_random));
    apb_paddr   = 16'(next_random(apb_random));
    apb_pwdata  = next_random(apb_random);
    transfers++;
    if (error) begin
      error_responses++;
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  // =========================================================================
  // Setup
  // =========================================================================
  int unsigned setup_random;
  bit [11:0]   band_enabled [4];

  // Satellite states: carrier words near zero, nominal code words of about
  // one chip a slot, random secondary codes and cleared ambiguities
  task automatic load_states(input int satellite);
    for (int band = 0; band < 3; band++) begin
      apb_write(state_address(0, 16 * satellite + band, 0), 32'(pick(setup_random, -40000, 40000)));
      apb_write(state_address(0, 16 * satellite + band, 1), 32'h0);
      apb_write(state_address(1, 16 * satellite + band, 0), next_random(setup_random) | 32'h8000_0000);
      apb_write(state_address(1, 16 * satellite + band, 1), 32'(pick(setup_random, -5000, 5000)));
      apb_write(state_address(3, 16 * satellite + band, 0), 32'h0);
      apb_write(state_address(3, 16 * satellite + band, 1), 32'h0);
    end
    for (int row = 0; row < 6; row++) begin
      apb_write(state_address(2, 16 * satellite + row, 0), next_random(setup_random));
      apb_write(state_address(2, 16 * satellite + row, 1), next_random(setup_random));
    end
  endtask

  // Register file: gains with the terms mostly on, every band locked on its
  // first job and every lane fixed after two jobs, so the combiner runs
  task automatic set_globals(input bit test_int);
    apb_write(ADDR_GAIN_E1, {11'd0, 5'(pick(setup_random, 8, 31)), 3'd0, 5'(pick(setup_random, 6, 31)),
                             3'd0, 5'(pick(setup_random, 2, 31))});
    apb_write(ADDR_GAIN_E5, {19'd0, 5'(pick(setup_random, 6, 31)), 3'd0, 5'(pick(setup_random, 2, 31))});
    apb_write(ADDR_GAIN_CODE, {19'd0, 5'(pick(setup_random, 0, 31)), 3'd0, 5'(pick(setup_random, 20, 31))});
    apb_write(ADDR_LOCK, 32'h0001_FFFF);
    apb_write(ADDR_FIX, {16'h8000, 8'(pick(setup_random, 1, 3)), 3'd0, 5'(pick(setup_random, 0, 4))});
    apb_write(ADDR_CTRL, {30'd0, 1'b1, test_int});
  endtask

  // One channel-band with random oscillator state
  task automatic setup_band(input int tile, input int cb);
    int band;
    band = cb % 3;
    apb_write(cb_address(tile, cb, CARR_FREQ), 32'(pick(setup_random, -40000, 40000)));
    apb_write(cb_address(tile, cb, CARR_OFFSET), next_random(setup_random));
    apb_write(cb_address(tile, cb, CARR_PHASE), next_random(setup_random));
    apb_write(cb_address(tile, cb, CARR_CYCLES), next_random(setup_random));
    apb_write(cb_address(tile, cb, CODE_FREQ), next_random(setup_random) | 32'h8000_0000);
    apb_write(cb_address(tile, cb, CODE_PHASE), next_random(setup_random));
    apb_write(cb_address(tile, cb, CODE_CHIP), pick(setup_random, 0, band == 0 ? 4091 : 10229));
    apb_write(cb_address(tile, cb, SEC_INDEX), pick(setup_random, 0, band == 0 ? 24 : 99));
    if (band == 0) begin
      apb_write(cb_address(tile, cb, COUNT), pick(setup_random, 0, 65535));
    end else begin
      apb_write(cb_address(tile, cb, LFSR_START), next_random(setup_random) & 32'h3FFF_3FFF);
      apb_write(cb_address(tile, cb, LFSR_STATE), next_random(setup_random) & 32'h3FFF_3FFF);
    end
  endtask

  // Channel-bands of the enabled satellites armed, the loops enabled
  task automatic configure(input bit test_int, input logic [15:0] satellites);
    logic [31:0] unused;
    set_globals(test_int);
    for (int tile = 0; tile < 4; tile++) begin
      band_enabled[tile] = '0;
      for (int cb = 0; cb < 12; cb++) begin
        if (satellites[4 * tile + cb / 3] || next_random(setup_random) % 6 == 0) begin
          setup_band(tile, cb);
          apb_write(cb_address(tile, cb, CB_CTRL), 32'h1);
          band_enabled[tile][cb] = 1'b1;
        end
      end
    end
    apb_write(ADDR_SAT_ENABLE, 32'(satellites));
    apb_read(ADDR_ID, unused);
  endtask

  // =========================================================================
  // Actions while the channel-bands run
  // =========================================================================
  int unsigned action_random;
  longint      rearm_cycle [4][12];
  logic [31:0] status_word;

  task automatic random_action();
    int          tile;
    int          cb;
    int          register;
    logic [31:0] data;
    bit          error;
    tile = pick(action_random, 0, 3);
    cb   = pick(action_random, 0, 11);

    // Channel-bands due to be armed again
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 12; c++) begin
        if (rearm_cycle[t][c] != 0 && cycle >= rearm_cycle[t][c]) begin
          apb_write(cb_address(t, c, CB_CTRL), 32'h1);
          band_enabled[t][c] = 1'b1;
          rearm_cycle[t][c]  = 0;
          return;
        end
      end
    end

    case (pick(action_random, 0, 15))
      // Frequency words and offset while running
      0, 1: begin
        register = pick(action_random, 0, 2) == 0 ? CARR_OFFSET : (pick(action_random, 0, 1) == 0 ? CARR_FREQ : CODE_FREQ);
        apb_write(cb_address(tile, cb, register),
                  register == CODE_FREQ ? (next_random(action_random) | 32'h8000_0000) : 32'(pick(action_random, -60000, 60000)));
      end

      // Stop in mid-integration, new state, armed again later
      2: begin
        if (band_enabled[tile][cb]) begin
          apb_write(cb_address(tile, cb, CB_CTRL), 32'h0);
          band_enabled[tile][cb] = 1'b0;
          if (pick(action_random, 0, 1) == 0) begin
            setup_band(tile, cb);
          end
          rearm_cycle[tile][cb] = cycle + pick(action_random, 1, 3000);
        end
      end

      // Phase and code registers while enabled, which are ignored
      3: begin
        apb_write(cb_address(tile, cb, pick(action_random, 3, 11)), next_random(action_random));
      end

      // Reads of channel-band registers and status
      4, 5: begin
        apb_read(cb_address(tile, pick(action_random, 0, 15), pick(action_random, 0, 15)), data);
      end

      // Measurement records
      6, 7: begin
        apb_read(ADDR_QUEUE_LO, data);
        apb_read(ADDR_QUEUE_HI, data);
        if (pick(action_random, 0, 3) == 0) begin
          apb_read(ADDR_QUEUE_LEVEL, data);
        end
      end

      // Global registers: status, busy, gains, the loop enables
      8: begin
        apb_read(ADDR_STATUS, status_word);
        apb_write(ADDR_STATUS, status_word);
        apb_read(ADDR_SAT_BUSY, data);
      end
      9: begin
        case (pick(action_random, 0, 3))
          0: apb_write(ADDR_GAIN_E1, next_random(action_random) & 32'h001F_1F1F);
          1: apb_write(ADDR_GAIN_E5, next_random(action_random) & 32'h0000_1F1F);
          2: apb_write(ADDR_GAIN_CODE, (next_random(action_random) & 32'h0000_1F1F) | 32'h0000_0014);
          default: apb_write(ADDR_SAT_ENABLE, next_random(action_random) | 32'h0000_0F0F);
        endcase
      end

      // Loop state window while the jobs use the banks
      10: begin
        if (pick(action_random, 0, 1) == 0) begin
          apb_read(state_address(pick(action_random, 0, 3), pick(action_random, 0, 255), pick(action_random, 0, 1)), data);
        end else begin
          apb_write(state_address(2, 16 * pick(action_random, 0, 15) + pick(action_random, 0, 5), pick(action_random, 0, 1)),
                    next_random(action_random));
        end
      end

      // Code memory of one tile, or of all through the broadcast window
      11: begin
        if (pick(action_random, 0, 1) == 0) begin
          apb_write(code_address(tile, pick(action_random, 0, 511), pick(action_random, 0, 1)), next_random(action_random));
        end else begin
          apb_read(code_address(tile, pick(action_random, 0, 511), pick(action_random, 0, 1)), data);
        end
      end

      // Broadcast writes of frequency words, and accesses that must fail
      12: begin
        case (pick(action_random, 0, 2))
          0: apb_write(broadcast_address(cb, CARR_OFFSET), next_random(action_random));
          1: apb_transfer(1'b0, broadcast_address(cb, CARR_FREQ), 32'h0, data, error);
          default: apb_transfer(pick(action_random, 0, 1) == 1, 16'h0100 + 16'(pick(action_random, 0, 16'h1EFF)),
                                next_random(action_random), data, error);
        endcase
      end

      // Combiner on or off, integration length kept
      13: begin
        apb_read(ADDR_CTRL, data);
        apb_write(ADDR_CTRL, data ^ 32'h2);
      end

      default: begin
        wait_cycles(pick(action_random, 0, 60));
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

  // =========================================================================
  // Resets
  // =========================================================================
  // A reset starts in the middle of an APB transfer at a random point, lasts
  // the specification's minimum or up to twice it, and the first transfer
  // after it starts at the next APB edge. Which selects one reset, or all
  // four with 4.
  localparam string RESET_NAMES [5] = '{"core_rst_n", "e1_rst_n", "e5_rst_n", "apb_presetn", "all"};
  int         reset_count [5];
  logic [47:0] band_running;

  task automatic pulse_reset(input int which);
    realtime length;
    length = RESET_NS + real'(pick(action_random, 0, 200));
    wait (apb_psel);
    #(real'(pick(action_random, 0, 30)));
    if (band_running != 0 && apb_psel) begin
      reset_count[which]++;
    end
    if (which == 0 || which == 4) core_rst_n  = 1'b0;
    if (which == 1 || which == 4) e1_rst_n    = 1'b0;
    if (which == 2 || which == 4) e5_rst_n    = 1'b0;
    if (which == 3 || which == 4) apb_presetn = 1'b0;
    #(length);
    #(real'(pick(action_random, 0, 99)) / 10.0);
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
  endtask

  task automatic reset_in_run(input int which);
    logic [31:0] data;
    bit          error;
    fork
      apb_transfer(1'b0, cb_address(pick(action_random, 0, 3), pick(action_random, 0, 11), CARR_PHASE), 32'h0,
                   data, error);
      pulse_reset(which);
    join
    apb_read(ADDR_SAT_BUSY, data);
    apb_read(cb_address(0, 0, CB_STATUS), data);
  endtask

  // =========================================================================
  // Scenarios reached, counted on the 1.0 copy
  // =========================================================================
  localparam int EVENTS = 12;
  localparam string EVENT_NAMES [EVENTS] = '{
    "prompt_word", "loop_update", "record", "record_ewl_fixed", "record_wl_fixed", "record_nl_fixed",
    "queue_read", "band_stop_running", "band_load", "frequency_write_running", "dump_test_mode", "dump_1ms_mode"
  };
  longint event_count [EVENTS];

  always @(posedge core_clk) begin
    if (dut.u_r10.core_rst_n_sync) begin
      if (dut.u_r10.dump_valid) begin
        event_count[0]++;
      end
      event_count[1] += dut.u_r10.u_tile0.upd_valid + dut.u_r10.u_tile1.upd_valid
                      + dut.u_r10.u_tile2.upd_valid + dut.u_r10.u_tile3.upd_valid;
      if (dut.u_r10.u_meas_queue.u_ram0.wr_enable) begin
        event_count[2]++;
        case (dut.u_r10.u_meas_queue.u_ram1.wr_data[1:0])
          2'd1:    event_count[3]++;
          2'd2:    event_count[4]++;
          2'd3:    event_count[5]++;
          default: ;
        endcase
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (dut.u_r10.u_meas_queue.u_ram0.rd_enable) begin
      event_count[6]++;
    end
  end

`define BAND dut.u_r10.`TILE.g_slot[slot].g_band[band].u_band

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar band = 0; band < 3; band++) begin : g_band
`define TILE u_tile0
      assign band_running[12 * 0 + 3 * slot + band] = `BAND.running_q;

      always @(posedge core_clk) begin
        count_band(`BAND.rst_n & `BAND.stop & `BAND.running_q, `BAND.rst_n & `BAND.load,
                   `BAND.rst_n & (`BAND.write_carr_freq | `BAND.write_code_freq | `BAND.write_carr_offset) & `BAND.running_q,
                   `BAND.rst_n & `BAND.close, `BAND.slot_mode);
      end
`undef TILE
`define TILE u_tile1
      assign band_running[12 * 1 + 3 * slot + band] = `BAND.running_q;

      always @(posedge core_clk) begin
        count_band(`BAND.rst_n & `BAND.stop & `BAND.running_q, `BAND.rst_n & `BAND.load,
                   `BAND.rst_n & (`BAND.write_carr_freq | `BAND.write_code_freq | `BAND.write_carr_offset) & `BAND.running_q,
                   `BAND.rst_n & `BAND.close, `BAND.slot_mode);
      end
`undef TILE
`define TILE u_tile2
      assign band_running[12 * 2 + 3 * slot + band] = `BAND.running_q;

      always @(posedge core_clk) begin
        count_band(`BAND.rst_n & `BAND.stop & `BAND.running_q, `BAND.rst_n & `BAND.load,
                   `BAND.rst_n & (`BAND.write_carr_freq | `BAND.write_code_freq | `BAND.write_carr_offset) & `BAND.running_q,
                   `BAND.rst_n & `BAND.close, `BAND.slot_mode);
      end
`undef TILE
`define TILE u_tile3
      assign band_running[12 * 3 + 3 * slot + band] = `BAND.running_q;

      always @(posedge core_clk) begin
        count_band(`BAND.rst_n & `BAND.stop & `BAND.running_q, `BAND.rst_n & `BAND.load,
                   `BAND.rst_n & (`BAND.write_carr_freq | `BAND.write_code_freq | `BAND.write_carr_offset) & `BAND.running_q,
                   `BAND.rst_n & `BAND.close, `BAND.slot_mode);
      end
`undef TILE
    end
  end

`undef BAND

  function automatic void count_band(input bit stop_running, input bit load, input bit frequency_write, input bit close,
                                     input bit test_length);
    event_count[7]  += stop_running;
    event_count[8]  += load;
    event_count[9]  += frequency_write;
    event_count[10] += close & test_length;
    event_count[11] += close & ~test_length;
  endfunction

  // =========================================================================
  // Run
  // =========================================================================
  initial begin
    longint      phase_cycles;
    logic [15:0] satellites;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", phase_cycles)) begin
      phase_cycles = 6000;
    end
    sample_random   = seed * 32'h9E37_79B9 + 1;
    apb_random      = seed * 32'h85EB_CA6B + 3;
    setup_random    = seed * 32'hC2B2_AE35 + 5;
    action_random   = seed * 32'h27D4_EB2F + 7;
    errors          = 0;
    transfers       = 0;
    error_responses = 0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 16'h0;
    e1_valid        = 1'b0;
    e1_data         = 8'h0;
    e5a_valid       = 1'b0;
    e5a_data        = 8'h0;
    e5b_valid       = 1'b0;
    e5b_data        = 8'h0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = 16'h0;
    apb_pwdata      = 32'h0;
    for (int index = 0; index < EVENTS; index++) begin
      event_count[index] = 0;
    end
    for (int which = 0; which < 5; which++) begin
      reset_count[which] = 0;
    end
    for (int tile = 0; tile < 4; tile++) begin
      for (int cb = 0; cb < 12; cb++) begin
        rearm_cycle[tile][cb] = 0;
      end
    end

    // Power-on reset of every domain
    core_rst_n  = 1'b0;
    e1_rst_n    = 1'b0;
    e5_rst_n    = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS + 50.0);
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(30);

    // Code rows of every tile, satellite states, then traffic in test mode
    for (int row = 0; row < 96; row++) begin
      apb_write(16'hC000 + 16'(pick(setup_random, 0, 511) * 8), next_random(setup_random));
      apb_write(16'hC004 + 16'(pick(setup_random, 0, 511) * 8), next_random(setup_random));
    end
    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      load_states(satellite);
    end
    satellites = 16'(next_random(setup_random)) | 16'h8421;
    configure(1'b1, satellites);
    run_actions(phase_cycles);

    // Each reset alone in mid-run, the core's followed by a new setup
    for (int which = 0; which < 4; which++) begin
      reset_in_run(which);
      if (which == 0) begin
        configure(1'b1, satellites);
      end
      run_actions(phase_cycles / 2);
    end

    // 1 ms integrations, entered while running, then all resets together
    apb_write(ADDR_CTRL, 32'h2);
    run_actions(phase_cycles * 2);
    reset_in_run(4);
    configure(1'b0, satellites ^ 16'h0FF0);
    run_actions(phase_cycles);

    for (int index = 0; index < EVENTS; index++) begin
      $display("SCENARIO %-24s %0d", EVENT_NAMES[index], event_count[index]);
      if (event_count[index] == 0) begin
        fail($sformatf("scenario %s never happened", EVENT_NAMES[index]));
      end
    end
    for (int which = 0; which < 5; which++) begin
      $display("SCENARIO reset %-18s %0d", RESET_NAMES[which], reset_count[which]);
      if (reset_count[which] == 0) begin
        fail($sformatf("no %s reset came in mid-run, with a band running and a transfer open", RESET_NAMES[which]));
      end
    end
    $display("FIGURE compare_top_cycles %0d", cycle);
    $display("top_compare seed %0d: %0d APB transfers, %0d with PSLVERR or cut by a reset", seed, transfers, error_responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL top_compare: %0d errors", errors);
    end
    $finish;
  end

endmodule
