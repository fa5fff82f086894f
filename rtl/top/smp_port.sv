// ===========================================================================
// smp_port.sv: sample port register and slot toggle
// ===========================================================================
module smp_port #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] sample_in,
  output logic [WIDTH-1:0] sample_q,
  output logic             toggle_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample_in;
    end
  end

  // The toggle stops through a reset of its own domain, because a clear
  // would reach the core side as a slot that no sample edge made. It is
  // cleared only while the core domain is in reset as well.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      toggle_q <= 1'b0;
    end else if (rst_n) begin
      toggle_q <= ~toggle_q;
    end
  end

endmodule
