# ----------------------------------------------------------------------
# pins.tcl
# Port placement by edge and layer
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Pins of a frozen layout
# ----------------------------------------------------------------------

# Where FROZEN_PINS is set, every signal pin takes its shape from that
# table, so that a new layout on a frozen outline keeps the pins and
# their order, and nothing below runs
if {[info exists ::env(FROZEN_PINS)]} {
    set tech   [[ord::get_db] getTech]
    set table  [open $::env(FROZEN_PINS)]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[regexp {^(#|name\t)} $line]} {
            continue
        }
        lassign [split $line "\t"] name layer x_lo y_lo x_hi y_hi
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 971 "Pins: $name of $::env(FROZEN_PINS) is no port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x_lo $y_lo $x_hi $y_hi
        $bpin setPlacementStatus FIRM
        incr placed
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            utl::error FLW 972 "Pins: port [$bterm getName] has no shape in $::env(FROZEN_PINS)"
        }
    }
    puts "Pins: $placed pins placed from [file tail $::env(FROZEN_PINS)]"
    return
}
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set die_left    [expr {double([$die xMin]) / $dbu}]

# The logic area starts east of the SRAM columns
set logic_left 0.0
set west_column_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set logic_left [expr {max($logic_left, double([$box xMax]) / $dbu)}]
        if {[$box xMin] == [$core xMin]} {
            set west_column_right [expr {max($west_column_right, double([$box xMax]) / $dbu)}]
        }
    }
}
set logic_left [expr {$logic_left + $::env(MACRO_HALO_UM)}]
set logic_width [expr {$core_right - $logic_left}]

proc ports {patterns {direction ""}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]
                && ($direction eq "" || [$bterm getIoType] eq $direction)} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------
# West edge: AHB, clocks, resets, scan on M6
# ----------------------------------------------------------------------

# These pins cross both SRAM columns, whose obstructions cover M1 to M4,
# so they are placed one by one on M6 tracks clear of the M6 straps
set strap_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend strap_spans [list [expr {double([$box yMin]) / $dbu - 0.1}] \
                                          [expr {double([$box yMax]) / $dbu + 0.1}]]
            }
        }
    }
}

proc clear_of_straps {y spans} {
    foreach span $spans {
        lassign $span low high
        if {$y > $low && $y < $high} {
            return 0
        }
    }
    return 1
}

# Clocks, resets and AHB pins gather at mid height, where the clock
# trees are rooted and the AHB registers stand. Scan ports of chain N sit
# at the height of that chain's band; chain 15 (hclk) joins the AHB pins.
set m6_pitch  0.064
set m6_offset 0.016
set spacing   [expr {8 * $m6_pitch}]

set west_names [concat \
    [ports {clk_core hclk scan_clk rst_core_n hresetn test_mode scan_en}] \
    [ports {ahb_*} INPUT] [ports {ahb_*} OUTPUT]]
set chains [expr {$::env(SCAN_CHAINS) - 1}]
lappend west_names "scan_in\[$chains\]" "scan_out\[$chains\]"

set wanted {}
set y [expr {($core_bottom + $core_top) / 2 - [llength $west_names] * $spacing / 2}]
foreach name $west_names {
    lappend wanted [list $y $name]
    set y [expr {$y + $spacing}]
}
set band [expr {($core_top - $core_bottom) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_bottom + ($chain + 0.5) * $band}]
    lappend wanted [list $y "scan_in\[$chain\]"] [list [expr {$y + $spacing}] "scan_out\[$chain\]"]
}

