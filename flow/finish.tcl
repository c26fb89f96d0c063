# ----------------------------------------------------------------------
# finish.tcl
# Extracted timing of the final design at each corner
# ----------------------------------------------------------------------

# The final report reads one SPEF for both corners and the flow's copy
# of the constraints. This report reads the project's constraints with
# the tree built and the SPEF once for each corner, as sign-off does.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "Final timing, functional mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -clock {clk_core hclk} -digits 1
report_clock_skew -setup -clock {clk_core hclk} -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

# ----------------------------------------------------------------------
# Scheduled arrivals
# ----------------------------------------------------------------------

# Routed arrival of each scheduled pin against the mean of the other
# clk_core flops, at the slow corner
set names {}
set schedule [open $::env(SKEW_SCHEDULE)]
while {[gets $schedule line] >= 0} {
    if {![regexp {^(#|pin_pattern|\s*$)} $line]} {
        lappend names {*}[lrange [split $line "\t"] 0 1]
    }
}
close $schedule

set total 0.0
set count 0
set earliest 1e9
set latest 0.0
set arrivals {}
set macros {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    set offset ""
    foreach {pattern value} $names {
        if {[string match $pattern $name]} {
            set offset $value
            break
        }
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$offset ne ""} {
        lappend arrivals $name $time $offset
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $name $time
    } else {
        set total    [expr {$total + $time}]
        set earliest [expr {min($earliest, $time)}]
        set latest   [expr {max($latest, $time)}]
        incr count
    }
}
set mean [expr {$total / $count}]
puts [format "Scheduled arrivals: mean of %d unscheduled flops %.1f ps, from %.1f to %.1f ps" \
    $count $mean $earliest $latest]
foreach {name time offset} $arrivals {
    puts [format "Scheduled arrivals: %-60s %7.1f ps, offset %6.1f, schedule %4d" \
        $name $time [expr {$time - $mean}] $offset]
}
foreach {name time} $macros {
    puts [format "Unscheduled macros: %-60s %7.1f ps, offset %6.1f" $name $time [expr {$time - $mean}]]
}
