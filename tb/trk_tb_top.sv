`timescale 1ns / 1ps
// ===========================================================================
// trk_tb_top.sv: top-level testbench with its port checkers
// ===========================================================================
module trk_tb_top;

  trk_tb bench ();

  // Port checkers read the bench's own nets of the design's ports
  slot_origin_check u_slot_origin_check (
    .core_clk    (bench.core_clk),
    .e1_clk      (bench.e1_clk),
    .e5_clk      (bench.e5_clk),
    .apb_pclk    (bench.apb_pclk),
    .core_rst_n  (bench.core_rst_n),
    .e1_rst_n    (bench.e1_rst_n),
    .e5_rst_n    (bench.e5_rst_n),
    .test_mode   (bench.test_mode),
    .e1_valid    (bench.e1_valid),
    .e5a_valid   (bench.e5a_valid),
    .e5b_valid   (bench.e5b_valid),
    .dump_data   (bench.dump_data),
    .dump_valid  (bench.dump_valid),
    .dump_tag    (bench.dump_tag),
    .apb_paddr   (bench.apb_paddr),
    .apb_psel    (bench.apb_psel),
    .apb_penable (bench.apb_penable),
    .apb_pwrite  (bench.apb_pwrite),
    .apb_pwdata  (bench.apb_pwdata),
    .apb_pready  (bench.apb_pready),
    .apb_pslverr (bench.apb_pslverr)
  );

endmodule
