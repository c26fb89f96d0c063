# ----------------------------------------------------------------------
# checks.mk
# Project checks on the routed dcc level
# ----------------------------------------------------------------------

.DEFAULT_GOAL := all
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYPNR       ?= /usr/local/bin/laypnr
POPPY        ?= poppy
PYTHON       ?= python3

DESIGN    := dcc
BUILD_DIR ?= $(CURDIR)/build
RESULTS   := $(BUILD_DIR)/orfs/results/asap7/$(DESIGN)/base
CHECK_DIR := $(BUILD_DIR)/checks
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# The final database by default. An earlier stage (3_place, 4_cts) is
# timed with placement estimates and serves only while the tree and the
# routes are built.
STAGE    ?= 6_final
DATABASE ?= $(RESULTS)/$(STAGE).odb
WORK     := $(CHECK_DIR)/$(STAGE)
SPEF     := $(if $(filter 5_route 6_final,$(STAGE)),$(WORK)/parasitics.spef)

SDC      := constraints/func.sdc
SCHEDULE := constraints/skew_schedule.tsv

# ----------------------------------------------------------------------
# Libraries and models
# ----------------------------------------------------------------------

LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
SRAM_MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x64

# Every threshold voltage, so that repair's choices are timed too; the
# cells come first, since the first file sets the units
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
              $(SRAM_MACROS:%=$(LIB_DIR)/%.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)

RUN_TCL = $(LAYPNR) -threads $(THREADS) -exit -no_init

DESIGN_ENV = env CHECK_ODB=$(DATABASE) CHECK_SDC=$(SDC) CHECK_SPEF=$(SPEF) \
             CHECK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := $(SRAM_MACROS:%=rtl/macros/%.sv)

# The kit's cell models name RVT cells only; the LVT and SLVT copies
# differ in the name alone. The first file defines the shared primitives.
KIT_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECK_DIR)/cells/models.f

$(CELL_MODELS):
	@mkdir -p $(@D)
	for group in INVBUF AO OA SIMPLE SEQ; do \
	    source=$$(ls $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_*.v); \
	    for vt in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt}/g" $$source > $(@D)/$${group}_$${vt}.v; \
	        echo $(@D)/$${group}_$${vt}.v; \
	    done; \
	done > $@.tmp
	mv $@.tmp $@

GATE_SIM = $(POPPY) sim -f $(CELL_MODELS) $(MACRO_MODELS) -nospecify --timescale 1ns/1ps

# ----------------------------------------------------------------------
# Views of the database
# ----------------------------------------------------------------------

$(WORK)/parasitics.spef: $(DATABASE) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	env CHECK_ODB=$(DATABASE) CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_OUTPUT=$@.tmp \
	    $(RUN_TCL) scripts/extract_parasitics.tcl > $(WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(WORK)/parasitics.log; exit 1; }
	mv $@.tmp $@

$(WORK)/clock_arrivals.tsv: $(DATABASE) $(SPEF) $(SDC) scripts/clock_arrivals.tcl
	@mkdir -p $(@D)
	$(DESIGN_ENV) CHECK_LIBERTY="$(SS_LIBS)" CHECK_CLOCK=clk_core CHECK_OUTPUT=$@.tmp \
	    $(RUN_TCL) scripts/clock_arrivals.tcl > $(WORK)/clock_arrivals.log 2>&1 \
	    || { grep -E "^FAIL|ERROR|Error" $(WORK)/clock_arrivals.log; exit 1; }
	mv $@.tmp $@

$(WORK)/cells.tsv: $(DATABASE) scripts/cell_inventory.tcl
	@mkdir -p $(@D)
	env CHECK_ODB=$(DATABASE) CHECK_LIBERTY="$(SS_LIBS)" CHECK_OUTPUT=$@.tmp \
	    $(RUN_TCL) scripts/cell_inventory.tcl > $(WORK)/cells.log 2>&1 \
	    || { grep -E "^FAIL|ERROR|Error" $(WORK)/cells.log; exit 1; }
	mv $@.tmp $@

