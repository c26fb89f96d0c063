# ----------------------------------------------------------------------
# synth_units.tcl
# gatesyn unit build with leaf clock gates
# ----------------------------------------------------------------------

set out_dir $::env(UNITS_DIR)

source [file dirname [info script]]/synth_setup.tcl

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The whole design is read, so that each unit is built for the times
# that its neighbours leave it, with the pass view in place of the clock
# mux (see views/dcc_clock_mux_pass.sv)
set sources {}
foreach source $::env(SYNTH_SOURCES) {
    lappend sources -library_file $source
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$sources \
    [file dirname [info script]]/views/dcc_clock_mux_pass.sv

# Units are built where they stand and keep the ports of their text, so
# the assembly can put their netlists in place of the RTL
set_keep_hierarchy -in_place $units

# Registers keep their names and polarity, so that sign-off's RTL check
# and the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 -max_bits 32

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize

write_netlist $out_dir/units.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
