// ----------------------------------------------------------------------
// activity_dump.sv
// Net activity of the block under the testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module activity_dump;

  string path;

  // Only the nets of the block's own scope are dumped: a flat netlist
  // has every net there, and the cells' insides add nothing for power
  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, dcc_tb.dut);
    end
  end

endmodule
