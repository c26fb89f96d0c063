# ----------------------------------------------------------------------
# cts.tcl
# Clock muxes and clock gates ahead of the tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, over twice what the
# trunks get on M5 (19 ohm/um), and the tree would then be built for too
# much delay
set_wire_rc -clock -layer M5

# The flow bars its cells only after this hook, so the repairs and the
# tree below are barred here
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Clock muxes at the west edge
# ----------------------------------------------------------------------

# Each tree is rooted at its mux, which stands in the pin channel beside
# the clock pins, with its select inverter. Left free, the tree builder
# drew the clk_core mux to the middle of the die, and the static select
# net behind it then broke the slew limit. The muxes keep their cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel_left 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [[$block getCoreArea] xMin]} {
        set channel_left [expr {max($channel_left, [$box xMax])}]
    }
}
set channel_left [expr {$channel_left + round($::env(MACRO_HALO_UM) * $dbu)}]

foreach {clock mux} {clk_core u_clk_core_mux hclk u_hclk_mux} {
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x $channel_left
    foreach name [list $mux.u_mux $mux.u_select_inverter] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 951 "Clock tree: no cell $name"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }

    # The mux is a clock cell too, so it takes the tree's threshold voltage
    unset_dont_touch [get_cells $mux.u_mux]
    [$block findInst $mux.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
    set_dont_touch [get_cells $mux.u_mux]
}


# The test clock enters the muxes through a buffer of its own beside
# them, as every other switching port does. Repair leaves the port alone
# because scan_clk is held at 0 in function.
set scan_clock [$block findNet scan_clk]
set loads {}
foreach iterm [$scan_clock getITerms] {
    lappend loads [[$iterm getInst] getMaster]
}
if {[lsearch -glob [lmap master $loads { $master getName }] BUF*] < 0} {
    insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_clk_input \
        -net_name scan_clk_buffered \
        -location [list [expr {double($channel_left) / $dbu}] [expr {double($y) / $dbu}]]
}

detailed_placement
foreach mux {u_clk_core_mux u_hclk_mux} {
    [$block findInst $mux.u_mux] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Unit enables folded into the leaf gates
# ----------------------------------------------------------------------

# New nets never share a name with a cell, which the parasitics of
# sign-off could not tell apart.
#
# With CLOCK_GATE_FOLD set, a leaf gate behind a unit gate takes the
# root clock instead, with the unit's enable ANDed into its own. The
# registers see the same clock edges, because each latch samples both
# enables at the same rising edge, but the unit gate and the buffer
# behind it leave the path of every gated register. The unit gate keeps
# only the registers without a leaf gate. The tree then runs up to every
# leaf gate while the block is idle.
# The fold of one leaf gate, whose clock pin hangs on the output of a
# unit gate
proc fold_gate {load unit_gate} {
    set block [ord::get_db_block]
    set leaf [$load getInst]
    set leaf_enable [$leaf findITerm ENA]
    set name "[$leaf getName]_unit_enable"
    set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $name]
    set and_net  [odb::dbNet_create $block "${name}_out"]
    [$and_gate findITerm A] connect [$leaf_enable getNet]
    [$and_gate findITerm B] connect [[$unit_gate findITerm ENA] getNet]
    [$and_gate findITerm Y] connect $and_net
    $leaf_enable disconnect
    $leaf_enable connect $and_net
    lassign [$leaf getLocation] x y
    $and_gate setLocation $x $y
    $and_gate setPlacementStatus PLACED
    $load disconnect
    $load connect [[$unit_gate findITerm CLK] getNet]
}

# The unit gate whose output a gate's clock pin hangs on, if any
proc unit_gate_above {gate} {
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match u_cg_*.u_icg [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

if {$::env(CLOCK_GATE_FOLD)} {
    set folded 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set unit_gate [unit_gate_above $gate]
        if {$unit_gate ne ""} {
            fold_gate [$gate findITerm CLK] $unit_gate
            incr folded
        }
    }
    puts "Clock tree: $folded leaf clock gates take the root clock and the unit enable"

    # The unit enables now reach every leaf gate of their unit
    estimate_parasitics -placement
    repair_design
    detailed_placement
}

# Gate copies by load location, used for the schedule rows and for every
# other gate below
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

proc split_gate {gate span count} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend points [list $load $x $y]
        }
    }
    if {[llength $points] < 2} {
        return 0
    }
    set number 0
    foreach cluster [split_cluster $points $span $count] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster])}]
        if {$number == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_copy_$number"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_clock"]
            [$copy findITerm GCLK] connect $net
            foreach point $cluster {
                set load [lindex $point 0]
                $load disconnect
                $load connect $net
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr number
    }
    return [expr {$number - 1}]
}

# ----------------------------------------------------------------------
# Own gates for the scheduled registers
# ----------------------------------------------------------------------

# A register of a schedule row shares its gate with registers outside the
# row, so the row gets copies of those gates that clock its registers
# alone. Each copy can then move to its own tap, and the row's spread is
# that of one branch.
set schedule [open $::env(SKEW_SCHEDULE)]
set patterns {}
while {[gets $schedule line] >= 0} {
    if {![regexp {^(#|pin_pattern|\s*$)} $line]} {
        lappend patterns [lindex [split $line "\t"] 0]
    }
}
close $schedule

set row_gates {}
foreach pattern $patterns {
    set loads {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]
            || [string match ICG* [[$inst getMaster] getName]]
            || ![string match $pattern "[$inst getName]/CLK"]} {
            continue
        }
        set net [$clock_pin getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend loads [[$iterm getInst] getName] $clock_pin
            }
        }
    }
    dict for {name pins} $loads {
        set gate [$block findInst $name]
        set output [[$gate findITerm GCLK] getNet]
        if {[llength $pins] == [llength [$output getITerms]] - 1} {
            lappend row_gates $gate
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_schedule"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_schedule_clock"]
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $copy setPlacementStatus PLACED
        lappend row_gates $copy
    }
}

