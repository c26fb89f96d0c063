# ----------------------------------------------------------------------
# eco1_load.tcl
# ECO database, libraries and constraints of one step
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO1_IN_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The project's constraints with the built tree, as the frozen ECO reads
# them; scan_en stays free so that shift paths get hold repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(ECO1_EXTRA_SDC)]} {
    foreach sdc $::env(ECO1_EXTRA_SDC) {
        source $sdc
    }
}
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::changed_units [lmap unit $::env(ECO1_UNITS) { string cat $unit . }]

proc changed_cell {name} {
    foreach prefix $::changed_units {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cells that the patch created, by its lines that create them
proc patch_cells {} {
    set cells {}
    set patch [open $::env(ECO1_PATCH)]
    while {[gets $patch line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "C"} {
            set inst [[ord::get_db_block] findInst [lindex $fields 1]]
            if {$inst ne "NULL"} {
                lappend cells $inst
            }
        }
    }
    close $patch
    return $cells
}

# Nets of a cell lose their wires when the cell moves or changes
proc unroute {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Cells other than the given ones are held in place around a legalization
proc hold_others {movable} {
    set ::held {}
    set free {}
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::held $inst
        }
    }
}

proc release_others {} {
    foreach inst $::held {
        $inst setPlacementStatus PLACED
    }
    set ::held {}
}
