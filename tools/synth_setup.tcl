# ----------------------------------------------------------------------
# synth_setup.tcl
# gatesyn libraries and rules shared by both runs
# ----------------------------------------------------------------------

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
# the ICG named for gating is used.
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
# Sources
# ----------------------------------------------------------------------

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}

set units $::env(SYNTH_UNITS)
