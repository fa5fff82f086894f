// ===========================================================================
// rst_sync.sv: reset synchronizer, held inactive in test mode
// ===========================================================================
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_gated;
  logic stage1_q;
  logic stage2_q;

  // Shift mode must never clear a domain, so the raw reset is masked here
  assign rst_n_gated = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = stage2_q | test_mode;

endmodule
