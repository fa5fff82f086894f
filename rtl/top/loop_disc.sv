// ===========================================================================
// loop_disc.sv: secondary wipe-off, phase and code discriminators
// ===========================================================================
module loop_disc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Secondary chip lookups
  input  logic        secondary_valid,
  input  logic [3:0]  secondary_sat,
  input  logic [1:0]  secondary_band,
  input  logic [6:0]  secondary_index,
  output logic        secondary_read,
  output logic [7:0]  secondary_row,
  input  logic [63:0] secondary_rdata,

  // Items
  input  logic        item_valid,
  input  logic        item_present,
  input  logic [3:0]  item_sat,
  input  logic [1:0]  item_band,
  input  logic [19:0] item_prompt_i,
  input  logic [19:0] item_prompt_q,
  input  logic [20:0] item_early_late_i,
  input  logic [20:0] item_early_late_q,

  // Notice of the carrier row read, 12 cycles after the item
  output logic        carrier_ahead_valid,
  output logic [3:0]  carrier_ahead_sat,
  output logic [1:0]  carrier_ahead_band,

  // Phase, 15 cycles after the item
  output logic        phase_valid,
  output logic        phase_present,
  output logic [3:0]  phase_sat,
  output logic [1:0]  phase_band,
  output logic [15:0] phase_value,

  // Notice of the code row read, 29 cycles after the item
  output logic        code_ahead_valid,
  output logic        code_ahead_present,
  output logic [3:0]  code_ahead_sat,
  output logic [1:0]  code_ahead_band,

  // Code discriminator, 32 cycles after the item
  output logic        delta_valid,
  output logic        delta_present,
  output logic [3:0]  delta_sat,
  output logic [1:0]  delta_band,
  output logic [15:0] delta_value
);

  typedef struct packed {
    logic       valid;
    logic       present;
    logic [3:0] sat;
    logic [1:0] band;
  } tag_t;

  typedef struct packed {
    logic [21:0] x;
    logic [21:0] y;
    logic [22:0] xd;
    logic [22:0] yd;
  } pair_t;

  typedef struct packed {
    pair_t       v;
    logic [15:0] z;
  } vector_t;

  typedef struct packed {
    logic [20:0] remainder;
    logic [20:0] divisor;
    logic [14:0] quotient;
    logic        negative;
    logic        overflow;
    logic        zero;
  } division_t;

  localparam logic [13:0][15:0] ANGLE = {
    16'd1,   16'd3,   16'd5,   16'd10,  16'd20,  16'd41,  16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // ------------------------------------------------------------------------
  // Secondary chips
  // ------------------------------------------------------------------------
  logic [2:0]      lookup_valid_q;
  logic [2:0][1:0] lookup_band_q;
  logic [2:0][5:0] lookup_bit_q;
  logic [2:0]      chip_q;
  logic            chip_return;
  logic            chip_value;
  logic            item_chip;

  assign secondary_read = secondary_valid;
  assign secondary_row  = {secondary_sat, 1'b0, secondary_band == 2'd2, secondary_band == 2'd1, secondary_index[6]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= '0;
    end else begin
      lookup_valid_q <= {lookup_valid_q[1:0], secondary_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_band_q <= {lookup_band_q[1:0], secondary_band};
    lookup_bit_q  <= {lookup_bit_q[1:0], secondary_index[5:0]};
  end

  // Row 2n + 1 of an E5 code holds chips 64 and up, so bits 5:0 index both rows
  assign chip_return = lookup_valid_q[2];
  assign chip_value  = secondary_rdata[lookup_bit_q[2]];

  always_ff @(posedge clk) begin
    if (chip_return) begin
      chip_q[lookup_band_q[2]] <= chip_value;
    end
  end

  // The chip of an item may arrive in the item's own cycle
  assign item_chip = (chip_return && lookup_band_q[2] == item_band) ? chip_value : chip_q[item_band];

  // ------------------------------------------------------------------------
  // Wipe-off and half-cycle rotation
  // ------------------------------------------------------------------------
  // A chip of 1 negates the dump and the half-cycle rotation negates it again,
  // so the vector is negated once when exactly one of them applies.
  logic    prompt_negative;
  logic    prompt_positive;
  logic    rotate_half;
  logic    flip;
  vector_t start_vector;

  assign prompt_negative = item_prompt_i[19];
  assign prompt_positive = ~item_prompt_i[19] & (|item_prompt_i);
  assign rotate_half     = item_chip ? prompt_positive : prompt_negative;
  assign flip            = item_chip ? ~prompt_positive : prompt_negative;

  // Both signs of the vector are formed while the chip is looked up, and
  // the flip only selects between them
  pair_t item_vector;
  pair_t negated_vector;

  assign item_vector.x     = 22'($signed(item_prompt_i));
  assign item_vector.y     = 22'($signed(item_prompt_q));
  assign item_vector.xd    = 23'($signed(item_early_late_i));
  assign item_vector.yd    = 23'($signed(item_early_late_q));
  assign negated_vector.x  = -item_vector.x;
  assign negated_vector.y  = -item_vector.y;
  assign negated_vector.xd = -item_vector.xd;
  assign negated_vector.yd = -item_vector.yd;

  assign start_vector.v = flip ? negated_vector : item_vector;
  assign start_vector.z = {rotate_half, 15'd0};

  // ------------------------------------------------------------------------
  // Vectoring CORDIC
  // ------------------------------------------------------------------------
  // The prompt vector grows to at most 1.65 * 2^19.5 and the early-minus-late
  // vector to 1.65 * 2^20.5, so 22 and 23 bits hold them without overflow and
  // give the same results as wider registers.
  // One carry chain each, adding the complement of b and a carry in,
  // rather than an adder and a subtractor behind a mux
  function automatic logic [21:0] add_22(logic [21:0] a, logic [21:0] b, logic subtract);
    return a + (b ^ {22{subtract}}) + 22'(subtract);
  endfunction

  function automatic logic [22:0] add_23(logic [22:0] a, logic [22:0] b, logic subtract);
    return a + (b ^ {23{subtract}}) + 23'(subtract);
  endfunction

  function automatic vector_t iterate(vector_t a, pair_t shifted, logic [15:0] angle);
    vector_t r;
    logic    down;
    down   = a.v.y[21];
    r.v.x  = add_22(a.v.x, shifted.y, down);
    r.v.y  = add_22(a.v.y, shifted.x, ~down);
    r.v.xd = add_23(a.v.xd, shifted.yd, down);
    r.v.yd = add_23(a.v.yd, shifted.xd, ~down);
    r.z    = a.z + (down ? -angle : angle);
    return r;
  endfunction

  function automatic pair_t shift_pair(pair_t a, int amount);
    pair_t r;
    r.x  = $signed(a.x) >>> amount;
    r.y  = $signed(a.y) >>> amount;
    r.xd = $signed(a.xd) >>> amount;
    r.yd = $signed(a.yd) >>> amount;
    return r;
  endfunction

  // Items come at least three cycles apart, and each stage holds an item for
  // three cycles with one iteration per cycle. Stage 4 runs iterations 12
  // and 13 and prepares the division in its third cycle.
  vector_t [4:0]      stage_q;
  tag_t    [4:0]      stage_tag_q;
  logic    [4:0][2:0] stage_cycle_q;
  vector_t [4:0]      stage_next;
  logic               clk_stage_tag;

  for (genvar k = 0; k < 5; k++) begin : g_cordic
    localparam int BASE = 3 * k;

    pair_t       shifted;
    logic [15:0] angle;

    if (k < 4) begin : g_three
      always_comb begin
        if (stage_cycle_q[k][0]) begin
          shifted = shift_pair(stage_q[k].v, BASE);
          angle   = ANGLE[BASE];
        end else if (stage_cycle_q[k][1]) begin
          shifted = shift_pair(stage_q[k].v, BASE + 1);
          angle   = ANGLE[BASE + 1];
        end else begin
          shifted = shift_pair(stage_q[k].v, BASE + 2);
          angle   = ANGLE[BASE + 2];
        end
      end
    end else begin : g_two
      always_comb begin
        if (stage_cycle_q[k][0]) begin
          shifted = shift_pair(stage_q[k].v, BASE);
          angle   = ANGLE[BASE];
        end else begin
          shifted = shift_pair(stage_q[k].v, BASE + 1);
          angle   = ANGLE[BASE + 1];
        end
      end
    end

    assign stage_next[k] = iterate(stage_q[k], shifted, angle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_cycle_q <= '0;
    end else begin
      stage_cycle_q[0] <= {stage_cycle_q[0][1:0], item_valid};
      for (int k = 1; k < 5; k++) begin
        stage_cycle_q[k] <= {stage_cycle_q[k][1:0], stage_cycle_q[k-1][2]};
      end
    end
  end

  // Stage tags, which move once an item. The reset opens the gate, because
  // a simulation that starts with the reset already low sees no falling
  // edge and resets these flops only on a clock edge.
  clk_gate u_gate_stage_tag (
    .clk       (clk),
    .enable    (item_valid | stage_cycle_q[0][2] | stage_cycle_q[1][2] | stage_cycle_q[2][2] | stage_cycle_q[3][2] | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_stage_tag)
  );

  always_ff @(posedge clk_stage_tag or negedge rst_n) begin
    if (!rst_n) begin
      stage_tag_q <= '0;
    end else begin
      if (item_valid) begin
        stage_tag_q[0] <= '{valid: 1'b1, present: item_present, sat: item_sat, band: item_band};
      end
      for (int k = 1; k < 5; k++) begin
        if (stage_cycle_q[k-1][2]) begin
          stage_tag_q[k] <= stage_tag_q[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      stage_q[0] <= start_vector;
    end else if (stage_cycle_q[0][0] || stage_cycle_q[0][1]) begin
      stage_q[0] <= stage_next[0];
    end
    for (int k = 1; k < 5; k++) begin
      if (stage_cycle_q[k-1][2]) begin
        stage_q[k] <= stage_next[k-1];
      end else if (stage_cycle_q[k][0] || stage_cycle_q[k][1]) begin
        stage_q[k] <= stage_next[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Phase output and divider entry
  // ------------------------------------------------------------------------
  // The overflow test |d| >= x is d - x >= 0 or d + x <= 0, two carry chains
  // side by side rather than a negation followed by a comparison.
  logic [20:0] magnitude;
  logic        excess_positive;
  logic [23:0] excess_negative;
  division_t   division_start;

  assign phase_valid   = stage_cycle_q[4][2];
  assign phase_present = stage_tag_q[4].present;
  assign phase_sat     = stage_tag_q[4].sat;
  assign phase_band    = stage_tag_q[4].band;
  assign phase_value   = stage_q[4].z;

  assign carrier_ahead_valid = stage_cycle_q[3][2];
  assign carrier_ahead_sat   = stage_tag_q[3].sat;
  assign carrier_ahead_band  = stage_tag_q[3].band;

  assign magnitude       = 21'(stage_q[4].v.xd[22] ? -stage_q[4].v.xd : stage_q[4].v.xd);
  assign excess_positive = ($signed(stage_q[4].v.xd) >= $signed(23'($signed(stage_q[4].v.x))));
  assign excess_negative = 24'($signed(stage_q[4].v.xd)) + 24'($signed(stage_q[4].v.x));

  // x is never negative and stays below 2^21
  always_comb begin
    division_start.remainder = magnitude;
    division_start.divisor   = stage_q[4].v.x[20:0];
    division_start.quotient  = '0;
    division_start.negative  = stage_q[4].v.xd[22];
    division_start.overflow  = stage_q[4].v.xd[22] ? (excess_negative[23] | (excess_negative == '0)) : excess_positive;
    division_start.zero      = (stage_q[4].v.x[20:0] == '0);
  end

  // ------------------------------------------------------------------------
  // Restoring divider
  // ------------------------------------------------------------------------
  // delta = trunc(d * 2^15 / x), limited to +-32767, from 15 restoring steps
  // on |d| < x, one step per cycle. The sign is applied in a last stage.
  function automatic division_t divide_step(division_t a);
    division_t   r;
    logic [21:0] doubled;
    // Bit 21 of a kept difference is always 0, because the new remainder is
    // below the divisor
    // verilator lint_off UNUSEDSIGNAL
    logic [22:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    r          = a;
    doubled    = {a.remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, a.divisor};
    if (!difference[22]) begin
      r.remainder = difference[20:0];
      r.quotient  = {a.quotient[13:0], 1'b1};
    end else begin
      r.remainder = doubled[20:0];
      r.quotient  = {a.quotient[13:0], 1'b0};
    end
    return r;
  endfunction

  division_t [4:0]      divider_q;
  tag_t      [4:0]      divider_tag_q;
  logic      [4:0][2:0] divider_cycle_q;
  division_t [4:0]      divider_next;
  logic                 sign_valid_q;
  logic                 sign_present_q;
  logic [3:0]           sign_sat_q;
  logic [1:0]           sign_band_q;
  logic [14:0]          sign_quotient_q;
  logic                 sign_negative_q;
  logic                 sign_overflow_q;
  logic                 sign_zero_q;
  logic [15:0]          delta_result;
  logic                 delta_valid_q;
  logic                 delta_present_q;
  logic [3:0]           delta_sat_q;
  logic [1:0]           delta_band_q;
  logic [15:0]          delta_q;
  logic                 clk_divider_tag;
  logic                 clk_sign;
  logic                 clk_delta;

  for (genvar k = 0; k < 5; k++) begin : g_divider
    assign divider_next[k] = divide_step(divider_q[k]);
  end

  always_comb begin
    if (sign_zero_q) begin
      delta_result = '0;
    end else if (sign_overflow_q) begin
      delta_result = sign_negative_q ? -16'sd32767 : 16'sd32767;
    end else begin
      delta_result = sign_negative_q ? -{1'b0, sign_quotient_q} : {1'b0, sign_quotient_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_cycle_q <= '0;
      sign_valid_q    <= 1'b0;
      delta_valid_q   <= 1'b0;
      delta_present_q <= 1'b0;
      delta_sat_q     <= '0;
      delta_band_q    <= '0;
    end else begin
      divider_cycle_q[0] <= {divider_cycle_q[0][1:0], stage_cycle_q[4][2]};
      for (int k = 1; k < 5; k++) begin
        divider_cycle_q[k] <= {divider_cycle_q[k][1:0], divider_cycle_q[k-1][2]};
      end
      sign_valid_q  <= divider_cycle_q[4][2];
      delta_valid_q <= sign_valid_q;
      if (sign_valid_q) begin
        delta_present_q <= sign_present_q;
        delta_sat_q     <= sign_sat_q;
        delta_band_q    <= sign_band_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_cycle_q[4][2]) begin
      divider_q[0] <= division_start;
    end else if (divider_cycle_q[0][0] || divider_cycle_q[0][1]) begin
      divider_q[0] <= divider_next[0];
    end
    for (int k = 1; k < 5; k++) begin
      if (divider_cycle_q[k-1][2]) begin
        divider_q[k] <= divider_next[k-1];
      end else if (divider_cycle_q[k][0] || divider_cycle_q[k][1]) begin
        divider_q[k] <= divider_next[k];
      end
    end
  end

  // Divider tags
  clk_gate u_gate_divider_tag (
    .clk       (clk),
    .enable    (stage_cycle_q[4][2] | divider_cycle_q[0][2] | divider_cycle_q[1][2] | divider_cycle_q[2][2] | divider_cycle_q[3][2] | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_divider_tag)
  );

  always_ff @(posedge clk_divider_tag or negedge rst_n) begin
    if (!rst_n) begin
      divider_tag_q <= '0;
    end else begin
      if (stage_cycle_q[4][2]) begin
        divider_tag_q[0] <= stage_tag_q[4];
      end
      for (int k = 1; k < 5; k++) begin
        if (divider_cycle_q[k-1][2]) begin
          divider_tag_q[k] <= divider_tag_q[k-1];
        end
      end
    end
  end

  // Sign stage
  clk_gate u_gate_sign (
    .clk       (clk),
    .enable    (divider_cycle_q[4][2]),
    .scan_en   (scan_en),
    .clk_gated (clk_sign)
  );

  always_ff @(posedge clk_sign) begin
    sign_present_q  <= divider_tag_q[4].present;
    sign_sat_q      <= divider_tag_q[4].sat;
    sign_band_q     <= divider_tag_q[4].band;
    sign_quotient_q <= divider_next[4].quotient;
    sign_negative_q <= divider_q[4].negative;
    sign_overflow_q <= divider_q[4].overflow;
    sign_zero_q     <= divider_q[4].zero;
  end

  // Code discriminator output
  clk_gate u_gate_delta (
    .clk       (clk),
    .enable    (sign_valid_q),
    .scan_en   (scan_en),
    .clk_gated (clk_delta)
  );

  always_ff @(posedge clk_delta) begin
    delta_q <= delta_result;
  end

  assign code_ahead_valid   = divider_cycle_q[4][1];
  assign code_ahead_present = divider_tag_q[4].present;
  assign code_ahead_sat     = divider_tag_q[4].sat;
  assign code_ahead_band    = divider_tag_q[4].band;

  assign delta_valid   = delta_valid_q;
  assign delta_present = delta_present_q;
  assign delta_sat     = delta_sat_q;
  assign delta_band    = delta_band_q;
  assign delta_value   = delta_q;

endmodule
