# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script for the dcc level
# ----------------------------------------------------------------------

set out_dir  $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SS corner, RVT then LVT; the first file sets the time unit (ps)
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}

# Macros last, since their files are in ns and pF
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells the layout must not get from synthesis. The platform bars the
# fractional drives; DFFHQx4 and DFFLQx4 have no scan twin; scan flops
# come only from the swap after the floorplan; of the clock gates only
# the ICG named below is used.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    SDF*
    ICGx2*
    ICGx3*
    ICGx4*
    ICGx5*
    ICGx6*
    ICGx8*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters $::env(SYNTH_SOURCES)

# Units stay modules through optimisation, so that cells carry their
# unit's name in the flat netlist
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so that sign-off's RTL check
# and the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates on multi-bit registers with a load enable. gatesyn
# 0.19.0 gates no register whose clock passes a clock mux (SEQ-011), so
# behind u_clk_core_mux and u_hclk_mux only the RTL's own gates exist.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 -max_bits 32

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/$::env(DESIGN_NAME).v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
