# ----------------------------------------------------------------------
# eco1_repair.tcl
# Repair of the new logic alone, at both corners
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco1_load.tcl

# Routed cells and nets stay as they are: repair may only buffer and size
# what the patch made or wired anew, whose nets carry no wires yet
set held_cells 0
set held_nets 0
set free_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    # Nets to the output ports stay free, so that repair can meet the
    # ECO's output transition limit
    if {[$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set routed 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
            set routed 0
            break
        }
    }
    set drives_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            set drives_port 1
        }
    }
    if {$routed && !$drives_port} {
        $inst setDoNotTouch 1
        incr held_cells
    } else {
        lappend free_cells [$inst getName]
    }
}
puts "ECO repair: $held_cells cells and $held_nets nets held, [llength $free_cells] cells free"

# A swap of threshold voltage keeps the pins where they are, so the
# wires stay
proc footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
}

set start_state {}
foreach inst $free_cells {
    set cell [$block findInst $inst]
    dict set start_state $inst [list [$cell getLocation] [footprint $cell]]
}

estimate_parasitics -placement
puts "ECO repair, before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_design

# An output whose wire to the port is too long for the transition limit
# gets a buffer beside its pin
set port_buffers 0
with_output_to_variable slews { report_check_types -max_slew -violators }
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, double([$core xMin]) / $dbu + 2.0), double([$core xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 1.0)}]
    incr port_buffers
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
        -buffer_name "eco1_port_buffer_$port_buffers" -net_name "eco1_port_net_$port_buffers"
}
puts "ECO repair: $port_buffers outputs take a buffer beside their pin"
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

# Legal rows for the repair cells, with every other cell held
set movable {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend movable $inst
    }
}
set before $start_state
hold_others $movable
detailed_placement
check_placement -verbose
release_others

# Only cells that repair added, moved or sized lose their wires
set changed 0
foreach inst $movable {
    set state [list [$inst getLocation] [footprint $inst]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
        unroute $inst
        incr changed
    }
}
puts "ECO repair: $changed cells added, moved or sized"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

estimate_parasitics -placement
puts "ECO repair, after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO1_OUT_ODB)
