// Test clock mux

module dit_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Select clock
  // The PDK has no MUX2 cell, so the mux is built from kit cells by hand. Each clock then passes
  // through the one AO22 cell, and select_test is static in each mode, so no glitch-free switch is used.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
