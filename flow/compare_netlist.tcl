# ----------------------------------------------------------------------
# compare_netlist.tcl
# Placed netlist for the equivalence check
# ----------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Scan outputs are compared in no mode: the RTL ties them low and the
# chains drive them, so they leave this copy
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(NETLIST_FILE)
