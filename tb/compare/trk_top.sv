`timescale 1ns / 1ps
// ===========================================================================
// trk_top.sv: release 1.0 and 1.1 tops side by side
// ===========================================================================
`include "compare_macros.svh"

module trk_top (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        e1_clk,
  input  logic        e5_clk,
  input  logic        core_rst_n,
  input  logic        e1_rst_n,
  input  logic        e5_rst_n,

  // West: samples
  input  logic [7:0]  e1_data,
  input  logic        e1_valid,
  input  logic [7:0]  e5a_data,
  input  logic        e5a_valid,
  input  logic [7:0]  e5b_data,
  input  logic        e5b_valid,

  // East: dump bus
  output logic [63:0] dump_data,
  output logic        dump_valid,
  output logic [5:0]  dump_tag,

  // North: APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // South: scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // =========================================================================
  // Both releases on the same inputs
  // =========================================================================
  logic [63:0] new_dump_data;
  logic        new_dump_valid;
  logic [5:0]  new_dump_tag;
  logic [31:0] new_apb_prdata;
  logic        new_apb_pready;
  logic        new_apb_pslverr;
  logic [15:0] new_scan_out;

  trk_top_r10 u_r10 (
    .core_clk    (core_clk),
    .e1_clk      (e1_clk),
    .e5_clk      (e5_clk),
    .core_rst_n  (core_rst_n),
    .e1_rst_n    (e1_rst_n),
    .e5_rst_n    (e5_rst_n),
    .e1_data     (e1_data),
    .e1_valid    (e1_valid),
    .e5a_data    (e5a_data),
    .e5a_valid   (e5a_valid),
    .e5b_data    (e5b_data),
    .e5b_valid   (e5b_valid),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_tag    (dump_tag),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  trk_top_r11 u_r11 (
    .core_clk    (core_clk),
    .e1_clk      (e1_clk),
    .e5_clk      (e5_clk),
    .core_rst_n  (core_rst_n),
    .e1_rst_n    (e1_rst_n),
    .e5_rst_n    (e5_rst_n),
    .e1_data     (e1_data),
    .e1_valid    (e1_valid),
    .e5a_data    (e5a_data),
    .e5a_valid   (e5a_valid),
    .e5b_data    (e5b_data),
    .e5b_valid   (e5b_valid),
    .dump_data   (new_dump_data),
    .dump_valid  (new_dump_valid),
    .dump_tag    (new_dump_tag),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (new_apb_prdata),
    .apb_pready  (new_apb_pready),
    .apb_pslverr (new_apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (new_scan_out)
  );

  // =========================================================================
  // Reports
  // =========================================================================
  // Checks of the core domain and the scan port run on the core root clock,
  // and those of the APB port and the queue read side on the APB root clock,
  // each half a period after its edge. Both follow scan_clk in test mode.
  logic   compare_clk;
  logic   compare_active;
  logic   compare_internal;
  bit     outputs_only;
  bit     same_start;
  logic   apb_clk;
  logic   apb_active;
  bit     apb_edge_seen;
  longint cycle;
  longint first_cycle;
  longint compared_cycles;
  longint apb_cycles;
  int     differences;

  assign compare_clk = test_mode ? scan_clk : core_clk;
  assign apb_clk     = test_mode ? scan_clk : apb_pclk;

  // Registers, tile ports and SRAM traffic too, unless +compare_outputs_only is given
  assign compare_internal = compare_active & ~outputs_only;

  task automatic report(input string name, input logic [127:0] old_value, input logic [127:0] new_value);
    differences++;
    if (differences <= 20) begin
      $display("COMPARE FAIL trk_top %s at core cycle %0d (%0.3f ns): 1.0 %0h, 1.1 %0h",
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
      $display("COMPARE FAIL trk_top %s at core cycle %0d (%0.3f ns): 1.0 enable %b write %b addr %0h data %0h, 1.1 enable %b write %b addr %0h data %0h",
               name, cycle, $realtime, old_enable, old_write, old_addr, old_data, new_enable, new_write, new_addr, new_data);
    end
  endtask

  // SRAM contents from a random start
  task automatic copy_memories();
    `COPY_MEMORY(u_r10.u_tile0.u_code_mem.u_sram, u_r11.u_tile0.u_code_mem.u_sram)
    `COPY_MEMORY(u_r10.u_tile1.u_code_mem.u_sram, u_r11.u_tile1.u_code_mem.u_sram)
    `COPY_MEMORY(u_r10.u_tile2.u_code_mem.u_sram, u_r11.u_tile2.u_code_mem.u_sram)
    `COPY_MEMORY(u_r10.u_tile3.u_code_mem.u_sram, u_r11.u_tile3.u_code_mem.u_sram)
    `COPY_MEMORY(u_r10.u_loop_state.u_bank0, u_r11.u_loop_state.u_bank0)
    `COPY_MEMORY(u_r10.u_loop_state.u_bank1, u_r11.u_loop_state.u_bank1)
    `COPY_MEMORY(u_r10.u_loop_state.u_bank2, u_r11.u_loop_state.u_bank2)
    `COPY_MEMORY(u_r10.u_loop_state.u_bank3, u_r11.u_loop_state.u_bank3)
    `COPY_QUEUE_MEMORY(u_r10.u_meas_queue.u_ram0, u_r11.u_meas_queue.u_ram0)
    `COPY_QUEUE_MEMORY(u_r10.u_meas_queue.u_ram1, u_r11.u_meas_queue.u_ram1)
  endtask

  // =========================================================================
  // Comparison
  // =========================================================================
  initial begin
    cycle           = 0;
    first_cycle     = -1;
    compared_cycles = 0;
    apb_cycles      = 0;
    differences     = 0;
    compare_active  = 1'b0;
    outputs_only    = $test$plusargs("compare_outputs_only");
    same_start      = !$test$plusargs("verilator+rand+reset+2");
    apb_active      = 1'b0;
  end

  // A difference stops the run at the next edge of either root
  always @(posedge compare_clk or posedge apb_clk) begin
    if (differences != 0) begin
      $display("COMPARE FAIL trk_top: %0d differences, first at core cycle %0d", differences, cycle);
      $fatal(1, "trk_top 1.1 differs from 1.0");
    end
  end

  always @(posedge compare_clk) begin
    cycle++;
  end

  always @(posedge apb_clk) begin
    apb_edge_seen = 1'b1;
  end

  // Core domain and scan outputs. A random start can put a falling edge at
  // time 0, so the checks wait for a rising edge that the reset has seen.
  always @(negedge compare_clk) begin
    if (!core_rst_n && !compare_active && cycle != 0) begin
      compare_active = 1'b1;
      first_cycle    = cycle;
      if (!same_start) begin
        copy_memories();
      end
    end
    if (compare_active) begin
      compared_cycles++;
      if (dump_data !== new_dump_data)   report("output dump_data", 128'(dump_data), 128'(new_dump_data));
      if (dump_valid !== new_dump_valid) report("output dump_valid", 128'(dump_valid), 128'(new_dump_valid));
      if (dump_tag !== new_dump_tag)     report("output dump_tag", 128'(dump_tag), 128'(new_dump_tag));
      if (scan_out !== new_scan_out)     report("output scan_out", 128'(scan_out), 128'(new_scan_out));
    end
  end

  // APB outputs
  always @(negedge apb_clk) begin
    if (!apb_presetn && apb_edge_seen) begin
      apb_active = 1'b1;
    end
    if (apb_active) begin
      apb_cycles++;
      if (apb_prdata !== new_apb_prdata)   report("output apb_prdata", 128'(apb_prdata), 128'(new_apb_prdata));
      if (apb_pready !== new_apb_pready)   report("output apb_pready", 128'(apb_pready), 128'(new_apb_pready));
      if (apb_pslverr !== new_apb_pslverr) report("output apb_pslverr", 128'(apb_pslverr), 128'(new_apb_pslverr));
    end
  end

  // Tiles: ports, channel-band registers and code memories
  `COMPARE_TILE_PORTS("u_tile0", u_r10.u_tile0, u_r11.u_tile0)
  `COMPARE_TILE_PORTS("u_tile1", u_r10.u_tile1, u_r11.u_tile1)
  `COMPARE_TILE_PORTS("u_tile2", u_r10.u_tile2, u_r11.u_tile2)
  `COMPARE_TILE_PORTS("u_tile3", u_r10.u_tile3, u_r11.u_tile3)
  `COMPARE_BANDS("u_tile0.", u_r10.u_tile0, u_r11.u_tile0)
  `COMPARE_BANDS("u_tile1.", u_r10.u_tile1, u_r11.u_tile1)
  `COMPARE_BANDS("u_tile2.", u_r10.u_tile2, u_r11.u_tile2)
  `COMPARE_BANDS("u_tile3.", u_r10.u_tile3, u_r11.u_tile3)
  `COMPARE_MEMORY("u_tile0.u_code_mem.u_sram", compare_clk, compare_internal,
                  u_r10.u_tile0.u_code_mem.u_sram, u_r11.u_tile0.u_code_mem.u_sram)
  `COMPARE_MEMORY("u_tile1.u_code_mem.u_sram", compare_clk, compare_internal,
                  u_r10.u_tile1.u_code_mem.u_sram, u_r11.u_tile1.u_code_mem.u_sram)
  `COMPARE_MEMORY("u_tile2.u_code_mem.u_sram", compare_clk, compare_internal,
                  u_r10.u_tile2.u_code_mem.u_sram, u_r11.u_tile2.u_code_mem.u_sram)
  `COMPARE_MEMORY("u_tile3.u_code_mem.u_sram", compare_clk, compare_internal,
                  u_r10.u_tile3.u_code_mem.u_sram, u_r11.u_tile3.u_code_mem.u_sram)

  // Loop state banks
  `COMPARE_MEMORY("u_loop_state.u_bank0", compare_clk, compare_internal,
                  u_r10.u_loop_state.u_bank0, u_r11.u_loop_state.u_bank0)
  `COMPARE_MEMORY("u_loop_state.u_bank1", compare_clk, compare_internal,
                  u_r10.u_loop_state.u_bank1, u_r11.u_loop_state.u_bank1)
  `COMPARE_MEMORY("u_loop_state.u_bank2", compare_clk, compare_internal,
                  u_r10.u_loop_state.u_bank2, u_r11.u_loop_state.u_bank2)
  `COMPARE_MEMORY("u_loop_state.u_bank3", compare_clk, compare_internal,
                  u_r10.u_loop_state.u_bank3, u_r11.u_loop_state.u_bank3)

  // Measurement queue, written on the core side and read on the APB side
  always @(negedge compare_clk) begin
    if (compare_internal) begin
      if (u_r10.u_meas_queue.u_ram0.wr_enable !== u_r11.u_meas_queue.u_ram0.wr_enable
          || (u_r10.u_meas_queue.u_ram0.wr_enable
              && ({u_r10.u_meas_queue.u_ram1.wr_data, u_r10.u_meas_queue.u_ram0.wr_data}
                  !== {u_r11.u_meas_queue.u_ram1.wr_data, u_r11.u_meas_queue.u_ram0.wr_data}
                  || u_r10.u_meas_queue.u_ram0.wr_addr !== u_r11.u_meas_queue.u_ram0.wr_addr))) begin
        report_memory("u_meas_queue write port", u_r10.u_meas_queue.u_ram0.wr_enable, 1'b1,
                      16'(u_r10.u_meas_queue.u_ram0.wr_addr),
                      {u_r10.u_meas_queue.u_ram1.wr_data, u_r10.u_meas_queue.u_ram0.wr_data},
                      u_r11.u_meas_queue.u_ram0.wr_enable, 1'b1, 16'(u_r11.u_meas_queue.u_ram0.wr_addr),
                      {u_r11.u_meas_queue.u_ram1.wr_data, u_r11.u_meas_queue.u_ram0.wr_data});
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_active && !outputs_only) begin
      if (u_r10.u_meas_queue.u_ram0.rd_enable !== u_r11.u_meas_queue.u_ram0.rd_enable
          || (u_r10.u_meas_queue.u_ram0.rd_enable
              && u_r10.u_meas_queue.u_ram0.rd_addr !== u_r11.u_meas_queue.u_ram0.rd_addr)) begin
        report_memory("u_meas_queue read port", u_r10.u_meas_queue.u_ram0.rd_enable, 1'b0,
                      16'(u_r10.u_meas_queue.u_ram0.rd_addr), 64'd0,
                      u_r11.u_meas_queue.u_ram0.rd_enable, 1'b0, 16'(u_r11.u_meas_queue.u_ram0.rd_addr), 64'd0);
      end
    end
  end

  // Control fields of the register file
  always @(negedge compare_clk) begin
    if (compare_internal) begin
      if (u_r10.u_reg_file.test_int !== u_r11.u_reg_file.test_int) begin
        report("u_reg_file.test_int", 128'(u_r10.u_reg_file.test_int), 128'(u_r11.u_reg_file.test_int));
      end
      if (u_r10.u_reg_file.fix_en !== u_r11.u_reg_file.fix_en) begin
        report("u_reg_file.fix_en", 128'(u_r10.u_reg_file.fix_en), 128'(u_r11.u_reg_file.fix_en));
      end
      if (u_r10.u_reg_file.sat_enable !== u_r11.u_reg_file.sat_enable) begin
        report("u_reg_file.sat_enable", 128'(u_r10.u_reg_file.sat_enable), 128'(u_r11.u_reg_file.sat_enable));
      end
      if ({u_r10.u_reg_file.kp1, u_r10.u_reg_file.ki1, u_r10.u_reg_file.kf, u_r10.u_reg_file.kp5,
           u_r10.u_reg_file.ki5, u_r10.u_reg_file.kc, u_r10.u_reg_file.ks}
          !== {u_r11.u_reg_file.kp1, u_r11.u_reg_file.ki1, u_r11.u_reg_file.kf, u_r11.u_reg_file.kp5,
               u_r11.u_reg_file.ki5, u_r11.u_reg_file.kc, u_r11.u_reg_file.ks}) begin
        report("u_reg_file gains (kp1 ki1 kf kp5 ki5 kc ks)",
               128'({u_r10.u_reg_file.kp1, u_r10.u_reg_file.ki1, u_r10.u_reg_file.kf, u_r10.u_reg_file.kp5,
                     u_r10.u_reg_file.ki5, u_r10.u_reg_file.kc, u_r10.u_reg_file.ks}),
               128'({u_r11.u_reg_file.kp1, u_r11.u_reg_file.ki1, u_r11.u_reg_file.kf, u_r11.u_reg_file.kp5,
                     u_r11.u_reg_file.ki5, u_r11.u_reg_file.kc, u_r11.u_reg_file.ks}));
      end
      if ({u_r10.u_reg_file.lock_thr, u_r10.u_reg_file.lock_cnt, u_r10.u_reg_file.fix_m, u_r10.u_reg_file.fix_l,
           u_r10.u_reg_file.fix_thr}
          !== {u_r11.u_reg_file.lock_thr, u_r11.u_reg_file.lock_cnt, u_r11.u_reg_file.fix_m, u_r11.u_reg_file.fix_l,
               u_r11.u_reg_file.fix_thr}) begin
        report("u_reg_file lock and fix fields (lock_thr lock_cnt fix_m fix_l fix_thr)",
               128'({u_r10.u_reg_file.lock_thr, u_r10.u_reg_file.lock_cnt, u_r10.u_reg_file.fix_m,
                     u_r10.u_reg_file.fix_l, u_r10.u_reg_file.fix_thr}),
               128'({u_r11.u_reg_file.lock_thr, u_r11.u_reg_file.lock_cnt, u_r11.u_reg_file.fix_m,
                     u_r11.u_reg_file.fix_l, u_r11.u_reg_file.fix_thr}));
      end
    end
  end

  final begin
    if (differences == 0) begin
      $display("COMPARE PASS trk_top: %0d core cycles compared from cycle %0d, %0d APB cycles%s",
               compared_cycles, first_cycle, apb_cycles, outputs_only ? ", outputs only" : "");
    end
  end

endmodule
