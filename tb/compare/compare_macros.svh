// ===========================================================================
// compare_macros.svh: register and SRAM comparisons of both copies
// ===========================================================================
// The including wrapper provides compare_clk, compare_internal, same_start
// and the tasks report, report_band and report_memory.

// One channel-band register
`define COMPARE_FIELD(TILE, OLD, NEW, FIELD) \
  if (OLD.g_slot[slot].g_band[band].u_band.FIELD !== NEW.g_slot[slot].g_band[band].u_band.FIELD) begin \
    report_band(TILE, slot, band, `"FIELD`", -1, \
                128'($unsigned(OLD.g_slot[slot].g_band[band].u_band.FIELD)), \
                128'($unsigned(NEW.g_slot[slot].g_band[band].u_band.FIELD))); \
  end

// A register that release 1.0 leaves without a reset keeps its start value,
// and from a random start the two copies get different ones. It is then
// compared only from the edge after release 1.0 first loads it.
`define COMPARE_LOADED(TILE, OLD, NEW, FIELD, LOADED) \
  if ((same_start || LOADED) \
      && OLD.g_slot[slot].g_band[band].u_band.FIELD !== NEW.g_slot[slot].g_band[band].u_band.FIELD) begin \
    report_band(TILE, slot, band, `"FIELD`", -1, \
                128'($unsigned(OLD.g_slot[slot].g_band[band].u_band.FIELD)), \
                128'($unsigned(NEW.g_slot[slot].g_band[band].u_band.FIELD))); \
  end

// One value of an accumulator array
`define COMPARE_ELEMENT(TILE, OLD, NEW, FIELD, LOADED) \
  if ((same_start || LOADED) \
      && OLD.g_slot[slot].g_band[band].u_band.FIELD[index] !== NEW.g_slot[slot].g_band[band].u_band.FIELD[index]) begin \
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
      bit read_loaded; \
      bit offset_loaded; \
      bit phases_loaded; \
      bit sums_loaded; \
      bit total_loaded; \
      always @(negedge compare_clk) begin \
        if (compare_internal) begin \
          `COMPARE_FIELD(TILE, OLD, NEW, enable_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, running_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, load_pending_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_freq_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_offset_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, code_freq_q) \
          `COMPARE_LOADED(TILE, OLD, NEW, access_rdata, read_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, offset_phase_q, offset_loaded) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, code_phase_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, carr_cycles_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, chip_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, sec_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, count_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, lfsr_state) \
          `COMPARE_FIELD(TILE, OLD, NEW, lfsr_start_q) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_count_q, sums_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_cycles_q, phases_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_carr_phase_q, phases_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_chip_q, phases_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_code_phase_q, phases_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_sec_q, phases_loaded) \
          `COMPARE_LOADED(TILE, OLD, NEW, dump_extra, sums_loaded) \
          `COMPARE_FIELD(TILE, OLD, NEW, prompt_ready_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, pending_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, wait_q) \
          `COMPARE_FIELD(TILE, OLD, NEW, overrun_seen_q) \
          for (int index = 0; index < VALUES; index++) begin \
            `COMPARE_ELEMENT(TILE, OLD, NEW, dump_total_q, sums_loaded) \
            if (OLD.g_slot[slot].g_band[band].u_band.running_q | OLD.g_slot[slot].g_band[band].u_band.code_slot_q) begin \
              `COMPARE_ELEMENT(TILE, OLD, NEW, total_q, total_loaded) \
            end \
          end \
        end \
        if (compare_internal) begin \
          read_loaded   |= OLD.g_slot[slot].g_band[band].u_band.access_select; \
          offset_loaded |= ~OLD.g_slot[slot].g_band[band].u_band.running_q; \
          phases_loaded |= OLD.g_slot[slot].g_band[band].u_band.finish; \
          sums_loaded   |= OLD.g_slot[slot].g_band[band].u_band.close & total_loaded; \
          total_loaded  |= OLD.g_slot[slot].g_band[band].u_band.load; \
        end \
      end \
      if (band == 0) begin \
        bit pilot_current_loaded; \
        bit pilot_next_loaded; \
        bit pilot_previous_loaded; \
        bit data_current_loaded; \
        bit data_next_loaded; \
        always @(negedge compare_clk) begin \
          if (compare_internal) begin \
            `COMPARE_FIELD(TILE, OLD, NEW, g_e1_code.need_q) \
            `COMPARE_LOADED(TILE, OLD, NEW, g_e1_code.pilot_current_q, pilot_current_loaded) \
            `COMPARE_LOADED(TILE, OLD, NEW, g_e1_code.pilot_next_q, pilot_next_loaded) \
            `COMPARE_LOADED(TILE, OLD, NEW, g_e1_code.pilot_previous_q, pilot_previous_loaded) \
            `COMPARE_LOADED(TILE, OLD, NEW, g_e1_code.data_current_q, data_current_loaded) \
            `COMPARE_LOADED(TILE, OLD, NEW, g_e1_code.data_next_q, data_next_loaded) \
            `COMPARE_CODE_LOADS(OLD.g_slot[slot].g_band[band].u_band) \
          end \
        end \
      end \
    end \
  end

