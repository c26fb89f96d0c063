# ----------------------------------------------------------------------
# floorplan_short_chain.tcl
# Fault case: chain 0 cut after 700 flops
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

# From the port through its buffer to the first flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
    }
}

for {set count 0} {$count < 700} {incr count} {
    set net [[[[scan_load $net] getInst] findITerm QN] getNet]
}
[scan_load $net] disconnect
