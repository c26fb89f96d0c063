# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the dcc level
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

# scan_clk reaches both trees through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Both clock muxes pass scan_clk, and the flops and clock gates shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift
set_case_analysis 0 [get_ports {clk_core hclk}]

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
# Scan ports, scan_clk
# ----------------------------------------------------------------------

set_input_delay  {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_in*]
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------
# Functional ports, scan_clk
# ----------------------------------------------------------------------

# The data ports still reach SRAM pins, clock gate enables and outputs
# while shifting, so they keep a budget of a fifth of the scan period
set data_inputs  [get_ports -filter "direction == input" {host_* dram_* media_* ahb_* hresetn}]
set data_outputs [get_ports -filter "direction == output" {host_* dram_* media_* ahb_*}]

set_input_delay  {*}[at_mean_arrival scan_clk] -max 2000 $data_inputs
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $data_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through the reset
# synchronizer, now clocked by scan_clk; its bound and lack of a hold
# relation are those of functional mode, scaled to the scan period
set_input_delay {*}[at_mean_arrival scan_clk] 0 [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# While shifting, both trees carry scan_clk, so the functional crossings
# from hclk registers into the first stages of the clk_core synchronizers
# become paths between the two trees. No first stage takes its D input
# in this mode, since scan_en selects SI, and the crossing has no hold
# relation in function, so its hold check is left out here too. The scan
# shift simulation of the own checks proves it: every chain, with the
# synchronizer stages in it, shifts its pattern through SI.
set_false_path -hold -to [get_pins -hierarchical *stage1_q*/D]
