# ----------------------------------------------------------------------
# eco1_route.tcl
# Incremental routing of the nets that the ECO changed
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco1_load.tcl
source [file dirname [info script]]/route.tcl

# The global router reroutes the nets that change inside its incremental
# window. A net without wires is one that the ECO changed, so each is
# changed once here by taking off and putting back one of its pins.
global_route -start_incremental
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 1} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
}
puts "ECO route: $unrouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# Antennas on the new wires, repaired as the flow does
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO1_OUT_ODB)
