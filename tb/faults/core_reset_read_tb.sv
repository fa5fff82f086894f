`timescale 1ns / 1ps
// ===========================================================================
// core_reset_read_tb.sv: core reset swept across core-domain reads
// ===========================================================================
module core_reset_read_tb;

  `include "fault_harness.svh"

  localparam int          STEPS         = 40;
  localparam real         STEP_NS       = 2.5;
  localparam real         FIRST_NS      = 125.0;
  localparam logic [63:0] STATE_PATTERN = 64'h5A3C_96E1_0F1E_2D4B;

  // Shortest time from the setup phase to PREADY of a read without reset
  task automatic measure_read(input logic [15:0] address, output real duration);
    logic [31:0] data;
    duration = 1.0e6;
    for (int trial = 0; trial < 4; trial++) begin
      apb_read(address, data);
      if (apb_end_time - apb_start_time < duration)
        duration = apb_end_time - apb_start_time;
    end
  endtask

  // One read per step, with the reset asserted from FIRST_NS down to
  // FIRST_NS - STEPS x STEP_NS before the read's usual completion
  task automatic sweep(input string what, input logic [15:0] address, input logic [31:0] expected);
    real     duration;
    int      answered;
    int      refused;
    realtime assert_time;
    measure_read(address, duration);
    answered = 0;
    refused  = 0;
    for (int step = 0; step < STEPS; step++) begin
      logic [31:0] data;
      bit          error;
      real         lead;
      fork
        apb_transfer(1'b0, address, 32'h0, data, error);
        begin
          wait (apb_psel === 1'b1);
          #(duration - FIRST_NS + step * STEP_NS);
          core_rst_n  = 1'b0;
          assert_time = $realtime;
        end
      join_any
      wait fork;
      lead = apb_end_time - assert_time;
      if (lead < 0.0)
        fail($sformatf("%s step %0d: the read ended %0.1f ns before the reset, so the step proves nothing",
                       what, step, -lead));
      if (error) begin
        refused++;
        if (data !== 32'h0)
          fail($sformatf("%s step %0d: read ended with PSLVERR and data 0x%08h (reset %0.1f ns before the end)",
                         what, step, data, lead));
      end else begin
        answered++;
        if (data !== expected)
          fail($sformatf("%s step %0d: read returned 0x%08h without PSLVERR, expected 0x%08h (reset %0.1f ns before the end)",
                         what, step, data, expected, lead));
      end

      // Release after 200 to 240 ns, then wait for the answer to return
      wait_until_time(assert_time + RESET_NS + 10.0 * (step % 5));
      core_rst_n = 1'b1;
      wait_core_ready();
    end
    $display("%s: %0d steps, %0d answered, %0d ended with PSLVERR", what, STEPS, answered, refused);
  endtask

  initial begin
    logic [63:0] state;
    bench_start("core_reset_read", 20_000);

    // Loop state keeps its contents over a core reset
    state_write(0, 5, STATE_PATTERN);
    sweep("ID", ADDR_ID, ID_VALUE);
    sweep("state row", state_address(0, 5, 1), STATE_PATTERN[63:32]);
    state_read(0, 5, state);
    if (state !== STATE_PATTERN)
      fail($sformatf("state row 5 of bank 0 reads 0x%016h after the resets, expected 0x%016h", state, STATE_PATTERN));
    finish_run();
  end

endmodule
