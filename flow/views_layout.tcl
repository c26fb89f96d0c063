# ----------------------------------------------------------------------
# views_layout.tcl
# Abstract, netlists and parasitics of the final layout
# ----------------------------------------------------------------------

set start [clock milliseconds]
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The block routes on M1 to M7 everywhere, so each of these layers is
# one obstruction over the die and the top routes nothing through it.
# M8 and M9 carry nothing of the block and stay free for the top grid.
write_abstract_lef -bloat_occupied_layers $views/dcc.lef

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

set physical {}
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}

# Logic only, for simulation and timing
write_verilog -remove_cells $physical $views/dcc.v

# Taps and decaps hold devices, so the supply version keeps them for LVS
write_verilog -include_pwr_gnd -remove_cells $fillers $views/dcc_pg.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $views/dcc.spef

puts [format "Views: abstract, netlists and parasitics in %.1f s" \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
