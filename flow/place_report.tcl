# ----------------------------------------------------------------------
# place_report.tcl
# Timing and area of the placed design at one corner
# ----------------------------------------------------------------------

# The project's constraints, since the flow's rewritten copy names the
# slow library in its driving cells
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Corner: $::env(CORNERS)"
puts "Setup worst slack: [format %.1f [sta::worst_slack -max]] ps"
puts "Setup total negative slack: [format %.1f [sta::total_negative_slack -max]] ps"
puts "Hold worst slack: [format %.1f [sta::worst_slack -min]] ps"
puts "Hold total negative slack: [format %.1f [sta::total_negative_slack -min]] ps"
report_design_area

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
