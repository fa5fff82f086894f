// ===========================================================================
// tile_config.sv: register and code memory accesses, loop updates
// ===========================================================================
module tile_config (
  input  logic         clk,
  input  logic         rst_n,

  // Registered access and update
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [10:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         update_valid,
  input  logic [3:0]   update_tag,

  // Channel-bands
  output logic [11:0]  band_select,
  output logic [11:0]  band_update,
  input  logic [383:0] band_rdata,

  // Code memory access
  output logic         memory_request,
  output logic         memory_write,
  output logic [8:0]   memory_row,
  output logic         memory_upper,
  output logic [31:0]  memory_wdata,
  input  logic         memory_grant,
  input  logic         memory_done,
  input  logic [31:0]  memory_rdata,

  // Tile ports
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic        register_access;
  logic [3:0]  index;
  logic [31:0] register_rdata;

  // Byte address bit 12 selects the channel-band registers, bits 9:6 the band
  assign register_access = access_valid & access_addr[10];
  assign index           = access_addr[7:4];

  for (genvar band = 0; band < 12; band++) begin : g_band
    localparam logic [3:0] TAG = {2'(band / 3), 2'(band % 3)};

    assign band_select[band] = register_access & (index == 4'(band));

    // A register write to the band at the same edge drops the update
    assign band_update[band] = update_valid & (update_tag == TAG) & ~(band_select[band] & access_write);
  end

  // The channel-bands register their read words at the access edge, and the
  // band mux takes them one cycle later
  logic       register_read_q;
  logic [3:0] index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read_q <= 1'b0;
      index_q         <= 4'd0;
    end else begin
      register_read_q <= register_access;
      index_q         <= index;
    end
  end

  assign register_rdata = (index_q < 4'd12) ? band_rdata[32 * index_q +: 32] : 32'd0;

  // Code memory access, held until the memory is free
  logic hold_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (access_valid & ~access_addr[10]) begin
      hold_valid_q <= 1'b1;
    end else if (memory_grant) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & ~access_addr[10]) begin
      memory_write <= access_write;
      memory_row   <= access_addr[9:1];
      memory_upper <= access_addr[0];
      memory_wdata <= access_wdata;
    end
  end

  assign memory_request = hold_valid_q;

  // One acknowledge per access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= register_read_q | memory_done;
      if (register_read_q) begin
        cfg_rdata <= register_rdata;
      end else if (memory_done) begin
        cfg_rdata <= memory_rdata;
      end
    end
  end

endmodule
