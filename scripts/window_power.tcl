# ----------------------------------------------------------------------
# window_power.tcl
# Standard-cell power over one window of a simulation
# ----------------------------------------------------------------------

proc fault {text} {
    puts "FAIL  window power: $text"
    exit 1
}

foreach name {CHECK_LIBERTY CHECK_ODB CHECK_SDC CHECK_VCD CHECK_SCOPE CHECK_LOG CHECK_WINDOW CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fault "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_VCD) $::env(CHECK_LOG)] {
    if {![file readable $file]} {
        fault "cannot read $file"
    }
}

# ----------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------

# The testbench prints the window's start and end as figures in ns
set log [open $::env(CHECK_LOG)]
set figures {}
while {[gets $log line] >= 0} {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        dict set figures $name $value
    }
}
close $log
lassign $::env(CHECK_WINDOW) start_figure end_figure
foreach figure [list $start_figure $end_figure] {
    if {![dict exists $figures $figure] || ![string is double -strict [dict get $figures $figure]]} {
        fault "the simulation printed no FIGURE $figure"
    }
}
set start_ns [dict get $figures $start_figure]
set end_ns   [dict get $figures $end_figure]
if {$end_ns <= $start_ns} {
    fault "empty window $start_ns to $end_ns ns"
}

# read_vcd takes the window in the dump's own time steps
set vcd [open $::env(CHECK_VCD)]
set header ""
while {[gets $vcd line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header "$line "
}
close $vcd
if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $header -> step unit]} {
    fault "no timescale in $::env(CHECK_VCD)"
}
set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
set steps_per_ns [expr {1e-9 / ($step * $seconds)}]
set begin_step [expr {round($start_ns * $steps_per_ns)}]
set end_step   [expr {round($end_ns * $steps_per_ns)}]

# ----------------------------------------------------------------------
# Design, constraints, parasitics, activity
# ----------------------------------------------------------------------

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        fault "cannot read $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics extracted
} else {
    source $::env(CHECK_RC_TCL)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

read_vcd -nets -scope $::env(CHECK_SCOPE) -begin_time $begin_step -end_time $end_step $::env(CHECK_VCD)

# Every pin without activity from the dump would fall back to a default
# rate, so the share of annotated pins is kept with the result
utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated]} {
    fault "no annotation report"
}
if {![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    set unannotated 0
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

# ----------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------

utl::redirectStringBegin
report_power
set report [utl::redirectStringEnd]
set groups {}
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        fault "no $group line in the power report"
    }
}

# Macros are out of the standard-cell figure
set cells_w [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
if {$cells_w <= 0} {
    fault "no standard-cell power"
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "window\t$start_figure\t$end_figure\t$start_ns\t$end_ns"
puts $output "parasitics\t$parasitics"
puts $output "annotated_pct\t[format %.2f $annotated_pct]"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $output "[string tolower $group]_w\t[dict get $groups $group]"
}
puts $output "cells_w\t[format %.4e $cells_w]"
close $output
puts "Window power: [format %.3f [expr {$cells_w * 1e3}]] mW of standard cells from $start_ns to $end_ns ns,\
      [format %.1f $annotated_pct]% of pins annotated"
