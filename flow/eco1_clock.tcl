# ----------------------------------------------------------------------
# eco1_clock.tcl
# New and moved registers joined to their leaf clock gates
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco1_load.tcl

set span     [expr {round($::env(LEAF_CLUSTER_SPAN_UM) * $dbu)}]
set capacity $::env(LEAF_CLUSTER_SINKS)

# ----------------------------------------------------------------------
# Gates and registers of the patch
# ----------------------------------------------------------------------

set gate_enable {}
set new_registers {}
set patch [open $::env(ECO1_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        G { dict set gate_enable [lindex $fields 1] [lindex $fields 2] }
        R { dict set new_registers [lindex $fields 1] [lindex $fields 2] }
    }
}
close $patch

set instances_of {}
set waiting $new_registers
set gates [open $::env(ECO1_GATES)]
while {[gets $gates line] >= 0} {
    lassign [split $line "\t"] kind name gate
    if {$kind eq "gate"} {
        dict lappend instances_of $gate [$block findInst $name]
    } else {
        dict set waiting $name $gate
    }
}
close $gates

# Registers that change gate leave their old one first
dict for {name gate} $waiting {
    set clock [[$block findInst $name] findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
        set net [$clock getNet]
        $clock disconnect
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO clock: [dict size $waiting] registers to join a gate"

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# The net on which a gate's registers hang: its output, or the output of
# the one buffer below a scheduled gate
proc register_net {gate} {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Registers of a schedule row keep the row's own branch
set ::row_patterns {}
set schedule [open $::env(SKEW_SCHEDULE)]
while {[gets $schedule line] >= 0} {
    if {![regexp {^(#|pin_pattern|\s*$)} $line]} {
        lappend ::row_patterns [lindex [split $line "\t"] 0]
    }
}
close $schedule

proc scheduled {pin_name} {
    foreach pattern $::row_patterns {
        if {[string match $pattern $pin_name]} {
            return 1
        }
    }
    return 0
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Leaf gates of each changed unit stand where the tree reaches them; a
# new gate takes the tap of the nearest one
set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [changed_cell [$inst getName]]} {
        dict lappend unit_gates [lindex [split [$inst getName] .] 0] $inst
    }
}

# Cluster of registers within a span, at most so many, split in halves
# along the longer side (as the tree step does)
proc split_cluster {points span count} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span && [llength $points] <= $count} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [split_cluster [lrange $sorted $half end] $span $count]]
}

proc gate_master {loads} {
    if {$loads <= 6} {
        return ICGx2_ASAP7_75t_L
    } elseif {$loads <= 16} {
        return ICGx3_ASAP7_75t_L
    }
    return ICGx4_ASAP7_75t_L
}

# ----------------------------------------------------------------------
# Registers to existing gates
# ----------------------------------------------------------------------

# A register joins the nearest copy of its gate within the cluster span
# that has room; ungated registers take the tap of the nearest leaf gate
# of their unit
set leftover {}
set joined 0
set ungated 0
dict for {name gate} $waiting {
    set inst [$block findInst $name]
    set unit [lindex [split $name .] 0]
    if {$gate eq "UNGATED"} {
        set row_gate [$block findInst "u_cg_[string range $unit 2 end].u_icg_schedule"]
        if {[scheduled "$name/CLK"] && $row_gate ne "NULL"} {
            [$inst findITerm CLK] connect [register_net $row_gate]
        } else {
            lassign [nearest $inst [dict get $unit_gates $unit]] leaf
            [$inst findITerm CLK] connect [[$leaf findITerm CLK] getNet]
        }
        incr ungated
        continue
    }
    set placed 0
    if {[dict exists $instances_of $gate]} {
        set options {}
        # A register of a schedule row joins its gate's row branch however
        # far it stands, so that it keeps the row's offset
        set row [scheduled "$name/CLK"]
        foreach copy [dict get $instances_of $gate] {
            set d [distance $inst $copy]
            if {$row || ($d <= $span && [load_count [register_net $copy]] < $capacity)} {
                lappend options [list $copy $d]
            }
        }
        if {[llength $options]} {
            set copy [lindex [lsort -real -index 1 $options] 0 0]
            [$inst findITerm CLK] connect [register_net $copy]
            set placed 1
            incr joined
        }
    }
    if {!$placed} {
        lassign [$inst getLocation] x y
        dict lappend leftover $gate [list $inst $x $y]
    }
}

# ----------------------------------------------------------------------
# New gate copies
# ----------------------------------------------------------------------

# The rest of each gate's registers are clustered as the tree step does,
# and each cluster gets a copy of its own in its middle. A copy takes the
# enable and the tap of the nearest instance of its gate, or, for a gate
# new to the design, its enable from the patch and the tap of the nearest
# leaf gate of its unit.
set created {}
set untapped {}
dict for {gate items} $leftover {
    set number 0
    foreach cluster [split_cluster $items $span $capacity] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster])}]
        set name "${gate}_copy_eco1_[incr number]"
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster [gate_master [llength $cluster]]] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set unit [lindex [split $gate .] 0]
        if {[dict exists $instances_of $gate]} {
            lassign [nearest $copy [dict get $instances_of $gate]] model
            set enable [[$model findITerm ENA] getNet]
            [$copy findITerm CLK] connect [[$model findITerm CLK] getNet]
        } else {
            lassign [nearest $copy [dict get $unit_gates $unit]] model
            set enable [$block findNet [dict get $gate_enable $gate]]
            lassign [$copy getLocation] cx cy
            dict lappend untapped $unit [list $copy $cx $cy]
        }
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect [[$model findITerm SE] getNet]
        set output [odb::dbNet_create $block "${name}_clock"]
        [$copy findITerm GCLK] connect $output
        foreach item $cluster {
            [[lindex $item 0] findITerm CLK] connect $output
        }
        foreach pin {ENA SE CLK} {
            set net [[$copy findITerm $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend created $copy
    }
}
puts "ECO clock: $joined registers joined a copy of their gate, $ungated took a tap of their unit"

# ----------------------------------------------------------------------
# Tree buffers for the gates new to the design
# ----------------------------------------------------------------------

# Gates new to the design hang below a unit gate as the others do: each
# group of up to four of them within 20 um gets a copy of its unit gate,
# which drives them without a buffer. With eight gates over 30 um the
# copy took 50 ps and its gates 46 ps, against 37 and 27 ps in the
# frozen tree. The copy takes a tap of the ungated tree where other unit
# gate copies hang, at most three new ones a tap, so that no tap slows
# down.
set ungated_taps {}
set unit_copies {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_cg_* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && ![dict exists $ungated_taps [$net getName]]} {
            dict set ungated_taps [$net getName] 0
        }
        dict lappend unit_copies [lindex [split [$inst getName] .] 0] $inst
    }
}

