# ----------------------------------------------------------------------
# dcc48.mk
# Layout settings of the 48-MSHR derivative
# ----------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------
# Netlist, constraints, libraries
# ----------------------------------------------------------------------

# The derivative carries release 1.2's output transition limit, so the
# layout reads the functional constraints with it
export SDC_FILE              = $(abspath $(FUNC_SDC))
export CONSTRAINTS_SDC       = $(abspath $(FUNC_SDC))
export SHIFT_CONSTRAINTS_SDC = $(abspath $(SHIFT_SDC))

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline was derived from the derivative's scan netlist at 52%
# utilization and 1.3 to 1 (core 232.2 x 178.2 um), and is now fixed
export CORE_AREA = 1.08 1.08 233.280 179.280
export DIE_AREA  = 0 0 234.360 180.360

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Spare-cell clusters join after global placement, beside the scan
# stitch, and are legalized with the rest
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/spare_cells.tcl

export SPARE_COLUMNS = 4
export SPARE_ROWS    = 5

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

# A lookup row's driver sized only for its offset came out as BUFx3,
# which gave its 18 registers 80.1 ps of clock slew at TT against the
# limit of 60. The row drivers are held to 80 ps at SS, which the ECO's
# slow corner sees. On this layout the SS to TT ratio of that slew was
# 1.36 to 1.45 for the drivers that give 75 to 90 ps at SS, so 80 ps at
# SS stays below 59 ps at TT. The stronger driver brings the row early, so the row gate
# is sized as well, and both may also be RVT cells, whose longer delay at
# the same drive wins back the offset.
export ROW_SLEW_LIMIT_PS    = 80
export ROW_ECO_DRIVER_SIZES = $(ROW_DRIVER_SIZES) BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                              BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
export ROW_GATE_SIZES       = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                              ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
