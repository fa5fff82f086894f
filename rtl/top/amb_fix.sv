// ===========================================================================
// amb_fix.sv: cascaded ambiguity fixing, code steering and records
// ===========================================================================
module amb_fix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registers
  input  logic        cfg_fix_en,
  input  logic [4:0]  cfg_fix_m,
  input  logic [7:0]  cfg_fix_l,
  input  logic [15:0] cfg_fix_thr,
  input  logic [15:0] sat_cancel,

  // Job summary
  input  logic        job_valid,
  input  logic [3:0]  job_sat,
  input  logic [15:0] job_count,
  input  logic [2:0]  job_present,
  input  logic        job_data_sign,
  input  logic [39:0] job_phase_e1,
  input  logic [39:0] job_phase_e5a,
  input  logic [39:0] job_phase_e5b,
  input  logic [15:0] job_time_e5a,
  input  logic [29:0] job_code_e5a,

  // Lock from the loop filter
  input  logic        lock_valid,
  input  logic [1:0]  lock_band,
  input  logic        lock_locked,

  // Bank 3
  output logic        ambiguity_valid,
  output logic        ambiguity_write,
  output logic [7:0]  ambiguity_row,
  output logic [63:0] ambiguity_wdata,
  input  logic [63:0] ambiguity_rdata,

  // Steering to the loop filter
  output logic        steer_enable,
  output logic [13:0] steer_error,

  // Measurement record
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  // 10,230 chips in 2^-16 chip
  localparam logic [30:0] CODE_PERIOD = 31'd670433280;

  typedef struct packed {
    logic        started;
    logic        fixed;
    logic [7:0]  count;
    logic [39:0] average;
  } lane_t;

  // ------------------------------------------------------------------------
  // Timeline
  // ------------------------------------------------------------------------
  // Step k of a job runs k cycles after its summary. Jobs are at least nine
  // cycles apart, and no register is read more than eight cycles after the
  // step that wrote it.
  logic [26:1] tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= '0;
    end else begin
      tick_q <= {tick_q[25:1], job_valid};
    end
  end

  // ------------------------------------------------------------------------
  // Step 0: summary, phase differences
  // ------------------------------------------------------------------------
  logic [3:0]  sat_q;
  logic [15:0] count_q;
  logic [2:0]  present_q;
  logic        sign_q;
  logic [39:0] phase_e1_q;
  logic [39:0] e1_minus_e5a_q;
  logic [39:0] e5b_minus_e5a_q;
  logic [15:0] time_q;
  logic [29:0] code_q;
  logic        clk_summary;

  clk_gate u_gate_summary (
    .clk       (clk),
    .enable    (job_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_summary)
  );

  always_ff @(posedge clk_summary) begin
    sat_q           <= job_sat;
    count_q         <= job_count;
    present_q       <= job_present;
    sign_q          <= job_data_sign;
    phase_e1_q      <= job_phase_e1;
    e1_minus_e5a_q  <= job_phase_e1 - job_phase_e5a;
    e5b_minus_e5a_q <= job_phase_e5b - job_phase_e5a;
    time_q          <= job_time_e5a;
    code_q          <= job_code_e5a;
  end

  // ------------------------------------------------------------------------
  // Steps 1 and 2: T / 6 in 2^-16 chip, floor(T * 2^15 / 3)
  // ------------------------------------------------------------------------
  logic [7:0]  third_high;
  logic [1:0]  third_high_rest;
  logic [6:0]  third_low;
  logic [1:0]  third_low_rest;
  logic [7:0]  third_high_q;
  logic [1:0]  third_rest_q;
  logic [29:0] time_chips_q;
  logic [14:0] third_fraction;
  logic        clk_third;

  // Restoring division by 3, bits 14 to 7 of the quotient first. Bit 15 is
  // always 0 because T is below 2^16, so T[15] is the starting remainder.
  always_comb begin
    logic [1:0] rest;
    logic [2:0] value;
    rest = {1'b0, time_q[15]};
    for (int i = 14; i >= 7; i--) begin
      value             = {rest, time_q[i]};
      third_high[i - 7] = (value >= 3'd3);
      rest              = third_high[i - 7] ? 2'(value - 3'd3) : value[1:0];
    end
    third_high_rest = rest;
  end

  always_comb begin
    logic [1:0] rest;
    logic [2:0] value;
    rest = third_rest_q;
    for (int i = 6; i >= 0; i--) begin
      value        = {rest, time_q[i]};
      third_low[i] = (value >= 3'd3);
      rest         = third_low[i] ? 2'(value - 3'd3) : value[1:0];
    end
    third_low_rest = rest;
  end

  always_comb begin
    case (third_low_rest)
      2'd1:    third_fraction = 15'd10922;
      2'd2:    third_fraction = 15'd21845;
      default: third_fraction = 15'd0;
    endcase
  end

  clk_gate u_gate_third (
    .clk       (clk),
    .enable    (tick_q[1] | tick_q[2]),
    .scan_en   (scan_en),
    .clk_gated (clk_third)
  );

  always_ff @(posedge clk_third) begin
    if (tick_q[1]) begin
      third_high_q <= third_high;
      third_rest_q <= third_high_rest;
    end
    if (tick_q[2]) begin
      time_chips_q <= {third_high_q, third_low, third_fraction};
    end
  end

  // ------------------------------------------------------------------------
  // Step 3: range rho
  // ------------------------------------------------------------------------
  logic [30:0] range_difference;
  logic [29:0] range_wrapped;
  logic [29:0] range_q;
  logic        clk_range;

  assign range_difference = {1'b0, time_chips_q} - {1'b0, code_q};
  assign range_wrapped    = range_difference[29:0] + CODE_PERIOD[29:0];

  clk_gate u_gate_range (
    .clk       (clk),
    .enable    (tick_q[3]),
    .scan_en   (scan_en),
    .clk_gated (clk_range)
  );

  always_ff @(posedge clk_range) begin
    range_q <= range_difference[30] ? range_wrapped : range_difference[29:0];
  end

  // ------------------------------------------------------------------------
  // Steps 4 to 6: rows, floats of the two wide lanes
  // ------------------------------------------------------------------------
  logic [39:0] range_word;
  logic [39:0] wide_residual_q;
  logic [39:0] extra_float_q;
  logic [39:0] range_39_q;
  logic [39:0] extra_residual_q;
  logic [39:0] wide_float_q;
  lane_t       extra_old_q;
  lane_t       wide_old_q;
  lane_t       narrow_old_q;
  lane_t [2:0] lane_old;
  logic [13:0] error_old_q;
  logic        clk_step4;
  logic        clk_step5;
  logic        clk_step6;

  assign range_word = {10'd0, range_q};

  clk_gate u_gate_step4 (
    .clk       (clk),
    .enable    (tick_q[4]),
    .scan_en   (scan_en),
    .clk_gated (clk_step4)
  );

  clk_gate u_gate_step5 (
    .clk       (clk),
    .enable    (tick_q[5]),
    .scan_en   (scan_en),
    .clk_gated (clk_step5)
  );

  clk_gate u_gate_step6 (
    .clk       (clk),
    .enable    (tick_q[6]),
    .scan_en   (scan_en),
    .clk_gated (clk_step6)
  );

  always_ff @(posedge clk_step4) begin
    wide_residual_q <= ambiguity_rdata[39:0] - e1_minus_e5a_q;
    wide_old_q      <= ambiguity_rdata[49:0];
    error_old_q     <= ambiguity_rdata[63:50];
    extra_float_q   <= e5b_minus_e5a_q + (range_word << 1) + range_word;
    range_39_q      <= (range_word << 5) + (range_word << 3) - range_word;
  end

  always_ff @(posedge clk_step5) begin
    extra_residual_q <= ambiguity_rdata[39:0] - e5b_minus_e5a_q;
    extra_old_q      <= ambiguity_rdata[49:0];
  end

  always_ff @(posedge clk_step6) begin
    wide_float_q <= e1_minus_e5a_q + (extra_residual_q << 3) + (extra_residual_q << 2) + extra_residual_q;
    narrow_old_q <= ambiguity_rdata[49:0];
  end

  assign lane_old = {narrow_old_q, wide_old_q, extra_old_q};

  // R(X) of the wide-lane residual X, steps 5 to 10
  logic [0:0][39:0] narrow_correction;

  // 2^28 * 154/39
  loop_constant_multiplier #(
    .WIDTH        (40),
    .SUM_WIDTH    (48),
    .RESULT_WIDTH (40),
    .PRODUCTS     (1),
    .STEPS        (5),
    .PROGRAM      (60'h46742785f42785f)
  ) u_wide_to_narrow (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (tick_q[5]),
    .operand (wide_residual_q),
    .result  (narrow_correction)
  );

  // ------------------------------------------------------------------------
  // Steps 9 and 11: record fields, narrow-lane float
  // ------------------------------------------------------------------------
  logic [3:0]  record_sat_q;
  logic [15:0] record_count_q;
  logic [2:0]  record_present_q;
  logic        record_sign_q;
  logic [39:0] record_phase_q;
  logic [39:0] narrow_float_q;
  logic        clk_step9;
  logic        clk_step11;

  clk_gate u_gate_step9 (
    .clk       (clk),
    .enable    (tick_q[9]),
    .scan_en   (scan_en),
    .clk_gated (clk_step9)
  );

  clk_gate u_gate_step11 (
    .clk       (clk),
    .enable    (tick_q[11]),
    .scan_en   (scan_en),
    .clk_gated (clk_step11)
  );

  always_ff @(posedge clk_step9) begin
    record_sat_q     <= sat_q;
    record_count_q   <= count_q;
    record_present_q <= present_q;
    record_sign_q    <= sign_q;
    record_phase_q   <= phase_e1_q;
  end

  always_ff @(posedge clk_step11) begin
    narrow_float_q <= record_phase_q + narrow_correction[0];
  end

  // ------------------------------------------------------------------------
  // Steps 10 to 14: averages and fixing, one lane after the other
  // ------------------------------------------------------------------------
  logic  [1:0]  difference_lane;
  logic  [1:0]  mean_lane;
  logic  [1:0]  fix_lane;
  logic  [39:0] lane_float;
  logic  [39:0] difference_average;
  lane_t        mean_old;
  logic  [39:0] mean_float;
  logic  [39:0] lane_difference_q;
  lane_t        lane_mean_q;
  logic         lane_fixed_old_q;
  lane_t [2:0]  lane_out;
  logic  [2:0]  lane_fixed_before;
  logic         clk_difference;
  logic         clk_mean;
  logic         lane_fixing;
  logic  [39:0] lane_rounded;

  assign difference_lane = tick_q[11] ? 2'd1 : (tick_q[12] ? 2'd2 : 2'd0);
  assign mean_lane       = tick_q[12] ? 2'd1 : (tick_q[13] ? 2'd2 : 2'd0);
  assign fix_lane        = tick_q[13] ? 2'd1 : (tick_q[14] ? 2'd2 : 2'd0);

  always_comb begin
    case (difference_lane)
      2'd1:    lane_float = wide_float_q;
      2'd2:    lane_float = narrow_float_q;
      default: lane_float = extra_float_q;
    endcase
    case (mean_lane)
      2'd1:    mean_float = wide_float_q;
      2'd2:    mean_float = narrow_float_q;
      default: mean_float = extra_float_q;
    endcase
  end

  assign difference_average = lane_old[difference_lane].average;
  assign mean_old           = lane_old[mean_lane];

  clk_gate u_gate_difference (
    .clk       (clk),
    .enable    (tick_q[10] | tick_q[11] | tick_q[12]),
    .scan_en   (scan_en),
    .clk_gated (clk_difference)
  );

  clk_gate u_gate_mean (
    .clk       (clk),
    .enable    (tick_q[11] | tick_q[12] | tick_q[13]),
    .scan_en   (scan_en),
    .clk_gated (clk_mean)
  );

  always_ff @(posedge clk_difference) begin
    lane_difference_q <= lane_float - difference_average;
  end

  always_ff @(posedge clk_mean) begin
    lane_fixed_old_q <= mean_old.fixed;
    if (mean_old.fixed) begin
      lane_mean_q <= mean_old;
    end else if (mean_old.started) begin
      lane_mean_q.average <= mean_old.average + scale(lane_difference_q, cfg_fix_m);
      lane_mean_q.count   <= (mean_old.count == 8'hff) ? 8'hff : mean_old.count + 1'b1;
      lane_mean_q.started <= 1'b1;
      lane_mean_q.fixed   <= 1'b0;
    end else begin
      lane_mean_q.average <= mean_float;
      lane_mean_q.count   <= 8'd1;
      lane_mean_q.started <= 1'b1;
      lane_mean_q.fixed   <= 1'b0;
    end
  end

  assign lane_fixing  = !lane_fixed_old_q && lane_mean_q.count >= cfg_fix_l && fraction_distance(lane_mean_q.average[15:0]) <= {1'b0, cfg_fix_thr};
  assign lane_rounded = {lane_mean_q.average[39:16] + 24'(lane_mean_q.average[15]), 16'd0};

  // Lane results, one gate a lane
  for (genvar j = 0; j < 3; j++) begin : g_lane
    logic  clk_lane;
    lane_t out_q;
    logic  fixed_before_q;

    clk_gate u_gate_lane (
      .clk       (clk),
      .enable    ((tick_q[12] | tick_q[13] | tick_q[14]) & (fix_lane == 2'(j))),
      .scan_en   (scan_en),
      .clk_gated (clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      fixed_before_q <= lane_fixed_old_q;
      out_q          <= lane_mean_q;
      if (lane_fixing) begin
        out_q.fixed   <= 1'b1;
        out_q.average <= lane_rounded;
      end
    end

    assign lane_out[j]          = out_q;
    assign lane_fixed_before[j] = fixed_before_q;
  end

  // Arithmetic right shift in which 31 turns the term off
  function automatic logic [39:0] scale(logic [39:0] value, logic [4:0] amount);
    if (amount == 5'd31) begin
      return '0;
    end
    return $signed(value) >>> amount;
  endfunction

  function automatic logic [16:0] fraction_distance(logic [15:0] fraction);
    if (fraction[15]) begin
      return 17'h10000 - {1'b0, fraction};
    end
    return {1'b0, fraction};
  endfunction

  // ------------------------------------------------------------------------
  // Steps 12 and 13: steering error
  // ------------------------------------------------------------------------
  logic [39:0] error_raw_q;
  logic [13:0] error_new_q;
  logic        clk_step12;
  logic        clk_step13;

  clk_gate u_gate_step12 (
    .clk       (clk),
    .enable    (tick_q[12]),
    .scan_en   (scan_en),
    .clk_gated (clk_step12)
  );

  clk_gate u_gate_step13 (
    .clk       (clk),
    .enable    (tick_q[13]),
    .scan_en   (scan_en),
    .clk_gated (clk_step13)
  );

  always_ff @(posedge clk_step12) begin
    error_raw_q <= range_39_q - wide_residual_q;
  end

  // Clamped to +-0.5 cycle and kept as E * 2^13
  always_ff @(posedge clk_step13) begin
    if (!error_raw_q[39] && error_raw_q > 40'd32768) begin
      error_new_q <= 14'd4096;
    end else if (error_raw_q[39] && error_raw_q < 40'hff_ffff_8000) begin
      error_new_q <= -14'sd4096;
    end else begin
      error_new_q <= error_raw_q[16:3];
    end
  end

  // Steering of this job's code words comes from the stored state
  logic        steer_enable_q;
  logic [13:0] steer_error_q;

  always_ff @(posedge clk_step13) begin
    steer_enable_q <= wide_old_q.fixed;
    steer_error_q  <= error_old_q;
  end

  // ------------------------------------------------------------------------
  // Step 17: hold until the locks are known
  // ------------------------------------------------------------------------
  // The last lock of the job arrives at step 21, after the lane results
  // would be replaced by the next job, so the results move to a second set
  // of registers.
  lane_t [2:0] hold_lane_q;
  logic  [2:0] hold_fixed_before_q;
  logic  [3:0] hold_sat_q;
  logic [15:0] hold_count_q;
  logic  [2:0] hold_present_q;
  logic        hold_sign_q;
  logic [23:0] hold_cycles_q;
  logic [13:0] hold_error_new_q;
  logic        hold_steer_enable_q;
  logic [13:0] hold_steer_error_q;
  logic        clk_hold;

  clk_gate u_gate_hold (
    .clk       (clk),
    .enable    (tick_q[17]),
    .scan_en   (scan_en),
    .clk_gated (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_lane_q         <= lane_out;
    hold_fixed_before_q <= lane_fixed_before;
    hold_sat_q          <= record_sat_q;
    hold_count_q        <= record_count_q;
    hold_present_q      <= record_present_q;
    hold_sign_q         <= record_sign_q;
    hold_cycles_q       <= record_phase_q[39:16];
    hold_error_new_q    <= error_new_q;
    hold_steer_enable_q <= steer_enable_q;
    hold_steer_error_q  <= steer_error_q;
  end

  // The loop filter forms the job's code words in steps 30 to 36
  logic        steer_out_enable_q;
  logic [13:0] steer_out_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_out_enable_q <= 1'b0;
      steer_out_error_q  <= '0;
    end else if (tick_q[26]) begin
      steer_out_enable_q <= hold_steer_enable_q;
      steer_out_error_q  <= hold_steer_error_q;
    end
  end

  assign steer_enable = steer_out_enable_q;
  assign steer_error  = steer_out_error_q;

  // ------------------------------------------------------------------------
  // Lock of the three bands after the job
  // ------------------------------------------------------------------------
  logic [2:0] locked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= '0;
    end else if (lock_valid) begin
      locked_q[lock_band] <= lock_locked;
    end
  end

  // ------------------------------------------------------------------------
  // Step 22: decision and record
  // ------------------------------------------------------------------------
  // A step runs when the steps before it were fixed by earlier jobs. Any
  // band left unlocked clears all three steps.
  logic        clear;
  logic        run_all;
  logic [2:0]  run;
  logic        error_update;
  logic [2:0]  fixed_after;
  logic [1:0]  kind;
  logic [31:0] value;

  assign clear        = ~&locked_q;
  assign run_all      = (&hold_present_q) & (&locked_q) & cfg_fix_en;
  assign run[0]       = run_all & ~hold_fixed_before_q[0];
  assign run[1]       = run_all & hold_fixed_before_q[0] & ~hold_fixed_before_q[1];
  assign run[2]       = run_all & hold_fixed_before_q[0] & hold_fixed_before_q[1] & ~hold_fixed_before_q[2];
  assign error_update = run_all & hold_fixed_before_q[1];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      fixed_after[j] = ~clear & (run[j] ? hold_lane_q[j].fixed : hold_fixed_before_q[j]);
    end
    if (fixed_after[2]) begin
      kind  = 2'd3;
      value = 32'($signed(hold_lane_q[2].average[39:16]));
    end else if (fixed_after[1]) begin
      kind  = 2'd2;
      value = 32'($signed(hold_lane_q[1].average[39:16]));
    end else if (fixed_after[0]) begin
      kind  = 2'd1;
      value = 32'($signed(hold_lane_q[0].average[39:16]));
    end else begin
      kind  = 2'd0;
      value = 32'($signed(hold_cycles_q));
    end
  end

  logic        clear_q;
  logic [2:0]  store_q;
  logic        error_update_q;
  logic        record_valid_q;
  logic [63:0] record_q;
  logic        clk_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q        <= 1'b0;
      store_q        <= '0;
      error_update_q <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= tick_q[22] & ~sat_cancel[hold_sat_q];
      if (tick_q[22]) begin
        clear_q        <= clear;
        store_q        <= {3{clear}} | run | {1'b0, error_update, 1'b0};
        error_update_q <= error_update;
      end
    end
  end

  clk_gate u_gate_record (
    .clk       (clk),
    .enable    (tick_q[22]),
    .scan_en   (scan_en),
    .clk_gated (clk_record)
  );

  always_ff @(posedge clk_record) begin
    record_q <= {hold_sat_q, hold_count_q, hold_present_q, locked_q, fixed_after, hold_sign_q, kind, value};
  end

  assign rec_valid = record_valid_q;
  assign rec_data  = record_q;

  // ------------------------------------------------------------------------
  // Bank 3 schedule
  // ------------------------------------------------------------------------
  // Reads of rows 1, 0 and 2 in steps 1 to 3, writes of rows 0, 1 and 2 in
  // steps 23 to 25.
  logic        row_read;
  logic [3:0]  row_index;
  logic [3:0]  row_sat;
  logic        row_store;
  logic [1:0]  store_lane;
  logic [13:0] store_error;

  always_comb begin
    row_read   = tick_q[1] | tick_q[2] | tick_q[3];
    row_sat    = sat_q;
    row_store  = 1'b0;
    store_lane = 2'd0;
    if (tick_q[1]) begin
      row_index = 4'd1;
    end else if (tick_q[2]) begin
      row_index = 4'd0;
    end else begin
      row_index = 4'd2;
    end
    for (int j = 0; j < 3; j++) begin
      if (tick_q[23 + j]) begin
        row_store  = store_q[j];
        store_lane = 2'(j);
        row_index  = 4'(j);
        row_sat    = hold_sat_q;
      end
    end
  end

  assign store_error = error_update_q ? hold_error_new_q : hold_steer_error_q;

  assign ambiguity_valid = row_read | (row_store & ~sat_cancel[hold_sat_q]);
  assign ambiguity_write = ~row_read;
  assign ambiguity_row   = {row_sat, row_index};
  assign ambiguity_wdata = clear_q ? 64'd0 : {(store_lane == 2'd1) ? store_error : 14'd0, hold_lane_q[store_lane]};

endmodule
