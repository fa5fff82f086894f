// ===========================================================================
// fault_harness.svh: shared set-up of the directed fault benches
// ===========================================================================

  // =========================================================================
  // Registers and timing
  // =========================================================================
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_SAT_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_GAIN_E1    = 16'h0020;
  localparam logic [15:0] ADDR_GAIN_E5    = 16'h0024;
  localparam logic [15:0] ADDR_GAIN_CODE  = 16'h0028;
  localparam logic [15:0] ADDR_LOCK       = 16'h002C;
  localparam logic [15:0] ADDR_QUEUE_LO   = 16'h0040;
  localparam logic [15:0] ADDR_QUEUE_HI   = 16'h0044;

  localparam logic [31:0] ID_VALUE      = 32'h4252_4E54;
  localparam logic [31:0] CTRL_TEST_INT = 32'h0000_0001;
  localparam logic [31:0] CTRL_FIX_EN   = 32'h0000_0002;

  localparam int CB_CTRL   = 0;
  localparam int CARR_FREQ = 1;
  localparam int COUNT     = 10;

  localparam int E1  = 0;
  localparam int E5A = 1;
  localparam int E5B = 2;

  localparam int  INTEGRATION    = 192;
  localparam int  E1_END_OFFSET  = 189;
  localparam int  E5_END_OFFSET  = 190;
  localparam int  LATENCY        = 11;
  localparam real RESET_NS       = 200.0;
  localparam int  APB_WAIT_LIMIT = 400;
  localparam int  LOG_SIZE       = 1 << 14;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic        core_clk;
  logic        e1_clk;
  logic        e5_clk;
  logic        apb_pclk;
  logic        core_rst_n;
  logic        e1_rst_n;
  logic        e5_rst_n;
  logic        apb_presetn;
  logic [7:0]  e1_data;
  logic        e1_valid;
  logic [7:0]  e5a_data;
  logic        e5a_valid;
  logic [7:0]  e5b_data;
  logic        e5b_valid;
  logic [63:0] dump_data;
  logic        dump_valid;
  logic [5:0]  dump_tag;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  trk_top dut (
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
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Pass and fail
  // =========================================================================
  string       run_name;
  int          error_count    = 0;
  longint      core_cycle     = -1;
  longint      watchdog_cycle = 0;
  int unsigned random_state   = 32'h2545_F491;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", run_name, message, $realtime, core_cycle);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("%s: %0d failed checks", run_name, error_count);
    $finish;
  endtask

  function automatic logic [7:0] random_byte();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7:0];
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // Every clock is derived from one half-period count, so sample edges fall
  // exactly on core edges 0 mod 2 (E5) and 0 mod 3 (E1).
  localparam real CORE_PERIOD = 8.145;

  initial begin
    core_clk = 1'b0;
    e1_clk   = 1'b0;
    e5_clk   = 1'b0;
    #5.0;
    for (longint half = 0; ; half++) begin
      if (half % 2 == 0)
        core_cycle = half / 2;
      core_clk = half % 2 == 0;
      e5_clk   = half % 4 < 2;
      e1_clk   = half % 6 < 3;
      #(5.0 + (half + 1) * CORE_PERIOD / 2.0 - $realtime);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

  always @(posedge core_clk)
    if (watchdog_cycle > 0 && core_cycle >= watchdog_cycle) begin
      fail($sformatf("watchdog expired at core cycle %0d", watchdog_cycle));
      finish_run();
    end

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic wait_until_time(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // The resets start high so that the first assertion is an edge
  task automatic power_on_reset();
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    #1;
    core_rst_n  = 1'b0;
    e1_rst_n    = 1'b0;
    e5_rst_n    = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS + 50.0);
    @(posedge core_clk);
    #1;
    core_rst_n  = 1'b1;
    e1_rst_n    = 1'b1;
    e5_rst_n    = 1'b1;
    apb_presetn = 1'b1;
    wait_cycle(core_cycle + 30);
  endtask

  // =========================================================================
  // APB master
  // =========================================================================
  realtime apb_start_time;
  realtime apb_end_time;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_start_time = $realtime;
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = write ? wdata : 32'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready)
        break;
      if (++waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%04h got no PREADY in %0d cycles", write ? "write" : "read", address, waits));
        finish_run();
      end
    end
    apb_end_time = $realtime;
    rdata        = apb_prdata;
    error        = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h ended with PSLVERR", address));
  endtask

  // A read of the core domain returns after every earlier posted write
  task automatic apb_flush();
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h", data));
  endtask

  // Reads ID until the core domain answers again after its reset
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_transfer(1'b0, ADDR_ID, 32'h0, data, error);
      if (!error && data === ID_VALUE)
        return;
    end
    fail("core domain still answers with PSLVERR 50 transfers after its reset");
  endtask

  function automatic logic [15:0] cb_address(input int tile, input int index, input int register);
    return 16'h5000 + 16'(tile * 16'h2000) + 16'(index * 64) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] state_address(input int bank, input int row, input int half);
    return 16'h2000 + 16'(bank * 16'h0800) + 16'(row * 8) + 16'(half * 4);
  endfunction

  task automatic cb_write(input int tile, input int index, input int register, input logic [31:0] data);
    apb_write(cb_address(tile, index, register), data);
  endtask

  task automatic state_write(input int bank, input int row, input logic [63:0] data);
    apb_write(state_address(bank, row, 0), data[31:0]);
    apb_write(state_address(bank, row, 1), data[63:32]);
  endtask

  task automatic state_read(input int bank, input int row, output logic [63:0] data);
    apb_read(state_address(bank, row, 0), data[31:0]);
    apb_read(state_address(bank, row, 1), data[63:32]);
  endtask

  // Test-length integrations with every loop term off, and zero state for
  // satellite 0 apart from its code words
  task automatic setup_satellite_zero(input logic [31:0] control);
    apb_write(ADDR_CTRL, control);
    apb_write(ADDR_GAIN_E1, 32'h001F_1F1F);
    apb_write(ADDR_GAIN_E5, 32'h0000_1F1F);
    apb_write(ADDR_GAIN_CODE, 32'h0000_1F1F);
    for (int row = 0; row < 3; row++) begin
      state_write(0, row, 64'h0);
      state_write(1, row, {32'h0, row == 0 ? 32'h0666_6666 : 32'h2AAA_AAAB});
      state_write(3, row, 64'h0);
    end
    for (int row = 0; row < 6; row++)
      state_write(2, row, 64'h0);
  endtask

  // =========================================================================
  // Sample streams
  // =========================================================================
  // A band drives random samples from its first capture edge while it is on.
  // Each sample is set up 1 ns after the sample edge before the one that
  // captures it.
  bit     e1_on = 1'b0;
  bit     e5_on = 1'b0;
  longint e1_first;
  longint e5_first;

  // Core edges at which the E1 port captured a valid sample
  longint      e1_capture_log [LOG_SIZE * 4];
  int unsigned e1_capture_count = 0;

  always @(posedge e1_clk) begin
    if (e1_valid === 1'b1 && e1_rst_n === 1'b1 && e1_capture_count < LOG_SIZE * 4)
      e1_capture_log[e1_capture_count++] = core_cycle;
    #1;
    e1_valid = e1_on && e1_rst_n && core_cycle + 3 >= e1_first;
    e1_data  = e1_valid ? random_byte() : 8'h00;
  end

  always @(posedge e5_clk) begin
    #1;
    e5a_valid = e5_on && e5_rst_n && core_cycle + 2 >= e5_first;
    e5b_valid = e5a_valid;
    e5a_data  = e5a_valid ? random_byte() : 8'h00;
    e5b_data  = e5a_valid ? random_byte() : 8'h00;
  end

  // Streams from capture edges that must be 0 mod 3 (E1) and 0 mod 2 (E5)
  task automatic start_e1(input longint first);
    if (first % 3 != 0)
      fail($sformatf("E1 stream start %0d is no E1 edge", first));
    e1_first = first;
    e1_on    = 1'b1;
  endtask

  task automatic start_e5(input longint first);
    if (first % 2 != 0)
      fail($sformatf("E5 stream start %0d is no E5 edge", first));
    e5_first = first;
    e5_on    = 1'b1;
  endtask

  task automatic stop_streams();
    e1_on     = 1'b0;
    e5_on     = 1'b0;
    e1_valid  = 1'b0;
    e5a_valid = 1'b0;
    e5b_valid = 1'b0;
  endtask

  // =========================================================================
  // East dump port and measurement queue
  // =========================================================================
  logic [5:0]  word_tag   [LOG_SIZE];
  logic [63:0] word_data  [LOG_SIZE];
  longint      word_cycle [LOG_SIZE];
  int unsigned word_count = 0;

  always @(negedge core_clk)
    if (core_rst_n === 1'b1 && dump_valid === 1'b1 && word_count < LOG_SIZE) begin
      word_tag[word_count]   = dump_tag;
      word_data[word_count]  = dump_data;
      word_cycle[word_count] = core_cycle;
      word_count++;
    end

  // Core edge of the last sample of a word's integration
  function automatic longint word_end(input int index);
    return word_cycle[index] - LATENCY - longint'(word_data[index][7:0]);
  endfunction

  function automatic logic [15:0] word_count_field(input int index);
    return word_data[index][23:8];
  endfunction

  logic [63:0] record_log [LOG_SIZE];
  int unsigned record_count = 0;

  task automatic drain_queue();
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    forever begin
      apb_transfer(1'b0, ADDR_QUEUE_LO, 32'h0, low, error);
      if (error)
        return;
      apb_read(ADDR_QUEUE_HI, high);
      if (record_count < LOG_SIZE)
        record_log[record_count++] = {high, low};
    end
  endtask

  function automatic int records_of(input int satellite, input logic [15:0] count, output logic [63:0] record);
    int total;
    total  = 0;
    record = '0;
    for (int index = 0; index < int'(record_count); index++)
      if (record_log[index][63:60] == 4'(satellite) && record_log[index][59:44] == count) begin
        record = record_log[index];
        total++;
      end
    return total;
  endfunction

  // =========================================================================
  // Start of every bench
  // =========================================================================
  task automatic bench_start(input string name, input longint watchdog);
    run_name       = name;
    watchdog_cycle = watchdog;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 16'h0;
    apb_pwdata     = 32'h0;
    stop_streams();
    e1_data  = 8'h00;
    e5a_data = 8'h00;
    e5b_data = 8'h00;
    power_on_reset();
    apb_flush();
  endtask
