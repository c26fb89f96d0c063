# ----------------------------------------------------------------------
# floorplan_moved_pin.tcl
# Fault case: one host pin moved to the west edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set y     [expr {double([$die yMax] + [$die yMin]) / 2 / [$block getDbUnitsPerMicron]}]

place_pin -pin_name host_req_valid -layer M4 -location [list 0 $y] -force_to_die_boundary
