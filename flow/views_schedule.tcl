# ----------------------------------------------------------------------
# views_schedule.tcl
# Skew schedule as built and clock insertion by corner
# ----------------------------------------------------------------------

set work  $::env(VIEWS_WORK)
set views $::env(VIEWS_DIR)

proc read_rows {file} {
    set handle [open $file]
    set rows {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^(#|pin_pattern|clock\t|\s*$)} $line]} {
            lappend rows [split $line "\t"]
        }
    }
    close $handle
    return $rows
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------
# Schedule and arrivals
# ----------------------------------------------------------------------

set schedule [read_rows $::env(VIEWS_SCHEDULE)]
if {![llength $schedule]} {
    error "the skew schedule has no rows"
}

# Pin of each row, and the mean late arrival of the unscheduled clk_core
# flops at each corner
set corners {ss tt ff}
foreach corner $corners {
    set flops {}
    foreach row [read_rows $work/arrivals_$corner.tsv] {
        lassign $row clock pin kind late early nominal
        dict lappend earliest $clock,$corner,$kind $early
        dict lappend middle $clock,$corner,$kind [expr {($early + $nominal) / 2.0}]
        dict lappend latest $clock,$corner,$kind $nominal
        dict lappend derated $clock,$corner,$kind $late
        if {$clock ne "clk_core"} {
            continue
        }
        set pattern ""
        foreach entry $schedule {
            if {[string match [lindex $entry 0] $pin]} {
                set pattern [lindex $entry 0]
                break
            }
        }
        if {$pattern ne ""} {
            dict set late_arrival $corner $pin $late
            if {$corner eq "ss"} {
                dict lappend members $pattern $pin
            }
        } elseif {$kind eq "flop"} {
            lappend flops $late
        }
    }
    if {![llength $flops]} {
        error "no unscheduled clk_core flop at $corner"
    }
    dict set reference $corner [mean $flops]
}

# ----------------------------------------------------------------------
# Schedule as built
# ----------------------------------------------------------------------

set output [open $views/dcc_skew_schedule.tsv w]
puts $output "# dcc skew schedule as built, routed arrivals from [file tail $::env(VIEWS_ODB)] with extracted parasitics"
puts $output [format "# Offsets count from the mean late arrival of the unscheduled clk_core flops, with the late derate of the constraints: %.1f ps at SS, %.1f ps at FF" \
    [dict get $reference ss] [dict get $reference ff]]
puts $output "pin_pattern\tclass\tpin\toffset_ps\trouted_ss_ps\trouted_ff_ps\treason"
foreach entry $schedule {
    lassign $entry pattern offset class reason
    if {![dict exists $members $pattern]} {
        error "schedule row $pattern matches no clk_core flop"
    }
    foreach pin [lsort -dictionary [dict get $members $pattern]] {
        puts $output [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" $pattern $class $pin $offset \
            [expr {[dict get $late_arrival ss $pin] - [dict get $reference ss]}] \
            [expr {[dict get $late_arrival ff $pin] - [dict get $reference ff]}] $reason]
    }
}
close $output

# ----------------------------------------------------------------------
# Insertion by clock and corner
# ----------------------------------------------------------------------

# Earliest early and latest late arrival, as the model's clock tree arcs
# give them, and the mean of the midpoints, from which the port delays
# count
set output [open $views/clock_insertion.tsv w]
puts $output "# dcc clock insertion from the clock pin without a driver, database [file tail $::env(VIEWS_ODB)] with extracted parasitics"
puts $output "# Arrivals at the register clock pins without derates; the last column has the late derate of the constraints"
puts $output "clock\tcorner\tflops\tearliest_ps\tmean_ps\tlatest_ps\tmacros_earliest_ps\tmacros_latest_ps\tlatest_derated_ps"
foreach clock {clk_core hclk} {
    foreach corner $corners {
        set key $clock,$corner,flop
        set macros "-\t-"
        if {[dict exists $earliest $clock,$corner,macro]} {
            set macros [format "%.1f\t%.1f" [tcl::mathfunc::min {*}[dict get $earliest $clock,$corner,macro]] \
                [tcl::mathfunc::max {*}[dict get $latest $clock,$corner,macro]]]
        }
        puts $output [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%.1f" $clock [string toupper $corner] \
            [llength [dict get $latest $key]] [tcl::mathfunc::min {*}[dict get $earliest $key]] \
            [mean [dict get $middle $key]] [tcl::mathfunc::max {*}[dict get $latest $key]] $macros \
            [tcl::mathfunc::max {*}[dict get $derated $key]]]
    }
}
close $output
