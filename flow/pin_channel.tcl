# ----------------------------------------------------------------------
# pin_channel.tcl
# Pin channel east of the second SRAM column
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] place.tcl]

# The second column's pins face the logic area. With the 2 um halo
# alone, global routing overflowed along that edge (usage 12 to 13
# against 8 tracks), where the SRAM nets meet the first row of logic.
# The channel of 12 um keeps global placement back from the pins and
# ends with the column; legalization may still use it.
set pin_edge 0
set column_bottom [$core yMax]
set column_top    [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > [$core xMin]} {
        set pin_edge      [expr {max($pin_edge, [$box xMax])}]
        set column_bottom [expr {min($column_bottom, [$box yMin])}]
        set column_top    [expr {max($column_top, [$box yMax])}]
    }
}

set channel_width 12.0
create_blockage -soft -region [list \
    [expr {double($pin_edge) / $dbu}] [expr {double($column_bottom) / $dbu}] \
    [expr {double($pin_edge) / $dbu + $channel_width}] [expr {double($column_top) / $dbu}]]
