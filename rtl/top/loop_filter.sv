// ===========================================================================
// loop_filter.sv: carrier and code loop filters with aiding
// ===========================================================================
module loop_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Registers
  input  logic [4:0]        cfg_kp1,
  input  logic [4:0]        cfg_ki1,
  input  logic [4:0]        cfg_kf,
  input  logic [4:0]        cfg_kp5,
  input  logic [4:0]        cfg_ki5,
  input  logic [4:0]        cfg_kc,
  input  logic [4:0]        cfg_ks,
  input  logic [15:0]       cfg_lock_thr,
  input  logic [7:0]        cfg_lock_cnt,
  input  logic [15:0]       sat_cancel,

  // Discriminators
  input  logic              carrier_ahead_valid,
  input  logic [3:0]        carrier_ahead_sat,
  input  logic [1:0]        carrier_ahead_band,
  input  logic              phase_valid,
  input  logic              phase_present,
  input  logic [3:0]        phase_sat,
  input  logic [1:0]        phase_band,
  input  logic [15:0]       phase_value,
  input  logic              code_ahead_valid,
  input  logic              code_ahead_present,
  input  logic [3:0]        code_ahead_sat,
  input  logic [1:0]        code_ahead_band,
  input  logic              delta_valid,
  input  logic              delta_present,
  input  logic [3:0]        delta_sat,
  input  logic [1:0]        delta_band,
  input  logic [15:0]       delta_value,

  // Steering from the combiner
  input  logic              steer_enable,
  input  logic [13:0]       steer_error,

  // Bank 0
  output logic              carrier_valid,
  output logic              carrier_write,
  output logic [7:0]        carrier_row,
  output logic [63:0]       carrier_wdata,
  input  logic [56:0]       carrier_rdata,

  // Bank 1
  output logic              code_valid,
  output logic              code_write,
  output logic [7:0]        code_row,
  output logic [63:0]       code_wdata,
  input  logic [63:0]       code_rdata,

  // Lock to the combiner
  output logic              lock_valid,
  output logic [1:0]        lock_band,
  output logic              lock_locked,

  // Loop updates
  output logic [3:0]        loop_upd_valid,
  output logic [3:0]        loop_upd_tag,
  output logic [31:0]       loop_upd_carr_freq,
  output logic [31:0]       loop_upd_code_freq
);

  // Arithmetic right shift in which 31 turns the term off
  function automatic logic [31:0] scale(logic [31:0] value, logic [4:0] amount);
    if (amount == 5'd31) begin
      return '0;
    end
    return $signed(value) >>> amount;
  endfunction

  // ------------------------------------------------------------------------
  // Carrier stage 1: shifts, frequency discriminator and lock count
  // ------------------------------------------------------------------------
  // |phi| < threshold is tested as phi < threshold and phi + threshold > 0,
  // side by side, to keep one carry chain in the path.
  logic [31:0] phase_word;
  logic [4:0]  integral_shift;
  logic [4:0]  proportional_shift;
  logic [15:0] phase_change;
  logic [16:0] phase_margin;
  logic        phase_small;
  logic [7:0]  lock_count;
  logic [7:0]  lock_next;

  assign phase_word         = {phase_value, 16'd0};
  assign integral_shift     = (phase_band == 2'd0) ? cfg_ki1 : cfg_ki5;
  assign proportional_shift = (phase_band == 2'd0) ? cfg_kp1 : cfg_kp5;
  assign phase_change       = (carrier_rdata[56] && phase_band == 2'd0) ? (phase_value - carrier_rdata[47:32]) : 16'd0;
  assign phase_margin       = 17'($signed(phase_value)) + {1'b0, cfg_lock_thr};
  assign phase_small        = phase_value[15] ? (~phase_margin[16] && phase_margin != '0) : (phase_value < cfg_lock_thr);
  assign lock_count         = carrier_rdata[55:48];

  // A band outside the job keeps its stored count and is judged by it
  always_comb begin
    if (!phase_present) begin
      lock_next = lock_count;
    end else if (phase_small) begin
      lock_next = (lock_count == 8'hff) ? lock_count : lock_count + 1'b1;
    end else begin
      lock_next = lock_count >> 1;
    end
  end

  logic        first_valid_q;
  logic        first_present_q;
  logic [3:0]  first_sat_q;
  logic [1:0]  first_band_q;
  logic [15:0] first_phase_q;
  logic [31:0] first_frequency_q;
  logic [31:0] first_integral_q;
  logic [31:0] first_proportional_q;
  logic [31:0] first_change_q;
  logic [7:0]  first_lock_q;
  logic        clk_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
    end else begin
      first_valid_q <= phase_valid;
    end
  end

  clk_gate u_gate_first (
    .clk       (clk),
    .enable    (phase_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_present_q      <= phase_present;
    first_sat_q          <= phase_sat;
    first_band_q         <= phase_band;
    first_phase_q        <= phase_value;
    first_frequency_q    <= carrier_rdata[31:0];
    first_integral_q     <= scale(phase_word, integral_shift);
    first_proportional_q <= scale(phase_word, proportional_shift);
    first_change_q       <= scale({phase_change, 16'd0}, cfg_kf);
    first_lock_q         <= lock_next;
  end

  // ------------------------------------------------------------------------
  // Carrier stage 2: integrator
  // ------------------------------------------------------------------------
  logic        second_first_q;
  logic        second_present_q;
  logic [3:0]  second_sat_q;
  logic [1:0]  second_band_q;
  logic [15:0] second_phase_q;
  logic [31:0] second_frequency_q;
  logic [31:0] second_proportional_q;
  logic [7:0]  second_lock_q;
  logic        second_locked_q;
  logic        carrier_store;
  logic        clk_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_first_q <= 1'b0;
    end else begin
      second_first_q <= first_valid_q;
    end
  end

  clk_gate u_gate_second (
    .clk       (clk),
    .enable    (first_valid_q),
    .scan_en   (scan_en),
    .clk_gated (clk_second)
  );

  always_ff @(posedge clk_second) begin
    second_present_q      <= first_present_q;
    second_sat_q          <= first_sat_q;
    second_band_q         <= first_band_q;
    second_phase_q        <= first_phase_q;
    second_frequency_q    <= first_frequency_q + first_integral_q + first_change_q;
    second_proportional_q <= first_proportional_q;
    second_lock_q         <= first_lock_q;
    second_locked_q       <= (first_lock_q >= cfg_lock_cnt);
  end

  assign lock_valid  = second_first_q;
  assign lock_band   = second_band_q;
  assign lock_locked = second_locked_q;

  assign carrier_store = second_first_q & second_present_q & ~sat_cancel[second_sat_q];

  assign carrier_valid = carrier_ahead_valid | carrier_store;
  assign carrier_write = carrier_store;
  assign carrier_row   = carrier_store ? {second_sat_q, 2'd0, second_band_q} : {carrier_ahead_sat, 2'd0, carrier_ahead_band};
  assign carrier_wdata = {7'd0, 1'b1, second_lock_q, second_phase_q, second_frequency_q};

  // ------------------------------------------------------------------------
  // Carrier words
  // ------------------------------------------------------------------------
  // A carrier word waits 16 cycles for its code word, longer than the nine
  // cycles between jobs, so two jobs alternate between two sets of words.
  // The E5 words still lack their aid here.
  logic [1:0][2:0][31:0] carrier_partial;
  logic [31:0]           partial_sum;
  logic                  store_parity_q;
  logic                  store_parity;

  assign store_parity = (second_band_q == 2'd0) ? ~store_parity_q : store_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_parity_q <= 1'b0;
    end else if (second_first_q) begin
      store_parity_q <= store_parity;
    end
  end

  assign partial_sum = second_frequency_q + second_proportional_q;

  // One gate a word
  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar b = 0; b < 3; b++) begin : g_band
      logic        clk_partial;
      logic [31:0] partial_q;

      clk_gate u_gate_partial (
        .clk       (clk),
        .enable    (second_first_q & (store_parity == 1'(p)) & (second_band_q == 2'(b))),
        .scan_en   (scan_en),
        .clk_gated (clk_partial)
      );

      always_ff @(posedge clk_partial) begin
        partial_q <= partial_sum;
      end

      assign carrier_partial[p][b] = partial_q;
    end
  end

  // ------------------------------------------------------------------------
  // Aiding
  // ------------------------------------------------------------------------
  // The products start seven cycles after the new F1, so that each result is
  // still held when the last code word of the job needs it.
  logic [31:0]      aid_operand_q;
  logic [6:0]       aid_delay_q;
  logic [1:0][31:0] aid_code;
  logic [1:0][31:0] aid_carrier;
  logic             aid_start;
  logic             clk_aid;

  assign aid_start = second_first_q & (second_band_q == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_delay_q <= '0;
    end else begin
      aid_delay_q <= {aid_delay_q[5:0], aid_start};
    end
  end

  clk_gate u_gate_aid (
    .clk       (clk),
    .enable    (aid_start),
    .scan_en   (scan_en),
    .clk_gated (clk_aid)
  );

  always_ff @(posedge clk_aid) begin
    aid_operand_q <= second_frequency_q;
  end

  // Code aids: F1 * 2^24/1540, then F1 * 2^24/231
  loop_constant_multiplier #(
    .WIDTH        (32),
    .SUM_WIDTH    (40),
    .RESULT_WIDTH (32),
    .PRODUCTS     (2),
    .STEPS        (7),
    .SPLIT        (3),
    .PROGRAM      (84'h80163762f425d25425637)
  ) u_code_aid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (aid_delay_q[6]),
    .operand (aid_operand_q),
    .result  (aid_code)
  );

  // Carrier aids: F1 * 2^24 * 115/231, then F1 * 2^24 * 118/231
  loop_constant_multiplier #(
    .WIDTH        (32),
    .SUM_WIDTH    (40),
    .RESULT_WIDTH (32),
    .PRODUCTS     (2),
    .STEPS        (8),
    .SPLIT        (4),
    .PROGRAM      (96'h65542f625645101b3f745427)
  ) u_carrier_aid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (aid_delay_q[6]),
    .operand (aid_operand_q),
    .result  (aid_carrier)
  );

  // ------------------------------------------------------------------------
  // Steering terms
  // ------------------------------------------------------------------------
  // Steering error E is held as E * 2^13, so E * 2^16 is E * 8 here. The
  // E1 term is the E5 term shifted by three more places.
  logic [31:0] steer_word;
  logic [31:0] steer_e5;
  logic [31:0] steer_e1_q;
  logic [31:0] steer_e5_q;

  assign steer_word = {{15{steer_error[13]}}, steer_error, 3'd0};
  assign steer_e5   = steer_enable ? scale(steer_word, cfg_ks) : 32'd0;

  always_ff @(posedge clk) begin
    steer_e5_q <= steer_e5;
    steer_e1_q <= $signed(steer_e5) >>> 3;
  end

  // ------------------------------------------------------------------------
  // Code row and base word
  // ------------------------------------------------------------------------
  logic            code_store;
  logic [2:0]      base_valid_q;
  logic [2:0][1:0] base_band_q;
  logic [31:0]     code_aid;
  logic [31:0]     steer_term;
  logic [31:0]     base_partial_q;
  logic [31:0]     base_nominal_q;
  logic [31:0]     base_integral_q;
  logic            clk_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid_q <= '0;
    end else begin
      base_valid_q <= {base_valid_q[1:0], code_ahead_valid};
    end
  end

  always_ff @(posedge clk) begin
    base_band_q <= {base_band_q[1:0], code_ahead_band};
  end

  assign code_aid   = (base_band_q[2] == 2'd0) ? aid_code[0] : aid_code[1];
  assign steer_term = (base_band_q[2] == 2'd0) ? steer_e1_q : steer_e5_q;

  clk_gate u_gate_base (
    .clk       (clk),
    .enable    (base_valid_q[2]),
    .scan_en   (scan_en),
    .clk_gated (clk_base)
  );

  always_ff @(posedge clk_base) begin
    base_partial_q  <= code_rdata[31:0] + code_aid + steer_term;
    base_nominal_q  <= code_rdata[31:0];
    base_integral_q <= code_rdata[63:32];
  end

  // ------------------------------------------------------------------------
  // Code integrator and loop words
  // ------------------------------------------------------------------------
  logic        term_valid_q;
  logic        term_present_q;
  logic [3:0]  term_sat_q;
  logic [1:0]  term_band_q;
  logic [31:0] term_delta_q;
  logic        fetch_parity_q;
  logic        fetch_parity;
  logic [31:0] carrier_aid;
  logic        word_first_q;
  logic        word_present_q;
  logic [3:0]  word_sat_q;
  logic [1:0]  word_band_q;
  logic [31:0] word_nominal_q;
  logic [31:0] word_integral_q;
  logic [31:0] word_code_q;
  logic [31:0] word_carrier_q;
  logic [3:0]  update_valid_q;
  logic        clk_term;
  logic        clk_word;

  assign fetch_parity = (term_band_q == 2'd0) ? ~fetch_parity_q : fetch_parity_q;
  assign carrier_aid  = (term_band_q == 2'd0) ? 32'd0 : ((term_band_q == 2'd1) ? aid_carrier[0] : aid_carrier[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q   <= 1'b0;
      fetch_parity_q <= 1'b0;
      word_first_q   <= 1'b0;
      update_valid_q <= '0;
    end else begin
      term_valid_q <= delta_valid;
      word_first_q <= term_valid_q;
      if (term_valid_q) begin
        fetch_parity_q <= fetch_parity;
      end
      for (int t = 0; t < 4; t++) begin
        update_valid_q[t] <= term_valid_q & term_present_q & ~sat_cancel[term_sat_q] & (term_sat_q[3:2] == 2'(t));
      end
    end
  end

  clk_gate u_gate_term (
    .clk       (clk),
    .enable    (delta_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_term)
  );

  always_ff @(posedge clk_term) begin
    term_present_q <= delta_present;
    term_sat_q     <= delta_sat;
    term_band_q    <= delta_band;
    term_delta_q   <= scale({delta_value, 16'd0}, cfg_kc);
  end

  clk_gate u_gate_word (
    .clk       (clk),
    .enable    (term_valid_q),
    .scan_en   (scan_en),
    .clk_gated (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word_present_q  <= term_present_q;
    word_sat_q      <= term_sat_q;
    word_band_q     <= term_band_q;
    word_nominal_q  <= base_nominal_q;
    word_integral_q <= base_integral_q + term_delta_q;
    word_code_q     <= base_partial_q + base_integral_q + term_delta_q;
    word_carrier_q  <= carrier_partial[fetch_parity][term_band_q] + carrier_aid;
  end

  assign code_store = word_first_q & word_present_q & ~sat_cancel[word_sat_q];

  assign code_valid = (code_ahead_valid & code_ahead_present) | code_store;
  assign code_write = code_store;
  assign code_row   = code_store ? {word_sat_q, 2'd0, word_band_q} : {code_ahead_sat, 2'd0, code_ahead_band};
  assign code_wdata = {word_integral_q, word_nominal_q};

  assign loop_upd_valid     = update_valid_q;
  assign loop_upd_tag       = {word_sat_q[1:0], word_band_q};
  assign loop_upd_carr_freq = word_carrier_q;
  assign loop_upd_code_freq = word_code_q;

endmodule
