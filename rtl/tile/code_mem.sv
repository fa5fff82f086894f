// ===========================================================================
// code_mem.sv: E1 code memory, one 512x64 SRAM
// ===========================================================================
module code_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  input  logic        write_upper,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata;

  // Macro inputs from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    addr_q  <= addr;
  end

  // Write data and half come from the held access, which stays unchanged until it is acknowledged
  assign sram_wdata = {write_data, write_data};
  assign sram_wmask = {{32{write_upper}}, {32{~write_upper}}};

  sram_1p_512x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable_q),
    .write     (write_q),
    .addr      (addr_q),
    .wdata     (sram_wdata),
    .wmask     (sram_wmask),
    .rdata     (sram_rdata)
  );

  // Read data straight into a flop
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

endmodule
