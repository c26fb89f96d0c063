# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the dcc level, M1 to M7
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M7 straps are the block's supply pins; M8 and M9 belong to the
# level above
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 via arrays put cuts closer than the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 bars across the whole macro;
# M5 straps over each macro pick them up. Over a macro M6 is the only
# horizontal signal layer, and the buses to the victim and staging RAMs
# cross the second column on it, so the macro grid carries its own M6
# straps at twice the core's pitch, in place of the core's.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 2.0

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
