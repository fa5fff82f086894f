`timescale 1ns / 1ps
// ===========================================================================
// e1_reset_half_tb.sv: E5a counts around an E1 reset in test mode
// ===========================================================================
module e1_reset_half_tb;

  `include "fault_harness.svh"

  localparam logic [15:0] FIRST_COUNT = 16'd24300;
  localparam int          RESTART     = 24;

  // E1 slots that the interrupted integration has taken at the reset. Each
  // reset delays E1 against E5a by 3 x TAKEN + 48 cycles, and this order puts
  // an E5a end past the 64th slot of the interrupted integration at the
  // points of 8, 10, 26 and 17 slots.
  localparam int POINTS         = 8;
  localparam int TAKEN [POINTS] = '{27, 8, 25, 10, 18, 26, 11, 17};
  localparam int LATE_ENDS      = 4;

  longint e1_origin;
  longint reset_cycle [POINTS];

  // E1 captures after one integration end and up to a core edge
  function automatic int slots_since(input longint after_edge, input longint last_edge);
    int total;
    total = 0;
    for (int index = 0; index < int'(e1_capture_count); index++)
      if (e1_capture_log[index] > after_edge && e1_capture_log[index] <= last_edge)
        total++;
    return total;
  endfunction

  // E1 reset mid-slot once the next integration has taken its slots
  task automatic reset_e1(input int point);
    longint start;
    longint release_cycle;
    start = e1_origin + E1_END_OFFSET + 3;
    while (start + 3 * TAKEN[point] - 2 <= core_cycle + 4)
      start += INTEGRATION;
    wait_cycle(start + 3 * TAKEN[point] - 2);
    #(CORE_PERIOD / 2.0);
    e1_on              = 1'b0;
    e1_valid           = 1'b0;
    e1_rst_n           = 1'b0;
    reset_cycle[point] = core_cycle;
    #(RESET_NS);
    @(posedge core_clk);
    #1;
    e1_rst_n      = 1'b1;
    release_cycle = core_cycle;

    // The front end starts again about 24 cycles after the release
    e1_origin = ((release_cycle + RESTART + 2) / 3) * 3;
    start_e1(e1_origin);
  endtask

  initial begin
    longint      base;
    longint      e1_end [LOG_SIZE];
    logic [15:0] e1_count [LOG_SIZE];
    int          e1_total;
    int          checked;
    int          late_ends;
    int          repeats;
    logic [15:0] last_count;
    logic [15:0] last_expected;
    bit          last_open;
    bench_start("e1_reset_half", 12_000);
    apb_write(ADDR_CTRL, CTRL_TEST_INT);

    // E1 and E5a of satellite 0 from a common origin
    cb_write(0, E1, COUNT, 32'(FIRST_COUNT));
    cb_write(0, E1, CB_CTRL, 1);
    cb_write(0, E5A, CB_CTRL, 1);
    apb_flush();
    base = ((core_cycle + 40) / 6) * 6;
    e1_origin = base;
    start_e1(base);
    start_e5(base);

    // Each reset is followed by three whole integrations
    for (int point = 0; point < POINTS; point++) begin
      wait_cycle(e1_origin + E1_END_OFFSET + 2 * INTEGRATION);
      reset_e1(point);
    end
    wait_cycle(e1_origin + E1_END_OFFSET + 3 * INTEGRATION + 40);

    // E1 words: consecutive counts, and an interrupted integration takes its
    // slots before the reset and 64 after
    e1_total = 0;
    for (int word = 0; word < int'(word_count); word++)
      if (word_tag[word] == 6'd0) begin
        e1_end[e1_total]   = word_end(word);
        e1_count[e1_total] = word_count_field(word);
        if (e1_total > 0 && e1_count[e1_total] != e1_count[e1_total - 1] + 16'd1)
          fail($sformatf("E1 count %0d follows %0d", e1_count[e1_total], e1_count[e1_total - 1]));
        if (e1_total > 0) begin
          int taken;
          taken = 64;
          for (int point = 0; point < POINTS; point++)
            if (reset_cycle[point] > e1_end[e1_total - 1] && reset_cycle[point] < e1_end[e1_total])
              taken += TAKEN[point];
          if (slots_since(e1_end[e1_total - 1], e1_end[e1_total]) != taken)
            fail($sformatf("E1 count %0d ended after %0d slots, expected %0d", e1_count[e1_total],
                           slots_since(e1_end[e1_total - 1], e1_end[e1_total]), taken));
        end
        e1_total++;
      end
    if (e1_total < 3 * POINTS)
      fail($sformatf("only %0d E1 words", e1_total));

    // E5a words: the E1 count in progress once it has taken 32 slots, else
    // that count minus 1. An E5a end within one E1 slot of the 32nd is not
    // judged, since the two bands' slot order there is not stated.
    checked     = 0;
    late_ends   = 0;
    repeats     = 0;
    last_count  = 16'hFFFF;
    last_open   = 1'b1;
    for (int word = 0; word < int'(word_count); word++) begin
      longint      finish;
      int          previous;
      bit          early;
      bit          late;
      logic [15:0] expected;
      logic [15:0] count;
      if (word_tag[word] != 6'd1)
        continue;
      finish   = word_end(word);
      count    = word_count_field(word);
      previous = -1;
      for (int index = 0; index < e1_total; index++)
        if (e1_end[index] < finish)
          previous = index;
      if (last_count != 16'hFFFF && count < last_count)
        fail($sformatf("E5a count %0d at edge %0d steps back from %0d", count, finish, last_count));
      early    = previous >= 0 && slots_since(e1_end[previous], finish - 3) >= 32;
      late     = previous >= 0 && slots_since(e1_end[previous], finish + 3) >= 32;
      expected = previous >= 0 ? e1_count[previous] + 16'(late) : 16'hFFFF;

      // A repeat is a fault unless the rule itself gives the same count twice
      if (count == last_count && expected != last_expected && early == late && !last_open)
        fail($sformatf("E5a count %0d repeats at edge %0d", count, finish));
      else if (count == last_count)
        repeats++;
      last_count    = count;
      last_expected = expected;
      last_open     = early != late;
      if (previous < 0 || early != late)
        continue;
      checked++;
      if (slots_since(e1_end[previous], finish) > 64)
        late_ends++;
      if (count != expected)
        fail($sformatf("E5a integration ending at edge %0d: count %0d, expected %0d (E1 count %0d in progress, %0d slots taken)",
                       finish, count, expected, e1_count[previous] + 16'd1, slots_since(e1_end[previous], finish)));
    end
    $display("e1_reset_half: %0d E1 words, %0d E5a counts judged, %0d past the 64th E1 slot, %0d repeats by the rule",
             e1_total, checked, late_ends, repeats);
    if (late_ends < LATE_ENDS)
      fail($sformatf("only %0d E5a ends came past the 64th slot of an interrupted E1 integration, expected %0d",
                     late_ends, LATE_ENDS));
    finish_run();
  end

endmodule
