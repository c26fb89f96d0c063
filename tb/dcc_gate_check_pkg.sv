// ----------------------------------------------------------------------
// dcc_gate_check_pkg.sv
// Shared state of the clock gate checks
// ----------------------------------------------------------------------

package dcc_gate_check_pkg;

  bit idle_window;
  int mshr_idle_cycles;

endpackage
