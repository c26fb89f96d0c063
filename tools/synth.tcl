# ----------------------------------------------------------------------
# synth.tcl
# gatesyn assembly of dcc from its unit netlists
# ----------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)

source [file dirname [info script]]/synth_setup.tcl

# ----------------------------------------------------------------------
# Library map and configurations
# ----------------------------------------------------------------------

# The top and its small modules come from the RTL and each unit from the
# netlist of the unit build. The configurations drop the parameters
# that dcc.sv hands the units, which their netlists have already taken.
# The assembly takes the clock mux from its cell view, and the reference
# for the equivalence check takes the RTL mux.
set assembly_dir $out_dir/assembly
file mkdir $assembly_dir

set map [open $assembly_dir/libraries.map w]
puts $map "library views [file normalize [file dirname [info script]]/views/dcc_clock_mux_cell.sv];"
puts $map "library rtl [join $::env(SYNTH_SOURCES) {, }];"
puts $map "library gates $::env(UNITS_NETLIST);"
close $map

set configs [open $assembly_dir/configs.sv w]
foreach {name libraries} {assembly {views rtl} reference rtl} {
    puts $configs "config $name;"
    puts $configs "  design rtl.$::env(DESIGN_NAME);"
    puts $configs "  default liblist $libraries;"
    foreach unit $units {
        puts $configs "  cell $unit use gates.$unit #();"
    }
    puts $configs "endconfig"
}
close $configs

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$parameters -library_map $assembly_dir/libraries.map \
    -config assembly $assembly_dir/configs.sv

# Units stay modules, so that cells carry their unit's name in the flat
# netlist
set_keep_hierarchy -all

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock muxes
set_dont_touch [get_cells {u_clk_core_mux/u_mux u_hclk_mux/u_mux}]

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize

write_netlist -flat -paths $out_dir/$::env(DESIGN_NAME).v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
