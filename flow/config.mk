# ----------------------------------------------------------------------
# config.mk
# Layout settings of the dcc level
# ----------------------------------------------------------------------

LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(LAYOUT_SCRIPTS)/..)

export DESIGN_NAME     = dcc
export DESIGN_NICKNAME = dcc
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Netlist, constraints, libraries
# ----------------------------------------------------------------------

export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Synthesis maps to RVT and LVT only. RVT comes first, so taps, ties
# and fill are RVT. SLVT is loaded for the clock tree's buffers and the
# clock muxes alone (see the tree's settings below).
export ASAP7_USE_VT = RVT LVT SLVT

export SRAM_MACROS     = fakeram7_64x256 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Setup is judged at SS and hold at FF; the SRAM views serve both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list is replaced, not extended. DFFHQx4 and DFFLQx4
# have no scan twin, and scan flops and clock gates enter only by script.
# Every SLVT cell is barred, so that no repair or flop can take one; the
# clock tree step frees its own buffers for the tree alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline was derived from the scan netlist of the frozen RTL at 52%
# utilization and 1.3 to 1, and is now fixed
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT             = 1.3
export CORE_MARGIN_UM          = 1.08

export CORE_AREA = 1.08 1.08 221.400 170.100
export DIE_AREA  = 0 0 222.480 171.180

export MACRO_HALO_UM       = 2.0
export MACRO_COLUMN_GAP_UM = 15.0
export MACRO_ROW_GAP_UM    = 4.32
export MACRO_ROWS_HALO_X   = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO_UM)

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_FLOORPLAN_TCL  = $(LAYOUT_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL      = $(LAYOUT_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_insert.tcl
export PDN_TCL            = $(LAYOUT_SCRIPTS)/pdn.tcl
export POST_PDN_TCL       = $(LAYOUT_SCRIPTS)/pins.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.58
export PRE_GLOBAL_PLACE_TCL  = $(LAYOUT_SCRIPTS)/pin_channel.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl

export SCAN_CHAINS = 16

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# SLVT buffers drive from the west-edge root and in the trunk. The fast
# x12 cell (BUFx12f) has twice the input load of BUFx12 but a third less
# delay at the trunk's loads. With it as root and trunk cell, the latest
# clk_core register came 45 ps earlier on one placement, where LVT
# buffers had been 36 ps later than BUFx12. The skew bound covers the
# tree's own skew and the reserve for routing, so that unscheduled flops
# stay within 80 ps once routed. Without a bound the tree builder spends
# skew on timing, which would overlay the schedule.
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_TREE_ARGS = -root_buf BUFx12f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
                         -buf_list {$(CLOCK_BUFFERS)} \
                         -max_skew 50 -max_slew 40 -no_inverters
export CLOCK_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export CTS_ARGS        = -keep_tree

# Unit enables folded into the leaf gates take the latest clk_core flop
# from 372 to 342 ps, under the 350 ps cap, but the tree then runs to all
# 3,200 gates while the block is idle, and idle power rose from 8.9% to
# 34% of full load at SS against a limit of 15%. The fold stays off.
export CLOCK_GATE_FOLD = 0

# Leaf clock gates are copied for each cluster of their registers that
# the gate can drive itself
export LEAF_CLUSTER_SPAN_UM = 12
export LEAF_CLUSTER_SINKS   = 16

export PRE_CTS_TCL  = $(LAYOUT_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/skew.tcl

# Timing is repaired once the constraints are read again with the tree
# in place and the schedule applied, in the hook above
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_CONSTRAINTS_SDC  = $(PROJECT_DIR)/constraints/shift.sdc
export SKEW_SCHEDULE          = $(PROJECT_DIR)/constraints/skew_schedule.tsv

# Branches that the tree leaves later than the mean by more than this
# are moved to earlier taps before repair
export TAIL_LIMIT_PS = 3

# Margins in ps. Hold repair covers the shift paths too.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route.tcl

# How far a clock pin may reach for another tap of the ungated tree, when
# a late branch or a scheduled gate moves after the tree is built
export TAP_REACH_UM = 40

# A scheduled row's gates aim this much early, and the buffer below each
# gate is then sized, from these cells, to bring its registers nearest
# their offset
export ROW_EARLY_PS     = 8
export ROW_DRIVER_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                          BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
export POST_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/finish.tcl

# The SRAM models have no layout, so the merge keeps them as the empty
# cells of their LEF views
export GDS_ALLOW_EMPTY = fakeram.*

# Hooks and settings of every stage stay visible to every step
export KEEP_VARS = 1

export SKIP_REPORT_METRICS = 1
