`timescale 1ns / 1ps
// ===========================================================================
// e5_late_tb.sv: jobs whose E5 dumps end after their E1 dump
// ===========================================================================
module e5_late_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;

  localparam int          SATELLITES   = 16;
  localparam logic [31:0] E1_FREQUENCY = 32'h0800_0000;
  localparam logic [31:0] E1_STEP      = 32'h0011_0000;
  localparam int          E5_DELAY     = 35;
  localparam int          HALF_DELAY   = 170;
  localparam int          LATE_COUNTS  = 8;

  // Each satellite gets its own E1 frequency, so an aid that reaches the
  // wrong satellite shows in its E5 carrier words.
  function automatic logic [31:0] e1_frequency(input int satellite);
    return E1_FREQUENCY + 32'(satellite) * E1_STEP;
  endfunction

  // Zero state and code words of satellites 1 and up, as for satellite 0
  task automatic clear_state(input int satellite);
    int row;
    row = 16 * satellite;
    for (int band = E1; band <= E5B; band++) begin
      state_write(0, row + band, 64'h0);
      state_write(1, row + band, {32'h0, band == E1 ? 32'h0666_6666 : 32'h2AAA_AAAB});
      state_write(3, row + band, 64'h0);
    end
    for (int offset = 0; offset < 6; offset++)
      state_write(2, row + offset, 64'h0);
  endtask

  // The first satellites tracked on all three bands with the combiner on
  task automatic start_satellites(input int satellites, input logic [15:0] first_count);
    setup_satellite_zero(CTRL_TEST_INT | CTRL_FIX_EN);
    for (int satellite = 1; satellite < satellites; satellite++)
      clear_state(satellite);

    for (int satellite = 0; satellite < satellites; satellite++) begin
      int tile;
      int index;
      tile  = satellite / 4;
      index = 3 * (satellite % 4);
      state_write(0, 16 * satellite, {32'h0, e1_frequency(satellite)});
      cb_write(tile, index + E1, COUNT, 32'(first_count));
      for (int band = E1; band <= E5B; band++)
        cb_write(tile, index + band, CB_CTRL, 1);
    end
    apb_write(ADDR_SAT_ENABLE, 32'((33'd1 << satellites) - 1));
    apb_flush();
  endtask

  // One record with all three bands for every count of the range
  task automatic expect_joined(input string what, input int satellites, input logic [15:0] first,
                               input logic [15:0] last);
    for (int satellite = 0; satellite < satellites; satellite++)
      for (logic [15:0] count = first; count <= last; count++) begin
        logic [63:0] record;
        int          total;
        total = records_of(satellite, count, record);
        if (total != 1)
          fail($sformatf("%s: satellite %0d has %0d records of count %0d, expected 1",
                         what, satellite, total, count));
        else if (record[43:41] != 3'b111)
          fail($sformatf("%s: satellite %0d record of count %0d has bands %03b, expected 111",
                         what, satellite, count, record[43:41]));
      end
  endtask

  // Bands of every record, one line per satellite
  task automatic show_records(input string what, input int satellites);
    for (int satellite = 0; satellite < satellites; satellite++) begin
      string line;
      line = "";
      for (int index = 0; index < int'(record_count); index++)
        if (record_log[index][63:60] == 4'(satellite))
          line = {line, $sformatf(" %0d:%03b", record_log[index][59:44], record_log[index][43:41])};
      $display("%s: satellite %0d records%s", what, satellite, line);
    end
    record_count = 0;
  endtask

  // The E5 carrier words carry the aid of the E1 update once an E5 job ran
  task automatic expect_aid(input string what, input int satellites);
    localparam longint FACTOR [2] = '{8352294, 8570180};
    for (int satellite = 0; satellite < satellites; satellite++)
      for (int band = E5A; band <= E5B; band++) begin
        logic [31:0] word;
        logic [31:0] expected;
        expected = 32'((longint'($signed(e1_frequency(satellite))) * FACTOR[band - 1]) >>> 24);
        apb_read(cb_address(satellite / 4, 3 * (satellite % 4) + band, CARR_FREQ), word);
        if (word !== expected)
          fail($sformatf("%s: satellite %0d band %0d CARR_FREQ 0x%08h, expected the aid 0x%08h",
                         what, satellite, band, word, expected));
      end
  endtask

  task automatic expect_no_overrun(input string what);
    logic [31:0] overruns;
    apb_read(ADDR_DUMP_OVERRUNS, overruns);
    if (overruns != 0)
      fail($sformatf("%s: DUMP_OVERRUNS %0d, expected 0", what, overruns));
  endtask

  initial begin
    longint base;
    longint e1_end;
    bench_start("e5_late", 22_000);

    // -----------------------------------------------------------------------
    // Late E5 streams
    // -----------------------------------------------------------------------
    // The E5 streams start 35 cycles after E1, so every E5 end comes 36
    // cycles after the E1 end of its count. Every satellite waits in its own
    // window for its E5 dumps, and the 16 requests then take 135 cycles of
    // the 9-cycle grid. A much longer delay would push the last request past
    // the next E1 end, and that satellite's E1 dump would be overrun.
    start_satellites(SATELLITES, 16'd1000);
    base = ((core_cycle + 40) / 6) * 6 + 3;
    start_e1(base);
    start_e5(base + E5_DELAY);
    wait_cycle(base + E1_END_OFFSET + (LATE_COUNTS + 1) * INTEGRATION + 100);
    expect_no_overrun("late E5 stream");

    // The satellites are stopped before the queue is read, because their
    // records arrive faster than APB reads can remove them
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    apb_flush();
    drain_queue();

    // Judged from the second count on, as the streams start in the first
    expect_joined("late E5 stream", SATELLITES, 16'd1001, 16'd1000 + 16'(LATE_COUNTS));
    expect_aid("late E5 stream", SATELLITES);
    show_records("late E5 stream", SATELLITES);

    // -----------------------------------------------------------------------
    // Lone E5 reset
    // -----------------------------------------------------------------------
    // Common origin, then an E5 reset just after an E1 end. The front end
    // restarts E5 73 cycles after the next E1 end, so the E5 ends then come
    // 71 cycles after the E1 ends.
    stop_streams();
    power_on_reset();
    watchdog_cycle = core_cycle + 8_000;
    start_satellites(1, 16'd2000);
    base = ((core_cycle + 40) / 6) * 6;
    start_e1(base);
    start_e5(base);
    e1_end = base + E1_END_OFFSET + 6 * INTEGRATION;
    wait_cycle(e1_end + 10);
    #1;
    e5_on    = 1'b0;
    e5_rst_n = 1'b0;
    #(RESET_NS);
    e5_rst_n = 1'b1;
    start_e5(e1_end + INTEGRATION + 73);
    wait_cycle(e1_end + 13 * INTEGRATION + 100);
    drain_queue();

    // Counts 2006 to 2008 lie around the reset and are not judged
    expect_joined("before the E5 reset", 1, 16'd2001, 16'd2005);
    expect_joined("after the E5 reset", 1, 16'd2009, 16'd2018);
    show_records("lone E5 reset", 1);

    // -----------------------------------------------------------------------
    // E5 ends past the half point
    // -----------------------------------------------------------------------
    // The E5 streams start 170 cycles after E1, so every E5 end comes 171
    // cycles after an E1 end and 21 before the next one. It lies past the
    // next E1 integration's half point and carries the next count, and it
    // comes after all 16 jobs of the count have read their dumps. Each
    // window must close at the half point, so that those dumps wait for the
    // job of their own count.
    stop_streams();
    power_on_reset();
    watchdog_cycle = core_cycle + 22_000;
    start_satellites(SATELLITES, 16'd3000);
    base = ((core_cycle + 40) / 6) * 6;
    start_e1(base);
    start_e5(base + HALF_DELAY);
    wait_cycle(base + E1_END_OFFSET + (LATE_COUNTS + 1) * INTEGRATION + 100);
    expect_no_overrun("E5 past half");
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    apb_flush();
    drain_queue();

    // The first job finds no E5 band awaited and runs E1 alone
    expect_joined("E5 past half", SATELLITES, 16'd3001, 16'd3000 + 16'(LATE_COUNTS));
    expect_aid("E5 past half", SATELLITES);
    show_records("E5 past half", SATELLITES);
    finish_run();
  end

endmodule
