# ----------------------------------------------------------------------
# eco2.mk
# Layout settings of release 1.3 (ECO 2)
# ----------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------
# Netlist, constraints, libraries
# ----------------------------------------------------------------------

# Release 1.3 keeps release 1.2's output transition limit, so the layout
# reads the functional constraints with it
export SDC_FILE              = $(abspath $(FUNC_SDC))
export CONSTRAINTS_SDC       = $(abspath $(FUNC_SDC))
export SHIFT_CONSTRAINTS_SDC = $(abspath $(SHIFT_SDC))

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The pins of release 1.1, so that the top level takes release 1.3 in
# its place unchanged. The pin script places pins by the netlist, and a
# new netlist moved 1,803 of the 1,983 signal pins.
export FROZEN_PINS = $(LAYOUT_SCRIPTS)/release11_pins.tsv

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The lookup row's registers stand behind three gates, and the driver of
# one of them reached registers 288 to 360 ps late against a target of
# 269, because they stood in two groups far apart. Each row gate is
# copied for every cluster of its registers within 20 um.
export ROW_GATE_SPAN_UM = 20

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------

# The row drivers are held to 80 ps of clock slew at SS and sized with
# their gates from LVT and RVT cells, as on the derivative, where a driver
# sized for its offset alone gave its row 80 ps of slew at TT against 60
export ROW_SLEW_LIMIT_PS    = 80
export ROW_ECO_DRIVER_SIZES = $(ROW_DRIVER_SIZES) BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                              BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
export ROW_GATE_SIZES       = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                              ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
