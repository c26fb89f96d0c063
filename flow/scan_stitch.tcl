# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# The clock ports behind a net: back through buffers, inverters and the
# clock mux, and through clock gates by their clock pin only. A flop
# belongs to hclk if hclk reaches it, and to clk_core otherwise; scan_clk
# reaches both trees through the muxes.
set ::clock_ports_of_net {}
proc clock_ports {net {depth 0}} {
    set name [$net getName]
    if {[dict exists $::clock_ports_of_net $name]} {
        return [dict get $::clock_ports_of_net $name]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || $depth > 12} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential]} {
            continue
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            set upstream [$input getNet]
            if {$upstream ne "NULL"} {
                lappend found {*}[clock_ports $upstream [expr {$depth + 1}]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::clock_ports_of_net $name $found
    return $found
}

proc clock_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    set ports [clock_ports $net]
    if {"hclk" in $ports} {
        return hclk
    }
    if {"clk_core" in $ports} {
        return clk_core
    }
    return ""
}

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# A flop that takes data from the other domain within a few gates is the
# first stage of a synchronizer, or captures a held word. A first stage
# named as such counts too, whatever drives it.
proc takes_crossing {inst domain} {
    if {[string match *stage1_q* [$inst getName]]} {
        return 1
    }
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
                    set source_domain [clock_domain $driver]
                    if {$source_domain ne "" && $source_domain ne $domain} {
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

# ----------------------------------------------------------------------
# Flops by domain and place
# ----------------------------------------------------------------------

set core_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set item [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch -- [clock_domain $inst] {
        clk_core { lappend core_flops $item }
        hclk     { lappend hclk_flops $item }
        default  { utl::error FLW 921 "Scan: no clock domain for [$inst getName]" }
    }
}

# Each chain runs east along the lower half of its band and back west
# along the upper half, so it starts and ends near the west edge where
# its ports are
proc snake {items} {
    set items [lsort -real -index 2 $items]
    set half [expr {[llength $items] / 2}]
    concat [lsort -real -index 1 [lrange $items 0 $half-1]] \
           [lsort -real -decreasing -index 1 [lrange $items $half end]]
}

# Falling-edge flops go first, so no value passes two stages in one
# clock. A chain never ends on a flop that takes data from the other
# clock, since a synchronizer's first stage must feed its second alone.
proc chain_order {items domain} {
    set falling {}
    set rising {}
    foreach item [snake $items] {
        if {[string match SDFL* [[[lindex $item 0] getMaster] getName]]} {
            lappend falling $item
        } else {
            lappend rising $item
        }
    }
    set order [lmap item [concat $falling $rising] { lindex $item 0 }]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![takes_crossing [lindex $order $last] $domain]} {
            break
        }
    }
    if {$last < 0} {
        utl::error FLW 922 "Scan: every flop of a chain takes data from the other clock"
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

set core_flops [lsort -real -index 2 $core_flops]
set orders {}
set core_chains [expr {$chains - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend orders [chain_order [lrange $core_flops $first $last] clk_core]
}
lappend orders [chain_order $hclk_flops hclk]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Every scan port gets a buffer of its own beside the chain's end flop,
# as the other ports got theirs before placement
set ::scan_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {name input_net output_net near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::scan_port_buffer $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set order    [lindex $orders $chain]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # The RTL leaves scan_in unread and ties scan_out low
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer "scan_in_${chain}_buffer" $port_net $net [lindex $order 0]

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    port_buffer "scan_out_${chain}_buffer" $net $port_net [lindex $order end]

    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "Scan: chain $chain, [llength $order] flops"
}

# The port buffers join the supply nets by the grid's rules
global_connect
