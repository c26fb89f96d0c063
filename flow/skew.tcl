# ----------------------------------------------------------------------
# skew.tcl
# Constraints after the tree, skew schedule, timing repair
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only
# exists once the tree is built
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# scan_en stays free in the flow, so that the shift paths from one scan
# flop to the next get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

proc clock_report {title} {
    puts "Clock tree, $title"
    report_clock_latency -clock {clk_core hclk} -digits 1
    report_clock_skew -setup -clock {clk_core hclk} -digits 1
}
clock_report "as built"

# ----------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Bus indexes in the flat names are literal brackets to the timer
proc timing_pins {names} {
    return [get_pins [lmap name $names { string map {"\[" "\\\[" "\]" "\\\]"} $name }]]
}

# Late arrival at the slow corner
proc arrival {iterm} {
    return [get_property [timing_pins [list [pin_name $iterm]]] arrival_max_rise]
}

set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [$inst findITerm clk]
    }
}

# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

set rows {}
set schedule [open $::env(SKEW_SCHEDULE)]
while {[gets $schedule line] >= 0} {
    if {[regexp {^(#|pin_pattern|\s*$)} $line]} {
        continue
    }
    lassign [split $line "\t"] pattern offset class
    lappend rows [list $pattern $offset $class]
}
close $schedule

set members {}
foreach iterm $sinks {
    set name [pin_name $iterm]
    foreach row $rows {
        if {[string match [lindex $row 0] $name]} {
            dict lappend members [lindex $row 0] $iterm
            break
        }
    }
}

# The reference is the mean arrival of the unscheduled flops
set scheduled_names {}
dict for {pattern iterms} $members {
    foreach iterm $iterms {
        lappend scheduled_names [pin_name $iterm]
    }
}
set total 0.0
set count 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock] || [pin_name $iterm] in $scheduled_names} {
        continue
    }
    set total [expr {$total + [arrival $iterm]}]
    incr count
}
set mean [expr {$total / $count}]
puts [format "Skew schedule: mean arrival %.1f ps over %d unscheduled flops" $mean $count]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The clock nets above a pin, from its own net up through buffers to the
# output of the gate or mux that starts the branch. A sink may move to
# any of them and keep its function, because no gate lies between.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc taps_above {iterm} {
    set taps {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        lappend taps [list $net [arrival $driver]]
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $taps
}

# The register and gate pins that a clock net reaches through buffers
proc sinks_below {net} {
    set sinks {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks [pin_name $load]
        }
    }
    return $sinks
}

# The moved pin is either the sink itself or, where even the top of its
# branch is later than the target, the leaf gate above it. A gate moves
# only if every register that it clocks is in the same row, so that no
# other register takes the offset.
proc pin_to_move {iterm target row_names} {
    set taps [taps_above $iterm]
    if {[lindex $taps end 1] <= $target} {
        return [list $iterm 0.0]
    }
    set gate_output [driver_of [lindex $taps end 0]]
    set gate [$gate_output getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return [list $iterm 0.0]
    }
    foreach sink [sinks_below [$gate_output getNet]] {
        if {$sink ni $row_names} {
            return [list $iterm 0.0]
        }
    }
    set gate_clock [$gate findITerm CLK]
    return [list $gate_clock [expr {[arrival $iterm] - [arrival $gate_clock]}]]
}

# ----------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------

# The tree builder balances on its own estimate, and the branches that it
# leaves latest set the insertion delay. A clock pin on the ungated tree
# whose latest register arrives more than TAIL_LIMIT_PS after the mean
# moves to a tap within reach that brings that register nearest the
# mean, and stays there only if the estimate agrees. A tap takes at most
# two such pins, so that its own sinks hardly slow down.
proc ungated_taps {} {
    set queue [list [[[[ord::get_db_block] findInst u_clk_core_mux.u_mux] findITerm Y] getNet]]
    set taps {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend taps $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $taps
}

# The register pins below a clock pin, through buffers and gates. The
# latest register of a unit gate's copy stands behind a leaf gate.
proc registers_below {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [list [pin_name $iterm]]
    }
    set names {}
    foreach name [sinks_below [[$inst findITerm GCLK] getNet]] {
        lappend names {*}[registers_below [[ord::get_db_block] findITerm $name]]
    }
    return $names
}

proc latest_below {iterm} {
    set names [registers_below $iterm]
    return [tcl::mathfunc::max {*}[lmap name $names {
        get_property [timing_pins [list $name]] arrival_max_rise
    }]]
}

set tail_limit [expr {$mean + $::env(TAIL_LIMIT_PS)}]
set ::tap_info {}
foreach net [ungated_taps] {
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    dict set ::tap_info $net [list [arrival $driver] $x $y]
}

