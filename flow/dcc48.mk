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
