# ----------------------------------------------------------------------
# scan_flop_held.tcl
# Fault case: one scan flop's scan enable tied low
# ----------------------------------------------------------------------

set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend names [$inst getName]
    }
}
set flop [$block findInst [lindex [lsort $names] 0]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set net [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
puts "Fault: scan enable of [$flop getName] tied low"
