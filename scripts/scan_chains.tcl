# ----------------------------------------------------------------------
# scan_chains.tcl
# Length and polarity of every scan chain
# ----------------------------------------------------------------------

foreach name {CHECK_LIBERTY CHECK_ODB CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  scan chains: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_ODB)] {
    if {![file readable $file]} {
        puts "FAIL  scan chains: cannot read $file"
        exit 1
    }
}

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc fault {text} {
    puts "FAIL  scan chains: $text"
    exit 1
}

# ----------------------------------------------------------------------
# Buffers and inverters on a chain
# ----------------------------------------------------------------------

set ::function_of_master {}
proc cell_function {master} {
    set name [$master getName]
    if {![dict exists $::function_of_master $name]} {
        set function other
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell]} {
            if {[get_property [lindex $cell 0] is_buffer]} {
                set function buffer
            } elseif {[get_property [lindex $cell 0] is_inverter]} {
                set function inverter
            }
        }
        dict set ::function_of_master $name $function
    }
    dict get $::function_of_master $name
}

# The scan inputs and scan outputs that a net reaches through buffers
# and inverters, each with the number of inversions on its way
proc chain_loads {net} {
    set found {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach item $front {
            lassign $item net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                    continue
                }
                set function [cell_function [$inst getMaster]]
                if {$function eq "other"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] \
                            [expr {$inversions + ($function eq "inverter")}]]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set output [open $::env(CHECK_OUTPUT) w]
puts $output "# database [file tail $::env(CHECK_ODB)]"
puts $output "chain\tlength\tinverted\tfirst\tlast"

set chains 0
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        fault "scan_in\[$chain\] is not connected"
    }
    set length 0
    set inversions 0
    set first ""
    set last ""
    set seen {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : $last}]"
        }
        lassign [lindex $loads 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on $object"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $seen $name]} {
            fault "chain $chain loops at $name"
        }
        dict set seen $name 1
        if {$first eq ""} {
            set first $name
        }
        set last $name
        incr length

        # ASAP7 scan flops have QN only, so every stage inverts
        set output_pin [$object findITerm QN]
        if {$output_pin ne "NULL"} {
            incr inversions
        } else {
            set output_pin [$object findITerm Q]
        }
        if {$output_pin eq "NULL" || [$output_pin getNet] eq "NULL"} {
            fault "chain $chain: $name drives nothing"
        }
        set net [$output_pin getNet]
    }
    puts $output "$chain\t$length\t[expr {$inversions % 2}]\t$first\t$last"
    incr chains
}
close $output

if {$chains == 0} {
    fault "no scan_in port"
}
puts "Scan chains: $chains traced"
