# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# A fault case edits the design here, to show that the checks catch it
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failed 0

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc verdict {name faults {figure ""}} {
    if {[llength $faults]} {
        puts "FAIL  [string trim "$name $figure"], faults [llength $faults]"
        foreach fault [lrange $faults 0 9] {
            puts "        $fault"
        }
        incr ::failed
    } else {
        puts "PASS  [string trim "$name $figure"]"
    }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

# The outline is 1.3 wide to 1 high; the placed cells and macros fill at
# least the target share of the core and no more than the placement
# density allows
set width  [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$width / $height}]
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$area / ($width * $height)}]

set faults {}
if {abs($aspect - $::env(CORE_ASPECT)) > 0.02} {
    lappend faults [format "aspect %.3f, not %s" $aspect $::env(CORE_ASPECT)]
}
if {$utilization < $::env(CORE_UTILIZATION_TARGET) - 0.005 || $utilization > $::env(PLACE_DENSITY)} {
    lappend faults [format "utilization %.3f outside %s to %s" $utilization \
        $::env(CORE_UTILIZATION_TARGET) $::env(PLACE_DENSITY)]
}
verdict outline $faults [format "(core %.1f x %.1f um, aspect %.3f, utilization %.1f%%)" \
    $width $height $aspect [expr {100 * $utilization}]]

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------

proc macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set faults {}
set west   {}
set second {}
foreach {name column} {
    *u_fill_ram0* west  *u_fill_ram1* west  *u_victim_ram* west
    *u_stage_ram0* second  *u_stage_ram1* second  *u_stage_mask_ram* second  *u_target_ram* second
} {
    set inst [macro $name]
    if {$inst eq ""} {
        lappend faults "no macro $name"
        continue
    }
    lappend $column $inst
    if {[$inst getOrient] ne "MY"} {
        lappend faults "[$inst getName] is [$inst getOrient], not MY"
    }
}
if {[llength $macros] != 7} {
    lappend faults "[llength $macros] macros, not 7"
}

