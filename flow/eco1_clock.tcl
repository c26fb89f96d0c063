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

# Each tap is judged by the arrival at its driver and its distance, early
# taps first. The nearest tap was often the end of a chain of leaf buffers
# that the tree builder added for a far branch, about 25 ps later than
# the others, and the new registers then came 80 ps after the mean.
estimate_parasitics -placement
set ::tap_arrival {}
dict for {name added} $ungated_taps {
    set driver [driver_of [$block findNet $name]]
    if {$driver ne ""} {
        set pin [get_pins [string map {"\[" "\\\[" "\]" "\\\]"} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        lassign [[$driver getInst] getLocation] tx ty
        dict set ::tap_arrival $name [list [get_property $pin arrival_max_rise] $tx $ty]
    }
}
set ::um [$block getDbUnitsPerMicron]

proc tap_near {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 1e18
    dict for {name info} $::tap_arrival {
        if {[dict get $::ungated_taps $name] >= 3} {
            continue
        }
        lassign $info arrival tx ty
        set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $::um}]
        set cost [expr {$arrival + 0.3 * $distance}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    dict incr ::ungated_taps $best
    return [[ord::get_db_block] findNet $best]
}

set unit_gate_copies {}
dict for {unit items} $untapped {
    set unit_gate_name "u_cg_[string range $unit 2 end].u_icg"
    set model [$block findInst $unit_gate_name]
    set number 0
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
        [$copy findITerm CLK] connect [tap_near $copy]
        set gated [odb::dbNet_create $block "${unit_gate_name}_copy_eco1_${number}_clock"]
        [$copy findITerm GCLK] connect $gated
        foreach item $group {
            [[lindex $item 0] findITerm CLK] connect $gated
        }
        foreach pin {ENA SE CLK} {
            set net [[$copy findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend unit_gate_copies $copy
        lappend created $copy
    }
}
puts "ECO clock: [llength $unit_gate_copies] unit gate copies for gates new to the design"
puts "ECO clock: [llength $created] new gate copies"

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
