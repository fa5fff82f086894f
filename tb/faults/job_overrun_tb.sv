`timescale 1ns / 1ps
// ===========================================================================
// job_overrun_tb.sv: jobs that fall due while their satellite is busy
// ===========================================================================
module job_overrun_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;
  localparam logic [15:0] ADDR_JOB_OVERRUNS  = 16'h001C;

  localparam logic [31:0] STATUS_JOB_OVERRUN  = 32'h0000_0001;
  localparam logic [31:0] STATUS_DUMP_OVERRUN = 32'h0000_0004;

  localparam int          SATELLITES  = 10;
  localparam logic [15:0] FIRST_COUNT = 16'd100;
  localparam int          E5_DELAY    = 89;

  // Integrations by index from the first count
  localparam int LAST_WITH_E5 = 3;
  localparam int FIRST_EARLY  = LAST_WITH_E5 + 3;
  localparam int LAST_JUDGED  = FIRST_EARLY + 3;

  // The satellites of the last awaited count fall due at the window close,
  // 96 cycles after their E1 dump, and take the grid one after another.
  // Their next E1 dump is due 8 cycles after it shows, 200 cycles after the
  // previous one. With a grid phase of 0 to 8 cycles and 2 cycles of edge
  // alignment, the jobs of the 8th to 10th requests are then in flight for
  // certain, and those of the 6th and 7th may be.
  localparam int MIN_OVERRUNS = 3;
  localparam int MAX_OVERRUNS = 5;

  longint base;

  function automatic longint e1_end(input int integration);
    return base + E1_END_OFFSET + longint'(integration) * INTEGRATION;
  endfunction

  function automatic longint e5_end(input int integration);
    return base + E5_DELAY + E5_END_OFFSET + longint'(integration) * INTEGRATION;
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
    logic [31:0] early_overruns;
    logic [31:0] steady_overruns;
    int          judged;
    bench_start("job_overrun", 30_000);

    // -----------------------------------------------------------------------
    // Ten satellites on three bands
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
    apb_write(ADDR_SAT_ENABLE, 32'((33'd1 << SATELLITES) - 1));
    apb_flush();

    // Every E5 end comes 90 cycles after the E1 end of its count. Each job
    // waits for its E5 dumps, and the ten requests on the 9-cycle grid still
    // end before the next E1 end.
    base = ((core_cycle + 40) / 6) * 6 + 3;
    start_e1(base);
    start_e5(base + E5_DELAY);

    // -----------------------------------------------------------------------
    // No job due early
    // -----------------------------------------------------------------------
    wait_cycle(e5_end(LAST_WITH_E5) + 20);

    // The front end stops its E5 streams with an E5 reset between two E5
    // ends. No E5 slot reaches the tiles after it, so the E5 bands stand
    // still, and the last E5 dumps stay pending for the jobs of their count.
    #1;
    e5_on    = 1'b0;
    e5_rst_n = 1'b0;
    #(RESET_NS);
    e5_rst_n = 1'b1;

    read_figures(job_overruns, dump_overruns, status);
    clean_overruns = job_overruns;
    if (job_overruns != 0)
      fail($sformatf("JOB_OVERRUNS %0d after counts %0d to %0d, expected 0",
                     job_overruns, FIRST_COUNT, FIRST_COUNT + 16'(LAST_WITH_E5)));
    if (dump_overruns != 0)
      fail($sformatf("DUMP_OVERRUNS %0d with all bands on, expected 0", dump_overruns));
    if (status != 0)
      fail($sformatf("STATUS 0x%08h with all bands on, expected 0", status));

    // -----------------------------------------------------------------------
    // Job due while the previous one runs
    // -----------------------------------------------------------------------
    // Two more counts still wait for the stopped E5 bands until their
    // windows close. The count after them is due 8 cycles after its E1
    // dump, while the last jobs of the count before are in flight.
    wait_cycle(e1_end(FIRST_EARLY) + 120);
    read_figures(job_overruns, dump_overruns, status);
    early_overruns = job_overruns - clean_overruns;
    if (early_overruns < MIN_OVERRUNS || early_overruns > MAX_OVERRUNS)
      fail($sformatf("JOB_OVERRUNS rose by %0d at count %0d, due early, expected %0d to %0d",
                     early_overruns, FIRST_COUNT + 16'(FIRST_EARLY), MIN_OVERRUNS, MAX_OVERRUNS));
    if (!(status & STATUS_JOB_OVERRUN))
      fail($sformatf("STATUS 0x%08h after the early count, job overrun bit clear", status));
    if (status & STATUS_DUMP_OVERRUN)
      fail($sformatf("STATUS 0x%08h after the early count, dump overrun bit set", status));
    if (dump_overruns != 0)
      fail($sformatf("DUMP_OVERRUNS %0d after the early count, expected 0", dump_overruns));

    apb_write(ADDR_STATUS, STATUS_JOB_OVERRUN);
    apb_read(ADDR_STATUS, status);
    if (status & STATUS_JOB_OVERRUN)
      fail($sformatf("STATUS 0x%08h after writing 1 to the job overrun bit", status));

    // -----------------------------------------------------------------------
    // Steady counts without E5
    // -----------------------------------------------------------------------
    wait_cycle(e1_end(LAST_JUDGED) + 160);
    read_figures(job_overruns, dump_overruns, status);
    steady_overruns = job_overruns - clean_overruns - early_overruns;
    if (steady_overruns != 0)
      fail($sformatf("JOB_OVERRUNS rose by %0d in counts %0d to %0d, expected 0", steady_overruns,
                     FIRST_COUNT + 16'(FIRST_EARLY + 1), FIRST_COUNT + 16'(LAST_JUDGED)));
    if (status != 0)
      fail($sformatf("STATUS 0x%08h after the steady counts, expected 0", status));

    // -----------------------------------------------------------------------
    // One record per job
    // -----------------------------------------------------------------------
    // A job that found its predecessor in flight waits and still runs. The
    // first count has no E5 band awaited and is not judged.
    apb_write(ADDR_SAT_ENABLE, 32'h0);
    apb_flush();
    drain_queue();
    judged = 0;
    expect_bands(1, LAST_WITH_E5, 3'b111, judged);
    expect_bands(LAST_WITH_E5 + 1, LAST_JUDGED, 3'b001, judged);

    $display("FIGURE job_overrun_clean_overruns %0d", clean_overruns);
    $display("FIGURE job_overrun_early_overruns %0d", early_overruns);
    $display("FIGURE job_overrun_steady_overruns %0d", steady_overruns);
    $display("FIGURE job_overrun_judged_records %0d", judged);
    finish_run();
  end

endmodule
