// ----------------------------------------------------------------------
// dcc_mshr_gate_check.sv
// MSHR unit clock gate, closed over the idle window
// ----------------------------------------------------------------------

// Bound into every unit gate cell. The design is read flat for mutants,
// so the MSHR unit's gate is found by its instance name at run time.
module dcc_mshr_gate_check (
  input logic CLK,
  input logic ENA
);

  bit is_mshr_gate;

  initial begin
    string path;
    path = $sformatf("%m");
    is_mshr_gate = 0;
    for (int position = 0; position + 9 <= path.len(); position++) begin
      if (path.substr(position, position + 8) == "u_cg_mshr") begin
        is_mshr_gate = 1;
      end
    end
  end

  // The idle-power target rests on this gate, and no port shows it
  always @(posedge CLK) begin
    if (is_mshr_gate && dcc_gate_check_pkg::idle_window) begin
      dcc_gate_check_pkg::mshr_idle_cycles++;
      if (ENA !== 1'b0) begin
        $error("MSHR unit clock gate open in the idle window (%m)");
      end
    end
  end

endmodule