$(WORK)/netlist.v: $(DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	env CHECK_ODB=$(DATABASE) CHECK_OUTPUT=$@.tmp $(RUN_TCL) scripts/write_netlist.tcl > $(WORK)/netlist.log 2>&1 \
	    || { tail -20 $(WORK)/netlist.log; exit 1; }
	mv $@.tmp $@

$(WORK)/scan_chains.tsv: $(DATABASE) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	env CHECK_ODB=$(DATABASE) CHECK_LIBERTY="$(SS_LIBS)" CHECK_OUTPUT=$@.tmp \
	    $(RUN_TCL) scripts/scan_chains.tcl > $(WORK)/scan_chains.log 2>&1 \
	    || { grep -E "^FAIL|ERROR|Error" $(WORK)/scan_chains.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Workload on the netlist, and power by window
# ----------------------------------------------------------------------

# The simulator runs the testbench's workload on the netlist and dumps
# every net of the block. The block starts from random two-state values:
# from all-unknown, the testbench's port check at the clock's first
# transition at time 0 sees the outputs before reset reaches them.
$(WORK)/workload.log: $(WORK)/netlist.v $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) tests/activity_dump.sv
	$(GATE_SIM) $(WORK)/netlist.v $(BENCH_FILES) tests/activity_dump.sv --top dcc_tb --top activity_dump \
	    --threads 2 --two-state=random:1 --two-state-module $(DESIGN) \
	    +test=workload +period_ns=1.0 +activity_vcd=$(WORK)/workload.vcd > $@.tmp 2>&1 \
	    || { grep -E "BENCH FAIL|FIGURE|rror" $@.tmp | head -20; exit 1; }
	grep -q "^BENCH PASS" $@.tmp || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

POWER_WINDOWS := load idle
WINDOW_load   := load_start_ns load_end_ns
WINDOW_idle   := idle_start_ns idle_end_ns

# One session per corner and window: SS at 100 C, the targets' corner,
# and TT
$(WORK)/power_%.tsv: $(WORK)/workload.log $(DATABASE) $(SPEF) $(SDC) scripts/window_power.tcl
	$(DESIGN_ENV) CHECK_LIBERTY="$($(firstword $(subst _, ,$*))_LIBS)" CHECK_VCD=$(WORK)/workload.vcd \
	    CHECK_SCOPE=dcc_tb/dut CHECK_LOG=$(WORK)/workload.log CHECK_WINDOW="$(WINDOW_$(lastword $(subst _, ,$*)))" \
	    CHECK_OUTPUT=$@.tmp $(RUN_TCL) scripts/window_power.tcl > $(WORK)/power_$*.log 2>&1 \
	    || { grep -E "^FAIL|ERROR|Error" $(WORK)/power_$*.log; exit 1; }
	mv $@.tmp $@

POWER_REPORTS := $(foreach corner,SS TT,$(foreach window,$(POWER_WINDOWS),$(WORK)/power_$(corner)_$(window).tsv))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

CHECKS := insertion_delay skew offsets slvt hold_area idle_power utilization scan_shift reset_x reset_x_netlist

# A check runs its inputs' rules first. One whose inputs cannot be built
# fails with a line of its own, with the first fault in their logs, so
# no earlier result stands in for it.
define check_rule
.PHONY: $(1)
$(1):
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(1).txt
	@test -z "$(strip $(2))" || $(MAKE) --no-print-directory -f $(CHECKS_MK) STAGE=$(STAGE) DATABASE=$(DATABASE) $(2) \
	    || { reason=$$$$(for input in $(2); do grep -h -m1 -E "^FAIL|BENCH FAIL" \
	             $$$${input%.*}.log $$$${input}.tmp 2>/dev/null; done | head -1); \
	         echo "FAIL  $(1): cannot run, an input from $(STAGE) was not built$$$${reason:+ ($$$$reason)}" \
	         | tee $(CHECK_DIR)/$(1).txt; exit 1; }
	@$(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$$$?; \
	grep -E "^(PASS|FAIL)  $(1):" $(CHECK_DIR)/$(1).log > $(CHECK_DIR)/$(1).txt \
	    || echo "FAIL  $(1): no result line, see $(CHECK_DIR)/$(1).log" > $(CHECK_DIR)/$(1).txt; \
	cat $(CHECK_DIR)/$(1).txt; \
	test $$$$status -eq 0 && grep -q "^PASS" $(CHECK_DIR)/$(1).txt
endef

$(eval $(call check_rule,insertion_delay,$(WORK)/clock_arrivals.tsv,\
    $(PYTHON) scripts/check_insertion.py $(WORK)/clock_arrivals.tsv $(SCHEDULE)))

$(eval $(call check_rule,skew,$(WORK)/clock_arrivals.tsv,\
    $(PYTHON) scripts/check_skew.py $(WORK)/clock_arrivals.tsv $(SCHEDULE)))

$(eval $(call check_rule,offsets,$(WORK)/clock_arrivals.tsv,\
    $(PYTHON) scripts/check_offsets.py $(WORK)/clock_arrivals.tsv $(SCHEDULE) --table $(WORK)/offsets.txt))

$(eval $(call check_rule,slvt,$(WORK)/cells.tsv,\
    $(PYTHON) scripts/check_slvt.py $(WORK)/cells.tsv))

$(eval $(call check_rule,hold_area,$(WORK)/cells.tsv,\
    $(PYTHON) scripts/check_hold_area.py $(WORK)/cells.tsv))

$(eval $(call check_rule,utilization,$(WORK)/cells.tsv,\
    $(PYTHON) scripts/check_utilization.py $(WORK)/cells.tsv))

$(eval $(call check_rule,idle_power,$(WORK)/workload.log $(POWER_REPORTS),\
    $(PYTHON) scripts/check_idle_power.py --corner SS $(WORK)/power_SS_load.tsv $(WORK)/power_SS_idle.tsv \
        --corner TT $(WORK)/power_TT_load.tsv $(WORK)/power_TT_idle.tsv))

# Shift mode at 100 MHz through every chain of the netlist
$(eval $(call check_rule,scan_shift,$(WORK)/netlist.v $(WORK)/scan_chains.tsv $(CELL_MODELS),\
    $(GATE_SIM) $(WORK)/netlist.v tests/scan_shift_tb.sv --top scan_shift_tb --threads 2 \
        +chains=$(WORK)/scan_chains.tsv))

# Four states from the first cycle after reset, on the RTL and on the
# netlist
$(eval $(call check_rule,reset_x,,\
    $(POPPY) sim $(RTL_FILES) $(MACRO_MODELS) sim/cells/ICGx1_ASAP7_75t_R.sv tests/reset_x_tb.sv \
        --top reset_x_tb))

$(eval $(call check_rule,reset_x_netlist,$(WORK)/netlist.v $(CELL_MODELS),\
    $(GATE_SIM) $(WORK)/netlist.v tests/reset_x_tb.sv --top reset_x_tb +check=reset_x_netlist))

# Every check, also after one fails, then the lines together. The checks
# read one copy of the database, so that a layout run that ends meanwhile
# cannot give them different designs.
.PHONY: all
all:
	@mkdir -p $(WORK)
	cmp -s $(DATABASE) $(WORK)/database.odb || cp -p $(DATABASE) $(WORK)/database.odb
	@status=0; $(MAKE) --no-print-directory -k -f $(CHECKS_MK) STAGE=$(STAGE) DATABASE=$(WORK)/database.odb \
	    $(CHECKS) || status=1; \
	echo "Checks on $(STAGE):"; for check in $(CHECKS); do \
	    cat $(CHECK_DIR)/$$check.txt 2>/dev/null || echo "FAIL  $$check: no result"; done; \
	exit $$status

# ----------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------

FAULT_DIR := $(CHECK_DIR)/faults
CASES     := tests/cases

# Each check must fail on its bad input, for the reason that it names
define fault_rule
.PHONY: fault-$(1)
fault-$(1): $(2)
	@mkdir -p $(FAULT_DIR)
	! $(3) > $(FAULT_DIR)/$(1).txt 2>&1
	@grep -q "^FAIL  $(1):" $(FAULT_DIR)/$(1).txt || { cat $(FAULT_DIR)/$(1).txt; exit 1; }
	@grep "^FAIL  $(1):" $(FAULT_DIR)/$(1).txt
endef

$(eval $(call fault_rule,insertion_delay,,\
    $(PYTHON) scripts/check_insertion.py $(CASES)/arrivals_late.tsv $(CASES)/schedule.tsv))

$(eval $(call fault_rule,skew,,\
    $(PYTHON) scripts/check_skew.py $(CASES)/arrivals_wide.tsv $(CASES)/schedule.tsv))

$(eval $(call fault_rule,offsets,,\
    $(PYTHON) scripts/check_offsets.py $(CASES)/arrivals_offset.tsv $(CASES)/schedule.tsv))

$(eval $(call fault_rule,slvt,,\
    $(PYTHON) scripts/check_slvt.py $(CASES)/cells_slvt.tsv))

$(eval $(call fault_rule,hold_area,,\
    $(PYTHON) scripts/check_hold_area.py $(CASES)/cells_hold.tsv))

$(eval $(call fault_rule,utilization,,\
    $(PYTHON) scripts/check_utilization.py $(CASES)/cells_sparse.tsv))

$(eval $(call fault_rule,idle_power,,\
    $(PYTHON) scripts/check_idle_power.py --corner SS $(CASES)/power_load.tsv $(CASES)/power_idle.tsv \
        --corner TT $(CASES)/power_load.tsv $(CASES)/power_idle.tsv))

# The netlist with one flop's scan enable tied low, which the chain
# trace cannot see
$(FAULT_DIR)/netlist_scan.v: $(DATABASE) scripts/write_netlist.tcl $(CASES)/scan_flop_held.tcl
	@mkdir -p $(@D)
	env CHECK_ODB=$(DATABASE) CHECK_FAULT=$(CASES)/scan_flop_held.tcl CHECK_OUTPUT=$@.tmp \
	    $(RUN_TCL) scripts/write_netlist.tcl > $(FAULT_DIR)/netlist_scan.log 2>&1 \
	    || { tail -20 $(FAULT_DIR)/netlist_scan.log; exit 1; }
	mv $@.tmp $@

$(eval $(call fault_rule,scan_shift,$(FAULT_DIR)/netlist_scan.v $(WORK)/scan_chains.tsv $(CELL_MODELS),\
    $(GATE_SIM) $(FAULT_DIR)/netlist_scan.v tests/scan_shift_tb.sv --top scan_shift_tb --threads 2 \
        +chains=$(WORK)/scan_chains.tsv))

$(eval $(call fault_rule,reset_x,,\
    $(POPPY) sim $(RTL_FILES) $(MACRO_MODELS) sim/cells/ICGx1_ASAP7_75t_R.sv $(CASES)/reset_x_unreset_output.sv \
        tests/reset_x_tb.sv --top reset_x_tb -D DUT=dcc_unreset_output))

$(eval $(call fault_rule,reset_x_netlist,$(WORK)/netlist.v $(CELL_MODELS),\
    $(GATE_SIM) $(WORK)/netlist.v $(CASES)/reset_x_unreset_output.sv tests/reset_x_tb.sv --top reset_x_tb \
        -D DUT=dcc_unreset_output +check=reset_x_netlist))

.PHONY: faults
faults: $(CHECKS:%=fault-%)
	@echo "Every check failed on its bad input"
