// ----------------------------------------------------------------------
// dcc_clock_mux_pass.sv
// Clock mux view for the unit build only
// ----------------------------------------------------------------------

// gatesyn gates no register whose clock passes a clock mux, so the unit
// build sees the functional clock straight through. The units keep the
// ports of their text, and the assembly puts the real mux back.
module dcc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = clk_functional;

endmodule