# A copy takes the nearest tap of the early half, at most three new copies
# a tap. Below the early taps the frozen unit gates drive one or two tree
# buffers before their leaf gates, and a copy, which drives its leaf gates
# directly, then brings its registers near the mean. Taps over 30 ps
# before the median are upper tree buffers that also drive a unit gate.
# The distance counts to the nearest pin of the tap's net, where the new
# wire starts. Picking the earliest taps at 0.3 ps/um let copies hang up
# to 170 um from their tap, which doubled the wire of 34 taps and raised
# their slew from 50 to 140 ps, so that every register below them came
# late (run 5).
set tap_window 30.0
estimate_parasitics -placement
set ::taps {}
dict for {name added} $ungated_taps {
    set net [$block findNet $name]
    set latest ""
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
        if {[$iterm isInputSignal] && [string match u_cg_* [[$iterm getInst] getName]]} {
            set pin [get_pins [string map {"\[" "\\\[" "\]" "\\\]"} "[[$iterm getInst] getName]/CLK"]]
            set arrival [get_property $pin arrival_max_rise]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    if {$latest ne ""} {
        dict set ::taps $name [list $latest $points]
    }
}
set arrivals [lsort -real [lmap {name info} $::taps { lindex $info 0 }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set ::um [$block getDbUnitsPerMicron]
set ::open_taps {}
dict for {name info} $::taps {
    set arrival [lindex $info 0]
    if {$arrival <= $median && $arrival >= $median - $tap_window} {
        lappend ::open_taps $name
    }
}
puts [format "ECO clock: %d of %d taps open, unit gates %.1f to %.1f ps" \
    [llength $::open_taps] [dict size $::taps] [expr {$median - $tap_window}] $median]

proc tap_near {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach name $::open_taps {
        if {[dict get $::ungated_taps $name] >= 3} {
            continue
        }
        foreach point [lindex [dict get $::taps $name] 1] {
            lassign $point px py
            set distance [expr {double(abs($px - $x) + abs($py - $y)) / $::um}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# A copy farther than 20 um from an open tap would load the tap with a
# long wire, which the ASAP7 clock layers make slow whatever drives it: a
# BUFx8 at the tap took 80 ps over 127 um to one copy. Such copies are
# grouped instead (within 30 um, at most six), and each group gets a leaf
# buffer of the tree's own cell on the nearest trunk net that feeds leaf
# buffers, at most two new ones a trunk net. Each of these copies drives
# its leaf gates through a buffer of its own, as the frozen unit gates
# do, so that its registers see the same number of stages as theirs.
set tap_reach   20.0
set group_span  [expr {round(30 * $dbu)}]
set group_count 6
set leaf_buffer BUFx12f_ASAP7_75t_SL

set trunk_points {}
set ::trunk_added {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_*__0005_ [[$driver getInst] getName]]
        || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        continue
    }
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_*__0005_ [[$iterm getInst] getName]]} {
            set feeds_leaf 1
        }
    }
    if {$feeds_leaf} {
        dict set ::trunk_added [$net getName] 0
        foreach iterm [$net getITerms] {
            lappend trunk_points [list $net {*}[[$iterm getInst] getLocation]]
        }
    }
}

proc trunk_near {x y} {
    set best ""
    set best_distance 1e18
    foreach point $::trunk_points {
        lassign $point net px py
        if {[dict get $::trunk_added [$net getName]] >= 2} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best [expr {double($best_distance) / $::um}]]
}

set unit_gate_copies {}
set leaf_buffers {}
set on_taps 0
set farthest 0.0
dict for {unit items} $untapped {
    set unit_gate_name "u_cg_[string range $unit 2 end].u_icg"
    set model [$block findInst $unit_gate_name]
    set number 0
    set far {}
    foreach group [split_cluster $items [expr {20 * $dbu}] 4] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
        incr number
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster ICGx5_ASAP7_75t_L] "${unit_gate_name}_copy_eco1_$number"]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$model findITerm $pin] getNet]
        }
        lassign [tap_near $copy] tap distance
        if {$tap ne "" && $distance <= $tap_reach} {
            [$copy findITerm CLK] connect [$block findNet $tap]
            dict incr ::ungated_taps $tap
            incr on_taps
            set farthest [expr {max($farthest, $distance)}]
        } else {
            lappend far [list $copy $x $y]
        }
        set gated [odb::dbNet_create $block "${unit_gate_name}_copy_eco1_${number}_clock"]
        [$copy findITerm GCLK] connect $gated
        foreach item $group {
            [[lindex $item 0] findITerm CLK] connect $gated
        }
        lappend unit_gate_copies $copy
        lappend created $copy
    }

    if {![llength $far]} {
        continue
    }
    set number 0
    foreach group [split_cluster $far $group_span $group_count] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
        incr number
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] "${unit_gate_name}_eco1_leaf_$number"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lassign [trunk_near $x $y] trunk distance
        dict incr ::trunk_added [$trunk getName]
        [$buffer findITerm A] connect $trunk
        if {[$trunk getWire] ne "NULL"} {
            odb::dbWire_destroy [$trunk getWire]
        }
        set driven [odb::dbNet_create $block "${unit_gate_name}_eco1_leaf_${number}_clock"]
        [$buffer findITerm Y] connect $driven
        foreach item $group {
            lassign $item copy cx cy
            [$copy findITerm CLK] connect $driven
            set gated [[$copy findITerm GCLK] getNet]
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] "[$copy getName]_driver"]
            $driver setLocation $cx $cy
            $driver setPlacementStatus PLACED
            set leaves [odb::dbNet_create $block "[$copy getName]_leaves"]
            foreach iterm [$gated getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $leaves
                }
            }
            [$driver findITerm A] connect $gated
            [$driver findITerm Y] connect $leaves
            lappend created $driver
        }
        lappend leaf_buffers [format "%s %.1f um" [$trunk getName] $distance]
        lappend created $buffer
    }
}
foreach copy $unit_gate_copies {
    foreach pin {ENA SE CLK} {
        set net [[$copy findITerm $pin] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts [format "ECO clock: %d unit gate copies for gates new to the design, %d on open taps up to %.1f um away" \
    [llength $unit_gate_copies] $on_taps $farthest]
puts "ECO clock: [llength $leaf_buffers] leaf buffers for the others: [join $leaf_buffers {, }]"
puts "ECO clock: [llength $created] new gate copies and clock buffers"

# ----------------------------------------------------------------------
# Gates and tree buffers left without a load
# ----------------------------------------------------------------------

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match clkbuf_* [$inst getName]]
            && !([changed_cell [$inst getName]] && [string match BUF* $master])} {
            continue
        }
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
}
puts "ECO clock: $removed gates and clock buffers without a load removed"