# From south to north, each pin takes the first free track at or above
# its wanted height
set last -1.0
foreach item [lsort -real -index 0 $wanted] {
    lassign $item y name
    set y [expr {max($y, $last + $spacing)}]
    set track [expr {ceil(($y - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
    while {![clear_of_straps $track $strap_spans]} {
        set track [expr {$track + $m6_pitch}]
    }
    place_pin -pin_name $name -layer M6 -location [list $die_left $track] -force_to_die_boundary
    set last $track
}

# ----------------------------------------------------------------------
# North, east and south edges
# ----------------------------------------------------------------------

# Host requests enter above the ingress and tracker, and responses leave
# from the north-east corner above the response merge
set north_split [expr {$logic_left + 0.55 * $logic_width}]
set_io_pin_constraint -pin_names [ports {host_req_* host_rsp_ready}] \
    -region [format "top:%.2f-%.2f" $logic_left $north_split]
set_io_pin_constraint -pin_names [ports {host_rsp_valid host_rsp_write host_rsp_id* host_rsp_data* host_rsp_last host_rsp_poison}] \
    -region [format "top:%.2f-%.2f" $north_split $core_right]

# Read data feeds the ECC decode and the response merge in the north
# half; commands and write data leave from the south half
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [ports {dram_rd_*}] \
    -region [format "right:%.2f-%.2f" $middle $core_top]
set_io_pin_constraint -pin_names [ports {dram_cmd_* dram_wr_*}] \
    -region [format "right:%.2f-%.2f" $core_bottom $middle]

# The second column stops short of the south edge, and the victim
# registers and the fill unit's beat registers stand in the pocket below
# it. Write queue and read data leave right under them, so that neither
# 256-bit bus runs along the south edge beneath the target RAM to reach
# the logic area. Read requests serve the MSHR file in the centre.
set media_left  [expr {$west_column_right + $::env(MACRO_HALO_UM)}]
set south_split [expr {$logic_left + 0.45 * $logic_width}]
set_io_pin_constraint -pin_names [ports {media_wq_* media_rd_*}] \
    -region [format "bottom:%.2f-%.2f" $media_left $south_split]
set_io_pin_constraint -pin_names [ports {media_req_*}] \
    -region [format "bottom:%.2f-%.2f" $south_split $core_right]

set corner 2.0
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $corner

# ----------------------------------------------------------------------
# Wide buses spread over their edges
# ----------------------------------------------------------------------

# place_pins packs a 256- or 288-bit bus at two tracks, into about 20 um
# of edge, and the bus then crosses the logic in a band that high. The
# DRAM buses and the host requests take their regions at even steps
# instead, in the order that place_pins chose, the two layers in turn,
# one pin every 0.4 to 0.6 um on each layer. A pin on the upper layer
# that would land on a strap takes the lower layer at the same place.
set pitch  [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

set m7_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend m7_spans [list [expr {double([$box xMin]) / $dbu - 0.1}] \
                                       [expr {double([$box xMax]) / $dbu + 0.1}]]
            }
        }
    }
}

proc edge_order {names side} {
    set located {}
    foreach name $names {
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
        if {$side eq "right"} {
            lappend located [list [expr {[$box yMin] + [$box yMax]}] $name]
        } else {
            lappend located [list [expr {[$box xMin] + [$box xMax]}] $name]
        }
    }
    return [lmap item [lsort -integer -index 0 $located] { lindex $item 1 }]
}

foreach {names side low high upper lower spans} [list \
    [ports {dram_cmd_* dram_wr_*}] right [expr {max($core_bottom, $corner)}] $middle M6 M4 $strap_spans \
    [ports {dram_rd_*}] right $middle [expr {min($core_top, $die_top - $corner)}] M6 M4 $strap_spans \
    [ports {host_req_* host_rsp_ready}] top $logic_left $north_split M7 M5 $m7_spans] {
    set step [expr {($high - $low) / [llength $names]}]
    set along [expr {$low + $step / 2}]
    set index 0
    foreach name [edge_order $names $side] {
        set layer $upper
        set track [expr {round(($along - [dict get $offset $layer]) / [dict get $pitch $layer]) \
                         * [dict get $pitch $layer] + [dict get $offset $layer]}]
        if {$index % 2 || ![clear_of_straps $track $spans]} {
            set layer $lower
            set track [expr {round(($along - [dict get $offset $layer]) / [dict get $pitch $layer]) \
                             * [dict get $pitch $layer] + [dict get $offset $layer]}]
        }
        if {$side eq "right"} {
            set location [list $die_right $track]
        } else {
            set location [list $track $die_top]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
        incr index
    }
}

# Fixed, so that no later step moves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
