# ----------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a database for gate-level simulation
# ----------------------------------------------------------------------

read_db $::env(CHECK_ODB)

# A fault case edits the design here, to show that a check catches it
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

# Taps, fillers and decaps carry no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_OUTPUT)
