# ----------------------------------------------------------------------
# floorplan.tcl
# SRAM columns along the west edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set halo       $::env(MACRO_HALO_UM)
set column_gap $::env(MACRO_COLUMN_GAP_UM)
set row_gap    $::env(MACRO_ROW_GAP_UM)

# Exactly one macro of a master family whose name holds the pattern;
# the hierarchy separator of the netlist does not matter
proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Floorplan: [llength $found] macros of $master_pattern match $name_pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set fill_ram0   [find_macro fakeram7_64x256 *u_fill_ram0*]
set fill_ram1   [find_macro fakeram7_64x256 *u_fill_ram1*]
set victim_ram  [find_macro fakeram7_64x256 *u_victim_ram*]
set stage_ram0  [find_macro fakeram7_64x256 *u_stage_ram0*]
set stage_ram1  [find_macro fakeram7_64x256 *u_stage_ram1*]
set mask_ram    [find_macro fakeram7_128x64 *u_stage_mask_ram*]
set target_ram  [find_macro fakeram* *u_target_ram*]

# ----------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------

# Flush with the core edge and mirrored, so the pins on the macros'
# left edge face east into the channel. The victim RAM stands at the
# south end, nearest the media pins.
set column_width 0.0
set y $core_bottom
foreach inst [list $victim_ram $fill_ram1 $fill_ram0] {
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    set column_width [expr {max($column_width, $width)}]
    set y [expr {$y + $height + $row_gap}]
}
set west_column_top [expr {$y - $row_gap}]

# ----------------------------------------------------------------------
# Second column
# ----------------------------------------------------------------------

# Pin edges line up on the logic side. The staging RAMs stand at the
# north end, nearest the host request pins, a row pair below the core
# edge, since the macros snap upwards to their pins' tracks.
set second_column_left [expr {$core_left + $column_width + $column_gap}]
set pin_edge 0.0
foreach inst [list $stage_ram0 $stage_ram1 $mask_ram $target_ram] {
    set pin_edge [expr {max($pin_edge, $second_column_left + [lindex [macro_size $inst] 0])}]
}

set y [expr {$core_top - 0.54}]
foreach inst [list $stage_ram0 $stage_ram1 $mask_ram $target_ram] {
    lassign [macro_size $inst] width height
    set y [expr {$y - $height}]
    place_macro -macro_name [$inst getName] -location [list [expr {$pin_edge - $width}] $y] -orientation MY
    set y [expr {$y - $row_gap}]
}
set second_column_bottom [expr {$y + $row_gap}]

# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------

foreach inst [list $fill_ram0 $fill_ram1 $victim_ram $stage_ram0 $stage_ram1 $mask_ram $target_ram] {
    $inst setPlacementStatus FIRM
}

if {$west_column_top > $core_top || $second_column_bottom < $core_bottom} {
    utl::error FLW 902 [format "Floorplan: the macro columns need %.1f and %.1f um of the core's %.1f um height" \
        [expr {$west_column_top - $core_bottom}] [expr {$core_top - $second_column_bottom}] \
        [expr {$core_top - $core_bottom}]]
}

set logic_left [expr {$pin_edge + $halo}]
puts [format "Floorplan: pin channel %.1f um, logic area from x = %.1f um (%.0f%% of the core width)" \
    [expr {$second_column_left - $core_left - $column_width}] $logic_left \
    [expr {100.0 * ($core_right - $logic_left) / ($core_right - $core_left)}]]