# A row's gate behind a unit gate is folded, so that it can move to a tap
# of the ungated tree and keep its function
foreach gate $row_gates {
    set unit_gate [unit_gate_above $gate]
    if {$unit_gate ne ""} {
        fold_gate [$gate findITerm CLK] $unit_gate
    }
}
puts "Clock tree: [llength $row_gates] clock gates clock only scheduled registers"

# Where ROW_GATE_SPAN_UM is set, a row's gate whose registers spread wider
# than that is copied once for each cluster of them, as every other gate
# is below, so that no row driver reaches registers that stand far apart
if {[info exists ::env(ROW_GATE_SPAN_UM)]} {
    set row_span [expr {round($::env(ROW_GATE_SPAN_UM) * $dbu)}]
    set split_gates {}
    foreach gate $row_gates {
        lappend split_gates $gate
        set copies [split_gate $gate $row_span [llength [[[$gate findITerm GCLK] getNet] getITerms]]]
        for {set number 1} {$number <= $copies} {incr number} {
            lappend split_gates [$block findInst "[$gate getName]_copy_$number"]
        }
    }
    puts "Clock tree: row gates split by location into [llength $split_gates]"
    set row_gates $split_gates
}

# Each such gate drives its registers through one buffer of its own, and
# the tree ends at the gate. Below the tree builder, a row's gate got two
# levels of buffers, and every branch was balanced to that one.
set row_nets {}
foreach gate $row_gates {
    set output [[$gate findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$output getName] -location $location \
                    -buffer_name "[$gate getName]_driver" -net_name "[$gate getName]_registers"]
    set driven [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    lappend row_nets [$output getName] [$driven getName]
}
set_cts_config -skip_nets $row_nets

# ----------------------------------------------------------------------
# Gates split by load location
# ----------------------------------------------------------------------

# The placer spreads the registers of one enable over their loads, for
# example a tracker entry's index over the whole match array, and such a
# gate then needs two levels of buffers. Each gate is copied once for
# every compact cluster of its loads (16 within 12 um), and each copy
# stands in the middle of its cluster. Leaf gates are split first, and
# the unit gates then over the places that their leaf gates have taken.
# Split in one pass, a unit gate's copy could stand where its leaf gates
# had been before they moved, up to 67 um from them.
set cluster_span [expr {round(${::env(LEAF_CLUSTER_SPAN_UM)} * $dbu)}]
set leaf_copies 0
set unit_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $row_gates} {
        continue
    }
    if {[string match u_cg_*.u_icg [$gate getName]]} {
        lappend unit_gates $gate
    } else {
        incr leaf_copies [split_gate $gate $cluster_span $::env(LEAF_CLUSTER_SINKS)]
    }
}
set unit_copies 0
foreach gate $unit_gates {
    incr unit_copies [split_gate $gate $cluster_span $::env(LEAF_CLUSTER_SINKS)]
}
puts "Clock tree: $leaf_copies copies of leaf clock gates and $unit_copies of unit clock gates"

# A gate whose cluster holds only flops drives it without a buffer, and
# the tree ends at the gate. With a buffer below every gate, as the tree
# builder puts it, the latest flop was 7 ps later at the same placement.
set direct {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $row_gates} {
        continue
    }
    set flops_only 1
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
            set flops_only 0
        }
    }
    if {$flops_only} {
        lappend direct [[[$gate findITerm GCLK] getNet] getName]
    }
}
set_cts_config -skip_nets $direct
puts "Clock tree: [llength $direct] gates drive their clusters directly"

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------

# Synthesis gives every gate the x1 cell, which needs a buffer behind it
# for more than a few registers. The gates are sized to their loads
# here, because no step may pick a gate cell (they are dont_use), so
# the leaf gates drive their registers and the unit gates the first
# level of their subtree without a buffer of their own.
set db [ord::get_db]
proc gate_master {loads unit_gate} {
    if {$unit_gate} {
        return ICGx5_ASAP7_75t_L
    } elseif {$loads <= 6} {
        return ICGx2_ASAP7_75t_L
    } elseif {$loads <= 16} {
        return ICGx3_ASAP7_75t_L
    }
    return ICGx4_ASAP7_75t_L
}

set sized {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    set unit_gate [string match u_cg_*.u_icg [$inst getName]]
    set master [gate_master $loads $unit_gate]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        dict incr sized $master
    }
}
dict for {master count} $sized {
    puts "Clock tree: $count clock gates sized to $master"
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The tree is built here because its SLVT buffers are barred for every
# other step; the flow's own call then keeps it (-keep_tree)
unset_dont_use [get_lib_cells $::env(CLOCK_BUFFERS)]
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS)
set_dont_use [get_lib_cells $::env(CLOCK_BUFFERS)]

# The tree builder puts its root cell on each clock port's net, where it
# drives only the mux beside it. A small cell there passes the edge
# 11 ps sooner than the x12 root cell.
foreach clock {clk_core hclk} {
    foreach iterm [[$block findNet $clock] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
        }
    }
}
