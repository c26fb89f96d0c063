# ----------------------------------------------------------------------
# cts.tcl
# Clock wire model and clock gate sizes ahead of the tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, over twice what the
# trunks get on M5 (19 ohm/um), and the tree would then be built for too
# much delay
set_wire_rc -clock -layer M5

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
