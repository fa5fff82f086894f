// ===========================================================================
// loop_constant_multiplier.sv: serial products with fixed constants
// ===========================================================================
module loop_constant_multiplier #(
  parameter int                  WIDTH        = 32,
  parameter int                  SUM_WIDTH    = 40,
  parameter int                  RESULT_WIDTH = 32,
  parameter int                  PRODUCTS     = 1,
  parameter int                  STEPS        = 4,
  // Steps of the first product; the second product takes the rest
  parameter int                  SPLIT        = STEPS,
  // Per step, from bit 0: digit a [1:0], digit b [3:2], offset of b [7:4]
  // and right shift after the step [11:8]. Digit codes are 01 for +1, 11 for
  // -1 and 00 for none.
  parameter logic [STEPS*12-1:0] PROGRAM      = '0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  start,
  input  logic [WIDTH-1:0]                      operand,
  output logic [PRODUCTS-1:0][RESULT_WIDTH-1:0] result
);

  localparam int COUNT_WIDTH = $clog2(STEPS + 1);
  localparam int HALF        = SUM_WIDTH / 2;

  // The terms of a step are formed one cycle ahead of its sum, so each cycle
  // holds one carry chain. A product is ready STEPS + 1 cycles after start.
  logic                                  prepare_busy_q;
  logic [COUNT_WIDTH-1:0]                prepare_step_q;
  logic [WIDTH-1:0]                      operand_q;
  logic                                  sum_valid_q;
  logic [COUNT_WIDTH-1:0]                sum_step_q;
  logic [SUM_WIDTH-1:0]                  term_a_q;
  logic [SUM_WIDTH-1:0]                  term_b_q;
  logic [1:0]                            carry_q;
  logic                                  first_q;
  logic [SUM_WIDTH-1:0]                  accumulator_q;

  logic                   prepare;
  logic [COUNT_WIDTH-1:0] prepare_step;
  logic [WIDTH-1:0]       factor;
  logic [SUM_WIDTH-1:0]   extended;
  logic [SUM_WIDTH-1:0]   term_a;
  logic [SUM_WIDTH-1:0]   term_b;
  logic [1:0]             carry_in;
  logic [SUM_WIDTH-1:0]   base;
  logic [SUM_WIDTH-1:0]   sum;
  logic [SUM_WIDTH-1:0]   shifted;
  logic                   clk_operand;

  // Step terms
  assign prepare      = start | prepare_busy_q;
  assign prepare_step = start ? '0 : prepare_step_q;
  assign factor       = start ? operand : operand_q;
  assign extended     = SUM_WIDTH'($signed(factor));

  // Negative digits add the complement, and their ones enter as carries,
  // one for each digit
  always_comb begin
    term_a   = '0;
    term_b   = '0;
    carry_in = '0;
    for (int j = 0; j < STEPS; j++) begin
      if (prepare_step == COUNT_WIDTH'(j)) begin
        if (PROGRAM[j*12]) begin
          term_a = PROGRAM[j*12+1] ? ~extended : extended;
        end
        if (PROGRAM[j*12+2]) begin
          term_b = PROGRAM[j*12+3] ? ~(extended << PROGRAM[j*12+4 +: 4]) : (extended << PROGRAM[j*12+4 +: 4]);
        end
        carry_in = {PROGRAM[j*12+2] & PROGRAM[j*12+3], PROGRAM[j*12] & PROGRAM[j*12+1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_busy_q <= 1'b0;
      prepare_step_q <= '0;
      sum_valid_q    <= 1'b0;
      sum_step_q     <= '0;
    end else begin
      sum_valid_q <= prepare;
      if (prepare) begin
        prepare_busy_q <= (prepare_step != COUNT_WIDTH'(STEPS - 1));
        prepare_step_q <= prepare_step + 1'b1;
        sum_step_q     <= prepare_step;
      end
    end
  end

  clk_gate u_gate_operand (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .clk_gated (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_q <= operand;
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      term_a_q <= term_a;
      term_b_q <= term_b;
      carry_q  <= carry_in;
      first_q  <= (prepare_step == '0) || (prepare_step == COUNT_WIDTH'(SPLIT));
    end
  end

  // Step sums: a carry-save row, then a carry-select addition in two halves
  logic [SUM_WIDTH-1:0]      save_sum;
  logic [SUM_WIDTH-2:0]      majority;
  logic [SUM_WIDTH-1:0]      save_carry;
  logic [HALF:0]             low;
  logic [SUM_WIDTH-HALF-1:0] high_zero;
  logic [SUM_WIDTH-HALF-1:0] high_one;

  assign base       = first_q ? '0 : accumulator_q;
  assign save_sum   = base ^ term_a_q ^ term_b_q;
  assign majority   = (base[SUM_WIDTH-2:0] & term_a_q[SUM_WIDTH-2:0]) | (base[SUM_WIDTH-2:0] & term_b_q[SUM_WIDTH-2:0]) | (term_a_q[SUM_WIDTH-2:0] & term_b_q[SUM_WIDTH-2:0]);
  assign save_carry = {majority, carry_q[0]};
  assign low        = {1'b0, save_sum[HALF-1:0]} + {1'b0, save_carry[HALF-1:0]} + (HALF+1)'(carry_q[1]);
  assign high_zero  = save_sum[SUM_WIDTH-1:HALF] + save_carry[SUM_WIDTH-1:HALF];
  assign high_one   = save_sum[SUM_WIDTH-1:HALF] + save_carry[SUM_WIDTH-1:HALF] + 1'b1;
  assign sum        = {low[HALF] ? high_one : high_zero, low[HALF-1:0]};

  always_comb begin
    shifted = sum;
    for (int j = 0; j < STEPS; j++) begin
      if (sum_step_q == COUNT_WIDTH'(j)) begin
        shifted = $signed(sum) >>> PROGRAM[j*12+8 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      accumulator_q <= shifted;
    end
  end

  // One gate a product, open in the product's last step
  for (genvar k = 0; k < PRODUCTS; k++) begin : g_result
    localparam int LAST_STEP = (k == PRODUCTS - 1) ? STEPS - 1 : SPLIT - 1;

    logic                    clk_result;
    logic [RESULT_WIDTH-1:0] result_q;

    clk_gate u_gate_result (
      .clk       (clk),
      .enable    (sum_valid_q & (sum_step_q == COUNT_WIDTH'(LAST_STEP))),
      .scan_en   (scan_en),
      .clk_gated (clk_result)
    );

    always_ff @(posedge clk_result) begin
      result_q <= shifted[RESULT_WIDTH-1:0];
    end

    assign result[k] = result_q;
  end

endmodule