if {![llength $faults]} {
    # The west column stands flush with the core edge, the victim RAM at
    # its south end; the second column's pin edges line up, staging RAMs
    # at the north end
    set west_right 0
    foreach inst $west {
        set box [$inst getBBox]
        if {[$box xMin] != [$core xMin]} {
            lappend faults "[$inst getName] is not flush with the core's west edge"
        }
        set west_right [expr {max($west_right, [$box xMax])}]
    }
    if {[[[lindex $west 2] getBBox] yMin] > [[[lindex $west 0] getBBox] yMin]
        || [[[lindex $west 2] getBBox] yMin] > [[[lindex $west 1] getBBox] yMin]} {
        lappend faults "the victim RAM is not at the south end of the west column"
    }
    set pin_edges [lsort -unique [lmap inst $second { [$inst getBBox] xMax }]]
    if {[llength $pin_edges] != 1} {
        lappend faults "the second column's pin edges do not line up"
    }
    set second_left [tcl::mathfunc::min {*}[lmap inst $second { [$inst getBBox] xMin }]]
    set channel [um [expr {$second_left - $west_right}]]
    if {$channel < 12.0} {
        lappend faults [format "pin channel %.1f um, under 12 um" $channel]
    }
    set stage_bottom [tcl::mathfunc::min {*}[lmap inst [lrange $second 0 1] { [$inst getBBox] yMin }]]
    set other_top [tcl::mathfunc::max {*}[lmap inst [lrange $second 2 3] { [$inst getBBox] yMax }]]
    if {$stage_bottom < $other_top} {
        lappend faults "the staging RAMs are not at the north end of the second column"
    }
    verdict macros $faults [format "(7 macros MY, pin channel %.1f um)" $channel]
} else {
    verdict macros $faults
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No cell and no row within the halo of a macro
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu) - 1}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right  [expr {[$box xMax] + $halo}]
    set top    [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $right && [$cell_box xMax] > $left
            && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
            lappend faults "[$cell getName] within the halo of [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left
            && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            lappend faults "[$row getName] within the halo of [$inst getName]"
        }
    }
}
verdict keep-outs $faults "(halo $::env(MACRO_HALO_UM) um)"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Host north on M5 or M7, DRAM east on M4 or M6, media south on M5 or M7,
# the rest west on M4 or M6, none on a supply wire; supplies only as M7
# straps
set edge_wires {}
set reach [expr {$dbu * 1}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && ([$box xMin] < [$die xMin] + $reach || [$box xMax] > [$die xMax] - $reach
                                  || [$box yMin] < [$die yMin] + $reach || [$box yMax] > [$die yMax] - $reach)} {
                lappend edge_wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    lappend faults "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    switch -glob -- $name {
        host_*  { set edge north; set layers {M5 M7} }
        dram_*  { set edge east;  set layers {M4 M6} }
        media_* { set edge south; set layers {M5 M7} }
        default { set edge west;  set layers {M4 M6} }
    }
    if {[llength $bpins] != 1} {
        lappend faults "$name has [llength $bpins] pins"
        continue
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "$name is not placed"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
        lappend faults "$name on $layer, not [join $layers { or }]"
    }
    switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$on_edge} {
        lappend faults "$name is not on the $edge edge"
    }
    foreach wire $edge_wires {
        lassign $wire wire_layer left bottom right top
        if {$wire_layer eq $layer && [$box xMin] < $right && [$box xMax] > $left
            && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend faults "$name lies on a supply wire of $layer"
        }
    }
}
verdict pins $faults "($signal_pins signal pins)"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Signals route on M1 to M7, and no wire of the block lies above M7
set faults {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set layer [$tech findLayer $::env($setting)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend faults "$setting is $::env($setting)"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "[$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict layers $faults "($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The clock ports that reach a net, back through buffers, inverters,
# the clock muxes and the clock pins of clock gates
set ::sources_of_net {}
proc clock_sources {net {depth 0}} {
    if {$net eq "NULL" || $depth > 12} {
        return {}
    }
    set key [$net getName]
    if {[dict exists $::sources_of_net $key]} {
        return [dict get $::sources_of_net $key]
    }
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[[$inst getMaster] isSequential]} {
            continue
        } else {
            set inputs [$inst getITerms]
        }
        foreach input $inputs {
            if {[$input isInputSignal]} {
                lappend found {*}[clock_sources [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::sources_of_net $key $found
    return $found
}

proc domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return none
    }
    set sources [clock_sources [$clock_pin getNet]]
    if {"hclk" in $sources} {
        return hclk
    }
    if {"clk_core" in $sources} {
        return clk_core
    }
    return none
}

# A flop that takes data from the other domain within a few gates is the
# first stage of a synchronizer, or captures a held word
proc takes_crossing {inst} {
    set own [domain $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[[$driver getMaster] isSequential]} {
                    if {[domain $driver] ni [list $own none]} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The instance whose output drives a net, through buffers and inverters
proc source_of {net} {
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The scan inputs that a net reaches through buffers; a chain link has
# exactly one
proc scan_inputs {net} {
    set found {}
    set nets [list $net]
    for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend faults "chain $chain has no ports"
        continue
    }
    set wanted [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "hclk" : "clk_core"}]
    set flops {}
    set next [scan_inputs [$scan_in getNet]]
    while {[llength $next] == 1} {
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            lappend faults "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set chained $inst $chain
        lappend flops $inst
        if {[domain $inst] ne $wanted} {
            lappend faults "chain $chain holds [$inst getName] of [domain $inst]"
        }
        set next [scan_inputs [[$inst findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        lappend faults "chain $chain forks after [llength $flops] flops"
    }
    lappend lengths [llength $flops]
    if {![llength $flops]} {
        lappend faults "chain $chain is empty"
        continue
    }

    set last [lindex $flops end]
    if {[source_of [$scan_out getNet]] ne $last} {
        lappend faults "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[takes_crossing $last]} {
        lappend faults "chain $chain ends on [$last getName], which takes data from the other clock"
    }
}

foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
        lappend faults "[$inst getName] is in no chain"
    }
}

# The clk_core chains shift in one pattern, so they are balanced within
# 1% of the longest; the hclk chain is the shorter one
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths]} {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > 0.01 * $longest} {
        set faults [linsert $faults 0 "clk_core chains hold $shortest to $longest flops, more than 1% apart"]
    }
    if {[lindex $lengths end] > $longest} {
        set faults [linsert $faults 0 "the hclk chain holds [lindex $lengths end] flops, more than the longest clk_core chain"]
    }
}
verdict chains $faults "([llength $lengths] chains of [join $lengths {, }] flops)"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failed} {
    puts "Floorplan check: groups failed $failed of 6"
    exit 1
}
puts "Floorplan check: all 6 groups pass"
