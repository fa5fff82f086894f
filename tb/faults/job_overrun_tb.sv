`timescale 1ns / 1ps
// ===========================================================================
// job_overrun_tb.sv: satellites due while their previous job is stored
// ===========================================================================
module job_overrun_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_JOB_OVERRUNS  = 16'h001C;

  localparam logic [31:0] STATUS_JOB_OVERRUN = 32'h0000_0001;

  localparam int          SATELLITES  = 16;
  localparam logic [15:0] FIRST_COUNT = 16'd100;
  localparam int          E5_LEAD     = 41;

  // Integrations by index from the first count
  localparam int SKIPPED     = 4;
  localparam int LAST_JUDGED = 10;

  // The skipped count has no E5 dump, so its 16 satellites fall due
  // together when the window closes. The pipeline is idle then and starts
  // the first job at once, so the grid has no free phase, and job k
  // launches 9 k cycles after the first. The next E1 dumps show 96 cycles
  // after the half flag, to within its E1 slot, so the next count falls due
  // between the launches of jobs 10 and 11, at 90 and 99 cycles, and finds
  // jobs 11 to 15 still stored. Its own jobs follow on the grid without a
  // gap, so the last one launches at 279 cycles, 6 to 9 cycles before the
  // count after it falls due, and that count adds none.
  localparam int FIRST_OVERRUNS  = 5;
  localparam int SECOND_OVERRUNS = 0;

  longint base;

  function automatic longint e1_end(input int integration);
    return base + E1_END_OFFSET + longint'(integration) * INTEGRATION;
  endfunction

  function automatic longint e5_end(input int integration);
    return e1_end(integration) - E5_LEAD;
  endfunction

  // Zero state and code words, as setup_satellite_zero leaves satellite 0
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

  task automatic read_figures(output logic [31:0] job_overruns, output logic [31:0] dump_overruns,
                              output logic [31:0] status);
    apb_read(ADDR_JOB_OVERRUNS, job_overruns);
    apb_read(ADDR_DUMP_OVERRUNS, dump_overruns);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic expect_bands(input int first, input int last, input logic [2:0] bands, inout int judged);
    for (int satellite = 0; satellite < SATELLITES; satellite++)
      for (int integration = first; integration <= last; integration++) begin
        logic [15:0] count;
        logic [63:0] record;
        int          total;
        count = FIRST_COUNT + 16'(integration);
        total = records_of(satellite, count, record);
        judged++;
        if (total != 1)
          fail($sformatf("satellite %0d has %0d records of count %0d, expected 1", satellite, total, count));
        else if (record[43:41] != bands)
          fail($sformatf("satellite %0d record of count %0d has bands %03b, expected %03b",
                         satellite, count, record[43:41], bands));
      end
  endtask

  initial begin
    logic [31:0] job_overruns;
    logic [31:0] dump_overruns;
    logic [31:0] status;
    logic [31:0] clean_overruns;
    logic [31:0] first_overruns;
    logic [31:0] second_overruns;
    logic [31:0] steady_overruns;
    int          judged;
    bench_start("job_overrun", 40_000);

    // -----------------------------------------------------------------------
    // Sixteen satellites on three bands
    // -----------------------------------------------------------------------
    setup_satellite_zero(CTRL_TEST_INT);
    for (int satellite = 1; satellite < SATELLITES; satellite++)
      clear_state(satellite);
    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      int tile;
      int index;
      tile  = satellite / 4;
      index = 3 * (satellite % 4);
      cb_write(tile, index + E1, COUNT, 32'(FIRST_COUNT));
      for (int band = E1; band <= E5B; band++)
        cb_write(tile, index + band, CB_CTRL, 1);
    end
    apb_write(ADDR_SAT_ENABLE, 32'hFFFF);
    apb_flush();

    // The E5 ends come 41 cycles before the E1 ends, so all 16 satellites
    // fall due together when their E1 dumps show
    base = ((core_cycle + 80) / 6) * 6;
    start_e5(base + E1_END_OFFSET - E5_LEAD - E5_END_OFFSET);
    start_e1(base);

    // -----------------------------------------------------------------------
    // One count without E5
    // -----------------------------------------------------------------------
    // A lone E5 reset after an E5 end holds the E5 bands for one whole
    // integration. The restart keeps the E5 phase, so the skipped count has
    // no E5 dump and the counts after it have theirs again.
    wait_cycle(e5_end(SKIPPED - 1) + 20);
    #1;
    e5_on    = 1'b0;
    e5_rst_n = 1'b0;
    #(RESET_NS);
    e5_rst_n = 1'b1;
    start_e5(e5_end(SKIPPED - 1) + INTEGRATION + 2);

    // -----------------------------------------------------------------------
    // Clean counts
    // -----------------------------------------------------------------------
    wait_cycle(e1_end(SKIPPED) + 40);
    read_figures(job_overruns, dump_overruns, status);
    clean_overruns = job_overruns;
    if (job_overruns != 0)
      fail($sformatf("JOB_OVERRUNS %0d after counts %0d to %0d, expected 0",
                     job_overruns, FIRST_COUNT, FIRST_COUNT + 16'(SKIPPED)));
    if (dump_overruns != 0)
      fail($sformatf("DUMP_OVERRUNS %0d after the clean counts, expected 0", dump_overruns));
    if (status != 0)
      fail($sformatf("STATUS 0x%08h after the clean counts, expected 0", status));

    // -----------------------------------------------------------------------
    // Counts due while jobs are stored
    // -----------------------------------------------------------------------
    wait_cycle(e1_end(SKIPPED + 1) + 60);
    read_figures(job_overruns, dump_overruns, status);
    first_overruns = job_overruns - clean_overruns;
    if (first_overruns != FIRST_OVERRUNS)
      fail($sformatf("JOB_OVERRUNS rose by %0d at count %0d, expected %0d", first_overruns,
                     FIRST_COUNT + 16'(SKIPPED + 1), FIRST_OVERRUNS));
    if (!(status & STATUS_JOB_OVERRUN))
      fail($sformatf("STATUS 0x%08h at count %0d, job overrun bit clear", status,
                     FIRST_COUNT + 16'(SKIPPED + 1)));

    apb_write(ADDR_STATUS, STATUS_JOB_OVERRUN);
    apb_read(ADDR_STATUS, status);
    if (status & STATUS_JOB_OVERRUN)
      fail($sformatf("STATUS 0x%08h after writing 1 to the job overrun bit", status));

    wait_cycle(e1_end(SKIPPED + 2) + 60);
    read_figures(job_overruns, dump_overruns, status);
    second_overruns = job_overruns - clean_overruns - first_overruns;
    if (second_overruns != SECOND_OVERRUNS)
      fail($sformatf("JOB_OVERRUNS rose by %0d at count %0d, expected %0d", second_overruns,
                     FIRST_COUNT + 16'(SKIPPED + 2), SECOND_OVERRUNS));
    if (status != 0)
      fail($sformatf("STATUS 0x%08h at count %0d, expected 0", status, FIRST_COUNT + 16'(SKIPPED + 2)));
    if (dump_overruns != 0)
      fail($sformatf("DUMP_OVERRUNS %0d at count %0d, expected 0", dump_overruns,
                     FIRST_COUNT + 16'(SKIPPED + 2)));

    // -----------------------------------------------------------------------
    // Steady counts
    // -----------------------------------------------------------------------
    // The last jobs of the judged counts are checked by the dues of the
    // count after them
    wait_cycle(e1_end(LAST_JUDGED + 1) + 60);
    read_figures(job_overruns, dump_overruns, status);
    steady_overruns = job_overruns - clean_overruns - first_overruns - second_overruns;
    if (steady_overruns != 0)
      fail($sformatf("JOB_OVERRUNS rose by %0d in counts %0d to %0d, expected 0", steady_overruns,
                     FIRST_COUNT + 16'(SKIPPED + 3), FIRST_COUNT + 16'(LAST_JUDGED + 1)));
    if (dump_overruns != 0)
      fail($sformatf("DUMP_OVERRUNS %0d after the steady counts, expected 0", dump_overruns));
    if (status != 0)
      fail($sformatf("STATUS 0x%08h after the steady counts, expected 0", status));

    // -----------------------------------------------------------------------
    // One record per job
    // -----------------------------------------------------------------------
    // A job stored late still runs, and a satellite found due is fetched
    // once its entry is free
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    apb_flush();
    drain_queue();
    judged = 0;
    expect_bands(0, SKIPPED - 1, 3'b111, judged);
    expect_bands(SKIPPED, SKIPPED, 3'b001, judged);
    expect_bands(SKIPPED + 1, LAST_JUDGED, 3'b111, judged);

    $display("FIGURE job_overrun_clean_overruns %0d", clean_overruns);
    $display("FIGURE job_overrun_first_overruns %0d", first_overruns);
    $display("FIGURE job_overrun_second_overruns %0d", second_overruns);
    $display("FIGURE job_overrun_steady_overruns %0d", steady_overruns);
    $display("FIGURE job_overrun_judged_records %0d", judged);
    finish_run();
  end

endmodule
