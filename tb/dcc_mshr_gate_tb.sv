// ----------------------------------------------------------------------
// dcc_mshr_gate_tb.sv
// Testbench top with the MSHR clock gate check
// ----------------------------------------------------------------------

module dcc_mshr_gate_tb;

  dcc_tb u_bench ();

  always @(u_bench.idle_window) begin
    dcc_gate_check_pkg::idle_window = u_bench.idle_window;
  end

  // The check must have seen the idle window of the run
  final begin
    if (dcc_gate_check_pkg::mshr_idle_cycles < 100) begin
      $error("MSHR gate check saw %0d idle cycles", dcc_gate_check_pkg::mshr_idle_cycles);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R dcc_mshr_gate_check u_mshr_gate_check (
  .CLK (CLK),
  .ENA (ENA)
);
