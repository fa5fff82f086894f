`timescale 1ns / 1ps
// ===========================================================================
// scan_shift_tb.sv: 0011 pattern through every scan chain
// ===========================================================================
module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int    MAX_CYCLES  = 8192;
  localparam int    MARGIN      = 64;
  localparam int    TAIL        = 8;
  localparam real   SCAN_HALF   = 20.0;
  localparam int    RESET_CYCLE = 13;

  // =========================================================================
  // Stimulus
  // =========================================================================
  logic              scan_clk    = 1'b0;
  logic              scan_en     = 1'b1;
  logic              test_mode   = 1'b1;
  logic              reset_n     = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  int                lengths [CHAINS];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                cycles;
  string             resets;
  string             lengths_file;

  function automatic logic pattern(int t);
    return (t % 4) >= 2;
  endfunction

`ifdef LEVEL_TOP
  // Functional clocks keep running, since the root muxes must ignore them
  logic core_clk = 1'b0;
  logic e1_clk   = 1'b0;
  logic e5_clk   = 1'b0;
  logic apb_pclk = 1'b0;

  always #4.0725 core_clk = ~core_clk;
  always #8.145  e5_clk   = ~e5_clk;
  always #12.2175 e1_clk  = ~e1_clk;
  always #10.0   apb_pclk = ~apb_pclk;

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
    .dump_data   (),
    .dump_valid  (),
    .dump_tag    (),
    .apb_pclk    (apb_pclk),
    .apb_presetn (reset_n),
    .apb_paddr   (16'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // The tile has one clock port, which carries the scan clock in shift
  trk_tile dut (
    .core_clk      (scan_clk),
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
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (11'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .pmt_valid     (),
    .pmt_data      (),
    .pmt_tag       (),
    .pmt_ready     (1'b0),
    .dmp_pending   (),
    .dmp_ready     (1'b0),
    .dmp_sel       (2'd0),
    .dmp_valid     (),
    .dmp_data      (),
    .dmp_tag       (),
    .dmp_last      (),
    .dmp_overrun   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // =========================================================================
  // Chain lengths
  // =========================================================================
  initial begin
    int handle;
    int longest;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL no +lengths file");
      $finish;
    end
    if (!$value$plusargs("resets=%s", resets)) begin
      resets = "asserted";
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", lengths_file);
      $finish;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(handle, "%d", lengths[k]) != 1) begin
        $display("FAIL %s holds fewer than %0d lengths", lengths_file, CHAINS);
        $finish;
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    $fclose(handle);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops exceed the testbench", longest);
      $finish;
    end

    // =======================================================================
    // Shift
    // =======================================================================
    // Inputs change and outputs are sampled while the clock is low, because
    // the end latches pass the last flop only then
    reset_n = (resets == "released");
    for (int t = 0; t < cycles; t++) begin
      scan_in = {CHAINS{pattern(t)}};
      if (resets == "toggled" && t % RESET_CYCLE == 0) begin
        reset_n = ~reset_n;
      end
      #(SCAN_HALF - 1.0);
      observed[t] = scan_out;
      #1.0 scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // =========================================================================
  // Check
  // =========================================================================
  // The found length is the smallest delay after which the output equals the
  // delayed pattern up to the end of the run. The flops start all at 0, all
  // at 1 or unknown, so the output ahead of the first pattern bit cannot
  // pass for the pattern.
  task automatic check_chains();
    int failures;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int last_mismatch [4];
      int found;
      int wrong;
      bit pass;

      for (int r = 0; r < 4; r++) begin
        last_mismatch[r] = 0;
        for (int t = 0; t < cycles; t++) begin
          if (observed[t][k] !== pattern(t + 4 - r)) begin
            last_mismatch[r] = t + 1;
          end
        end
      end
      found = -1;
      for (int r = 0; r < 4; r++) begin
        int delay;
        delay = last_mismatch[r] + ((r - last_mismatch[r]) % 4 + 4) % 4;
        if (delay <= cycles - TAIL && (found < 0 || delay < found)) begin
          found = delay;
        end
      end

      wrong = 0;
      for (int t = lengths[k]; t < cycles; t++) begin
        wrong += observed[t][k] !== pattern(t - lengths[k]);
      end

      pass = (found == lengths[k]) && (wrong == 0);
      failures += !pass;
      $display("CHAIN %2d found %5d expected %5d wrong %4d %s",
               k, found, lengths[k], wrong, pass ? "PASS" : "FAIL");
    end
    $display("SCAN %s: %0d of %0d chains, %0d cycles, resets %s",
             failures == 0 ? "PASS" : "FAIL", CHAINS - failures, CHAINS, cycles, resets);
  endtask

endmodule
