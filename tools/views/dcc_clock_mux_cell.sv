// ----------------------------------------------------------------------
// dcc_clock_mux_cell.sv
// Clock mux view on a fixed kit cell
// ----------------------------------------------------------------------

// The select is a mode pin, so only u_mux lies on the clock path and
// the select inverter is static.
module dcc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
