# ----------------------------------------------------------------------
# place_checks.tcl
# Constraint, macro and supply checks on the placed design
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The project's own file, not the flow's rewritten copy, so that a name
# that matches nothing shows
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
        lappend faults "constraints: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every gap that check_setup finds fails: unconstrained endpoints, ports
# without delays, unclocked registers, loops
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {^Warning} $line]} {
        lappend faults "timing: $line"
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {name box} $boxes {
    lassign $box inst left bottom right top
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    if {$left % $grid || $bottom % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    dict for {other other_box} $boxes {
        lassign $other_box - other_left other_bottom other_right other_top
        if {$other ne $name && $left < $other_right && $other_left < $right
            && $bottom < $other_top && $other_bottom < $top} {
            lappend faults "macro: $name overlaps $other"
        }
    }
}

utl::redirectStringBegin
set placement_fault [catch {check_placement -verbose} message]
set messages [utl::redirectStringEnd]
if {$placement_fault} {
    lappend faults "placement: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend faults "supply: $net_name: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach fault [lrange $faults 0 49] {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    utl::error FLW 941 "Placement checks: faults [llength $faults]"
}
puts "Placement checks: constraints, macros and supplies pass"
