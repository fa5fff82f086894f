`timescale 1ns / 1ps
// ===========================================================================
// e5_phase_sweep_tb.sv: 16 satellites at five E5 phases
// ===========================================================================
module e5_phase_sweep_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_QUEUE_DROPS   = 16'h0014;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_JOB_OVERRUNS  = 16'h001C;

  localparam logic [31:0] STATUS_JOB_OVERRUN = 32'h0000_0001;

  localparam int          SATELLITES   = 16;
  localparam logic [15:0] FIRST_COUNT  = 16'd5000;
  localparam int          COUNT_SPAN   = 1024;
  localparam logic [31:0] E1_FREQUENCY = 32'h0800_0000;
  localparam logic [31:0] E1_STEP      = 32'h0011_0000;
  localparam int          SETTLE       = 2;
  localparam int          JUDGED       = 8;

  // E5 ends after the E1 ends, in core cycles. The E1 ends lie on odd edges
  // and the E5 ends on even ones, so every offset is odd.
  localparam int OFFSETS            = 5;
  localparam int E5_OFFSET [OFFSETS] = '{51, 75, 95, 111, 141};

  // Past the half point the first settling count has no E5 dump and falls
  // due at its window close. The second then finds 5 of its jobs still
  // stored, as in the job_overrun run, and its own jobs leave the store
  // before the first judged count falls due.
  localparam int BACKLOG_OVERRUNS = 5;

  // =========================================================================
  // E1 dumps in the tiles
  // =========================================================================
  logic [15:0] e1_dump_count  [SATELLITES];
  logic [23:0] e1_dump_cycles [SATELLITES];

  for (genvar slot = 0; slot < 4; slot++) begin : g_probe
    assign e1_dump_count[slot]       = dut.u_tile0.g_slot[slot].g_band[0].u_band.dump_count_q;
    assign e1_dump_count[4 + slot]   = dut.u_tile1.g_slot[slot].g_band[0].u_band.dump_count_q;
    assign e1_dump_count[8 + slot]   = dut.u_tile2.g_slot[slot].g_band[0].u_band.dump_count_q;
    assign e1_dump_count[12 + slot]  = dut.u_tile3.g_slot[slot].g_band[0].u_band.dump_count_q;
    assign e1_dump_cycles[slot]      = dut.u_tile0.g_slot[slot].g_band[0].u_band.dump_cycles_q;
    assign e1_dump_cycles[4 + slot]  = dut.u_tile1.g_slot[slot].g_band[0].u_band.dump_cycles_q;
    assign e1_dump_cycles[8 + slot]  = dut.u_tile2.g_slot[slot].g_band[0].u_band.dump_cycles_q;
    assign e1_dump_cycles[12 + slot] = dut.u_tile3.g_slot[slot].g_band[0].u_band.dump_cycles_q;
  end

  // Carrier cycles of each E1 dump by count. The count register loads at
  // the integration end, two edges after the phase snapshots, so a new
  // count finds the cycles of its own dump in place.
  bit          dumps_watched = 1'b0;
  logic [15:0] count_seen [SATELLITES];
  logic [23:0] cycles_of  [SATELLITES][COUNT_SPAN];
  int          dumps_of   [SATELLITES][COUNT_SPAN];

  always @(negedge core_clk)
    if (dumps_watched)
      for (int satellite = 0; satellite < SATELLITES; satellite++)
        if (e1_dump_count[satellite] != count_seen[satellite]) begin
          int index;
          count_seen[satellite] = e1_dump_count[satellite];
          index = int'(e1_dump_count[satellite] - FIRST_COUNT);
          if (index >= 0 && index < COUNT_SPAN) begin
            cycles_of[satellite][index] = e1_dump_cycles[satellite];
            dumps_of[satellite][index]++;
          end
        end

  // =========================================================================
  // Stream timing
  // =========================================================================
  longint e1_origin;
  longint e5_origin;

  function automatic longint next_e1_end(input longint cycle);
    longint end_cycle;
    end_cycle = e1_origin + E1_END_OFFSET;
    while (end_cycle < cycle)
      end_cycle += INTEGRATION;
    return end_cycle;
  endfunction

  function automatic longint next_e5_end(input longint cycle);
    longint end_cycle;
    end_cycle = e5_origin + E5_END_OFFSET;
    while (end_cycle < cycle)
      end_cycle += INTEGRATION;
    return end_cycle;
  endfunction

  function automatic logic [15:0] count_at(input longint e1_end);
    return FIRST_COUNT + 16'((e1_end - e1_origin - E1_END_OFFSET) / INTEGRATION);
  endfunction

  // =========================================================================
  // Set-up and queue
  // =========================================================================
  function automatic logic [31:0] e1_frequency(input int satellite);
    return E1_FREQUENCY + 32'(satellite) * E1_STEP;
  endfunction

  task automatic start_satellites();
    setup_satellite_zero(CTRL_TEST_INT);
    for (int satellite = 1; satellite < SATELLITES; satellite++) begin
      int row;
      row = 16 * satellite;
      for (int band = E1; band <= E5B; band++) begin
        state_write(0, row + band, 64'h0);
        state_write(1, row + band, {32'h0, band == E1 ? 32'h0666_6666 : 32'h2AAA_AAAB});
        state_write(3, row + band, 64'h0);
      end
      for (int offset = 0; offset < 6; offset++)
        state_write(2, row + offset, 64'h0);
    end

    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      int tile;
      int index;
      tile  = satellite / 4;
      index = 3 * (satellite % 4);
      state_write(0, 16 * satellite, {32'h0, e1_frequency(satellite)});
      cb_write(tile, index + E1, CARR_FREQ, e1_frequency(satellite));
      cb_write(tile, index + E1, COUNT, 32'(FIRST_COUNT));
      for (int band = E1; band <= E5B; band++)
        cb_write(tile, index + band, CB_CTRL, 1);
    end
    apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
    apb_flush();
  endtask

  // Records are read while the satellites run, because the run writes about
  // 1,100 of them and the queue holds 512. Reading stops 20 cycles short of
  // the cycle, so that a timed step after it is not late.
  task automatic drain_until(input longint cycle);
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    while (core_cycle < cycle - 20) begin
      apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
      if (error)
        continue;
      apb_read(ADDR_QUEUE_HI, high);
      if (record_count < LOG_SIZE)
        record_log[record_count++] = {high, low};
    end
    wait_cycle(cycle);
  endtask

  // =========================================================================
  // Checks
  // =========================================================================
  int judged_records = 0;

  // The first E5a end of satellite 0 after each judged E1 end lies at the offset
  task automatic expect_offset(input int offset, input longint first_end);
    int reached;
    reached = 0;
    for (int integration = 0; integration < JUDGED; integration++) begin
      longint e1_end;
      longint e5_end;
      e1_end = first_end + integration * INTEGRATION;
      e5_end = -1;
      for (int index = 0; index < int'(word_count) && e5_end < 0; index++)
        if (word_tag[index] == 6'(E5A) && word_end(index) > e1_end)
          e5_end = word_end(index);
      if (e5_end - e1_end == offset)
        reached++;
      else
        fail($sformatf("offset %0d: E5a integration ends %0d cycles after the E1 end at edge %0d",
                       offset, e5_end - e1_end, e1_end));
    end
    if (reached != JUDGED)
      fail($sformatf("offset %0d: %0d E5a ends at the offset, expected %0d", offset, reached, JUDGED));
  endtask

  task automatic judge_offset(input int offset, input logic [15:0] first, input logic [31:0] overruns,
                              input logic [31:0] settle_overruns, input logic [31:0] job_overruns,
                              input logic [31:0] status);
    int missing;
    int partial;
    int disagree;
    int backlog;
    missing  = 0;
    partial  = 0;
    disagree = 0;
    backlog  = offset > INTEGRATION / 2 ? BACKLOG_OVERRUNS : 0;
    if (settle_overruns != backlog)
      fail($sformatf("offset %0d: JOB_OVERRUNS rose by %0d before the judged counts, expected %0d",
                     offset, settle_overruns, backlog));
    if (overruns != 0)
      fail($sformatf("offset %0d: DUMP_OVERRUNS rose by %0d over the judged counts", offset, overruns));
    if (job_overruns != 0)
      fail($sformatf("offset %0d: JOB_OVERRUNS rose by %0d over the judged counts", offset, job_overruns));
    if (status & STATUS_JOB_OVERRUN)
      fail($sformatf("offset %0d: STATUS 0x%08h after the judged counts, job overrun bit set", offset, status));

    for (int satellite = 0; satellite < SATELLITES; satellite++)
      for (logic [15:0] count = first; count < first + 16'(JUDGED); count++) begin
        logic [63:0] record;
        logic [31:0] expected;
        int          total;
        int          index;
        total = records_of(satellite, count, record);
        index = int'(count - FIRST_COUNT);
        if (total != 1) begin
          missing++;
          fail($sformatf("offset %0d: satellite %0d has %0d records of count %0d, expected 1",
                         offset, satellite, total, count));
          continue;
        end
        judged_records++;
        if (record[43:41] != 3'b111) begin
          partial++;
          fail($sformatf("offset %0d: satellite %0d record of count %0d has bands %03b, expected 111",
                         offset, satellite, count, record[43:41]));
        end
        if (dumps_of[satellite][index] != 1) begin
          disagree++;
          fail($sformatf("offset %0d: satellite %0d has %0d E1 dumps of count %0d in its tile",
                         offset, satellite, dumps_of[satellite][index], count));
          continue;
        end
        expected = 32'($signed(cycles_of[satellite][index]));
        if (record[33:32] != 2'd0 || record[31:0] != expected) begin
          disagree++;
          fail($sformatf("offset %0d: satellite %0d record of count %0d has kind %0d and carrier cycles %0d, its E1 dump %0d",
                         offset, satellite, count, record[33:32], $signed(record[31:0]), $signed(expected)));
        end
      end

    $display("offset %0d: counts %0d to %0d, overruns %0d, settling job overruns %0d, job overruns %0d, missing counts %0d, records without all bands %0d, carrier cycles disagree %0d",
             offset, first, first + 16'(JUDGED - 1), overruns, settle_overruns, job_overruns, missing, partial,
             disagree);
  endtask

  initial begin
    longint      base;
    longint      restart;
    longint      first_end [OFFSETS];
    logic [31:0] overruns_before [OFFSETS];
    logic [31:0] overruns_after [OFFSETS];
    logic [31:0] jobs_before [OFFSETS];
    logic [31:0] jobs_after [OFFSETS];
    logic [31:0] status_after [OFFSETS];
    logic [31:0] drops;
    logic [31:0] status;
    bench_start("e5_phase_sweep", 50_000);
    start_satellites();

    // -----------------------------------------------------------------------
    // Common origin
    // -----------------------------------------------------------------------
    base      = ((core_cycle + 40) / 6) * 6;
    e1_origin = base;
    e5_origin = base;
    for (int satellite = 0; satellite < SATELLITES; satellite++)
      count_seen[satellite] = e1_dump_count[satellite];
    dumps_watched = 1'b1;
    start_e1(base);
    start_e5(base);
    drain_until(base + E1_END_OFFSET + 2 * INTEGRATION);

    // -----------------------------------------------------------------------
    // E5 phases
    // -----------------------------------------------------------------------
    // Each phase comes from a lone E5 reset after an E5 end, with the E5
    // streams started again at the offset. E1 keeps its counts, so the
    // records of every phase are judged from one log by count.
    for (int phase = 0; phase < OFFSETS; phase++) begin
      int     offset;
      longint last_end;
      offset = E5_OFFSET[phase];
      drain_until(next_e5_end(core_cycle + 40) + 10);
      #1;
      e5_on    = 1'b0;
      e5_rst_n = 1'b0;
      #(RESET_NS);
      e5_rst_n = 1'b1;
      restart  = next_e1_end(core_cycle + 10 - offset - 2) + offset + 2;
      start_e5(restart);
      e5_origin = restart;

      // The first E5 end after the restart follows this E1 end, and two
      // settling counts start there
      first_end[phase] = restart - offset - 2 + INTEGRATION;
      last_end         = first_end[phase] + (SETTLE + JUDGED - 1) * INTEGRATION;
      drain_until(first_end[phase] + (SETTLE - 1) * INTEGRATION + 20);
      apb_read(ADDR_DUMP_OVERRUNS, overruns_before[phase]);
      apb_read(ADDR_JOB_OVERRUNS, jobs_before[phase]);
      apb_write(ADDR_STATUS, STATUS_JOB_OVERRUN);
      drain_until(last_end + INTEGRATION + offset + 30);
      apb_read(ADDR_DUMP_OVERRUNS, overruns_after[phase]);
      apb_read(ADDR_JOB_OVERRUNS, jobs_after[phase]);
      apb_read(ADDR_STATUS, status_after[phase]);
    end

    // -----------------------------------------------------------------------
    // Last records and queue drops
    // -----------------------------------------------------------------------
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    apb_flush();
    drain_queue();
    apb_read(ADDR_QUEUE_DROPS, drops);
    apb_read(ADDR_STATUS, status);
    if (drops != 0 || status[1])
      fail($sformatf("QUEUE_DROPS %0d and STATUS 0x%08h, records were dropped by the queue", drops, status));

    // -----------------------------------------------------------------------
    // Judgement
    // -----------------------------------------------------------------------
    for (int phase = 0; phase < OFFSETS; phase++) begin
      longint first_judged;
      first_judged = first_end[phase] + SETTLE * INTEGRATION;
      expect_offset(E5_OFFSET[phase], first_judged);
      judge_offset(E5_OFFSET[phase], count_at(first_judged), overruns_after[phase] - overruns_before[phase],
                   jobs_before[phase] - (phase == 0 ? 32'd0 : jobs_after[phase - 1]),
                   jobs_after[phase] - jobs_before[phase], status_after[phase]);
    end

    $display("FIGURE e5_phase_sweep_judged_records %0d", judged_records);
    if (judged_records != OFFSETS * SATELLITES * JUDGED)
      fail($sformatf("%0d records judged, expected %0d", judged_records, OFFSETS * SATELLITES * JUDGED));
    finish_run();
  end

endmodule
