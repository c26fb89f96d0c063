# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The project's constraints with the built tree; the flow's written copy
# names the slow library in its driving cells
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]

# While shifting, scan_in is timed against the mean of both trees, which
# this functional session does not see, and chain 12's head missed hold
# at FF by 0.5 ps in run 12. The repair here gives the scan inputs 15 ps
# of extra hold margin.
set_input_delay {*}[at_mean_arrival clk_core] -min -15 [get_ports $core_scan_inputs]
set_input_delay {*}[at_mean_arrival hclk] -min -15 [get_ports {scan_in[15]}]

# One extraction serves both corners, as the kit has one set of rules,
# and each corner reads it, as sign-off does; extracted in the session,
# the fast corner kept other parasitics
define_process_corner -ext_model_index 0 X
proc extracted_timing {title} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    puts "ECO, $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

lassign [extracted_timing "routed"] setup hold

# ----------------------------------------------------------------------
# Scheduled clock pins on routed arrivals
# ----------------------------------------------------------------------

# The offsets were built on placement estimates, and routing moves the
# mean of the flops and each scheduled pin by different amounts. They are
# reported here on routed arrivals. Moving pins to other taps on routed
# arrivals was tried: the new arrival, foretold from the tap's own and
# the distance, missed by up to 23 ps, and the moves added load to their
# new taps, so none is made here.
set schedule [open $::env(SKEW_SCHEDULE)]
set rows {}
while {[gets $schedule line] >= 0} {
    if {![regexp {^(#|pin_pattern|\s*$)} $line]} {
        lappend rows {*}[lrange [split $line "\t"] 0 1]
    }
}
close $schedule

proc row_offset {rows name} {
    foreach {pattern value} $rows {
        if {[string match $pattern $name]} {
            return $value
        }
    }
    return ""
}

proc schedule_report {rows} {
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    set scheduled {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [get_full_name $pin]
        set time [get_property $pin arrival_max_rise]
        set offset [row_offset $rows $name]
        if {$offset ne ""} {
            lappend scheduled $time $offset
        } elseif {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set errors {}
    foreach {time offset} $scheduled {
        lappend errors [expr {$time - $mean - $offset}]
    }
    set off 0
    foreach error $errors {
        if {abs($error) > 15.0} {
            incr off
        }
    }
    puts [format "ECO: scheduled pins from %.1f to %.1f ps off their offsets, %d by more than 15 ps" \
        [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $off]
}
schedule_report $rows

# ----------------------------------------------------------------------
# Row drivers sized on routed arrivals
# ----------------------------------------------------------------------

# The buffer below each of a row's gates is sized again on extracted
# arrivals, which the timer gives for each size with the routes kept.
# Only the nets of the resized cells are routed again afterwards.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Where ROW_SLEW_LIMIT_PS is set, a size whose registers see more slew at
# SS is passed over, and the gate above the driver may be sized from
# ROW_GATE_SIZES as well, to win back the offset that a stronger driver
# gives away, and ROW_ECO_DRIVER_SIZES may widen the drivers' choice.
# None of them is set for the release.
set slew_limit   [expr {[info exists ::env(ROW_SLEW_LIMIT_PS)] ? $::env(ROW_SLEW_LIMIT_PS) : ""}]
set gate_sizes   [expr {[info exists ::env(ROW_GATE_SIZES)] ? $::env(ROW_GATE_SIZES) : ""}]
set driver_sizes [expr {[info exists ::env(ROW_ECO_DRIVER_SIZES)] ? $::env(ROW_ECO_DRIVER_SIZES) : $::env(ROW_DRIVER_SIZES)}]

proc row_gate {driver gate_sizes} {
    if {$gate_sizes eq ""} {
        return ""
    }
    set net [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    return $gate
}

set block [ord::get_db_block]
set unscheduled {}
set drivers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set offset [row_offset $rows [get_full_name $pin]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$offset eq ""} {
        if {![[$inst getMaster] isBlock]} {
            lappend unscheduled $pin
        }
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            dict set drivers [$driver getName] $offset
        }
    }
}
set mean [mean_arrival $unscheduled]

set resized {}
dict for {name offset} $drivers {
    set driver [$block findInst $name]
    set loads [get_pins -of_objects [get_nets [[[$driver findITerm Y] getNet] getName]] -filter "direction == input"]
    set target [expr {$mean + $offset}]
    set start [[$driver getMaster] getName]
    set best $start
    set best_error [expr {abs([mean_arrival $loads] - $target)}]
    if {$slew_limit ne "" && [worst_slew $loads] > $slew_limit} {
        set best_error inf
    }

    set gate [row_gate $driver $gate_sizes]
    set gate_masters {}
    if {$gate ne ""} {
        set gate_name [$gate getName]
        set gate_start [[$gate getMaster] getName]
        set gate_best $gate_start
        set gate_masters $gate_sizes
    }
    foreach gate_master [linsert $gate_masters 0 ""] {
        if {$gate_master ne ""} {
            replace_cell $gate_name $gate_master
        }
        foreach master $driver_sizes {
            replace_cell $name $master
            if {$slew_limit ne "" && [worst_slew $loads] > $slew_limit} {
                continue
            }
            set error [expr {abs([mean_arrival $loads] - $target)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
                if {$gate ne ""} {
                    set gate_best [expr {$gate_master eq "" ? $gate_start : $gate_master}]
                }
            }
        }
        if {$gate ne ""} {
            replace_cell $gate_name $gate_start
        }
    }
    replace_cell $name $best
    if {$gate ne ""} {
        replace_cell $gate_name $gate_best
        if {$gate_best ne $gate_start} {
            lappend resized $gate
        }
    }
    puts [format "ECO: %-48s %-20s %6.1f ps off its offset, %.1f ps slew" $name $best $best_error \
        [worst_slew $loads]]
    if {$best ne $start} {
        lappend resized $driver
    }
}

if {[llength $resized]} {
    remove_fillers
    global_route -start_incremental
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    set_propagated_clock [all_clocks]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    lassign [extracted_timing "after the row drivers"] setup hold
    schedule_report $rows
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# Filler cells leave, so that repair cells find room, and come back once
# the changed nets are routed again
if {$setup < 0 || $hold < 5} {
    remove_fillers
    global_route -start_incremental

    # Setup and hold are repaired only where they miss, so that met
    # paths keep their margin for sign-off's extraction
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0 -verbose
    }
    if {$hold < 5} {
        repair_timing -hold -hold_margin 8 -setup_margin 20 -verbose
    }

    # Hold buffers placed far from their loads broke the slew limit at
    # SS, which the hold repair does not look at
    repair_design
    detailed_placement

    global_route -end_incremental
    set_propagated_clock [all_clocks]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extracted_timing "after the ECO"
    schedule_report $rows
} else {
    puts "ECO: setup and hold met with margin"
}

# ----------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------

# While shifting, scan_clk runs through both trees, and the registers that
# cross between clk_core and hclk are timed for hold against each other.
# The functional session takes them as asynchronous, and in run 14 four
# snapshot paths into hclk missed hold in shift mode at SS by up to 4 ps.
# The shift constraints are read on top here (their case analysis stops
# the functional clocks), and hold is repaired where it misses. Only the
# crossings and the scan paths can change, which the functional
# constraints bound by a whole period or do not time at all. The test
# clock's own case analysis from the functional constraints goes first,
# or no clock would be left to time.
unset_case_analysis [get_ports scan_clk]
source $::env(SHIFT_CONSTRAINTS_SDC)
lassign [extracted_timing "in shift mode"] shift_setup shift_hold

# The repair pads only the ends that miss its margin. Asked to keep the
# margin at every end, it added 1,630 buffers on scan paths that already
# met hold.
if {$shift_hold < 2} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin 3 -hold_missed_only -setup_margin 20 -verbose
    repair_design
    detailed_placement
    global_route -end_incremental
    set_propagated_clock [all_clocks]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extracted_timing "in shift mode after its hold repair"
} else {
    puts "ECO: hold met in shift mode with margin"
}

orfs_write_db $::env(ECO_ODB)