set late {}
dict for {net info} $::tap_info {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [string match BUF* [$master getName]] || [$master isBlock]} {
            continue
        }
        set below [registers_below $iterm]
        if {[llength [lmap name $below { expr {$name in $scheduled_names ? $name : [continue]} }]]} {
            continue
        }
        set latest [latest_below $iterm]
        if {$latest > $tail_limit} {
            lappend late [list $iterm $latest]
        }
    }
}

set ::reach [expr {round($::env(TAP_REACH_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set reach $::reach
set added {}
set moved 0
foreach item [lsort -real -decreasing -index 1 $late] {
    set iterm [lindex $item 0]
    set latest [latest_below $iterm]
    if {$latest <= $tail_limit} {
        continue
    }
    set home [$iterm getNet]
    set wanted [expr {[lindex [dict get $::tap_info $home] 0] - ($latest - $mean)}]
    lassign [[$iterm getInst] getLocation] x y
    set candidates {}
    dict for {net info} $::tap_info {
        lassign $info time tap_x tap_y
        if {$net eq $home || abs($tap_x - $x) + abs($tap_y - $y) > $reach
            || ([dict exists $added $net] && [dict get $added $net] >= 2)} {
            continue
        }
        lappend candidates [list $net [expr {abs($time - $wanted)}]]
    }
    set best $home
    set best_latest $latest
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 1] {
        $iterm disconnect
        $iterm connect [lindex $candidate 0]
        estimate_parasitics -placement
        set now [latest_below $iterm]
        if {$now < $best_latest && $now > $mean - $::env(TAIL_LIMIT_PS)} {
            set best [lindex $candidate 0]
            set best_latest $now
        }
    }
    $iterm disconnect
    $iterm connect $best
    if {$best ne $home} {
        dict incr added $best
        incr moved
    }
}
estimate_parasitics -placement
puts "Clock tree: $moved of [llength $late] late branches moved to earlier taps"

# ----------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------

# Each row is reported with the worst setup slack of the paths that its
# sinks launch and capture before it is built: an early clock pays off
# on the first and is paid for by the second
proc worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc data_inputs {iterms} {
    set pins {}
    foreach iterm $iterms {
        foreach input [[$iterm getInst] getITerms] {
            set name [[$input getMTerm] getName]
            if {[$input isInputSignal] && $input ne $iterm && $name ni {SE SI}
                && [$input getNet] ne "NULL"} {
                lappend pins [pin_name $input]
            }
        }
    }
    return [timing_pins $pins]
}

# A pin goes to the latest tap of its branch that still meets its
# target, then takes delay buffers of its own
# The nets of the branch that a net belongs to: from the output of the
# gate or mux that starts the branch down through buffers. A pin may move
# to any of them and keep its function, because no gate lies between.
proc branch_taps {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set taps {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        lassign [[$driver getInst] getLocation] x y
        dict set taps $net [list [arrival $driver] $x $y]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $taps
}

proc place_pin {pin pin_target} {
    # The eight taps of the pin's own branch within twice the reach whose
    # own arrival, with the delay that the pin now has below its tap,
    # comes nearest the target are tried, each on a new estimate, and the
    # best one is kept
    lassign [[$pin getInst] getLocation] x y
    set home [$pin getNet]
    set below [expr {[arrival $pin] - [arrival [driver_of $home]]}]
    set candidates {}
    dict for {net info} [branch_taps $home] {
        lassign $info time tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) <= 2 * $::reach} {
            lappend candidates [list $net [expr {abs($time + $below - $pin_target)}]]
        }
    }
    set best $home
    set best_error [expr {abs([arrival $pin] - $pin_target)}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 7] {
        $pin disconnect
        $pin connect [lindex $candidate 0]
        estimate_parasitics -placement
        set error [expr {abs([arrival $pin] - $pin_target)}]
        if {$error < $best_error} {
            set best [lindex $candidate 0]
            set best_error $error
        }
    }
    $pin disconnect
    $pin connect $best
    estimate_parasitics -placement
    puts [format "Skew schedule: %-56s %7.1f ps, target %7.1f" [pin_name $pin] [arrival $pin] $pin_target]
}

# The buffers that drive a row's registers and nothing else
proc row_drivers {iterms} {
    set drivers {}
    foreach iterm $iterms {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst [$driver getInst]
        set own 1
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && $load ni $iterms} {
                set own 0
            }
        }
        if {$own && $inst ni $drivers} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# Mean arrival of the registers that a buffer drives
proc driven_mean {driver} {
    set total 0.0
    set count 0
    foreach load [[[$driver findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
            set total [expr {$total + [arrival $load]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc size_driver {driver target} {
    set best [[$driver getMaster] getName]
    set best_error [expr {abs([driven_mean $driver] - $target)}]
    foreach master $::env(ROW_DRIVER_SIZES) {
        replace_cell [$driver getName] $master
        estimate_parasitics -placement
        set error [expr {abs([driven_mean $driver] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell [$driver getName] $best
    estimate_parasitics -placement
    puts [format "Skew schedule: %-56s %-20s %7.1f ps, target %7.1f" [$driver getName] $best \
        [driven_mean $driver] $target]
}

# Hooks run inside a procedure of the flow, so what the procedures here
# share is global
set ::delay_cell    BUFx2_ASAP7_75t_R

set moved_pins {}
foreach row $rows {
    lassign $row pattern offset class
    if {![dict exists $members $pattern]} {
        utl::error FLW 962 "Skew schedule: $pattern matches no clock pin of clk_core"
    }
    set iterms [dict get $members $pattern]
    set names [lmap iterm $iterms { pin_name $iterm }]
    set launch [worst_slack [find_timing_paths -from [timing_pins $names] -path_delay max -group_path_count 1]]
    set capture [worst_slack [find_timing_paths -to [data_inputs $iterms] -path_delay max -group_path_count 1]]
    puts [format "Skew schedule: %-36s %4d ps, launch slack %.1f, capture slack %.1f, %d pins" \
        $pattern $offset $launch $capture [llength $iterms]]

    # Leaf gates move first, so that the registers tuned one by one
    # afterwards see their final branch
    set target [expr {$mean + $offset}]
    set under_moved_gate {}
    foreach iterm $iterms {
        lassign [pin_to_move $iterm $target $names] pin below
        if {$pin eq $iterm || [pin_name $pin] in $moved_pins} {
            continue
        }
        lappend moved_pins [pin_name $pin]
        place_pin $pin [expr {$target - $below - $::env(ROW_EARLY_PS)}]
        set gate_output [[$pin getInst] findITerm GCLK]
        lappend under_moved_gate {*}[sinks_below [$gate_output getNet]]
    }

    # The gates aim early, and the one buffer below each gate is then
    # sized so that its registers come nearest the target
    foreach driver [row_drivers $iterms] {
        size_driver $driver $target

        # A branch that stays early with the slowest size takes a second
        # buffer in series, sized in turn
        if {[driven_mean $driver] < $target - $::env(ROW_EARLY_PS)} {
            set output [[$driver findITerm Y] getNet]
            set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? [pin_name $load] : [continue]} }]
            lassign [$driver getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set added [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [timing_pins $loads] \
                           -buffer_name "[$driver getName]_delay" -net_name "[$driver getName]_delayed" \
                           -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            estimate_parasitics -placement
            size_driver [[ord::get_db_block] findInst [get_full_name $added]] $target
        }
    }
    foreach iterm $iterms {
        if {[pin_name $iterm] in $under_moved_gate} {
            continue
        }
        lappend moved_pins [pin_name $iterm]
        place_pin $iterm $target
    }
}
puts "Skew schedule: [llength $moved_pins] clock pins moved to other taps"

# Tree buffers left without a load by the moves go, and so does any
# buffer above them that then drives nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}
estimate_parasitics -placement
puts "Clock tree: $removed buffers without a load removed"

# ----------------------------------------------------------------------
# hclk tree against the clk_core tree
# ----------------------------------------------------------------------

# While shifting, scan_clk runs through both trees, so every path between
# them and every hclk port is timed against the mean of both. The hclk
# tree, much smaller, came out some 140 ps earlier at SS and failed hold
# at its outputs and crossings in that mode. Delay buffers behind the hclk
# mux bring its mean to that of the unscheduled clk_core flops.
proc clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set hclk_buffers 0
for {set step 0} {$step < 12} {incr step} {
    if {[clock_mean hclk] >= $mean - 10.0} {
        break
    }
    # The mux is under dont_touch, so the buffer goes ahead of its loads
    set loads {}
    set root [[[ord::get_db_block] findInst u_hclk_mux.u_mux] findITerm Y]
    foreach iterm [[$root getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_name $iterm]
        }
    }
    set name "hclk_delay_[incr hclk_buffers]_"
    insert_buffer -buffer_cell $::delay_cell -load_pins [timing_pins $loads] \
        -buffer_name $name -net_name "${name}clock"
    estimate_parasitics -placement
}
if {$hclk_buffers > 0} {
    set_dont_touch [get_cells hclk_delay_*]
}
puts [format "Skew schedule: hclk mean %.1f ps against clk_core %.1f ps, %d delay buffers" \
    [clock_mean hclk] $mean $hclk_buffers]

clock_report "with the schedule"

# ----------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result} {
    utl::error FLW 961 "Detailed placement after repair: $message"
}
check_placement -verbose
estimate_parasitics -placement

clock_report "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
