# ----------------------------------------------------------------------
# eco1_netlist.tcl
# Netlist patch applied to the frozen routed database
# ----------------------------------------------------------------------

read_db $::env(ECO1_START_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set changed [lmap unit $::env(ECO1_UNITS) { string cat $unit . }]
set flow_prefixes {rebuffer hold input output load remap split wire max_cap max_length clone}

proc changed_cell {name} {
    foreach prefix $::changed {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

proc flow_cell {name} {
    foreach prefix $::flow_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Filler and decap cells go now and come back after routing
remove_fillers

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Touched nets are kept by name, since a net can be destroyed later
set ::touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1001 "ECO: no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1002 "ECO: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc destroy_cell {inst} {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# The net that a net carries, back through buffers and the inverter
# pairs of repair
proc root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[changed_cell [$inst getName]]} {
            return $net
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match INV* $master] && [flow_cell [$inst getName]]} {
            set first [driver_of [[$inst findITerm A] getNet]]
            if {$first ne "" && [string match INV* [[[$first getInst] getMaster] getName]]
                && [flow_cell [[$first getInst] getName]]} {
                set net [[[$first getInst] findITerm A] getNet]
                continue
            }
        }
        return $net
    }
    return $net
}

# The buffers and inverters that drive a net, up to the first other cell;
# a load among them must not move onto the net
proc driver_chain {net} {
    set chain {}
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain [$inst getName]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# The scan inputs that a flop's output reaches through buffers
proc chain_successors {net {parity 0} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $depth > 8} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {([[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_buffer [$inst getName]]) && $parity == 0} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && ![string match scan_*_buffer [$inst getName]]} {
            lappend found {*}[chain_successors [[$inst findITerm Y] getNet] $parity [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# The chains as they stand, by flop name, from each scan input buffer
proc chain_orders {} {
    set block [ord::get_db_block]
    set orders {}
    for {set chain 0} {[$block findInst "scan_in_${chain}_buffer"] ne "NULL"} {incr chain} {
        set order {}
        set next [chain_successors [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]]
        while {[llength $next] == 1 && [[lindex $next 0] getMTerm] ne "NULL"
               && [[[lindex $next 0] getMTerm] getName] eq "SI"} {
            set inst [[lindex $next 0] getInst]
            lappend order [$inst getName]
            set next [chain_successors [[$inst findITerm QN] getNet]]
        }
        lappend orders $order
    }
    return $orders
}

set chains_before [chain_orders]

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set patch [open $::env(ECO1_PATCH)]
set checks {}
set counts {}
while {[gets $patch line] >= 0} {
    set fields [split $line "\t"]
    set op [lindex $fields 0]
    dict incr counts $op
    switch -- $op {
        S {
            destroy_cell [$block findInst [lindex $fields 1]]
        }
        D {
            destroy_cell [$block findInst [lindex $fields 1]]
        }
        N {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                utl::error FLW 1003 "ECO: net $name exists"
            }
            touch [odb::dbNet_create $block $name]
        }
        C {
            lassign [lrange $fields 1 end] name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                utl::error FLW 1004 "ECO: cell $name of $master not created"
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        W {
            lassign [lrange $fields 1 end] name pin net
            connect [$block findInst $name] $pin [net_of $net]
        }
        M {
            # Loads outside the changed units follow the new driver; scan
            # inputs stay on the chain of the register that drives them
            set from [net_of [lindex $fields 1]]
            set to [net_of [lindex $fields 2]]
            set upstream [driver_chain $to]
            foreach iterm [$from getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [changed_cell [$inst getName]]
                    || [[$iterm getMTerm] getName] eq "SI" || [$inst getName] in $upstream} {
                    continue
                }
                $iterm disconnect
                $iterm connect $to
            }
            foreach bterm [$from getBTerms] {
                $bterm disconnect
                $bterm connect $to
            }
            touch $from
            touch $to
        }
        V {
            lappend checks [lrange $fields 1 end]
        }
        K - R - G {
        }
        default {
            utl::error FLW 1005 "ECO: unknown patch line $line"
        }
    }
}
close $patch

# ----------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------

# Each gate of the database takes the enable of the new gate that most of
# its kept registers have in the new netlist. Registers whose new gate
# differs, and new registers, join their gate in the clock step.
set register_gate {}
set gate_enable {}
set patch [open $::env(ECO1_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        K - R { dict set register_gate [lindex $fields 1] [lindex $fields 2] }
        G     { dict set gate_enable [lindex $fields 1] [lindex $fields 2] }
    }
}
close $patch

# The gate above a clock pin, through buffers; a unit gate counts as none
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [expr {[changed_cell [$inst getName]] ? $inst : ""}]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set votes {}
dict for {name gate} $register_gate {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set above [gate_above [$inst findITerm CLK]]
    if {$above ne ""} {
        dict lappend votes [$above getName] $gate
    }
}

set gate_of {}
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![changed_cell [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $votes $name]} {
        continue
    }
    set tally {}
    foreach gate [dict get $votes $name] {
        dict incr tally $gate
    }
    set best ""
    set best_count 0
    dict for {gate count} $tally {
        if {$count > $best_count && $gate ne "UNGATED"} {
            set best $gate
            set best_count $count
        }
    }
    if {$best eq ""} {
        continue
    }
    dict set gate_of $name $best

    # A gate folded with its unit enable takes the new enable on its AND
    set enable [net_of [dict get $gate_enable $best]]
    set driver [driver_of [[$inst findITerm ENA] getNet]]
    if {$driver ne "" && [string match *_unit_enable [[$driver getInst] getName]]} {
        set target [[$driver getInst] findITerm A]
    } else {
        set target [$inst findITerm ENA]
    }
    if {[$target getNet] ne $enable} {
        connect [$target getInst] [[$target getMTerm] getName] $enable
        incr rewired
    }
}

set moves [open $::env(ECO1_GATES) w]
dict for {name gate} $gate_of {
    puts $moves "gate\t$name\t$gate"
}
set wrong 0
dict for {name gate} $register_gate {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    set above [expr {[$clock getNet] eq "NULL" ? "" : [gate_above $clock]}]
    if {$above eq ""} {
        set now [expr {[$clock getNet] eq "NULL" ? "NONE" : "UNGATED"}]
    } elseif {[dict exists $gate_of [$above getName]]} {
        set now [dict get $gate_of [$above getName]]
    } else {
        set now "UNMAPPED"
    }
    if {$now ne $gate} {
        puts $moves "register\t$name\t$gate"
        incr wrong
    }
}
close $moves
puts "ECO netlist: [dict size $gate_of] clock gates take a new enable ($rewired rewired), $wrong registers to join another gate"

# Inputs of kept cells and the loads outside the units: each must carry
# its signal of the new netlist, through buffers at most
set mended 0
foreach check $checks {
    lassign $check name pin expected
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set wanted [net_of $expected]
    if {$net eq "NULL" || [root $net] ne $wanted} {
        if {$name in [driver_chain $wanted]} {
            utl::warn FLW 1006 "ECO: $name/$pin would drive itself through $expected"
            continue
        }
        connect $inst $pin $wanted
        incr mended
    }
}

# ----------------------------------------------------------------------
# Scan chains joined again
# ----------------------------------------------------------------------

# Each chain keeps its order. Where a link ran through a register that
# went, or through a buffer or inverter of a changed unit, the next
# register's scan input takes the output of the one before it.
set relinked 0
set chain 0
foreach order $chains_before {
    set previous [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set scan_in [$inst findITerm SI]
        if {$scan_in ni [chain_successors $previous]} {
            connect $inst SI $previous
            incr relinked
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
    if {$tail ni [chain_successors $previous]} {
        connect [$tail getInst] A $previous
        incr relinked
    }
    incr chain
}
puts "ECO netlist: $relinked scan links joined again"

# ----------------------------------------------------------------------
# Cells left without a purpose
# ----------------------------------------------------------------------

# Buffers, inverters and restructured gates of the layout flow that now
# drive nothing go, and so do those above them. The enables of new clock
# gates stay: their gates are placed in the clock step.
set enable_nets {}
dict for {gate net} $gate_enable {
    dict set enable_nets $net 1
}
set swept 0
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [sinks $net] > 0 || [dict exists $enable_nets $name]} {
            continue
        }
        set inst [$driver getInst]
        if {[flow_cell [$inst getName]] || [changed_cell [$inst getName]]
            && ![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            destroy_cell $inst
            incr swept
            set again 1
        }
    }
}

# Nets that lost their last pin go; every other touched net loses its
# wires and is routed again
set emptied 0
set unrouted 0
set undriven {}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    if {[driver_of $net] eq "" && [llength [$net getBTerms]] == 0 && [sinks $net] > 0} {
        lappend undriven $name
    }
}

dict for {op count} $counts {
    puts "ECO netlist: $count patch lines of kind $op"
}
puts "ECO netlist: $mended pins connected again on their check, $swept cells without loads removed"
puts "ECO netlist: $emptied empty nets removed, $unrouted nets to route again"
puts "ECO netlist: [llength $undriven] nets with loads and no driver"
foreach name [lrange $undriven 0 19] {
    puts "ECO netlist: no driver on $name"
}

write_db $::env(ECO1_OUT_ODB)
