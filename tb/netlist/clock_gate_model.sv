// ===========================================================================
// clock_gate_model.sv: kit clock gate for netlist simulation in Verilator
// ===========================================================================

// Yosys writes no model of this cell from the Liberty file, so netlist runs
// in Verilator take this one, which follows the kit's function
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