# Logic that fed only the enables of removed gates goes too
set flow_prefixes {rebuffer hold remap split clone load}
set swept 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set flow 0
        foreach prefix $flow_prefixes {
            if {[string first $prefix $name] == 0} {
                set flow 1
            }
        }
        if {!$flow && ![changed_cell $name]} {
            continue
        }
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set used 1
                }
            }
        }
        if {$outputs && !$used} {
            unroute $inst
            odb::dbInst_destroy $inst
            incr swept
            set again 1
        }
    }
}
puts "ECO clock: $swept cells that fed only removed gates removed"

# ----------------------------------------------------------------------
# Legal places and arrivals
# ----------------------------------------------------------------------

if {[llength $created]} {
    hold_others $created
    detailed_placement
    release_others
    foreach inst $created {
        unroute $inst
    }
}

estimate_parasitics -placement
report_clock_latency -clock {clk_core hclk} -digits 1
report_clock_skew -setup -clock {clk_core hclk} -digits 1

# Arrival of the registers that joined a gate, against the mean of the
# other clk_core registers
set total 0.0
set count 0
set joined_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set time [get_property $pin arrival_max_rise]
    if {[dict exists $waiting $name]} {
        lappend joined_arrivals $time
    } elseif {![[[$block findInst $name] getMaster] isBlock]} {
        set total [expr {$total + $time}]
        incr count
    }
}
set mean [expr {$total / $count}]
if {[llength $joined_arrivals]} {
    puts [format "ECO clock: joined registers arrive %.1f to %.1f ps, mean of the others %.1f ps" \
        [tcl::mathfunc::min {*}$joined_arrivals] [tcl::mathfunc::max {*}$joined_arrivals] $mean]
}

write_db $::env(ECO1_OUT_ODB)
