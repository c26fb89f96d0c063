# ----------------------------------------------------------------------
# extract_parasitics.tcl
# Parasitics of a routed database
# ----------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_RCX_RULES CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  extraction: $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_RCX_RULES)] {
    if {![file readable $file]} {
        puts "FAIL  extraction: cannot read $file"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_OUTPUT)
