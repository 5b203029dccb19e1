// ----------------------------------------------------------------------------
// clock_mux.sv  Static test clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // A kit cell so that synthesis keeps it and the tree builder sees one
  // point at which to balance the two sources. test_mode is static.
  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
