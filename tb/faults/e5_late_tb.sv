`timescale 1ns / 1ps
// ===========================================================================
// e5_late_tb.sv: jobs whose E5 dumps end after their E1 dump
// ===========================================================================
module e5_late_tb;

  `include "fault_harness.svh"

  localparam logic [31:0] E1_FREQUENCY = 32'h0800_0000;

  // Satellite 0 tracked on all three bands with the combiner on
  task automatic start_satellite(input logic [15:0] first_count);
    setup_satellite_zero(CTRL_TEST_INT | CTRL_FIX_EN);
    state_write(0, 0, {32'h0, E1_FREQUENCY});
    cb_write(0, E1, COUNT, 32'(first_count));
    for (int band = E1; band <= E5B; band++)
      cb_write(0, band, CB_CTRL, 1);
    apb_write(ADDR_SAT_ENABLE, 32'h1);
    apb_flush();
  endtask

  // One record with all three bands for every count of the range
  task automatic expect_joined(input string what, input logic [15:0] first, input logic [15:0] last);
    for (logic [15:0] count = first; count <= last; count++) begin
      logic [63:0] record;
      int          total;
      total = records_of(0, count, record);
      if (total != 1)
        fail($sformatf("%s: %0d records of count %0d, expected 1", what, total, count));
      else if (record[43:41] != 3'b111)
        fail($sformatf("%s: record of count %0d has bands %03b, expected 111", what, count, record[43:41]));
    end
  endtask

  // Bands of every record, for the log
  task automatic show_records(input string what);
    string line;
    line = "";
    for (int index = 0; index < int'(record_count); index++)
      line = {line, $sformatf(" %0d:%03b", record_log[index][59:44], record_log[index][43:41])};
    $display("%s: records%s", what, line);
    record_count = 0;
  endtask

  // The E5 carrier words carry the aid of the E1 update once an E5 job ran
  task automatic expect_aid(input string what);
    localparam longint FACTOR [2] = '{8352294, 8570180};
    for (int band = E5A; band <= E5B; band++) begin
      logic [31:0] word;
      logic [31:0] expected;
      expected = 32'((longint'($signed(E1_FREQUENCY)) * FACTOR[band - 1]) >>> 24);
      apb_read(cb_address(0, band, CARR_FREQ), word);
      if (word !== expected)
        fail($sformatf("%s: band %0d CARR_FREQ 0x%08h, expected the aid 0x%08h", what, band, word, expected));
    end
  endtask

  initial begin
    longint base;
    longint e1_end;
    bench_start("e5_late", 15_000);

    // -----------------------------------------------------------------------
    // Late E5 streams
    // -----------------------------------------------------------------------
    // The E5 streams start 53 cycles after E1, so every E5 end comes 54
    // cycles after the E1 end of its count
    start_satellite(16'd1000);
    base = ((core_cycle + 40) / 6) * 6 + 3;
    start_e1(base);
    start_e5(base + 53);
    wait_cycle(base + E1_END_OFFSET + 20 * INTEGRATION + 100);
    drain_queue();

    // Judged from the second count on, as the streams start in the first
    expect_joined("late E5 stream", 16'd1001, 16'd1019);
    expect_aid("late E5 stream");
    show_records("late E5 stream");

    // -----------------------------------------------------------------------
    // Lone E5 reset
    // -----------------------------------------------------------------------
    // Common origin, then an E5 reset just after an E1 end. The front end
    // restarts E5 73 cycles after the next E1 end, so the E5 ends then come
    // 71 cycles after the E1 ends.
    stop_streams();
    power_on_reset();
    start_satellite(16'd2000);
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
    expect_joined("before the E5 reset", 16'd2001, 16'd2005);
    expect_joined("after the E5 reset", 16'd2009, 16'd2018);
    show_records("lone E5 reset");
    finish_run();
  end

endmodule
