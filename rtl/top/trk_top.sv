// ===========================================================================
// trk_top.sv: Braunite-TRK tracking engine top
// ===========================================================================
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

  // ========================================================================
  // Declarations
  // ========================================================================

  // Clocks and resets
  logic              core_clk_root;
  logic              e1_clk_root;
  logic              e5_clk_root;
  logic              apb_clk_root;
  logic              core_rst_n_sync;
  logic              e1_rst_n_sync;
  logic              e5_rst_n_sync;
  logic              apb_rst_n_sync;
  logic              e1_ready_core;
  logic              e5_ready_core;
  logic              core_ready_e1;
  logic              core_ready_e5;
  logic              e1_toggle_clear_n;
  logic              e5_toggle_clear_n;
  logic              apb_ready_core;
  logic              core_ready_apb;

  // Sample path
  logic [8:0]        e1_port_q;
  logic              e1_toggle_q;
  logic [17:0]       e5_port_q;
  logic              e5_toggle_q;
  logic              smp_mode;
  logic              smp_e1_strobe;
  logic              smp_e1_first;
  logic              smp_e1_valid;
  logic              smp_e1_end;
  logic [7:0]        smp_e1_data;
  logic              smp_e5_strobe;
  logic              smp_e5_first;
  logic              smp_e5a_valid;
  logic              smp_e5b_valid;
  logic              smp_e5_end;
  logic [15:0]       smp_e5_time;
  logic [7:0]        smp_e5a_data;
  logic [7:0]        smp_e5b_data;

  // Tile ports, indexed by tile
  logic [3:0]        tile_cfg_valid;
  logic              tile_cfg_write;
  logic [10:0]       tile_cfg_addr;
  logic [31:0]       tile_cfg_wdata;
  logic [3:0]        tile_cfg_ack;
  logic [3:0][31:0]  tile_cfg_rdata;
  logic [3:0]        tile_pmt_valid;
  logic [3:0][63:0]  tile_pmt_data;
  logic [3:0][3:0]   tile_pmt_tag;
  logic [3:0]        tile_pmt_ready;
  logic [3:0]        tile_dmp_overrun;
  logic [3:0][3:0]   tile_scan_out;

  // Full dumps to the loop pipeline, indexed by tile
  logic [3:0][11:0]  tile_dmp_pending;
  logic [3:0][3:0]   tile_dmp_half;
  logic [3:0]        tile_dmp_valid;
  logic [3:0][127:0] tile_dmp_data;
  logic [3:0][3:0]   tile_dmp_tag;
  logic [3:0]        tile_dmp_last;
  logic [3:0]        tile_dmp_ready;
  logic [3:0][1:0]   tile_dmp_sel;

  // Loop updates to the tiles
  logic [3:0]        loop_upd_valid;
  logic [3:0]        loop_upd_tag;
  logic [31:0]       loop_upd_carr_freq;
  logic [31:0]       loop_upd_code_freq;

  // Global register fields
  logic              cfg_test_int;
  logic              cfg_fix_en;
  logic [15:0]       cfg_sat_enable;
  logic [4:0]        cfg_kp1;
  logic [4:0]        cfg_ki1;
  logic [4:0]        cfg_kf;
  logic [4:0]        cfg_kp5;
  logic [4:0]        cfg_ki5;
  logic [4:0]        cfg_kc;
  logic [4:0]        cfg_ks;
  logic [15:0]       cfg_lock_thr;
  logic [7:0]        cfg_lock_cnt;
  logic [4:0]        cfg_fix_m;
  logic [7:0]        cfg_fix_l;
  logic [15:0]       cfg_fix_thr;
  logic [15:0]       loop_sat_busy;
  logic              loop_job_overrun;

  // Loop state window
  logic              lsw_valid;
  logic              lsw_write;
  logic [10:0]       lsw_addr;
  logic [31:0]       lsw_wdata;
  logic              lsw_ack;
  logic [31:0]       lsw_rdata;

  // Measurement records
  logic              rec_valid;
  logic [63:0]       rec_data;

  // Register path
  logic              push;
  logic              push_write;
  logic [13:0]       push_addr;
  logic [31:0]       push_wdata;
  logic              room;
  logic              read_done;
  logic [31:0]       read_data;
  logic              reg_valid;
  logic              reg_write;
  logic [5:0]        reg_offset;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              queue_pop;
  logic              queue_head_valid;
  logic [63:0]       queue_head_data;
  logic              queue_drop;
  logic [9:0]        queue_level;

  // Bits without a function in the RTL
  logic              unused_inputs;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clk_mux u_e1_clk_mux (
    .clk_func  (e1_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (e1_clk_root)
  );

  clk_mux u_e5_clk_mux (
    .clk_func  (e5_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (e5_clk_root)
  );

  clk_mux u_apb_clk_mux (
    .clk_func  (apb_pclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  rst_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  rst_sync u_e1_rst_sync (
    .clk       (e1_clk_root),
    .rst_n_in  (e1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (e1_rst_n_sync)
  );

  rst_sync u_e5_rst_sync (
    .clk       (e5_clk_root),
    .rst_n_in  (e5_rst_n),
    .test_mode (test_mode),
    .rst_n_out (e5_rst_n_sync)
  );

  rst_sync u_apb_rst_sync (
    .clk       (apb_clk_root),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // Reset state of each neighbouring domain
  // Each flag follows the raw reset, so it is released no later than the
  // domain itself. The sample flags start at 1 after a core reset, because
  // a running port taken for one in reset would make its toggle look like a
  // new slot.
  bit_sync #(.RESET_VALUE(1'b1)) u_e1_ready_sync (
    .clk      (core_clk_root),
    .rst_n    (core_rst_n_sync),
    .data_in  (e1_rst_n),
    .data_out (e1_ready_core)
  );

  bit_sync #(.RESET_VALUE(1'b1)) u_e5_ready_sync (
    .clk      (core_clk_root),
    .rst_n    (core_rst_n_sync),
    .data_in  (e5_rst_n),
    .data_out (e5_ready_core)
  );

  bit_sync u_apb_ready_sync (
    .clk      (core_clk_root),
    .rst_n    (core_rst_n_sync),
    .data_in  (apb_presetn),
    .data_out (apb_ready_core)
  );

  // Core reset state in the sample domains, which clears the port toggles
  // only while both domains are in reset. These synchronizers have no reset
  // of their own, since either sample reset must leave them running.
  bit_sync u_e1_core_sync (
    .clk      (e1_clk_root),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_ready_e1)
  );

  bit_sync u_e5_core_sync (
    .clk      (e5_clk_root),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_ready_e5)
  );

  assign e1_toggle_clear_n = e1_rst_n_sync | core_ready_e1;
  assign e5_toggle_clear_n = e5_rst_n_sync | core_ready_e5;

  bit_sync u_core_ready_sync (
    .clk      (apb_clk_root),
    .rst_n    (apb_rst_n_sync),
    .data_in  (core_rst_n),
    .data_out (core_ready_apb)
  );

  // ========================================================================
  // Sample path
  // ========================================================================

  smp_port #(.WIDTH(9)) u_e1_port (
    .clk       (e1_clk_root),
    .rst_n     (e1_rst_n_sync),
    .clear_n   (e1_toggle_clear_n),
    .sample_in ({e1_valid, e1_data}),
    .sample_q  (e1_port_q),
    .toggle_q  (e1_toggle_q)
  );

  smp_port #(.WIDTH(18)) u_e5_port (
    .clk       (e5_clk_root),
    .rst_n     (e5_rst_n_sync),
    .clear_n   (e5_toggle_clear_n),
    .sample_in ({e5b_valid, e5b_data, e5a_valid, e5a_data}),
    .sample_q  (e5_port_q),
    .toggle_q  (e5_toggle_q)
  );

  smp_dist u_smp_dist (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_sync),
    .test_int      (cfg_test_int),
    .e1_ready      (e1_ready_core),
    .e1_sample     (e1_port_q),
    .e1_toggle     (e1_toggle_q),
    .e5_ready      (e5_ready_core),
    .e5_sample     (e5_port_q),
    .e5_toggle     (e5_toggle_q),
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
    .smp_e5b_data  (smp_e5b_data)
  );

  // ========================================================================
  // Tiles
  // ========================================================================

  // Each tile synchronizes the raw core reset itself
  trk_tile u_tile0 (
    .core_clk      (core_clk_root),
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
    .upd_valid     (loop_upd_valid[0]),
    .upd_tag       (loop_upd_tag),
    .upd_carr_freq (loop_upd_carr_freq),
    .upd_code_freq (loop_upd_code_freq),
    .cfg_valid     (tile_cfg_valid[0]),
    .cfg_write     (tile_cfg_write),
    .cfg_addr      (tile_cfg_addr),
    .cfg_wdata     (tile_cfg_wdata),
    .cfg_ack       (tile_cfg_ack[0]),
    .cfg_rdata     (tile_cfg_rdata[0]),
    .pmt_valid     (tile_pmt_valid[0]),
    .pmt_data      (tile_pmt_data[0]),
    .pmt_tag       (tile_pmt_tag[0]),
    .pmt_ready     (tile_pmt_ready[0]),
    .dmp_pending   (tile_dmp_pending[0]),
    .dmp_half      (tile_dmp_half[0]),
    .dmp_ready     (tile_dmp_ready[0]),
    .dmp_sel       (tile_dmp_sel[0]),
    .dmp_valid     (tile_dmp_valid[0]),
    .dmp_data      (tile_dmp_data[0]),
    .dmp_tag       (tile_dmp_tag[0]),
    .dmp_last      (tile_dmp_last[0]),
    .dmp_overrun   (tile_dmp_overrun[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (tile_scan_out[0])
  );

  trk_tile u_tile1 (
    .core_clk      (core_clk_root),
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
    .upd_valid     (loop_upd_valid[1]),
    .upd_tag       (loop_upd_tag),
    .upd_carr_freq (loop_upd_carr_freq),
    .upd_code_freq (loop_upd_code_freq),
    .cfg_valid     (tile_cfg_valid[1]),
    .cfg_write     (tile_cfg_write),
    .cfg_addr      (tile_cfg_addr),
    .cfg_wdata     (tile_cfg_wdata),
    .cfg_ack       (tile_cfg_ack[1]),
    .cfg_rdata     (tile_cfg_rdata[1]),
    .pmt_valid     (tile_pmt_valid[1]),
    .pmt_data      (tile_pmt_data[1]),
    .pmt_tag       (tile_pmt_tag[1]),
    .pmt_ready     (tile_pmt_ready[1]),
    .dmp_pending   (tile_dmp_pending[1]),
    .dmp_half      (tile_dmp_half[1]),
    .dmp_ready     (tile_dmp_ready[1]),
    .dmp_sel       (tile_dmp_sel[1]),
    .dmp_valid     (tile_dmp_valid[1]),
    .dmp_data      (tile_dmp_data[1]),
    .dmp_tag       (tile_dmp_tag[1]),
    .dmp_last      (tile_dmp_last[1]),
    .dmp_overrun   (tile_dmp_overrun[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (tile_scan_out[1])
  );

  trk_tile u_tile2 (
    .core_clk      (core_clk_root),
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
    .upd_valid     (loop_upd_valid[2]),
    .upd_tag       (loop_upd_tag),
    .upd_carr_freq (loop_upd_carr_freq),
    .upd_code_freq (loop_upd_code_freq),
    .cfg_valid     (tile_cfg_valid[2]),
    .cfg_write     (tile_cfg_write),
    .cfg_addr      (tile_cfg_addr),
    .cfg_wdata     (tile_cfg_wdata),
    .cfg_ack       (tile_cfg_ack[2]),
    .cfg_rdata     (tile_cfg_rdata[2]),
    .pmt_valid     (tile_pmt_valid[2]),
    .pmt_data      (tile_pmt_data[2]),
    .pmt_tag       (tile_pmt_tag[2]),
    .pmt_ready     (tile_pmt_ready[2]),
    .dmp_pending   (tile_dmp_pending[2]),
    .dmp_half      (tile_dmp_half[2]),
    .dmp_ready     (tile_dmp_ready[2]),
    .dmp_sel       (tile_dmp_sel[2]),
    .dmp_valid     (tile_dmp_valid[2]),
    .dmp_data      (tile_dmp_data[2]),
    .dmp_tag       (tile_dmp_tag[2]),
    .dmp_last      (tile_dmp_last[2]),
    .dmp_overrun   (tile_dmp_overrun[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (tile_scan_out[2])
  );

  trk_tile u_tile3 (
    .core_clk      (core_clk_root),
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
    .upd_valid     (loop_upd_valid[3]),
    .upd_tag       (loop_upd_tag),
    .upd_carr_freq (loop_upd_carr_freq),
    .upd_code_freq (loop_upd_code_freq),
    .cfg_valid     (tile_cfg_valid[3]),
    .cfg_write     (tile_cfg_write),
    .cfg_addr      (tile_cfg_addr),
    .cfg_wdata     (tile_cfg_wdata),
    .cfg_ack       (tile_cfg_ack[3]),
    .cfg_rdata     (tile_cfg_rdata[3]),
    .pmt_valid     (tile_pmt_valid[3]),
    .pmt_data      (tile_pmt_data[3]),
    .pmt_tag       (tile_pmt_tag[3]),
    .pmt_ready     (tile_pmt_ready[3]),
    .dmp_pending   (tile_dmp_pending[3]),
    .dmp_half      (tile_dmp_half[3]),
    .dmp_ready     (tile_dmp_ready[3]),
    .dmp_sel       (tile_dmp_sel[3]),
    .dmp_valid     (tile_dmp_valid[3]),
    .dmp_data      (tile_dmp_data[3]),
    .dmp_tag       (tile_dmp_tag[3]),
    .dmp_last      (tile_dmp_last[3]),
    .dmp_overrun   (tile_dmp_overrun[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (tile_scan_out[3])
  );

  // ========================================================================
  // Dump path
  // ========================================================================

  dump_merge u_dump_merge (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n_sync),
    .pmt_valid  (tile_pmt_valid),
    .pmt_data   (tile_pmt_data),
    .pmt_tag    (tile_pmt_tag),
    .pmt_ready  (tile_pmt_ready),
    .dump_data  (dump_data),
    .dump_valid (dump_valid),
    .dump_tag   (dump_tag)
  );

  // ========================================================================
  // Loop pipeline
  // ========================================================================

  // Boundary of the loop pipeline, all in the core domain:
  //   tile_dmp_*        full dumps from the tiles, dmp_ready and dmp_sel back
  //   loop_upd_*        one update valid per tile, tag and words shared
  //   cfg_*             global register fields, loop_sat_busy and
  //                     loop_job_overrun (one cycle per overrun) back
  //   lsw_*             loop state window access, one cycle of lsw_valid with
  //                     address and data held until the lsw_ack pulse
  //   rec_valid         one cycle per measurement record in rec_data

  logic [15:0]      sat_cancel;
  logic             secondary_valid;
  logic [3:0]       secondary_sat;
  logic [1:0]       secondary_band;
  logic [6:0]       secondary_index;
  logic             secondary_read;
  logic [7:0]       secondary_row;
  logic [63:0]      secondary_rdata;
  logic             item_valid;
  logic             item_present;
  logic [3:0]       item_sat;
  logic [1:0]       item_band;
  logic [19:0]      item_prompt_i;
  logic [19:0]      item_prompt_q;
  logic [20:0]      item_early_late_i;
  logic [20:0]      item_early_late_q;
  logic             job_valid;
  logic [3:0]       job_sat;
  logic [15:0]      job_count;
  logic [2:0]       job_present;
  logic             job_data_sign;
  logic [39:0]      job_phase_e1;
  logic [39:0]      job_phase_e5a;
  logic [39:0]      job_phase_e5b;
  logic [15:0]      job_time_e5a;
  logic [29:0]      job_code_e5a;
  logic             carrier_ahead_valid;
  logic [3:0]       carrier_ahead_sat;
  logic [1:0]       carrier_ahead_band;
  logic             phase_valid;
  logic             phase_present;
  logic [3:0]       phase_sat;
  logic [1:0]       phase_band;
  logic [15:0]      phase_value;
  logic             code_ahead_valid;
  logic             code_ahead_present;
  logic [3:0]       code_ahead_sat;
  logic [1:0]       code_ahead_band;
  logic             delta_valid;
  logic             delta_present;
  logic [3:0]       delta_sat;
  logic [1:0]       delta_band;
  logic [15:0]      delta_value;
  logic             steer_enable;
  logic [13:0]      steer_error;
  logic             lock_valid;
  logic [1:0]       lock_band;
  logic             lock_locked;
  logic             carrier_valid;
  logic             carrier_write;
  logic [7:0]       carrier_row;
  logic [63:0]      carrier_wdata;
  logic [56:0]      carrier_rdata;
  logic             code_valid;
  logic             code_write;
  logic [7:0]       code_row;
  logic [63:0]      code_wdata;
  logic [63:0]      code_rdata;
  logic             ambiguity_valid;
  logic             ambiguity_write;
  logic [7:0]       ambiguity_row;
  logic [63:0]      ambiguity_wdata;
  logic [63:0]      ambiguity_rdata;

  loop_sched u_loop_sched (
    .clk               (core_clk_root),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .smp_e5_end        (smp_e5_end),
    .tile_dmp_pending  (tile_dmp_pending),
    .tile_dmp_half     (tile_dmp_half),
    .tile_dmp_valid    (tile_dmp_valid),
    .tile_dmp_data     (tile_dmp_data),
    .tile_dmp_tag      (tile_dmp_tag),
    .tile_dmp_last     (tile_dmp_last),
    .tile_dmp_ready    (tile_dmp_ready),
    .tile_dmp_sel      (tile_dmp_sel),
    .cfg_sat_enable    (cfg_sat_enable),
    .loop_sat_busy     (loop_sat_busy),
    .loop_job_overrun  (loop_job_overrun),
    .sat_cancel        (sat_cancel),
    .secondary_valid   (secondary_valid),
    .secondary_sat     (secondary_sat),
    .secondary_band    (secondary_band),
    .secondary_index   (secondary_index),
    .item_valid        (item_valid),
    .item_present      (item_present),
    .item_sat          (item_sat),
    .item_band         (item_band),
    .item_prompt_i     (item_prompt_i),
    .item_prompt_q     (item_prompt_q),
    .item_early_late_i (item_early_late_i),
    .item_early_late_q (item_early_late_q),
    .job_valid         (job_valid),
    .job_sat           (job_sat),
    .job_count         (job_count),
    .job_present       (job_present),
    .job_data_sign     (job_data_sign),
    .job_phase_e1      (job_phase_e1),
    .job_phase_e5a     (job_phase_e5a),
    .job_phase_e5b     (job_phase_e5b),
    .job_time_e5a      (job_time_e5a),
    .job_code_e5a      (job_code_e5a)
  );

  loop_disc u_loop_disc (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .secondary_valid     (secondary_valid),
    .secondary_sat       (secondary_sat),
    .secondary_band      (secondary_band),
    .secondary_index     (secondary_index),
    .secondary_read      (secondary_read),
    .secondary_row       (secondary_row),
    .secondary_rdata     (secondary_rdata),
    .item_valid          (item_valid),
    .item_present        (item_present),
    .item_sat            (item_sat),
    .item_band           (item_band),
    .item_prompt_i       (item_prompt_i),
    .item_prompt_q       (item_prompt_q),
    .item_early_late_i   (item_early_late_i),
    .item_early_late_q   (item_early_late_q),
    .carrier_ahead_valid (carrier_ahead_valid),
    .carrier_ahead_sat   (carrier_ahead_sat),
    .carrier_ahead_band  (carrier_ahead_band),
    .phase_valid         (phase_valid),
    .phase_present       (phase_present),
    .phase_sat           (phase_sat),
    .phase_band          (phase_band),
    .phase_value         (phase_value),
    .code_ahead_valid    (code_ahead_valid),
    .code_ahead_present  (code_ahead_present),
    .code_ahead_sat      (code_ahead_sat),
    .code_ahead_band     (code_ahead_band),
    .delta_valid         (delta_valid),
    .delta_present       (delta_present),
    .delta_sat           (delta_sat),
    .delta_band          (delta_band),
    .delta_value         (delta_value)
  );

  loop_filter u_loop_filter (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .cfg_kp1             (cfg_kp1),
    .cfg_ki1             (cfg_ki1),
    .cfg_kf              (cfg_kf),
    .cfg_kp5             (cfg_kp5),
    .cfg_ki5             (cfg_ki5),
    .cfg_kc              (cfg_kc),
    .cfg_ks              (cfg_ks),
    .cfg_lock_thr        (cfg_lock_thr),
    .cfg_lock_cnt        (cfg_lock_cnt),
    .sat_cancel          (sat_cancel),
    .carrier_ahead_valid (carrier_ahead_valid),
    .carrier_ahead_sat   (carrier_ahead_sat),
    .carrier_ahead_band  (carrier_ahead_band),
    .phase_valid         (phase_valid),
    .phase_present       (phase_present),
    .phase_sat           (phase_sat),
    .phase_band          (phase_band),
    .phase_value         (phase_value),
    .code_ahead_valid    (code_ahead_valid),
    .code_ahead_present  (code_ahead_present),
    .code_ahead_sat      (code_ahead_sat),
    .code_ahead_band     (code_ahead_band),
    .delta_valid         (delta_valid),
    .delta_present       (delta_present),
    .delta_sat           (delta_sat),
    .delta_band          (delta_band),
    .delta_value         (delta_value),
    .steer_enable        (steer_enable),
    .steer_error         (steer_error),
    .carrier_valid       (carrier_valid),
    .carrier_write       (carrier_write),
    .carrier_row         (carrier_row),
    .carrier_wdata       (carrier_wdata),
    .carrier_rdata       (carrier_rdata),
    .code_valid          (code_valid),
    .code_write          (code_write),
    .code_row            (code_row),
    .code_wdata          (code_wdata),
    .code_rdata          (code_rdata),
    .lock_valid          (lock_valid),
    .lock_band           (lock_band),
    .lock_locked         (lock_locked),
    .loop_upd_valid      (loop_upd_valid),
    .loop_upd_tag        (loop_upd_tag),
    .loop_upd_carr_freq  (loop_upd_carr_freq),
    .loop_upd_code_freq  (loop_upd_code_freq)
  );

  loop_state u_loop_state (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_sync),
    .test_mode       (test_mode),
    .carrier_valid   (carrier_valid),
    .carrier_write   (carrier_write),
    .carrier_row     (carrier_row),
    .carrier_wdata   (carrier_wdata),
    .carrier_rdata   (carrier_rdata),
    .code_valid      (code_valid),
    .code_write      (code_write),
    .code_row        (code_row),
    .code_wdata      (code_wdata),
    .code_rdata      (code_rdata),
    .secondary_valid (secondary_read),
    .secondary_row   (secondary_row),
    .secondary_rdata (secondary_rdata),
    .ambiguity_valid (ambiguity_valid),
    .ambiguity_write (ambiguity_write),
    .ambiguity_row   (ambiguity_row),
    .ambiguity_wdata (ambiguity_wdata),
    .ambiguity_rdata (ambiguity_rdata),
    .lsw_valid       (lsw_valid),
    .lsw_write       (lsw_write),
    .lsw_addr        (lsw_addr),
    .lsw_wdata       (lsw_wdata),
    .lsw_ack         (lsw_ack),
    .lsw_rdata       (lsw_rdata)
  );

  amb_fix u_amb_fix (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_fix_en      (cfg_fix_en),
    .cfg_fix_m       (cfg_fix_m),
    .cfg_fix_l       (cfg_fix_l),
    .cfg_fix_thr     (cfg_fix_thr),
    .sat_cancel      (sat_cancel),
    .job_valid       (job_valid),
    .job_sat         (job_sat),
    .job_count       (job_count),
    .job_present     (job_present),
    .job_data_sign   (job_data_sign),
    .job_phase_e1    (job_phase_e1),
    .job_phase_e5a   (job_phase_e5a),
    .job_phase_e5b   (job_phase_e5b),
    .job_time_e5a    (job_time_e5a),
    .job_code_e5a    (job_code_e5a),
    .lock_valid      (lock_valid),
    .lock_band       (lock_band),
    .lock_locked     (lock_locked),
    .ambiguity_valid (ambiguity_valid),
    .ambiguity_write (ambiguity_write),
    .ambiguity_row   (ambiguity_row),
    .ambiguity_wdata (ambiguity_wdata),
    .ambiguity_rdata (ambiguity_rdata),
    .steer_enable    (steer_enable),
    .steer_error     (steer_error),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data)
  );

  // ========================================================================
  // Register path
  // ========================================================================

  apb_slave u_apb_slave (
    .clk         (apb_clk_root),
    .rst_n       (apb_rst_n_sync),
    .apb_paddr   (apb_paddr[15:2]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_ready  (core_ready_apb),
    .push        (push),
    .push_write  (push_write),
    .push_addr   (push_addr),
    .push_wdata  (push_wdata),
    .room        (room),
    .read_done   (read_done),
    .read_data   (read_data),
    .pop         (queue_pop),
    .head_valid  (queue_head_valid),
    .head_data   (queue_head_data)
  );

  cfg_bridge u_cfg_bridge (
    .apb_clk    (apb_clk_root),
    .apb_rst_n  (apb_rst_n_sync),
    .core_ready (core_ready_apb),
    .push       (push),
    .push_write (push_write),
    .push_addr  (push_addr),
    .push_wdata (push_wdata),
    .room       (room),
    .read_done  (read_done),
    .read_data  (read_data),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n_sync),
    .apb_ready  (apb_ready_core),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_offset (reg_offset),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .lsw_valid  (lsw_valid),
    .lsw_write  (lsw_write),
    .lsw_addr   (lsw_addr),
    .lsw_wdata  (lsw_wdata),
    .lsw_ack    (lsw_ack),
    .lsw_rdata  (lsw_rdata),
    .cfg_valid  (tile_cfg_valid),
    .cfg_write  (tile_cfg_write),
    .cfg_addr   (tile_cfg_addr),
    .cfg_wdata  (tile_cfg_wdata),
    .cfg_ack    (tile_cfg_ack),
    .cfg_rdata  (tile_cfg_rdata)
  );

  reg_file u_reg_file (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .access_valid  (reg_valid),
    .access_write  (reg_write),
    .access_offset (reg_offset),
    .access_wdata  (reg_wdata),
    .access_ack    (reg_ack),
    .access_rdata  (reg_rdata),
    .sat_busy      (loop_sat_busy),
    .job_overrun   (loop_job_overrun),
    .queue_drop    (queue_drop),
    .dump_overrun  (tile_dmp_overrun),
    .queue_level   (queue_level),
    .test_int      (cfg_test_int),
    .fix_en        (cfg_fix_en),
    .sat_enable    (cfg_sat_enable),
    .kp1           (cfg_kp1),
    .ki1           (cfg_ki1),
    .kf            (cfg_kf),
    .kp5           (cfg_kp5),
    .ki5           (cfg_ki5),
    .kc            (cfg_kc),
    .ks            (cfg_ks),
    .lock_thr      (cfg_lock_thr),
    .lock_cnt      (cfg_lock_cnt),
    .fix_m         (cfg_fix_m),
    .fix_l         (cfg_fix_l),
    .fix_thr       (cfg_fix_thr)
  );

  meas_queue u_meas_queue (
    .test_mode  (test_mode),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_n_sync),
    .apb_ready  (apb_ready_core),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .drop       (queue_drop),
    .level      (queue_level),
    .apb_clk    (apb_clk_root),
    .apb_rst_n  (apb_rst_n_sync),
    .core_ready (core_ready_apb),
    .pop        (queue_pop),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data)
  );

  // ========================================================================
  // Scan
  // ========================================================================

  // Chains are stitched by the flow, so the RTL drives the outputs low
  assign scan_out      = '0;
  assign unused_inputs = ^{tile_scan_out, apb_paddr[1:0]};

endmodule
