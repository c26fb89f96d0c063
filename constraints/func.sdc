# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the dcc level
# ----------------------------------------------------------------------
# Units: ps, fF

# Clocks are ideal until the flow sets this to 1 after clock tree
# synthesis and reads the file again
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name hclk     -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk_core hclk}]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Both clock muxes pass the functional clock, and the scan enables of
# the flops and clock gates are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock is quiet in functional mode
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models have one typical view for every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Host (north), clk_core
# ----------------------------------------------------------------------

set host_inputs  [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

set_input_delay  {*}[at_mean_arrival clk_core] -max 400 $host_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   $host_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $host_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0   $host_outputs

# ----------------------------------------------------------------------
# DRAM controller (east), clk_core
# ----------------------------------------------------------------------

set dram_inputs  [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]

set_input_delay  {*}[at_mean_arrival clk_core] -max 450 $dram_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   $dram_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 450 $dram_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0   $dram_outputs

# ----------------------------------------------------------------------
# Media controller (south), clk_core
# ----------------------------------------------------------------------

set media_inputs  [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]

set_input_delay  {*}[at_mean_arrival clk_core] -max 500 $media_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   $media_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 500 $media_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0   $media_outputs

# ----------------------------------------------------------------------
# AHB-Lite slave (west), hclk
# ----------------------------------------------------------------------

# hresetn is released synchronously to hclk, so it is timed as an AHB input
set ahb_inputs  [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}[at_mean_arrival hclk] -max 2000 $ahb_inputs
set_input_delay  {*}[at_mean_arrival hclk] -min 0    $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0    $ahb_outputs

# ----------------------------------------------------------------------
# Scan ports (west), clk_core and hclk
# ----------------------------------------------------------------------

# Chain heads and ends carry no functional data, but stay timed so that
# no path from or to them is left open. Chains 0 to 14 hold clk_core
# flops and chain 15 the hclk flops.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}[at_mean_arrival clk_core] -max 500 [get_ports $core_scan_inputs]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}[at_mean_arrival clk_core] -min 0   [get_ports $core_scan_outputs]

set_input_delay  {*}[at_mean_arrival hclk] -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}[at_mean_arrival hclk] -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival hclk] -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival hclk] -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through the reset
# synchronizer. Its bound keeps the wire to the synchronizer and to the
# output gating within a clk_core cycle, and it has no hold relation.
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# hclk and clk_core are asynchronous. Control bits cross through two-flop
# synchronizers and counters as held snapshots behind a request and
# acknowledge handshake, so each crossing is bounded to one clk_core
# period and has no hold relation.

# Control bits, requests and the snapshot clear into clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]

# Acknowledges and held snapshot words into hclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]

# No hold relation on the crossings into clk_core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# No hold relation on the crossings into hclk
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
