# ----------------------------------------------------------------------
# outline.tcl
# Core outline from the scan netlist's area
# ----------------------------------------------------------------------

# The floorplan step repairs timing before it bars any cell, so the
# bar is set here, ahead of it
set_dont_use $::env(DONT_USE_CELLS)

# A frozen outline stands in the settings and wins
if {[env_var_exists_and_non_empty CORE_AREA] && [env_var_exists_and_non_empty DIE_AREA]} {
    puts "Outline: frozen at core $::env(CORE_AREA)"
    return
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------

# Flops count at the size of the scan flop that replaces them after the
# floorplan, so the outline does not move when scan is inserted
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name ""
    if {[regsub {^DFF([HL])QNx([0-9])_} [$master getName] {SDF\1x\2_} twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------

# Height in whole row pairs and width in whole sites of ten, so that
# rails pair up and the outline lands on the placement grid
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect      $::env(CORE_ASPECT)
set margin      $::env(CORE_MARGIN_UM)
set row_pair    0.54
set site_step   0.54

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_step) * $site_step}]
set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (scan flops), macros %.1f um2, utilization %.2f" \
    $cell_area $macro_area $utilization]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