// Words of an E1 channel-band, filled by the fetch or moved along at a
// crossing. A word moved from one that is not loaded stays unloaded.
`define COMPARE_CODE_LOADS(BAND) \
  if (BAND.g_e1_code.crossing) begin \
    pilot_previous_loaded = pilot_current_loaded; \
    pilot_current_loaded  = pilot_next_loaded; \
    data_current_loaded   = data_next_loaded; \
  end \
  if (BAND.fetch_fill) begin \
    case (BAND.fetch_fill_kind) \
      3'd0:    pilot_current_loaded  = 1'b1; \
      3'd1:    pilot_next_loaded     = 1'b1; \
      3'd2:    pilot_previous_loaded = 1'b1; \
      3'd3:    data_current_loaded   = 1'b1; \
      default: data_next_loaded      = 1'b1; \
    endcase \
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

// Every port of one tile, inputs from the top included. From a random start
// a data port is compared only while release 1.0 qualifies it.
`define COMPARE_TILE_PORTS(NAME, OLD, NEW) \
  if (1) begin \
    bit read_open; \
    always @(negedge compare_clk) begin \
      if (compare_internal) begin \
        `COMPARE_PORT(NAME, OLD, NEW, core_rst_n) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_mode) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e1_strobe) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e1_first) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e1_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e1_end) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, smp_e1_data, OLD.smp_e1_strobe & OLD.smp_e1_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e5_strobe) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e5_first) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e5a_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e5b_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, smp_e5_end) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, smp_e5_time, OLD.smp_e5_strobe) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, smp_e5a_data, OLD.smp_e5_strobe & OLD.smp_e5a_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, smp_e5b_data, OLD.smp_e5_strobe & OLD.smp_e5b_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, upd_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, upd_tag, OLD.upd_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, upd_carr_freq, OLD.upd_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, upd_code_freq, OLD.upd_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, cfg_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, cfg_write, OLD.cfg_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, cfg_addr, OLD.cfg_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, cfg_wdata, OLD.cfg_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, cfg_ack) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, cfg_rdata, OLD.cfg_ack & read_open) \
        `COMPARE_PORT(NAME, OLD, NEW, pmt_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, pmt_data, OLD.pmt_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, pmt_tag, OLD.pmt_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, pmt_ready) \
        `COMPARE_PORT(NAME, OLD, NEW, dmp_pending) \
        `COMPARE_PORT(NAME, OLD, NEW, dmp_half) \
        `COMPARE_PORT(NAME, OLD, NEW, dmp_ready) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, dmp_sel, OLD.dmp_ready) \
        `COMPARE_PORT(NAME, OLD, NEW, dmp_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, dmp_data, OLD.dmp_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, dmp_tag, OLD.dmp_valid) \
        `COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, dmp_last, OLD.dmp_valid) \
        `COMPARE_PORT(NAME, OLD, NEW, dmp_overrun) \
      end \
      if (OLD.cfg_ack) begin \
        read_open = 1'b0; \
      end \
      if (OLD.cfg_valid) begin \
        read_open = ~OLD.cfg_write; \
      end \
    end \
  end

`define COMPARE_PORT(NAME, OLD, NEW, PORT) \
  if (OLD.PORT !== NEW.PORT) begin \
    report({NAME, `".PORT`"}, 128'(OLD.PORT), 128'(NEW.PORT)); \
  end

`define COMPARE_QUALIFIED_PORT(NAME, OLD, NEW, PORT, QUALIFIER) \
  if ((same_start || (QUALIFIER)) && OLD.PORT !== NEW.PORT) begin \
    report({NAME, `".PORT`"}, 128'(OLD.PORT), 128'(NEW.PORT)); \
  end

// From a random start the SRAM arrays of the 1.1 copy take the contents of
// the 1.0 copy once the reset is seen, because neither release clears them
// and a row that was never written must read the same in both. The copy
// waits for the reset since the first edge can write a random row, with the
// random enable and write flops that the reset has not yet cleared.
`define COPY_MEMORY(OLD, NEW) \
  NEW.u_macro.i_SRAM_1P_behavioral_bm_bist.memory = OLD.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;

`define COPY_QUEUE_MEMORY(OLD, NEW) \
  NEW.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr = OLD.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr;
