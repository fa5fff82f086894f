`timescale 1ns / 1ps
// ===========================================================================
// absent_band_lock_tb.sv: locked bit of a band outside the job
// ===========================================================================
module absent_band_lock_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] FIRST_COUNT = 16'd500;

  // Stored E5b lock count, LOCK count field, threshold and E5b locked bit
  localparam int CASES             = 4;
  localparam int STORED    [CASES] = '{0, 255, 5, 100};
  localparam int FIELD     [CASES] = '{1, 255, 5, 100};
  localparam int THRESHOLD [CASES] = '{16'hFFFF, 0, 0, 0};
  localparam bit LOCKED    [CASES] = '{1'b0, 1'b1, 1'b1, 1'b1};

  initial begin
    longint base;
    bench_start("absent_band_lock", 10_000);
    setup_satellite_zero(CTRL_TEST_INT);

    // E1 and E5a armed together from the origin, E5b stopped
    cb_write(0, E1, COUNT, 32'(FIRST_COUNT));
    cb_write(0, E1, CB_CTRL, 1);
    cb_write(0, E5A, CB_CTRL, 1);
    apb_flush();
    base = ((core_cycle + 40) / 6) * 6;
    start_e1(base);
    start_e5(base);

    for (int index = 0; index < CASES; index++) begin
      int          integration;
      logic [15:0] count;
      logic [63:0] e5b_carrier;
      logic [63:0] e5b_code;
      logic [63:0] record;
      logic [63:0] row;
      int          total;

      // State and LOCK first, then one job on the next count
      e5b_carrier = {7'h0, 1'b1, 8'(STORED[index]), 16'h0123, 32'h0456_789A + 32'(index)};
      e5b_code    = {32'h0000_1000 * 32'(index + 1), 32'h2AAA_AAAB};
      apb_write(ADDR_LOCK, {8'h0, 8'(FIELD[index]), 16'(THRESHOLD[index])});
      state_write(0, 2, e5b_carrier);
      state_write(1, 2, e5b_code);
      apb_flush();
      integration = int'((core_cycle - base - E1_END_OFFSET) / INTEGRATION) + 1;
      count       = FIRST_COUNT + 16'(integration);
      wait_cycle(base + E1_END_OFFSET + (integration - 1) * INTEGRATION + 20);
      apb_write(ADDR_SAT_ENABLE, 32'h1);
      apb_flush();
      wait_cycle(base + E1_END_OFFSET + integration * INTEGRATION + 100);
      apb_write(ADDR_SAT_ENABLE, 32'h0);
      apb_flush();

      // Record of the job and the untouched E5b rows
      drain_queue();
      total = records_of(0, count, record);
      if (total != 1)
        fail($sformatf("case %0d: %0d records of count %0d, expected 1", index, total, count));
      else begin
        if (record[43:41] != 3'b011)
          fail($sformatf("case %0d: record of count %0d has bands %03b, expected 011", index, count, record[43:41]));
        if (record[40] != LOCKED[index])
          fail($sformatf("case %0d: stored count %0d, LOCK count %0d, threshold 0x%04h: E5b locked bit %0d, expected %0d",
                         index, STORED[index], FIELD[index], THRESHOLD[index], record[40], LOCKED[index]));
      end
      state_read(0, 2, row);
      if (row !== e5b_carrier)
        fail($sformatf("case %0d: E5b carrier row 0x%016h after the job, expected 0x%016h", index, row, e5b_carrier));
      state_read(1, 2, row);
      if (row !== e5b_code)
        fail($sformatf("case %0d: E5b code row 0x%016h after the job, expected 0x%016h", index, row, e5b_code));
    end

    if (record_count != CASES)
      fail($sformatf("%0d records in all, expected %0d", record_count, CASES));
    finish_run();
  end

endmodule
