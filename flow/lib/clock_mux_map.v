// ===========================================================================
// clock_mux_map.v: root clock mux as one kit cell
// ===========================================================================
module \$_MUX_ (
  input  A,
  input  B,
  input  S,
  output Y
);

  sg13g2_mux2_2 u_mux (
    .A0 (A),
    .A1 (B),
    .S  (S),
    .X  (Y)
  );

endmodule
