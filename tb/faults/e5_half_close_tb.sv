`timescale 1ns / 1ps
// ===========================================================================
// e5_half_close_tb.sv: E5 dumps at the close of the job window
// ===========================================================================
module e5_half_close_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] ADDR_DUMP_OVERRUNS = 16'h0018;

  localparam int          SATELLITES   = 2;
  localparam logic [15:0] FIRST_COUNT  = 16'd4000;
  localparam logic [31:0] E1_FREQUENCY = 32'h0800_0000;
  localparam logic [31:0] E1_STEP      = 32'h0011_0000;
  localparam int          SETTLE       = 1;
  localparam int          JUDGED       = 6;
  localparam int          PROBE_SIZE   = 2048;
  localparam int          NEAR         = 40;

  // E5 ends 97 cycles after the E1 ends bring the E5 pending bits to the
  // scheduler in the cycle in which dmp_half of the slot rises, at 104
  // cycles after the E1 end. A pending bit that rises with the flag carries
  // the next count.
  localparam int CLOSE_OFFSET = 97;

  // Cycles from the rise of dmp_half to the rise of the E5 pending bits.
  // The pending bits rise on even edges only, so a case with the two
  // together exists for odd E1 ends alone, and even E1 ends get the cases
  // one cycle either side of the flag.
  localparam int ODD_CASES             = 7;
  localparam int ODD_GAP  [ODD_CASES]  = '{0, -2, 2, 4, 6, 8, 10};
  localparam int EVEN_CASES            = 6;
  localparam int EVEN_GAP [EVEN_CASES] = '{1, -1, 3, 5, 7, 9};

  // =========================================================================
  // Scheduler inputs
  // =========================================================================
  longint half_rise  [SATELLITES][PROBE_SIZE];
  int     half_total [SATELLITES];
  longint e5_rise    [SATELLITES][2][PROBE_SIZE];
  int     e5_total   [SATELLITES][2];
  logic [47:0] pending_last = '0;
  logic [15:0] half_last    = '1;

  always @(negedge core_clk) begin
    logic [47:0] pending;
    logic [15:0] half;
    pending = dut.u_loop_sched.tile_dmp_pending;
    half    = dut.u_loop_sched.tile_dmp_half;
    if (core_rst_n === 1'b1) begin
      for (int satellite = 0; satellite < SATELLITES; satellite++) begin
        if (half[satellite] && !half_last[satellite] && half_total[satellite] < PROBE_SIZE) begin
          half_rise[satellite][half_total[satellite]] = core_cycle;
          half_total[satellite]++;
        end
        for (int band = 0; band < 2; band++) begin
          int bit_index;
          bit_index = 3 * satellite + E5A + band;
          if (pending[bit_index] && !pending_last[bit_index] && e5_total[satellite][band] < PROBE_SIZE) begin
            e5_rise[satellite][band][e5_total[satellite][band]] = core_cycle;
            e5_total[satellite][band]++;
          end
        end
      end
    end
    pending_last = pending;
    half_last    = half;
  end

  // First rise of dmp_half in the window that an E1 end opens
  function automatic longint half_after(input int satellite, input longint e1_end);
    for (int index = 0; index < half_total[satellite]; index++)
      if (half_rise[satellite][index] > e1_end && half_rise[satellite][index] < e1_end + INTEGRATION)
        return half_rise[satellite][index];
    return -1;
  endfunction

  // E5 pending rise nearest to a cycle
  function automatic longint e5_near(input int satellite, input int band, input longint cycle);
    longint best;
    longint best_distance;
    best          = -1;
    best_distance = NEAR + 1;
    for (int index = 0; index < e5_total[satellite][band]; index++) begin
      longint distance;
      distance = e5_rise[satellite][band][index] - cycle;
      if (distance < 0)
        distance = -distance;
      if (distance < best_distance) begin
        best          = e5_rise[satellite][band][index];
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // =========================================================================
  // Stream timing
  // =========================================================================
  longint      e1_origin;
  logic [15:0] e1_origin_count;
  longint      e5_origin;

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
    return e1_origin_count + 16'((e1_end - e1_origin - E1_END_OFFSET) / INTEGRATION);
  endfunction

  // Last-sample edge of the E1 prompt word of a count
  function automatic longint e1_word_end(input int satellite, input logic [15:0] count);
    longint found;
    found = -1;
    for (int index = 0; index < int'(word_count); index++)
      if (word_tag[index] == 6'(4 * satellite) && word_count_field(index) == count)
        found = word_end(index);
    return found;
  endfunction

  // Last-sample edge of the first E5a prompt word after a cycle
  function automatic longint e5_word_after(input int satellite, input longint cycle);
    for (int index = 0; index < int'(word_count); index++)
      if (word_tag[index] == 6'(4 * satellite + E5A) && word_end(index) > cycle)
        return word_end(index);
    return -1;
  endfunction

  // =========================================================================
  // Set-up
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
      state_write(0, 16 * satellite, {32'h0, e1_frequency(satellite)});
      cb_write(0, 3 * satellite + E1, COUNT, 32'(FIRST_COUNT));
      for (int band = E1; band <= E5B; band++)
        cb_write(0, 3 * satellite + band, CB_CTRL, 1);
    end
    apb_write(ADDR_SAT_ENABLE, 32'((33'd1 << SATELLITES) - 1));
    apb_flush();
  endtask

  // =========================================================================
  // One phase of the E5 ends
  // =========================================================================
  int coincident_windows = 0;

  task automatic run_case(input string parity, input int gap);
    string       what;
    int          offset;
    int          matched;
    longint      half_delay;
    longint      e5_delay;
    longint      restart;
    longint      first_end;
    longint      judged_end [JUDGED];
    logic [15:0] judged_count [JUDGED];
    logic [31:0] overruns_before;
    logic [31:0] overruns_after;
    offset = CLOSE_OFFSET + gap;
    what   = $sformatf("%s E1 ends, E5 offset %0d", parity, offset);

    // Lone E5 reset just after an E5 end
    wait_cycle(next_e5_end(core_cycle + 4) + 10);
    #1;
    e5_on    = 1'b0;
    e5_rst_n = 1'b0;
    #(RESET_NS);
    e5_rst_n = 1'b1;
    restart  = next_e1_end(core_cycle + 10 - offset - 2) + offset + 2;
    start_e5(restart);
    e5_origin = restart;

    // The first E5 end after the restart follows this E1 end, and the
    // settling count starts there
    first_end = restart - offset - 2 + INTEGRATION;
    for (int index = 0; index < JUDGED; index++) begin
      judged_end[index]   = first_end + (SETTLE + index) * INTEGRATION;
      judged_count[index] = count_at(judged_end[index]);
    end
    wait_cycle(first_end + (SETTLE - 1) * INTEGRATION + 20);
    apb_read(ADDR_DUMP_OVERRUNS, overruns_before);
    wait_cycle(judged_end[JUDGED - 1] + INTEGRATION + offset + 30);
    apb_read(ADDR_DUMP_OVERRUNS, overruns_after);
    drain_queue();

    // Phase reached
    matched     = 0;
    half_delay  = -1;
    e5_delay    = -1;
    for (int satellite = 0; satellite < SATELLITES; satellite++)
      for (int index = 0; index < JUDGED; index++) begin
        longint e1_end;
        longint e5_end;
        longint half;
        bit     hit;
        e1_end = e1_word_end(satellite, judged_count[index]);
        if (e1_end != judged_end[index]) begin
          fail($sformatf("%s: satellite %0d E1 count %0d ends at edge %0d, expected %0d",
                         what, satellite, judged_count[index], e1_end, judged_end[index]));
          continue;
        end
        e5_end = e5_word_after(satellite, e1_end);
        if (e5_end - e1_end != offset)
          fail($sformatf("%s: satellite %0d E5a ends %0d cycles after E1 count %0d", what, satellite,
                         e5_end - e1_end, judged_count[index]));
        half = half_after(satellite, e1_end);
        if (half < 0) begin
          fail($sformatf("%s: satellite %0d no dmp_half rise after E1 count %0d", what, satellite, judged_count[index]));
          continue;
        end
        hit = 1'b1;
        for (int band = 0; band < 2; band++) begin
          longint rise;
          rise = e5_near(satellite, band, half);
          if (satellite == 0 && index == 0 && band == 0 && rise >= 0) begin
            half_delay = half - e1_end;
            e5_delay   = rise - e5_end;
          end
          if (rise < 0) begin
            hit = 1'b0;
            fail($sformatf("%s: satellite %0d band %0d pending bit does not rise near dmp_half in the window of count %0d",
                           what, satellite, E5A + band, judged_count[index]));
          end else if (rise - half != gap) begin
            hit = 1'b0;
            fail($sformatf("%s: satellite %0d band %0d pending bit rises %0d cycles after dmp_half in the window of count %0d, expected %0d",
                           what, satellite, E5A + band, rise - half, judged_count[index], gap));
          end
        end
        if (hit)
          matched++;
      end
    $display("%s: dmp_half rises %0d cycles after the E1 end and the E5 pending bits %0d after the E5 end",
             what, half_delay, e5_delay);
    $display("%s: E5 pending bits rise %0d cycles after dmp_half in %0d of %0d judged windows",
             what, gap, matched, SATELLITES * JUDGED);
    if (gap == 0)
      coincident_windows += matched;

    // Records and overruns
    if (overruns_after != overruns_before)
      fail($sformatf("%s: DUMP_OVERRUNS went from %0d to %0d", what, overruns_before, overruns_after));
    for (int satellite = 0; satellite < SATELLITES; satellite++) begin
      string line;
      line = "";
      for (int index = 0; index < JUDGED; index++) begin
        logic [63:0] record;
        int          total;
        total = records_of(satellite, judged_count[index], record);
        if (total != 1)
          fail($sformatf("%s: satellite %0d has %0d records of count %0d, expected 1",
                         what, satellite, total, judged_count[index]));
        else if (record[43:41] != 3'b111)
          fail($sformatf("%s: satellite %0d record of count %0d has bands %03b, expected 111",
                         what, satellite, judged_count[index], record[43:41]));
        line = {line, total == 1 ? $sformatf(" %0d:%03b", judged_count[index], record[43:41])
                                 : $sformatf(" %0d:%0dx", judged_count[index], total)};
      end
      $display("%s: satellite %0d records%s", what, satellite, line);
    end
  endtask

  initial begin
    longint base;
    longint e1_end;
    bench_start("e5_half_close", 70_000);
    start_satellites();

    // -----------------------------------------------------------------------
    // Odd E1 ends
    // -----------------------------------------------------------------------
    base            = ((core_cycle + 40) / 6) * 6;
    e1_origin       = base;
    e1_origin_count = FIRST_COUNT;
    e5_origin       = base;
    start_e1(base);
    start_e5(base);
    wait_cycle(base + E1_END_OFFSET + 3 * INTEGRATION);
    for (int index = 0; index < ODD_CASES; index++)
      run_case("odd", ODD_GAP[index]);

    // -----------------------------------------------------------------------
    // Even E1 ends
    // -----------------------------------------------------------------------
    // A lone E1 reset just after an E1 end, and the front end starts again
    // 3 cycles later in the integration than before, so the E1 ends move to
    // even edges
    e1_end = next_e1_end(core_cycle + 4);
    wait_cycle(e1_end + 10);
    #(CORE_PERIOD / 2.0);
    e1_on    = 1'b0;
    e1_valid = 1'b0;
    e1_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge core_clk);
    #1;
    e1_rst_n        = 1'b1;
    e1_origin_count = count_at(e1_end) + 16'd1;
    e1_origin       = e1_end - E1_END_OFFSET + 2 * INTEGRATION + 3;
    start_e1(e1_origin);
    wait_cycle(e1_origin + E1_END_OFFSET + 2 * INTEGRATION);
    for (int index = 0; index < EVEN_CASES; index++)
      run_case("even", EVEN_GAP[index]);

    // Coincident windows
    $display("FIGURE e5_half_close_coincident_windows %0d", coincident_windows);
    if (coincident_windows != SATELLITES * JUDGED)
      fail($sformatf("E5 pending bits rose with dmp_half in %0d windows, expected %0d",
                     coincident_windows, SATELLITES * JUDGED));
    finish_run();
  end

endmodule
