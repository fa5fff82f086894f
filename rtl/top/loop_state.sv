// ===========================================================================
// loop_state.sv: four loop-state banks and the software window
// ===========================================================================
module loop_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Bank 0, carrier loops
  input  logic        carrier_valid,
  input  logic        carrier_write,
  input  logic [7:0]  carrier_row,
  input  logic [63:0] carrier_wdata,
  output logic [56:0] carrier_rdata,

  // Bank 1, code loops
  input  logic        code_valid,
  input  logic        code_write,
  input  logic [7:0]  code_row,
  input  logic [63:0] code_wdata,
  output logic [63:0] code_rdata,

  // Bank 2, secondary codes
  input  logic        secondary_valid,
  input  logic [7:0]  secondary_row,
  output logic [63:0] secondary_rdata,

  // Bank 3, ambiguity state
  input  logic        ambiguity_valid,
  input  logic        ambiguity_write,
  input  logic [7:0]  ambiguity_row,
  input  logic [63:0] ambiguity_wdata,
  output logic [63:0] ambiguity_rdata,

  // Window
  input  logic        lsw_valid,
  input  logic        lsw_write,
  input  logic [10:0] lsw_addr,
  input  logic [31:0] lsw_wdata,
  output logic        lsw_ack,
  output logic [31:0] lsw_rdata
);

  logic [3:0]       request_valid;
  logic [3:0]       request_write;
  logic [3:0][7:0]  request_row;
  logic [3:0][63:0] request_wdata;

  assign request_valid = {ambiguity_valid, secondary_valid, code_valid, carrier_valid};
  assign request_write = {ambiguity_write, 1'b0, code_write, carrier_write};
  assign request_row   = {ambiguity_row, secondary_row, code_row, carrier_row};
  assign request_wdata = {ambiguity_wdata, 64'd0, code_wdata, carrier_wdata};

  // ------------------------------------------------------------------------
  // Window request
  // ------------------------------------------------------------------------
  logic        window_pending_q;
  logic        window_write_q;
  logic [1:0]  window_bank_q;
  logic [7:0]  window_row_q;
  logic        window_half_q;
  logic [31:0] window_wdata_q;
  logic [3:0]  window_bank_grant;
  logic        window_grant;

  // The pipeline has priority, so the window takes the next idle bank cycle.
  // Each bank decides its own grant, so that a pipeline request reaches only
  // the registers of its own bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      window_bank_grant[b] = window_pending_q & (window_bank_q == 2'(b)) & ~request_valid[b];
    end
  end

  assign window_grant = |window_bank_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending_q <= 1'b0;
    end else if (window_grant) begin
      window_pending_q <= 1'b0;
    end else if (lsw_valid) begin
      window_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lsw_valid && !window_pending_q) begin
      window_write_q <= lsw_write;
      window_bank_q  <= lsw_addr[10:9];
      window_row_q   <= lsw_addr[8:1];
      window_half_q  <= lsw_addr[0];
      window_wdata_q <= lsw_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Macro inputs
  // ------------------------------------------------------------------------
  logic [3:0]       memory_enable_q;
  logic [3:0]       memory_write_q;
  logic [3:0][7:0]  memory_row_q;
  logic [3:0][63:0] memory_wdata_q;
  logic [3:0][1:0]  memory_half_q;
  logic [3:0][63:0] memory_mask;
  logic [3:0][63:0] memory_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= '0;
      memory_write_q  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (request_valid[b]) begin
          memory_enable_q[b] <= 1'b1;
          memory_write_q[b]  <= request_write[b];
        end else if (window_bank_grant[b]) begin
          memory_enable_q[b] <= 1'b1;
          memory_write_q[b]  <= window_write_q;
        end else begin
          memory_enable_q[b] <= 1'b0;
          memory_write_q[b]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (request_valid[b]) begin
        memory_row_q[b]   <= request_row[b];
        memory_wdata_q[b] <= request_wdata[b];
        memory_half_q[b]  <= 2'b11;
      end else if (window_bank_grant[b]) begin
        memory_row_q[b]   <= window_row_q;
        memory_wdata_q[b] <= {window_wdata_q, window_wdata_q};
        memory_half_q[b]  <= window_half_q ? 2'b10 : 2'b01;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      memory_mask[b] = {{32{memory_half_q[b][1]}}, {32{memory_half_q[b][0]}}};
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  sram_1p_256x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable_q[0]),
    .write     (memory_write_q[0]),
    .addr      (memory_row_q[0]),
    .wdata     (memory_wdata_q[0]),
    .wmask     (memory_mask[0]),
    .rdata     (memory_rdata[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable_q[1]),
    .write     (memory_write_q[1]),
    .addr      (memory_row_q[1]),
    .wdata     (memory_wdata_q[1]),
    .wmask     (memory_mask[1]),
    .rdata     (memory_rdata[1])
  );

  sram_1p_256x64 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable_q[2]),
    .write     (memory_write_q[2]),
    .addr      (memory_row_q[2]),
    .wdata     (memory_wdata_q[2]),
    .wmask     (memory_mask[2]),
    .rdata     (memory_rdata[2])
  );

  sram_1p_256x64 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable_q[3]),
    .write     (memory_write_q[3]),
    .addr      (memory_row_q[3]),
    .wdata     (memory_wdata_q[3]),
    .wmask     (memory_mask[3]),
    .rdata     (memory_rdata[3])
  );

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  // A pipeline read returns three cycles after its request, and its data
  // stays in the bank's read register until the next pipeline read returns.
  logic [3:0]       pipeline_read_q;
  logic [3:0]       pipeline_return_q;
  logic [3:0][63:0] rdata_q;
  logic             window_read_q;
  logic             window_return_q;
  logic             window_capture_q;
  logic [1:0]       window_return_bank_q;
  logic             window_return_half_q;
  logic [1:0]       window_read_bank_q;
  logic             window_read_half_q;
  logic [1:0]       window_capture_bank_q;
  logic [3:0][31:0] window_word_q;
  logic             window_ack_q;
  logic [31:0]      window_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_read_q   <= '0;
      pipeline_return_q <= '0;
      window_read_q     <= 1'b0;
      window_return_q   <= 1'b0;
      window_capture_q  <= 1'b0;
      window_ack_q      <= 1'b0;
    end else begin
      pipeline_read_q   <= request_valid & ~request_write;
      pipeline_return_q <= pipeline_read_q;
      window_read_q     <= window_grant & ~window_write_q;
      window_return_q   <= window_read_q;
      window_capture_q  <= window_return_q;
      window_ack_q      <= (window_grant & window_write_q) | window_capture_q;
    end
  end

  // A window read is captured beside its own bank and selected a cycle
  // later, because the banks stand too far apart for a select between the
  // macro outputs and one register
  always_ff @(posedge clk) begin
    window_read_bank_q    <= window_bank_q;
    window_read_half_q    <= window_half_q;
    window_return_bank_q  <= window_read_bank_q;
    window_return_half_q  <= window_read_half_q;
    window_capture_bank_q <= window_return_bank_q;
    for (int b = 0; b < 4; b++) begin
      if (pipeline_return_q[b]) begin
        rdata_q[b] <= memory_rdata[b];
      end
      if (window_return_q && window_return_bank_q == 2'(b)) begin
        window_word_q[b] <= window_return_half_q ? memory_rdata[b][63:32] : memory_rdata[b][31:0];
      end
    end
    if (window_capture_q) begin
      window_rdata_q <= window_word_q[window_capture_bank_q];
    end
  end

  assign carrier_rdata   = rdata_q[0][56:0];
  assign code_rdata      = rdata_q[1];
  assign secondary_rdata = rdata_q[2];
  assign ambiguity_rdata = rdata_q[3];
  assign lsw_ack         = window_ack_q;
  assign lsw_rdata       = window_rdata_q;

endmodule
