// ===========================================================================
// dump_merge.sv: prompt words of four tiles onto the east bus
// ===========================================================================
module dump_merge (
  input  logic            clk,
  input  logic            rst_n,

  // Tile prompt words
  input  logic [3:0]       pmt_valid,
  input  logic [3:0][63:0] pmt_data,
  input  logic [3:0][3:0]  pmt_tag,
  output logic [3:0]       pmt_ready,

  // East dump bus
  output logic [63:0]      dump_data,
  output logic             dump_valid,
  output logic [5:0]       dump_tag
);

  logic [1:0]  last_q;
  logic [3:0]  offered;
  logic [2:0]  rotated;
  logic [1:0]  first_rotated;
  logic [1:0]  winner;
  logic        take;
  logic [3:0]  grant;

  logic        merge_valid_q;
  logic [63:0] merge_data_q;
  logic [5:0]  merge_tag_q;

  // ------------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------------

  // A tile whose ready is high still shows the word that was just taken
  assign offered = pmt_valid & ~pmt_ready;

  // Search order starts at the tile after the last one taken
  always_comb begin
    case (last_q)
      2'd0:    rotated = offered[3:1];
      2'd1:    rotated = {offered[0], offered[3:2]};
      2'd2:    rotated = {offered[1:0], offered[3]};
      default: rotated = offered[2:0];
    endcase
  end

  always_comb begin
    if (rotated[0]) begin
      first_rotated = 2'd0;
    end else if (rotated[1]) begin
      first_rotated = 2'd1;
    end else if (rotated[2]) begin
      first_rotated = 2'd2;
    end else begin
      first_rotated = 2'd3;
    end
  end

  assign take   = |offered;
  assign winner = last_q + 2'd1 + first_rotated;

  always_comb begin
    grant = '0;
    grant[winner] = take;
  end

  // ------------------------------------------------------------------------
  // Merge register and ready pulses
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q        <= 2'd3;
      pmt_ready     <= '0;
      merge_valid_q <= 1'b0;
      merge_data_q  <= '0;
      merge_tag_q   <= '0;
    end else begin
      pmt_ready     <= grant;
      merge_valid_q <= take;
      if (take) begin
        last_q       <= winner;
        merge_data_q <= pmt_data[winner];
        merge_tag_q  <= {winner, pmt_tag[winner]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // East output register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_data  <= '0;
      dump_tag   <= '0;
    end else begin
      dump_valid <= merge_valid_q;
      if (merge_valid_q) begin
        dump_data <= merge_data_q;
        dump_tag  <= merge_tag_q;
      end
    end
  end

endmodule
