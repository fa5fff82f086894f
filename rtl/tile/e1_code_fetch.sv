// ===========================================================================
// e1_code_fetch.sv: code word reads for the four E1 channel-bands
// ===========================================================================
module e1_code_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // Channel-band words
  input  logic [19:0] need,
  input  logic [23:0] word,
  output logic [3:0]  grant,
  output logic [2:0]  grant_kind,
  output logic [3:0]  fill,
  output logic [2:0]  fill_kind,

  // Configuration access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_row,
  input  logic        access_upper,
  output logic        access_grant,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Code memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  input  logic [63:0] mem_rdata
);

  logic [3:0] request;
  logic [1:0] pointer_q;
  logic [1:0] band;
  logic       any_request;
  logic [4:0] band_need;
  logic [5:0] band_word;
  logic [2:0] kind;
  logic [5:0] row_word;
  logic       row_code;

  for (genvar index = 0; index < 4; index++) begin : g_request
    assign request[index] = |need[5 * index +: 5];
  end

  assign any_request = |request;

  // Round robin over the bands
  always_comb begin
    band = pointer_q;
    for (int step = 3; step >= 0; step--) begin
      if (request[pointer_q + 2'(step)]) begin
        band = pointer_q + 2'(step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (any_request) begin
      pointer_q <= band + 2'd1;
    end
  end

  // First word wanted by the band
  assign band_need = need[5 * band +: 5];
  assign band_word = word[6 * band +: 6];

  always_comb begin
    kind = 3'd4;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (band_need[bit_index]) begin
        kind = 3'(bit_index);
      end
    end
  end

  // Kinds 0 to 2 are E1-C words and 3 and 4 E1-B words. Word 0 follows word 63.
  always_comb begin
    case (kind)
      3'd1:    row_word = band_word + 6'd1;
      3'd2:    row_word = band_word - 6'd1;
      3'd4:    row_word = band_word + 6'd1;
      default: row_word = band_word;
    endcase
  end

  assign row_code = (kind == 3'd0) | (kind == 3'd1) | (kind == 3'd2);

  // Code fetch before configuration accesses
  assign mem_enable   = any_request | access_request;
  assign mem_write    = ~any_request & access_write;
  assign mem_addr     = any_request ? {band, row_code, row_word} : access_row;
  assign grant        = any_request ? (4'd1 << band) : 4'd0;
  assign grant_kind   = kind;
  assign access_grant = access_request & ~any_request;

  // Owner of each read, aligned with the code memory's read register
  logic [2:0] fetch_valid_q;
  logic [1:0] fetch_band_q [3];
  logic [2:0] fetch_kind_q [3];
  logic [2:0] access_valid_q;
  logic [2:0] access_upper_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q  <= '0;
      access_valid_q <= '0;
    end else begin
      fetch_valid_q  <= {fetch_valid_q[1:0], any_request};
      access_valid_q <= {access_valid_q[1:0], access_grant};
    end
  end

  always_ff @(posedge clk) begin
    fetch_band_q[0]   <= band;
    fetch_band_q[1]   <= fetch_band_q[0];
    fetch_band_q[2]   <= fetch_band_q[1];
    fetch_kind_q[0]   <= kind;
    fetch_kind_q[1]   <= fetch_kind_q[0];
    fetch_kind_q[2]   <= fetch_kind_q[1];
    access_upper_q    <= {access_upper_q[1:0], access_upper};
  end

  assign fill         = fetch_valid_q[2] ? (4'd1 << fetch_band_q[2]) : 4'd0;
  assign fill_kind    = fetch_kind_q[2];
  assign access_done  = access_valid_q[2];
  assign access_rdata = access_upper_q[2] ? mem_rdata[63:32] : mem_rdata[31:0];

endmodule
