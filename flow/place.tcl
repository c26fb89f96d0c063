# ----------------------------------------------------------------------
# place.tcl
# Placement settings ahead of global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Pin channel between the SRAM columns
# ----------------------------------------------------------------------

# The west column's 1,500 pins leave through this channel and over the
# second column on M5 to M7. Global placement keeps cells out of it, so
# the channel keeps its tracks for those wires; legalization may still
# use it. A partial blockage is no choice here, because the channel's
# taps and end caps would lie under it.
set west_column_right 0
set second_column_left [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west_column_right [expr {max($west_column_right, [$box xMax])}]
    } else {
        set second_column_left [expr {min($second_column_left, [$box xMin])}]
    }
}
if {$west_column_right == 0 || $second_column_left <= $west_column_right} {
    utl::error FLW 931 "Placement: no pin channel between the SRAM columns"
}

create_blockage -soft -region [list \
    [expr {double($west_column_right) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($second_column_left) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# ----------------------------------------------------------------------
# Corner above the west column
# ----------------------------------------------------------------------

# The corner north of the west column is reached from the logic only on
# M6 over the staging RAMs. Cells that global placement spills there
# (ingress, host port buffers) cross the column on M6, where the fill
# RAM wires already leave few tracks.
set west_column_top [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
        set west_column_top [expr {max($west_column_top, [$box yMax])}]
    }
}

create_blockage -soft -region [list \
    [expr {double([$core xMin]) / $dbu}] [expr {double($west_column_top) / $dbu}] \
    [expr {double($second_column_left) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
