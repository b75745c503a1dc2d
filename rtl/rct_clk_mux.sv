// -----------------------------------------------------------------------------
// rct_clk_mux.sv : test bypass mux for the register clock
// -----------------------------------------------------------------------------

module rct_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_sel;

  // The kit has no clock mux, so an AO22 with a fixed name stands in. The
  // select is static in every mode, which leaves no switching glitch to hide.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (test_mode),
    .Y (func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_sel),
    .Y  (clk_out)
  );

endmodule
