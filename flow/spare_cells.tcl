# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters over the logic area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Logic area
# ----------------------------------------------------------------------

set logic_left [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set logic_left [expr {max($logic_left, [[$inst getBBox] xMax])}]
    }
}
set logic_left   [expr {double($logic_left) / $dbu + $::env(MACRO_HALO_UM)}]
set logic_right  [expr {double([$core xMax]) / $dbu}]
set logic_bottom [expr {double([$core yMin]) / $dbu}]
set logic_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Each cluster holds the gates that a metal-only fix most often needs.
# Every input is tied low through the cluster's own tie cell, and no
# output is connected.
set cluster_cells {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
    NAND2x2_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set columns $::env(SPARE_COLUMNS)
set rows    $::env(SPARE_ROWS)
set column_pitch [expr {($logic_right - $logic_left) / $columns}]
set row_pitch    [expr {($logic_top - $logic_bottom) / $rows}]

set count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set cluster "spare_${row}_${column}"
        set x [expr {$logic_left + ($column + 0.5) * $column_pitch}]
        set y [expr {$logic_bottom + ($row + 0.5) * $row_pitch}]

        set tie [odb::dbInst_create $block $tie_master "${cluster}_tie"]
        set tie_net [odb::dbNet_create $block "${cluster}_low"]
        [$tie findITerm L] connect $tie_net
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED

        set offset 0.0
        set index 0
        foreach master_name $cluster_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 941 "Spare cells: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master "${cluster}_cell$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set offset [expr {$offset + double([$master getWidth]) / $dbu}]
            $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr index
            incr count
        }
    }
}

# The new cells join the supply nets by the grid's rules
global_connect

puts "Spare cells: [expr {$rows * $columns}] clusters, $count cells and [expr {$rows * $columns}] tie cells"
