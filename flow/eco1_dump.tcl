# ----------------------------------------------------------------------
# eco1_dump.tcl
# Connectivity of the frozen database for the ECO patch
# ----------------------------------------------------------------------

read_db $::env(ECO1_START_ODB)
set block [ord::get_db_block]

# One line a cell and one a pin, tab separated; filler, decap and tap
# cells carry no logic and are left out
set out [open $::env(ECO1_DUMP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out [join [list I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [[$iterm getMTerm] getIoType]] "\t"]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $out [join [list B [$bterm getName] [$net getName]] "\t"]
    }
}
close $out
puts "ECO dump: [llength [$block getInsts]] cells written to $::env(ECO1_DUMP)"

# Output pins of every master, for the new cells' directions
set out [open $::env(ECO1_MASTERS) w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                puts $out "[$master getName] [$mterm getName]"
            }
        }
    }
}
close $out
