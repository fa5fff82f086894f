// ===========================================================================
// trk_tile.sv: channel tile, four satellites on twelve channel-bands
// ===========================================================================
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

  logic rst_n;

  rst_sync u_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // =========================================================================
  // Input registers and broadcast
  // =========================================================================
  logic        next_mode;
  logic        next_e1_strobe;
  logic        next_e1_first;
  logic        next_e1_end;
  logic        next_e5_strobe;
  logic        next_e5_first;
  logic        next_e5_end;
  logic        slot_mode;
  logic        slot_e1_valid;
  logic        slot_e1_end;
  logic [7:0]  slot_e1_data;
  logic        slot_e5a_valid;
  logic        slot_e5b_valid;
  logic        slot_e5_end;
  logic [15:0] slot_e5_time;
  logic [7:0]  slot_e5a_data;
  logic [7:0]  slot_e5b_data;
  logic        update_valid;
  logic [3:0]  update_tag;
  logic [31:0] update_carr_freq;
  logic [31:0] update_code_freq;
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_addr;
  logic [31:0] access_wdata;

  tile_input u_input (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .smp_mode         (smp_mode),
    .smp_e1_strobe    (smp_e1_strobe),
    .smp_e1_first     (smp_e1_first),
    .smp_e1_valid     (smp_e1_valid),
    .smp_e1_end       (smp_e1_end),
    .smp_e1_data      (smp_e1_data),
    .smp_e5_strobe    (smp_e5_strobe),
    .smp_e5_first     (smp_e5_first),
    .smp_e5a_valid    (smp_e5a_valid),
    .smp_e5b_valid    (smp_e5b_valid),
    .smp_e5_end       (smp_e5_end),
    .smp_e5_time      (smp_e5_time),
    .smp_e5a_data     (smp_e5a_data),
    .smp_e5b_data     (smp_e5b_data),
    .upd_valid        (upd_valid),
    .upd_tag          (upd_tag),
    .upd_carr_freq    (upd_carr_freq),
    .upd_code_freq    (upd_code_freq),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .next_mode        (next_mode),
    .next_e1_strobe   (next_e1_strobe),
    .next_e1_first    (next_e1_first),
    .next_e1_end      (next_e1_end),
    .next_e5_strobe   (next_e5_strobe),
    .next_e5_first    (next_e5_first),
    .next_e5_end      (next_e5_end),
    .slot_mode        (slot_mode),
    .slot_e1_valid    (slot_e1_valid),
    .slot_e1_end      (slot_e1_end),
    .slot_e1_data     (slot_e1_data),
    .slot_e5a_valid   (slot_e5a_valid),
    .slot_e5b_valid   (slot_e5b_valid),
    .slot_e5_end      (slot_e5_end),
    .slot_e5_time     (slot_e5_time),
    .slot_e5a_data    (slot_e5a_data),
    .slot_e5b_data    (slot_e5b_data),
    .update_valid     (update_valid),
    .update_tag       (update_tag),
    .update_carr_freq (update_carr_freq),
    .update_code_freq (update_code_freq),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata)
  );

  // =========================================================================
  // Configuration
  // =========================================================================
  logic [11:0]  band_select;
  logic [11:0]  band_update;
  logic [383:0] band_rdata;
  logic         memory_request;
  logic         memory_write;
  logic [8:0]   memory_row;
  logic         memory_upper;
  logic [31:0]  memory_wdata;
  logic         memory_grant;
  logic         memory_done;
  logic [31:0]  memory_rdata;

  tile_config u_config (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .update_valid   (update_valid),
    .update_tag     (update_tag),
    .band_select    (band_select),
    .band_update    (band_update),
    .band_rdata     (band_rdata),
    .memory_request (memory_request),
    .memory_write   (memory_write),
    .memory_row     (memory_row),
    .memory_upper   (memory_upper),
    .memory_wdata   (memory_wdata),
    .memory_grant   (memory_grant),
    .memory_done    (memory_done),
    .memory_rdata   (memory_rdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // =========================================================================
  // E1 code words
  // =========================================================================
  logic [19:0] fetch_need;
  logic [23:0] fetch_word;
  logic [3:0]  fetch_grant;
  logic [2:0]  fetch_grant_kind;
  logic [3:0]  fetch_fill;
  logic [2:0]  fetch_fill_kind;
  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem_rdata;

  e1_code_fetch u_code_fetch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .need           (fetch_need),
    .word           (fetch_word),
    .grant          (fetch_grant),
    .grant_kind     (fetch_grant_kind),
    .fill           (fetch_fill),
    .fill_kind      (fetch_fill_kind),
    .access_request (memory_request),
    .access_write   (memory_write),
    .access_row     (memory_row),
    .access_upper   (memory_upper),
    .access_grant   (memory_grant),
    .access_done    (memory_done),
    .access_rdata   (memory_rdata),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_rdata      (mem_rdata)
  );

  code_mem u_code_mem (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (mem_enable),
    .write       (mem_write),
    .addr        (mem_addr),
    .write_data  (memory_wdata),
    .write_upper (memory_upper),
    .rdata       (mem_rdata)
  );

  // =========================================================================
  // Channel-bands, index 3 x slot + band
  // =========================================================================
  logic [11:0]   prompt_ready;
  logic [671:0]  prompt_word;
  logic [95:0]   prompt_wait;
  logic [11:0]   prompt_taken;
  logic [11:0]   dump_pending;
  logic [1535:0] dump_beat0;
  logic [1535:0] dump_beat1;
  logic [11:0]   dump_sent;
  logic [11:0]   dump_overrun;
  logic [15:0]   e1_count [4];
  logic [3:0]    e1_half;
  logic [3:0]    e1_running;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar band = 0; band < 3; band++) begin : g_band
      localparam int INDEX = 3 * slot + band;

      logic        next_strobe;
      logic        next_first;
      logic        next_end;
      logic        slot_valid;
      logic        slot_end;
      logic [7:0]  slot_data;
      logic [4:0]  need;
      logic [5:0]  word;
      logic        grant;
      logic        fill;
      logic [15:0] count_current;
      logic        count_half;
      logic        count_running;

      if (band == 0) begin : g_e1
        assign next_strobe = next_e1_strobe;
        assign next_first  = next_e1_first;
        assign next_end    = next_e1_end;
        assign slot_valid  = slot_e1_valid;
        assign slot_end    = slot_e1_end;
        assign slot_data   = slot_e1_data;
        assign grant       = fetch_grant[slot];
        assign fill        = fetch_fill[slot];

        assign fetch_need[5 * slot +: 5] = need;
        assign fetch_word[6 * slot +: 6] = word;
        assign e1_count[slot]            = count_current;
        assign e1_half[slot]             = count_half;
        assign e1_running[slot]          = count_running;
      end else begin : g_e5
        assign next_strobe = next_e5_strobe;
        assign next_first  = next_e5_first;
        assign next_end    = next_e5_end;
        assign slot_valid  = (band == 1) ? slot_e5a_valid : slot_e5b_valid;
        assign slot_end    = slot_e5_end;
        assign slot_data   = (band == 1) ? slot_e5a_data : slot_e5b_data;
        assign grant       = 1'b0;
        assign fill        = 1'b0;
      end

      chan_band #(
        .BAND (band),
        .TAPS (TAPS)
      ) u_band (
        .clk              (core_clk),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .next_strobe      (next_strobe),
        .next_first       (next_first),
        .next_end         (next_end),
        .next_mode        (next_mode),
        .slot_valid       (slot_valid),
        .slot_end         (slot_end),
        .slot_mode        (slot_mode),
        .slot_data        (slot_data),
        .slot_time        (slot_e5_time),
        .access_select    (band_select[INDEX]),
        .access_write     (access_write),
        .access_register  (access_addr[3:0]),
        .access_wdata     (access_wdata),
        .access_rdata     (band_rdata[32 * INDEX +: 32]),
        .update_write     (band_update[INDEX]),
        .update_carr_freq (update_carr_freq),
        .update_code_freq (update_code_freq),
        .count_current    (count_current),
        .count_half       (count_half),
        .count_running    (count_running),
        .e1_count         (e1_count[slot]),
        .e1_half          (e1_half[slot]),
        .e1_running       (e1_running[slot]),
        .fetch_need       (need),
        .fetch_word       (word),
        .fetch_grant      (grant),
        .fetch_grant_kind (fetch_grant_kind),
        .fetch_fill       (fill),
        .fetch_fill_kind  (fetch_fill_kind),
        .fetch_data       (mem_rdata),
        .prompt_ready     (prompt_ready[INDEX]),
        .prompt_word      (prompt_word[56 * INDEX +: 56]),
        .prompt_wait      (prompt_wait[8 * INDEX +: 8]),
        .prompt_taken     (prompt_taken[INDEX]),
        .dump_pending     (dump_pending[INDEX]),
        .dump_beat0       (dump_beat0[128 * INDEX +: 128]),
        .dump_beat1       (dump_beat1[128 * INDEX +: 128]),
        .dump_sent        (dump_sent[INDEX]),
        .dump_overrun     (dump_overrun[INDEX])
      );
    end
  end

  assign dmp_pending = dump_pending;

  // High while the E5 channel-bands of a slot take a later count than the
  // slot's last E1 dump: its E1 integration is half done, or its E1
  // channel-band is stopped. One register, like the pending bits, so the top
  // sees both at the same delay from the channel-bands.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_half <= 4'hf;
    end else begin
      dmp_half <= e1_half | ~e1_running;
    end
  end

  // =========================================================================
  // Prompt words and full dumps
  // =========================================================================
  tile_dump u_dump (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .prompt_ready (prompt_ready),
    .prompt_word  (prompt_word),
    .prompt_wait  (prompt_wait),
    .prompt_taken (prompt_taken),
    .dump_pending (dump_pending),
    .dump_beat0   (dump_beat0),
    .dump_beat1   (dump_beat1),
    .dump_sent    (dump_sent),
    .dump_overrun (dump_overrun),
    .e1_count     ({e1_count[3], e1_count[2], e1_count[1], e1_count[0]}),
    .e1_running   (e1_running),
    .pmt_valid    (pmt_valid),
    .pmt_data     (pmt_data),
    .pmt_tag      (pmt_tag),
    .pmt_ready    (pmt_ready),
    .dmp_ready    (dmp_ready),
    .dmp_sel      (dmp_sel),
    .dmp_valid    (dmp_valid),
    .dmp_data     (dmp_data),
    .dmp_tag      (dmp_tag),
    .dmp_last     (dmp_last),
    .dmp_overrun  (dmp_overrun)
  );

endmodule
