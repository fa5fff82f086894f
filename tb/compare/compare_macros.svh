// ===========================================================================
// compare_macros.svh: register and SRAM comparisons of both copies
// ===========================================================================
// The including wrapper provides compare_clk, compare_internal and the tasks
// report, report_band and report_memory.

// One channel-band register
`define COMPARE_FIELD(TILE, OLD, NEW, FIELD) \
  if (OLD.g_slot[slot].g_band[band].u_band.FIELD !== NEW.g_slot[slot].g_band[band].u_band.FIELD) begin \
    report_band(TILE, slot, band, `"FIELD`", -1, \
                128'($unsigned(OLD.g_slot[slot].g_band[band].u_band.FIELD)), \
                128'($unsigned(NEW.g_slot[slot].g_band[band].u_band.FIELD))); \
  end

// One value of an accumulator array
`define COMPARE_ELEMENT(TILE, OLD, NEW, FIELD) \
  if (OLD.g_slot[slot].g_band[band].u_band.FIELD[index] !== NEW.g_slot[slot].g_band[band].u_band.FIELD[index]) begin \
    report_band(TILE, slot, band, `"FIELD`", index, \
                128'($unsigned(OLD.g_slot[slot].g_band[band].u_band.FIELD[index])), \
                128'($unsigned(NEW.g_slot[slot].g_band[band].u_band.FIELD[index]))); \
  end

// The 1.0 accumulators add in every cycle, zero between slots. At power-up
// and after a reset they also take the one or two wiped samples left in the
// unreset pipeline registers, which the gated 1.1 accumulators never see.
// They are therefore compared only while the 1.0 channel-band runs or a slot
// is at the accumulator stage, and a load clears them in both copies before
// a sum is used.
`define COMPARE_BANDS(TILE, OLD, NEW) \
  for (genvar slot = 0; slot < 4; slot++) begin \
    for (genvar band = 0; band < 3; band++) begin \
      localparam int VALUES = (band == 0) ? 7 : 6; \
      always @(negedge compare_clk) begin \
        if (compare_internal) begin \
          `COMPARE_FIELD(TILE, OLD, NEW, enable_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, running_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, load_pending_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_freq_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_offset_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, code_freq_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, access_rdata) \
          `COMPARE_FIELD(TILE, OLD, NEW, offset_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, code_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_cycles_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, chip_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, sec_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, count_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, lfsr_state) \
          `COMPARE_FIELD(TILE, OLD, NEW, lfsr_start_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_count_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_cycles_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_carr_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_chip_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_code_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_sec_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, dump_extra) \
          `COMPARE_FIELD(TILE, OLD, NEW, prompt_ready_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, pending_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, wait_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, overrun_seen_q) \
          for (int index = 0; index < VALUES; index++) begin \
            `COMPARE_ELEMENT(TILE, OLD, NEW, dump_total_q) \
            if (OLD.g_slot[slot].g_band[band].u_band.running_q | OLD.g_slot[slot].g_band[band].u_band.code_slot_q) begin \
              `COMPARE_ELEMENT(TILE, OLD, NEW, total_q) \
            end \
          end \
        end \
      end \
      if (band == 0) begin \
        always @(negedge compare_clk) begin \
          if (compare_internal) begin \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.need_q) \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.pilot_current_q) \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.pilot_next_q) \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.pilot_previous_q) \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.data_current_q) \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.data_next_q) \
          end \
        end \
      end \
    end \
  end

// Traffic of a single-port SRAM wrapper: every access, and the written bits
`define COMPARE_MEMORY(NAME, CLK, ACTIVE, OLD, NEW) \
  always @(negedge CLK) begin \
    if (ACTIVE) begin \
      if (OLD.enable !== NEW.enable \
          || (OLD.enable && (OLD.write !== NEW.write || OLD.addr !== NEW.addr)) \
          || (OLD.enable && OLD.write \
              && (OLD.wmask !== NEW.wmask || (OLD.wdata & OLD.wmask) !== (NEW.wdata & NEW.wmask)))) begin \
        report_memory(NAME, OLD.enable, OLD.write, 16'(OLD.addr), 64'(OLD.wdata & OLD.wmask), \
                      NEW.enable, NEW.write, 16'(NEW.addr), 64'(NEW.wdata & NEW.wmask)); \
      end \
    end \
  end

// Every port of one tile, inputs from the top included
`define COMPARE_TILE_PORTS(NAME, OLD, NEW) \
  always @(negedge compare_clk) begin \
    if (compare_internal) begin \
      `COMPARE_PORT(NAME, OLD, NEW, core_rst_n) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_mode) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e1_strobe) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e1_first) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e1_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e1_end) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e1_data) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5_strobe) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5_first) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5a_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5b_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5_end) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5_time) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5a_data) \
      `COMPARE_PORT(NAME, OLD, NEW, smp_e5b_data) \
      `COMPARE_PORT(NAME, OLD, NEW, upd_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, upd_tag) \
      `COMPARE_PORT(NAME, OLD, NEW, upd_carr_freq) \
      `COMPARE_PORT(NAME, OLD, NEW, upd_code_freq) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_write) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_addr) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_wdata) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_ack) \
      `COMPARE_PORT(NAME, OLD, NEW, cfg_rdata) \
      `COMPARE_PORT(NAME, OLD, NEW, pmt_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, pmt_data) \
      `COMPARE_PORT(NAME, OLD, NEW, pmt_tag) \
      `COMPARE_PORT(NAME, OLD, NEW, pmt_ready) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_pending) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_ready) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_sel) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_valid) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_data) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_tag) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_last) \
      `COMPARE_PORT(NAME, OLD, NEW, dmp_overrun) \
    end \
  end

`define COMPARE_PORT(NAME, OLD, NEW, PORT) \
  if (OLD.PORT !== NEW.PORT) begin \
    report({NAME, `".PORT`"}, 128'(OLD.PORT), 128'(NEW.PORT)); \
  end
