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

# ----------------------------------------------------------------------
# Crossing between the staging RAMs
# ----------------------------------------------------------------------

# The lower staging RAM and the mask RAM are written from the ingress
# queue and write buffer beside the upper RAM, and the lower RAM's read
# data goes back up, so about 350 nets run north-south past the gap
# between the two RAMs. With the ingress cells packed against the
# channel, the vertical gcell edges there overflowed. The channel is
# doubled in width from the lower RAM's write data pins to the upper
# RAM's, the span that these nets share. A partial blockage does not
# serve here: the detailed placer takes it for a hard one and moves its
# cells into the channel.
proc lowest_pin {inst pattern} {
    set low ""
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set y [[$iterm getBBox] yMin]
            if {$low eq "" || $y < $low} {
                set low $y
            }
        }
    }
    return $low
}

set staging_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_stage_ram* [$inst getName]]} {
        lappend staging_rams [list [[$inst getBBox] yMin] $inst]
    }
}
if {[llength $staging_rams] != 2} {
    utl::error FLW 932 "Placement: [llength $staging_rams] staging RAMs in the second column"
}
lassign [lsort -integer -index 0 $staging_rams] lower_ram upper_ram

set crossing_left   [expr {double($pin_edge) / $dbu + $channel_width}]
set crossing_bottom [expr {double([lowest_pin [lindex $lower_ram 1] wd_in*]) / $dbu}]
set crossing_top    [expr {double([lowest_pin [lindex $upper_ram 1] wd_in*]) / $dbu}]

create_blockage -soft -region [list \
    $crossing_left $crossing_bottom [expr {$crossing_left + $channel_width}] $crossing_top]
