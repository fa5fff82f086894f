`timescale 1ns / 1ps
// ===========================================================================
// gate_order_tb.sv: flops on a gated clock sample as flops on the root
// ===========================================================================
module gate_order_tb;

  localparam int CYCLES = 20000;

  logic clk_func;
  logic clk_scan;
  logic test_mode;
  logic clk;
  logic rst_n;
  int   cycle;
  int   errors;

  // Root clock through the project's clock mux, as in the top
  clk_mux u_mux (
    .clk_func  (clk_func),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  initial begin
    clk_func  = 1'b0;
    clk_scan  = 1'b0;
    test_mode = 1'b0;
    rst_n     = 1'b0;
    cycle     = 0;
    errors    = 0;
    #12 rst_n = 1'b1;
  end

  always #4 clk_func = ~clk_func;

  // Enables and data from flops on the root clock
  logic [31:0] lfsr_q;
  logic [15:0] count_q;
  logic        enable_a;
  logic        enable_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q  <= 32'h1234_5678;
      count_q <= '0;
    end else begin
      lfsr_q  <= {lfsr_q[30:0], lfsr_q[31] ^ lfsr_q[21] ^ lfsr_q[1] ^ lfsr_q[0]};
      count_q <= count_q + 16'd1;
    end
  end

  assign enable_a = lfsr_q[3] & lfsr_q[7];
  assign enable_b = lfsr_q[11] | lfsr_q[13];

  // Reference: enables in front of the D pins
  logic [15:0] hold_a_q;
  logic [15:0] hold_b_q;
  logic [15:0] hold_follow_q;

  always_ff @(posedge clk) begin
    if (enable_a) begin
      hold_a_q <= count_q;
    end
    if (enable_b) begin
      hold_b_q <= hold_a_q + count_q;
    end
    hold_follow_q <= hold_b_q;
  end

  // Same registers behind two gates
  logic        clk_a;
  logic        clk_b;
  logic [15:0] gated_a_q;
  logic [15:0] gated_b_q;
  logic [15:0] gated_follow_q;

  clk_gate u_gate_a (
    .clk       (clk),
    .enable    (enable_a),
    .scan_en   (1'b0),
    .clk_gated (clk_a)
  );

  clk_gate u_gate_b (
    .clk       (clk),
    .enable    (enable_b),
    .scan_en   (1'b0),
    .clk_gated (clk_b)
  );

  always_ff @(posedge clk_a) begin
    gated_a_q <= count_q;
  end

  always_ff @(posedge clk_b) begin
    gated_b_q <= gated_a_q + count_q;
  end

  always_ff @(posedge clk) begin
    gated_follow_q <= gated_b_q;
  end

  // Compare a quarter period after each edge
  always @(posedge clk) begin
    #2;
    cycle++;
    if (cycle > 3 && (gated_a_q !== hold_a_q || gated_b_q !== hold_b_q || gated_follow_q !== hold_follow_q)) begin
      errors++;
      if (errors <= 10) begin
        $display("GATE ORDER FAIL cycle %0d: a %h/%h b %h/%h follow %h/%h", cycle,
                 hold_a_q, gated_a_q, hold_b_q, gated_b_q, hold_follow_q, gated_follow_q);
      end
    end
    if (cycle == CYCLES) begin
      if (errors == 0) begin
        $display("GATE ORDER PASS %0d cycles", cycle);
      end else begin
        $display("GATE ORDER FAIL %0d mismatching cycles", errors);
      end
      $finish;
    end
  end

endmodule
