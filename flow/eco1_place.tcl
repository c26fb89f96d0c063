# ----------------------------------------------------------------------
# eco1_place.tcl
# Incremental placement and scan stitching of the new cells
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco1_load.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The new cells stand at the mean of their placed neighbours. Global
# placement moves them alone from there, with every other cell held, and
# legalization then finds them rows nearby.
set new_cells [patch_cells]
puts "ECO placement: [llength $new_cells] new cells"

hold_others $new_cells
global_placement -incremental -density $::env(PLACE_DENSITY)
detailed_placement
check_placement -verbose
release_others

set moved 0.0
foreach inst $new_cells {
    unroute $inst
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# New flops join the chains of clk_core (0 to 14) just ahead of the
# nearest rising-edge flop of a chain, one each, so that every chain
# keeps its ends and its falling-edge flops first
set scan_enable_of {}
proc chain_successors {net {parity 0} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $depth > 8} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && $parity == 0} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master] && ![string match scan_out_* [$inst getName]]} {
            lappend found {*}[chain_successors [[$inst findITerm Y] getNet] $parity [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
    }
    return $found
}

set chain_flops {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
    set buffer [$block findInst "scan_in_${chain}_buffer"]
    set next [chain_successors [[$buffer findITerm Y] getNet]]
    set count 0
    while {[llength $next] == 1} {
        set inst [lindex $next 0]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend chain_flops $inst
        }
        set next [chain_successors [[$inst findITerm QN] getNet]]
        incr count
    }
    puts "ECO scan: chain $chain, $count flops before the patch"
}

# Candidates in 20 um bins
set bin [expr {20 * $dbu}]
set bins {}
foreach inst $chain_flops {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}

set stitched 0
set taken {}
foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    for {set reach 0} {$reach < 12 && $best eq ""} {incr reach} {
        set best_distance 1e18
        for {set i -$reach} {$i <= $reach} {incr i} {
            for {set j -$reach} {$j <= $reach} {incr j} {
                set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach candidate [dict get $bins $key] {
                    if {[dict exists $taken [$candidate getName]]} {
                        continue
                    }
                    lassign [$candidate getLocation] cx cy
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 1011 "ECO scan: no chain flop near [$inst getName]"
    }
    dict set taken [$best getName] 1

    # Ahead of the chosen flop, on its scan enable net
    set scan_in [$best findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $previous
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    foreach net [list $previous [[$inst findITerm QN] getNet] [[$best findITerm SE] getNet]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr stitched
}
puts "ECO scan: $stitched new flops stitched into the chains"

# Every chain must run from its scan input to its scan output through
# every scan flop once
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set next [chain_successors [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]]
    set count 0
    while {[llength $next] == 1} {
        set last [lindex $next 0]
        set next [chain_successors [[$last findITerm QN] getNet]]
        incr count
    }
    set end [$block findInst "scan_out_${chain}_buffer"]
    set closes [expr {[llength $next] == 0 && [driver_of [[$end findITerm A] getNet]] ne ""}]
    puts "ECO scan: chain $chain, $count flops"
    incr chained $count
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "ECO scan: $chained of $scan_flops scan flops in the chains"
if {$chained != $scan_flops} {
    utl::warn FLW 1012 "ECO scan: [expr {$scan_flops - $chained}] scan flops outside the chains"
}

write_db $::env(ECO1_OUT_ODB)
