// ============================================================================
// ste_clock_mux.sv : static two-input clock select
// ============================================================================

module ste_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // The kit has no MUX2 cell, so an AND-OR with a separate select inverter is used.
  // The select is static during a test, so no glitch-free switching is needed.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
