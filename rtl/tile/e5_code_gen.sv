// ===========================================================================
// e5_code_gen.sv: E5a-Q or E5b-Q primary code registers
// ===========================================================================
module e5_code_gen #(
  parameter int BAND = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [27:0] write_data,
  input  logic [27:0] lfsr_start,
  output logic [27:0] lfsr_state,
  input  logic        advance,
  input  logic        chip_first,
  input  logic        chip_last,
  output logic        chip_previous,
  output logic        chip_current,
  output logic        chip_next
);

  // Feedback stages as bit masks, stage n in bit n-1
  localparam logic [13:0] TAPS_R1 = (BAND == 1) ? 14'b10_0000_1010_0001 : 14'b11_0100_0000_1000;
  localparam logic [13:0] TAPS_R2 = (BAND == 1) ? 14'b10_1000_1101_1000 : 14'b10_0011_0011_0001;

  // Bit 13 of each register after 10,229 steps, as a mask on its chip-0 state
  localparam logic [13:0] LAST_R1 = (BAND == 1) ? 14'h0684 : 14'h0ca2;
  localparam logic [13:0] LAST_R2 = (BAND == 1) ? 14'h2615 : 14'h2d5f;

  logic [13:0] r1_q;
  logic [13:0] r2_q;
  logic [13:0] start_r1;
  logic [13:0] start_r2;
  logic [13:0] step_r1;
  logic [13:0] step_r2;
  logic        back_r1;
  logic        back_r2;
  logic        start_chip;
  logic        wrap_chip;

  assign start_r1 = lfsr_start[13:0];
  assign start_r2 = lfsr_start[27:14];

  // One chip forward
  assign step_r1 = {r1_q[12:0], ^(r1_q & TAPS_R1)};
  assign step_r2 = {r2_q[12:0], ^(r2_q & TAPS_R2)};

  // Stage 14 of the state one chip back, recovered from the feedback
  assign back_r1 = r1_q[0] ^ (^(r1_q[13:1] & TAPS_R1[12:0]));
  assign back_r2 = r2_q[0] ^ (^(r2_q[13:1] & TAPS_R2[12:0]));

  logic clk_lfsr;

  clk_gate u_gate_lfsr (
    .clk       (clk),
    .enable    (write | advance | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_lfsr)
  );

  always_ff @(posedge clk_lfsr or negedge rst_n) begin
    if (!rst_n) begin
      r1_q <= '0;
      r2_q <= '0;
    end else if (write) begin
      r1_q <= write_data[13:0];
      r2_q <= write_data[27:14];
    end else begin
      if (chip_last) begin
        r1_q <= start_r1;
        r2_q <= start_r2;
      end else begin
        r1_q <= step_r1;
        r2_q <= step_r2;
      end
    end
  end

  assign lfsr_state = {r2_q, r1_q};

  // Chips around the current index
  assign start_chip = start_r1[13] ^ start_r2[13];

  // The code is truncated at 10,230 chips, so chip 10,229 is not one step back from chip 0
  assign wrap_chip = (^(start_r1 & LAST_R1)) ^ (^(start_r2 & LAST_R2));

  assign chip_current  = r1_q[13] ^ r2_q[13];
  assign chip_next     = chip_last ? start_chip : (r1_q[12] ^ r2_q[12]);
  assign chip_previous = chip_first ? wrap_chip : (back_r1 ^ back_r2);

endmodule
