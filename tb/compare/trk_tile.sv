`timescale 1ns / 1ps
// ===========================================================================
// trk_tile.sv: release 1.0 and 1.1 tiles side by side
// ===========================================================================
`include "compare_macros.svh"

module trk_tile #(
  parameter int TAPS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Samples
  input  logic         smp_mode,
  input  logic         smp_e1_strobe,
  input  logic         smp_e1_first,
  input  logic         smp_e1_valid,
  input  logic         smp_e1_end,
  input  logic [7:0]   smp_e1_data,
  input  logic         smp_e5_strobe,
  input  logic         smp_e5_first,
  input  logic         smp_e5a_valid,
  input  logic         smp_e5b_valid,
  input  logic         smp_e5_end,
  input  logic [15:0]  smp_e5_time,
  input  logic [7:0]   smp_e5a_data,
  input  logic [7:0]   smp_e5b_data,

  // Loop updates
  input  logic         upd_valid,
  input  logic [3:0]   upd_tag,
  input  logic [31:0]  upd_carr_freq,
  input  logic [31:0]  upd_code_freq,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Prompt words
  output logic         pmt_valid,
  output logic [63:0]  pmt_data,
  output logic [3:0]   pmt_tag,
  input  logic         pmt_ready,

  // Full dumps
  output logic [11:0]  dmp_pending,
  output logic [3:0]   dmp_half,
  input  logic         dmp_ready,
  input  logic [1:0]   dmp_sel,
  output logic         dmp_valid,
  output logic [127:0] dmp_data,
  output logic [3:0]   dmp_tag,
  output logic         dmp_last,
  output logic         dmp_overrun,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // =========================================================================
  // Both releases on the same inputs
  // =========================================================================
  logic         new_cfg_ack;
  logic [31:0]  new_cfg_rdata;
  logic         new_pmt_valid;
  logic [63:0]  new_pmt_data;
  logic [3:0]   new_pmt_tag;
  logic [11:0]  new_dmp_pending;
  logic [3:0]   new_dmp_half;
  logic         new_dmp_valid;
  logic [127:0] new_dmp_data;
  logic [3:0]   new_dmp_tag;
  logic         new_dmp_last;
  logic         new_dmp_overrun;
  logic [3:0]   new_scan_out;

  trk_tile_r10 #(
    .TAPS (TAPS)
  ) u_r10 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_mode      (smp_mode),
    .smp_e1_strobe (smp_e1_strobe),
    .smp_e1_first  (smp_e1_first),
    .smp_e1_valid  (smp_e1_valid),
    .smp_e1_end    (smp_e1_end),
    .smp_e1_data   (smp_e1_data),
    .smp_e5_strobe (smp_e5_strobe),
    .smp_e5_first  (smp_e5_first),
    .smp_e5a_valid (smp_e5a_valid),
    .smp_e5b_valid (smp_e5b_valid),
    .smp_e5_end    (smp_e5_end),
    .smp_e5_time   (smp_e5_time),
    .smp_e5a_data  (smp_e5a_data),
    .smp_e5b_data  (smp_e5b_data),
    .upd_valid     (upd_valid),
    .upd_tag       (upd_tag),
    .upd_carr_freq (upd_carr_freq),
    .upd_code_freq (upd_code_freq),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .pmt_valid     (pmt_valid),
    .pmt_data      (pmt_data),
    .pmt_tag       (pmt_tag),
    .pmt_ready     (pmt_ready),
    .dmp_pending   (dmp_pending),
    .dmp_half      (dmp_half),
    .dmp_ready     (dmp_ready),
    .dmp_sel       (dmp_sel),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_tag       (dmp_tag),
    .dmp_last      (dmp_last),
    .dmp_overrun   (dmp_overrun),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  trk_tile_r11 #(
    .TAPS (TAPS)
  ) u_r11 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_mode      (smp_mode),
    .smp_e1_strobe (smp_e1_strobe),
    .smp_e1_first  (smp_e1_first),
    .smp_e1_valid  (smp_e1_valid),
    .smp_e1_end    (smp_e1_end),
    .smp_e1_data   (smp_e1_data),
    .smp_e5_strobe (smp_e5_strobe),
    .smp_e5_first  (smp_e5_first),
    .smp_e5a_valid (smp_e5a_valid),
    .smp_e5b_valid (smp_e5b_valid),
    .smp_e5_end    (smp_e5_end),
    .smp_e5_time   (smp_e5_time),
    .smp_e5a_data  (smp_e5a_data),
    .smp_e5b_data  (smp_e5b_data),
    .upd_valid     (upd_valid),
    .upd_tag       (upd_tag),
    .upd_carr_freq (upd_carr_freq),
    .upd_code_freq (upd_code_freq),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (new_cfg_ack),
    .cfg_rdata     (new_cfg_rdata),
    .pmt_valid     (new_pmt_valid),
    .pmt_data      (new_pmt_data),
    .pmt_tag       (new_pmt_tag),
    .pmt_ready     (pmt_ready),
    .dmp_pending   (new_dmp_pending),
    .dmp_half      (new_dmp_half),
    .dmp_ready     (dmp_ready),
    .dmp_sel       (dmp_sel),
    .dmp_valid     (new_dmp_valid),
    .dmp_data      (new_dmp_data),
    .dmp_tag       (new_dmp_tag),
    .dmp_last      (new_dmp_last),
    .dmp_overrun   (new_dmp_overrun),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  // =========================================================================
  // Reports
  // =========================================================================
  logic   compare_clk;
  logic   compare_active;
  logic   compare_internal;
  bit     outputs_only;
  bit     same_start;
  bit     read_open;
  longint cycle;
  longint first_cycle;
  longint compared_cycles;
  int     differences;

  // Registers and SRAM traffic too, unless +compare_outputs_only is given
  assign compare_clk      = core_clk;
  assign compare_internal = compare_active & ~outputs_only;

  task automatic report(input string name, input logic [127:0] old_value, input logic [127:0] new_value);
    differences++;
    if (differences <= 20) begin
      $display("COMPARE FAIL trk_tile %s at core cycle %0d (%0.3f ns): 1.0 %0h, 1.1 %0h",
               name, cycle, $realtime, old_value, new_value);
    end
  endtask

  task automatic report_band(input string tile, input int slot, input int band, input string field, input int index,
                             input logic [127:0] old_value, input logic [127:0] new_value);
    report($sformatf("%sg_slot[%0d].g_band[%0d].u_band.%s%s", tile, slot, band, field,
                     index < 0 ? "" : $sformatf("[%0d]", index)), old_value, new_value);
  endtask

  task automatic report_memory(input string name,
                               input logic old_enable, input logic old_write, input logic [15:0] old_addr,
                               input logic [63:0] old_data,
                               input logic new_enable, input logic new_write, input logic [15:0] new_addr,
                               input logic [63:0] new_data);
    differences++;
    if (differences <= 20) begin
      $display("COMPARE FAIL trk_tile %s at core cycle %0d (%0.3f ns): 1.0 enable %b write %b addr %0h data %0h, 1.1 enable %b write %b addr %0h data %0h",
               name, cycle, $realtime, old_enable, old_write, old_addr, old_data, new_enable, new_write, new_addr, new_data);
    end
  endtask

  // =========================================================================
  // Comparison
  // =========================================================================
  // Every check runs half a period after the edge, once the reset has been
  // seen low, and the run stops at the next edge after a difference.
  initial begin
    cycle           = 0;
    first_cycle     = -1;
    compared_cycles = 0;
    differences     = 0;
    compare_active  = 1'b0;
    outputs_only    = $test$plusargs("compare_outputs_only");
    same_start      = !$test$plusargs("verilator+rand+reset+2");
  end

  always @(posedge core_clk) begin
    if (differences != 0) begin
      $display("COMPARE FAIL trk_tile: %0d differences, first at core cycle %0d", differences, cycle);
      $fatal(1, "trk_tile 1.1 differs from 1.0");
    end
    cycle++;
  end

  // A random start can put a falling edge at time 0, so the checks wait for
  // a rising edge that the reset has seen
  always @(negedge core_clk) begin
    if (!core_rst_n && !compare_active && cycle != 0) begin
      compare_active = 1'b1;
      first_cycle    = cycle;
      if (!same_start) begin
        `COPY_MEMORY(u_r10.u_code_mem.u_sram, u_r11.u_code_mem.u_sram)
      end
    end
    if (compare_active) begin
      compared_cycles++;
      if (cfg_ack !== new_cfg_ack)         report("output cfg_ack", 128'(cfg_ack), 128'(new_cfg_ack));
      if (pmt_valid !== new_pmt_valid)     report("output pmt_valid", 128'(pmt_valid), 128'(new_pmt_valid));
      if (dmp_pending !== new_dmp_pending) report("output dmp_pending", 128'(dmp_pending), 128'(new_dmp_pending));
      if (dmp_half !== new_dmp_half)       report("output dmp_half", 128'(dmp_half), 128'(new_dmp_half));
      if (dmp_valid !== new_dmp_valid)     report("output dmp_valid", 128'(dmp_valid), 128'(new_dmp_valid));

      // Data outputs from a random start only while qualified
      if (same_start || (cfg_ack && read_open)) begin
        if (cfg_rdata !== new_cfg_rdata) report("output cfg_rdata", 128'(cfg_rdata), 128'(new_cfg_rdata));
      end
      if (same_start || pmt_valid) begin
        if (pmt_data !== new_pmt_data) report("output pmt_data", 128'(pmt_data), 128'(new_pmt_data));
        if (pmt_tag !== new_pmt_tag)   report("output pmt_tag", 128'(pmt_tag), 128'(new_pmt_tag));
      end
      if (same_start || dmp_valid) begin
        if (dmp_data !== new_dmp_data) report("output dmp_data", 128'(dmp_data), 128'(new_dmp_data));
        if (dmp_tag !== new_dmp_tag)   report("output dmp_tag", 128'(dmp_tag), 128'(new_dmp_tag));
        if (dmp_last !== new_dmp_last) report("output dmp_last", 128'(dmp_last), 128'(new_dmp_last));
      end
      if (dmp_overrun !== new_dmp_overrun) report("output dmp_overrun", 128'(dmp_overrun), 128'(new_dmp_overrun));
      if (scan_out !== new_scan_out)       report("output scan_out", 128'(scan_out), 128'(new_scan_out));
    end

    // A write is acknowledged too, with read data of no meaning
    if (cfg_ack) begin
      read_open = 1'b0;
    end
    if (cfg_valid) begin
      read_open = ~cfg_write;
    end
  end

  // Internal state
  `COMPARE_BANDS("", u_r10, u_r11)
  `COMPARE_MEMORY("u_code_mem.u_sram", compare_clk, compare_internal, u_r10.u_code_mem.u_sram, u_r11.u_code_mem.u_sram)

  final begin
    if (differences == 0) begin
      $display("COMPARE PASS trk_tile: %0d core cycles compared from cycle %0d%s", compared_cycles, first_cycle,
               outputs_only ? ", outputs only" : "");
    end
  end

endmodule
