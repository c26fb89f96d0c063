# ----------------------------------------------------------------------
# clock_arrivals.tcl
# Clock arrival at every sink of one clock
# ----------------------------------------------------------------------

foreach name {CHECK_LIBERTY CHECK_ODB CHECK_SDC CHECK_CLOCK CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  clock arrivals: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_ODB) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        puts "FAIL  clock arrivals: cannot read $file"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Design, constraints, parasitics
# ----------------------------------------------------------------------

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CHECK_ODB)

# The constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_cmd_units -time ps

# A routed database is timed with its extracted parasitics; the placed
# one, while the tree is being built, with placement estimates
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        puts "FAIL  clock arrivals: cannot read $::env(CHECK_SPEF)"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} else {
    source $::env(CHECK_RC_TCL)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Late arrivals with the constraints' derate, at the active edge of each
# register and macro clock pin; clock gates are not sinks. The arrival
# without derates is kept beside it.
set clock $::env(CHECK_CLOCK)
if {[llength [get_clocks -quiet $clock]] != 1} {
    puts "FAIL  clock arrivals: no clock $clock"
    exit 1
}

set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "FAIL  clock arrivals: no arrival at [get_full_name $pin]"
            exit 1
        }
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        set kind [expr {$master ne "NULL" && [$master isBlock] ? "macro" : "flop"}]
        lappend sinks [list $pin $kind $edge $arrival]
    }
}
if {![llength $sinks]} {
    puts "FAIL  clock arrivals: no sink of $clock"
    exit 1
}

unset_timing_derate

set output [open $::env(CHECK_OUTPUT) w]
puts $output "# clock $clock, parasitics $parasitics, database [file tail $::env(CHECK_ODB)]"
puts $output "pin\tkind\tedge\tarrival_ps\tnominal_ps"
foreach sink $sinks {
    lassign $sink pin kind edge arrival
    puts $output [format "%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $kind $edge $arrival \
        [get_property $pin arrival_max_$edge]]
}
close $output
puts "Clock arrivals: [llength $sinks] sinks of $clock, parasitics $parasitics"
