// ===========================================================================
// smp_dist.sv: sample capture, slot marks and distribution
// ===========================================================================
module smp_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_int,

  // E1 port, {valid, data}
  input  logic        e1_ready,
  input  logic [8:0]  e1_sample,
  input  logic        e1_toggle,

  // E5 port, {e5b_valid, e5b_data, e5a_valid, e5a_data}
  input  logic        e5_ready,
  input  logic [17:0] e5_sample,
  input  logic        e5_toggle,

  // Tile sample bus
  output logic        smp_mode,
  output logic        smp_e1_strobe,
  output logic        smp_e1_first,
  output logic        smp_e1_valid,
  output logic        smp_e1_end,
  output logic [7:0]  smp_e1_data,
  output logic        smp_e5_strobe,
  output logic        smp_e5_first,
  output logic        smp_e5a_valid,
  output logic        smp_e5b_valid,
  output logic        smp_e5_end,
  output logic [15:0] smp_e5_time,
  output logic [7:0]  smp_e5a_data,
  output logic [7:0]  smp_e5b_data
);

  localparam logic [5:0]  E1_COUNT_LAST = 6'd63;
  localparam logic [6:0]  E5_COUNT_LAST = 7'd95;
  localparam logic [15:0] E5_TIME_LAST  = 16'd61379;

  logic [8:0]  e1_capture_q;
  logic        e1_toggle_q;
  logic        e1_toggle_last_q;
  logic [1:0]  e1_live_q;
  logic        e1_started_q;
  logic [5:0]  e1_count_q;
  logic        e1_slot;
  logic        e1_origin;
  logic        e1_counted;

  logic [17:0] e5_capture_q;
  logic        e5_toggle_q;
  logic        e5_toggle_last_q;
  logic [1:0]  e5_live_q;
  logic        e5_started_q;
  logic [6:0]  e5_count_q;
  logic [15:0] e5_time_q;
  logic        e5_has_sample;
  logic        e5_slot;
  logic        e5_origin;
  logic        e5_counted;

  // ------------------------------------------------------------------------
  // Capture registers
  // ------------------------------------------------------------------------

  // A toggle taken in the first cycle after a core reset has no trusted
  // predecessor, so slots are marked only once two captures are live. A
  // sample-domain reset stops the port toggle, and the clear keeps taking
  // it, so both captures stay live and equal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_capture_q     <= '0;
      e1_toggle_q      <= 1'b0;
      e1_toggle_last_q <= 1'b0;
      e1_live_q        <= 2'b00;
    end else if (!e1_ready) begin
      e1_capture_q     <= '0;
      e1_toggle_q      <= e1_toggle;
      e1_toggle_last_q <= e1_toggle_q;
      e1_live_q        <= 2'b11;
    end else begin
      e1_capture_q     <= e1_sample;
      e1_toggle_q      <= e1_toggle;
      e1_toggle_last_q <= e1_toggle_q;
      e1_live_q        <= {e1_live_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_capture_q     <= '0;
      e5_toggle_q      <= 1'b0;
      e5_toggle_last_q <= 1'b0;
      e5_live_q        <= 2'b00;
    end else if (!e5_ready) begin
      e5_capture_q     <= '0;
      e5_toggle_q      <= e5_toggle;
      e5_toggle_last_q <= e5_toggle_q;
      e5_live_q        <= 2'b11;
    end else begin
      e5_capture_q     <= e5_sample;
      e5_toggle_q      <= e5_toggle;
      e5_toggle_last_q <= e5_toggle_q;
      e5_live_q        <= {e5_live_q[0], 1'b1};
    end
  end

  // ------------------------------------------------------------------------
  // Slot detection
  // ------------------------------------------------------------------------

  assign e1_slot    = e1_ready & e1_live_q[1] & (e1_toggle_q ^ e1_toggle_last_q);
  assign e1_origin  = e1_slot & e1_capture_q[8] & ~e1_started_q;
  assign e1_counted = e1_slot & e1_started_q;

  assign e5_has_sample = e5_capture_q[17] | e5_capture_q[8];
  assign e5_slot       = e5_ready & e5_live_q[1] & (e5_toggle_q ^ e5_toggle_last_q);
  assign e5_origin     = e5_slot & e5_has_sample & ~e5_started_q;
  assign e5_counted    = e5_slot & e5_started_q;

  // ------------------------------------------------------------------------
  // Slot counts
  // ------------------------------------------------------------------------

  // Each count register holds the number of the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_started_q <= 1'b0;
      e1_count_q   <= '0;
    end else if (!e1_ready) begin
      e1_started_q <= 1'b0;
      e1_count_q   <= '0;
    end else if (e1_origin) begin
      e1_started_q <= 1'b1;
      e1_count_q   <= 6'd1;
    end else if (e1_counted) begin
      e1_count_q   <= e1_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_started_q <= 1'b0;
      e5_count_q   <= '0;
      e5_time_q    <= '0;
    end else if (!e5_ready) begin
      e5_started_q <= 1'b0;
      e5_count_q   <= '0;
      e5_time_q    <= '0;
    end else if (e5_origin) begin
      e5_started_q <= 1'b1;
      e5_count_q   <= 7'd1;
      e5_time_q    <= 16'd1;
    end else if (e5_counted) begin
      e5_count_q   <= (e5_count_q == E5_COUNT_LAST) ? 7'd0 : e5_count_q + 7'd1;
      e5_time_q    <= (e5_time_q == E5_TIME_LAST) ? 16'd0 : e5_time_q + 16'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Distribution register
  // ------------------------------------------------------------------------

  // No strobe leaves before the origin, so that nothing in the tiles advances
  // against a slot count that has not started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_mode      <= 1'b0;
      smp_e1_strobe <= 1'b0;
      smp_e1_first  <= 1'b0;
      smp_e1_valid  <= 1'b0;
      smp_e1_end    <= 1'b0;
      smp_e5_strobe <= 1'b0;
      smp_e5_first  <= 1'b0;
      smp_e5a_valid <= 1'b0;
      smp_e5b_valid <= 1'b0;
      smp_e5_end    <= 1'b0;
    end else begin
      smp_mode      <= test_int;
      smp_e1_strobe <= e1_origin | e1_counted;
      smp_e1_first  <= e1_origin;
      smp_e1_valid  <= (e1_origin | e1_counted) & e1_capture_q[8];
      smp_e1_end    <= e1_counted & test_int & (e1_count_q == E1_COUNT_LAST);
      smp_e5_strobe <= e5_origin | e5_counted;
      smp_e5_first  <= e5_origin;
      smp_e5a_valid <= (e5_origin | e5_counted) & e5_capture_q[8];
      smp_e5b_valid <= (e5_origin | e5_counted) & e5_capture_q[17];
      smp_e5_end    <= e5_counted & test_int & (e5_count_q == E5_COUNT_LAST);
    end
  end

  // Data and slot index hold between slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_e1_data  <= '0;
      smp_e5a_data <= '0;
      smp_e5b_data <= '0;
      smp_e5_time  <= '0;
    end else begin
      if (e1_slot) begin
        smp_e1_data  <= e1_capture_q[7:0];
      end
      if (e5_slot) begin
        smp_e5a_data <= e5_capture_q[7:0];
        smp_e5b_data <= e5_capture_q[16:9];
        smp_e5_time  <= e5_origin ? 16'd0 : e5_time_q;
      end
    end
  end

endmodule
