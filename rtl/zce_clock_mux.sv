// Test clock mux

module zce_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Build from kit cells
  // The library has no MUX2, and fixed cells keep synthesis from
  // restructuring the clock path.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
