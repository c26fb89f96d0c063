// ----------------------------------------------------------------------
// dcc_clock_mux.sv
// Functional or test clock select
// ----------------------------------------------------------------------

module dcc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // The select is a mode pin, held for the whole of each mode, so a plain
  // mux is enough and no glitch-free switch-over is built.
  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
