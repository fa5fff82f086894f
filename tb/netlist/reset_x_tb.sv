`timescale 1ns / 1ps
// ===========================================================================
// reset_x_tb.sv: control outputs known after a full reset
// ===========================================================================
module reset_x_tb;

  localparam real CORE_HALF    = 4.0725;
  localparam real APB_HALF     = 10.0;
  localparam real APB_PHASE    = 3.3;
  localparam real RESET_LENGTH = 200.0;
  localparam int  CYCLES       = 600;
  localparam int  READ_START   = 32;
  localparam int  READ_WAITS   = 64;

  // =========================================================================
  // Clocks and reset
  // =========================================================================
  // One loop of twelve core half periods makes e5_clk and e1_clk rise
  // together with core_clk, as they do at the ports
  logic core_clk = 1'b0;
  logic e1_clk   = 1'b0;
  logic e5_clk   = 1'b0;
  logic apb_pclk = 1'b0;
  logic reset_n  = 1'b0;
  bit   checking = 1'b0;

  initial begin
    forever begin
      for (int h = 0; h < 12; h++) begin
        core_clk = (h % 2) == 0;
        e5_clk   = (h % 4) < 2;
        e1_clk   = (h % 6) < 3;
        #(CORE_HALF);
      end
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF);
      apb_pclk = 1'b0;
      #(APB_HALF);
    end
  end

  // =========================================================================
  // Unknown values
  // =========================================================================
  int unknowns    = 0;
  int core_checks = 0;
  int apb_checks  = 0;
  int reads       = 0;

  // Each signal is shown at its first unknown value and counted after that
  string shown [$];

  task automatic expect_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknowns++;
      foreach (shown[i]) begin
        if (shown[i] == name) begin
          return;
        end
      end
      shown.push_back(name);
      if (width <= 16) begin
        string bits;
        bits = "";
        for (int b = width - 1; b >= 0; b--) begin
          bits = $sformatf("%s%b", bits, value[b]);
        end
        $display("UNKNOWN %0.3f ns %s = %s", $realtime, name, bits);
      end else begin
        $display("UNKNOWN %0.3f ns %s = %h", $realtime, name, value & mask);
      end
    end
  endtask

`ifdef LEVEL_TOP
  // =========================================================================
  // Top
  // =========================================================================
  logic [15:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [63:0] dump_data;
  wire         dump_valid;
  wire  [5:0]  dump_tag;
  wire  [15:0] scan_out;

  trk_top dut (
    .core_clk    (core_clk),
    .e1_clk      (e1_clk),
    .e5_clk      (e5_clk),
    .core_rst_n  (reset_n),
    .e1_rst_n    (reset_n),
    .e5_rst_n    (reset_n),
    .e1_data     (8'd0),
    .e1_valid    (1'b0),
    .e5a_data    (8'd0),
    .e5a_valid   (1'b0),
    .e5b_data    (8'd0),
    .e5b_valid   (1'b0),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_tag    (dump_tag),
    .apb_pclk    (apb_pclk),
    .apb_presetn (reset_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      expect_known("dump_valid", dump_valid, 1);
      if (dump_valid === 1'b1) begin
        expect_known("dump_data", dump_data, 64);
        expect_known("dump_tag", dump_tag, 6);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_checks++;
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata, 32);
      end
    end
  end

  task automatic apb_read(logic [15:0] address);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < READ_WAITS);
    if (apb_pready !== 1'b1) begin
      $display("FAIL read of 0x%04h not done after %0d APB cycles", address, READ_WAITS);
      unknowns++;
    end else begin
      $display("READ 0x%04h = %h, PSLVERR %b, %0d APB cycles", address, apb_prdata, apb_pslverr, waits + 1);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    reads++;
  endtask

  // Global registers, an empty queue, an address outside the map, and the
  // control and status of one channel-band in each tile
  task automatic accesses();
    for (int offset = 'h00; offset <= 'h30; offset += 4) begin
      apb_read(offset);
    end
    apb_read(16'h0040);
    apb_read(16'h0044);
    apb_read(16'h0048);
    apb_read(16'h0100);
    for (int tile = 0; tile < 4; tile++) begin
      apb_read(16'h4000 + 16'h2000 * tile + 16'h1000);
      apb_read(16'h4000 + 16'h2000 * tile + 16'h1030);
    end
  endtask
`else
  // =========================================================================
  // Tile
  // =========================================================================
  logic         cfg_valid = 1'b0;
  logic [10:0]  cfg_addr  = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          pmt_valid;
  wire  [63:0]  pmt_data;
  wire  [3:0]   pmt_tag;
  wire  [11:0]  dmp_pending;
  wire          dmp_valid;
  wire  [127:0] dmp_data;
  wire  [3:0]   dmp_tag;
  wire          dmp_last;
  wire          dmp_overrun;
  wire  [3:0]   scan_out;

  trk_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .smp_mode      (1'b0),
    .smp_e1_strobe (1'b0),
    .smp_e1_first  (1'b0),
    .smp_e1_valid  (1'b0),
    .smp_e1_end    (1'b0),
    .smp_e1_data   (8'd0),
    .smp_e5_strobe (1'b0),
    .smp_e5_first  (1'b0),
    .smp_e5a_valid (1'b0),
    .smp_e5b_valid (1'b0),
    .smp_e5_end    (1'b0),
    .smp_e5_time   (16'd0),
    .smp_e5a_data  (8'd0),
    .smp_e5b_data  (8'd0),
    .upd_valid     (1'b0),
    .upd_tag       (4'd0),
    .upd_carr_freq (32'd0),
    .upd_code_freq (32'd0),
    .cfg_valid     (cfg_valid),
    .cfg_write     (1'b0),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .pmt_valid     (pmt_valid),
    .pmt_data      (pmt_data),
    .pmt_tag       (pmt_tag),
    .pmt_ready     (1'b0),
    .dmp_pending   (dmp_pending),
    .dmp_ready     (1'b0),
    .dmp_sel       (2'd0),
    .dmp_valid     (dmp_valid),
    .dmp_data      (dmp_data),
    .dmp_tag       (dmp_tag),
    .dmp_last      (dmp_last),
    .dmp_overrun   (dmp_overrun),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      expect_known("pmt_valid", pmt_valid, 1);
      expect_known("dmp_valid", dmp_valid, 1);
      expect_known("dmp_last", dmp_last, 1);
      expect_known("dmp_overrun", dmp_overrun, 1);
      expect_known("dmp_pending", dmp_pending, 12);
      expect_known("cfg_ack", cfg_ack, 1);
      if (pmt_valid === 1'b1) begin
        expect_known("pmt_data", pmt_data, 64);
        expect_known("pmt_tag", pmt_tag, 4);
      end
      if (dmp_valid === 1'b1) begin
        expect_known("dmp_data", dmp_data, 128);
        expect_known("dmp_tag", dmp_tag, 4);
      end
      if (cfg_ack === 1'b1) begin
        expect_known("cfg_rdata", cfg_rdata, 32);
      end
    end
  end

  task automatic cfg_read(logic [10:0] address);
    int waits;
    @(posedge core_clk);
    #1;
    cfg_addr  = address;
    cfg_valid = 1'b1;
    @(posedge core_clk);
    #1;
    cfg_valid = 1'b0;
    waits = 0;
    while (cfg_ack !== 1'b1 && waits < READ_WAITS) begin
      @(posedge core_clk);
      waits++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("FAIL read of 0x%03h not acknowledged after %0d cycles", address, READ_WAITS);
      unknowns++;
    end else begin
      $display("READ 0x%03h = %h, %0d cycles", address, cfg_rdata, waits + 1);
    end
    reads++;
  endtask

  // Control and status of every channel-band, through the register half of
  // the window (word address bit 10)
  task automatic accesses();
    for (int band = 0; band < 12; band++) begin
      cfg_read(11'h400 | (band << 4));
      cfg_read(11'h400 | (band << 4) | 11'd12);
    end
  endtask
`endif

  // =========================================================================
  // Sequence
  // =========================================================================
  // Every reset is held for the specification's minimum and released
  // together, and the check starts at the release
  initial begin
    string checked;

    #(RESET_LENGTH);
    reset_n  = 1'b1;
    checking = 1'b1;
    repeat (READ_START) @(posedge core_clk);
    accesses();
    while (core_checks < CYCLES) begin
      @(posedge core_clk);
    end
    checked = $sformatf("%0d core cycles", core_checks);
    if (apb_checks > 0) begin
      checked = $sformatf("%s and %0d APB cycles", checked, apb_checks);
    end
    $display("RESET_X %s: %s checked, %0d reads, %0d unknown",
             unknowns == 0 ? "PASS" : "FAIL", checked, reads, unknowns);
    $finish;
  end

  initial begin
    #(RESET_LENGTH + 4.0 * CYCLES * CORE_HALF * 2.0);
    $display("RESET_X FAIL: timeout after %0d core cycles, %0d reads", core_checks, reads);
    $finish;
  end

endmodule
