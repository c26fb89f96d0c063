# ----------------------------------------------------------------------
# flow.mk
# Tool commands of the dcc build
# ----------------------------------------------------------------------

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

DESIGN    := dcc
BUILD_DIR ?= $(CURDIR)/build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR  := $(BUILD_DIR)/flow
WORK_HOME := $(BUILD_DIR)/orfs
RESULTS   := $(WORK_HOME)/results/asap7/$(DESIGN)/base
LOGS      := $(WORK_HOME)/logs/asap7/$(DESIGN)/base

# Layout settings and the constraints that the layout reads. A
# derivative names its own; synthesis always reads constraints/func.sdc.
LAYOUT_CONFIG        ?= $(CURDIR)/flow/config.mk
LAYOUT_EXTRA_SCRIPTS ?=
FUNC_SDC             ?= constraints/func.sdc
SHIFT_SDC            ?= constraints/shift.sdc

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x64

# Top-level parameters for a trial, as NAME=VALUE words
SYNTH_PARAMETERS ?=

# Units built with leaf clock gates, and the clocks of each for its
# equivalence check
UNITS := dcc_ingress dcc_tracker dcc_dram_cmd dcc_ecc_dec dcc_lookup dcc_mshr \
         dcc_victim dcc_fill dcc_wr_path dcc_rsp_merge dcc_regs
UNIT_CLOCKS          := clk
UNIT_CLOCKS_dcc_regs := clk_core clk_core_root hclk

UNITS_DIR     := $(SYNTH_DIR)/units
UNITS_NETLIST := $(UNITS_DIR)/units.v
NETLIST       := $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------

SYNTH_ENV = env SYNTH_DIR=$(SYNTH_DIR) UNITS_DIR=$(UNITS_DIR) UNITS_NETLIST=$(UNITS_NETLIST) \
            PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) DESIGN_NAME=$(DESIGN) \
            SYNTH_SOURCES="$(abspath $(RTL_FILES))" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
            SYNTH_MACROS="$(SRAM_MACROS)" SYNTH_UNITS="$(UNITS)" SYNTH_SDC=$(CURDIR)/constraints/func.sdc

SYNTH_SETUP := tools/synth_setup.tcl constraints/func.sdc $(SYNTH_DIR)/parameters.txt

# Rewritten only when the parameters change, so that a trial rebuilds
$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_PARAMETERS)" | cmp -s - $@ || echo "$(SYNTH_PARAMETERS)" > $@

FORCE:

# Units, built inside the whole design for the times at their ports
$(UNITS_NETLIST): $(RTL_FILES) tools/synth_units.tcl tools/views/dcc_clock_mux_pass.sv $(SYNTH_SETUP)
	@mkdir -p $(UNITS_DIR)
	$(SYNTH_ENV) $(GATESYN) tools/synth_units.tcl > $(UNITS_DIR)/synth.log 2>&1 \
	    || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(UNITS_DIR)/synth.log

# The top with the unit netlists in place
$(NETLIST): $(UNITS_NETLIST) $(RTL_FILES) tools/synth.tcl tools/views/dcc_clock_mux_cell.sv $(SYNTH_SETUP)
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------
# Layout stages (ORFS on laypnr)
# ----------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(WORK_HOME) \
       FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# A stage reruns only when its database or scripts change; ORFS's own
# do- targets then run its steps without looking at dependencies
$(RESULTS)/1_synth.odb: $(NETLIST) flow/config.mk $(LAYOUT_CONFIG) $(FUNC_SDC)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/outline.tcl \
                            flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl flow/pins.tcl \
                            $(LAYOUT_EXTRA_SCRIPTS)
	$(ORFS) do-floorplan
	@mkdir -p $(FLOW_DIR)
	env ODB_FILE=$@ DEF_FILE=$(FLOW_DIR)/floorplan.def $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/place.tcl flow/pin_channel.tcl flow/scan_stitch.tcl
	$(ORFS) do-place
	@mkdir -p $(FLOW_DIR)
	env ODB_FILE=$@ DEF_FILE=$(FLOW_DIR)/placed.def $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# Clock tree, skew schedule and repair at both corners, in the hooks
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/skew.tcl \
                      constraints/skew_schedule.tsv $(FUNC_SDC) $(SHIFT_SDC)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.tcl
	$(ORFS) do-5_1_grt

# Detailed routing, antenna repair and filler cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO writes the database that the final report and the GDS merge
# read (6_1_fill.odb); the flow's density fill is not used on this kit
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb flow/eco.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_ODB=$(RESULTS)/5_4_eco.odb > $(LOGS)/5_4_eco.tmp 2>&1 \
	    || { tail -30 $(LOGS)/5_4_eco.tmp; exit 1; }
	mv $(LOGS)/5_4_eco.tmp $(LOGS)/5_4_eco.console
	cp $(RESULTS)/5_4_eco.odb $@
	$(ORFS) do-6_1_fill.sdc

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb flow/finish.tcl
	$(ORFS) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

$(FLOW_DIR)/final.def: $(RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/final.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Sign-off run on the routed design
# ----------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_DIR    ?= build/signoff/$(DESIGN)

# Extra options of the sign-off run, such as --record or --release
SIGNOFF_FLAGS ?=

# Runs every time it is asked for, so that a failed run is never taken
# as done
$(SIGNOFF_DIR).verdict: $(NETLIST) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds \
                        $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@mkdir -p $(dir $@)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1; \
	    status=$$?; tail -1 $(SIGNOFF_DIR).log > $@; cat $@; exit $$status

# ----------------------------------------------------------------------
# Checks and reports on the placed design (laypnr)
# ----------------------------------------------------------------------

$(FLOW_DIR)/place_checks.log: $(RESULTS)/3_place.odb flow/place_checks.tcl $(FUNC_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	    PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(abspath $(FUNC_SDC)) > $@.tmp 2>&1 \
	    || { grep -E "^FAIL|ERROR" $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep "Placement checks" $@

# The checks must fail on constraints that name a port the design lacks
$(FLOW_DIR)/place_checks_fault.log: $(FLOW_DIR)/place_checks.log tests/cases/unmatched_name.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_fault \
	    PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/tests/cases/unmatched_name.sdc > $@.tmp 2>&1
	grep -q "^FAIL constraints" $@.tmp
	mv $@.tmp $@
	@grep -E "^FAIL|Placement checks" $@

$(FLOW_DIR)/place_report_%.log: $(RESULTS)/3_place.odb flow/place_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_$* \
	    CORNERS=$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(FLOW_DIR)/check_floorplan.log: $(RESULTS)/3_place.odb scripts/check_floorplan.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DEF=$(FLOW_DIR)/placed.def > $@.tmp 2>&1 || { grep -E "^FAIL|^ {8}|Error" $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^PASS|^FAIL|Floorplan check" $@

# The check must fail on a placed design with one pin on the wrong edge
$(FLOW_DIR)/check_floorplan_fault.log: $(FLOW_DIR)/check_floorplan.log tests/cases/floorplan_moved_pin.tcl
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
	    CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_FAULT=$(CURDIR)/tests/cases/floorplan_moved_pin.tcl > $@.tmp 2>&1
	grep -q "^FAIL  pins" $@.tmp
	mv $@.tmp $@
	@grep -E "^PASS|^FAIL|^ {8}|Floorplan check" $@

# And on one with a clk_core chain cut short
$(FLOW_DIR)/check_floorplan_chain_fault.log: $(FLOW_DIR)/check_floorplan.log tests/cases/floorplan_short_chain.tcl
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_chain_fault \
	    CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_FAULT=$(CURDIR)/tests/cases/floorplan_short_chain.tcl > $@.tmp 2>&1
	grep -q "^ *clk_core chains hold .* more than 1% apart" $@.tmp
	mv $@.tmp $@
	@grep -E "^FAIL  chains|1% apart" $@

# ----------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------

# The proof has two parts: each unit netlist against the unit's RTL, and
# the placed netlist against the RTL of the top with the unit netlists
# in place. eqcheck refuses paths through links and inputs in its
# working folder, so each job runs in the real folder with its inputs
# one level below.
EQ_DIR  := $(BUILD_DIR)/eqcheck
SS_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
             $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
           $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

LIBERTY_LIST = $$(printf "'%s', " $(SS_LIBS) | sed 's/, $$//')

# A unit takes those of the top's parameters that its source declares
$(EQ_DIR)/%/verdict.txt: $(UNITS_NETLIST) $(RTL_FILES) tools/eqcheck_unit.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	parameters=""; for assignment in $(SYNTH_PARAMETERS); do \
	    if grep -qw "parameter int $${assignment%%=*}" $(or $(filter %/$*.sv,$(abspath $(RTL_FILES))),/dev/null); then \
	        parameters="$$parameters -G $$assignment"; fi; done; \
	$(GATESYN) ref --top $* $(addprefix --lib ,$(SS_LIBS)) $$parameters \
	    -o $(@D)/in/reference.v $(abspath $(RTL_FILES)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	cp $(UNITS_NETLIST) $(@D)/in/units.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@UNIT@|$*|" \
	    -e "s|@CLOCKS@|$$(printf "'%s', " $(or $(UNIT_CLOCKS_$*),$(UNIT_CLOCKS)) | sed 's/, $$//')|" \
	    tools/eqcheck_unit.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	grep -h "Verdict: EQUIVALENT" $(@D)/run.log > $@

# The reference of the top reads the RTL clock mux, not its cell view
$(EQ_DIR)/top/verdict.txt: $(RESULTS)/3_place.odb $(NETLIST) $(RTL_FILES) flow/compare_netlist.tcl tools/eqcheck_job.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	env PLACED_ODB=$(RESULTS)/3_place.odb NETLIST_FILE=$(@D)/in/netlist.v \
	    $(LAYPNR) -exit -no_init flow/compare_netlist.tcl > $(@D)/netlist.log 2>&1
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    $(SYNTH_PARAMETERS:%=-G %) -libmap $(SYNTH_DIR)/assembly/libraries.map --config reference \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $(SYNTH_DIR)/assembly/configs.sv \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	grep -h "Verdict: EQUIVALENT" $(@D)/run.log > $@

# The synthesized top, before scan, against the same reference. The RTL
# and this netlist both tie the scan outputs low, so they stay in.
$(EQ_DIR)/synth/verdict.txt: $(NETLIST) $(RTL_FILES) tools/eqcheck_job.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(NETLIST) $(@D)/in/netlist.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) \
	    $(SYNTH_PARAMETERS:%=-G %) -libmap $(SYNTH_DIR)/assembly/libraries.map --config reference \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $(SYNTH_DIR)/assembly/configs.sv \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	grep -h "Verdict: EQUIVALENT" $(@D)/run.log > $@

# The top is proved from the placed netlist, or with EQ_TOP=synth from
# the synthesized one
EQ_TOP ?= top

$(EQ_DIR)/verdict.txt: $(UNITS:%=$(EQ_DIR)/%/verdict.txt) $(EQ_DIR)/$(EQ_TOP)/verdict.txt
	for verdict in $^; do echo "$$(basename $$(dirname $$verdict)): $$(sed 's/.*Verdict: //' $$verdict)"; done > $@
	@cut -c1-80 $@

# ----------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------

EARLY_DIR ?= build/signoff-early

$(EARLY_DIR)/verdict.txt: $(RESULTS)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(dir $(EARLY_DIR))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/placed.def \
	    --out $(EARLY_DIR) > $(EARLY_DIR).log 2>&1 || { tail -30 $(EARLY_DIR).log; exit 1; }
	tail -1 $(EARLY_DIR).log > $@
	@cat $@

# ----------------------------------------------------------------------
# Cell counts by unit and layout picture
# ----------------------------------------------------------------------

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(SYNTH_DIR)/unit_counts.txt: $(NETLIST) scripts/unit_counts.py
	python3 scripts/unit_counts.py $(NETLIST) $(CELL_LEFS) > $@
	cat $@

PLACED_PICTURE ?= runs/placed.png
FINAL_PICTURE  ?= runs/final.png

$(PLACED_PICTURE): $(RESULTS)/3_place.odb flow/image.tcl
	env LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    DEF_FILE=$(FLOW_DIR)/placed.def IMAGE_FILE=$(CURDIR)/$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1
	test -s $@

$(FINAL_PICTURE): $(FLOW_DIR)/final.def flow/final_image.tcl
	env LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    DEF_FILE=$(FLOW_DIR)/final.def IMAGE_FILE=$(CURDIR)/$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/final_image.tcl > $(FLOW_DIR)/final_image.log 2>&1
	test -s $@

# ----------------------------------------------------------------------
# Hand-back views of the final database (laypnr)
# ----------------------------------------------------------------------

VIEWS_DIR     := $(BUILD_DIR)/views
VIEWS_WORK    := $(BUILD_DIR)/views-work
VIEWS_THREADS := 2
FINAL_ODB     := $(RESULTS)/6_final.odb

# The final report writes the database together with the final DEF
$(FINAL_ODB): $(RESULTS)/6_final.def

# Cells of the three threshold voltages that the layout uses (SLVT in the
# clock tree), and the SRAM views, which are typical at every corner
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
              $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
            $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEW_LIBS_ss := $(call view_libs,SS)
VIEW_LIBS_tt := $(call view_libs,TT)
VIEW_LIBS_ff := $(call view_libs,FF)

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/,dcc.lef dcc.v dcc_pg.v dcc.spef)
VIEWS_TABLES := $(VIEWS_DIR)/dcc_skew_schedule.tsv $(VIEWS_DIR)/clock_insertion.tsv
VIEW_FILES   := $(VIEWS_DIR)/dcc.gds $(VIEWS_LAYOUT) $(VIEW_CORNERS:%=$(VIEWS_DIR)/dcc_%.lib) \
                $(VIEW_MODES:%=$(VIEWS_DIR)/dcc_%.sdc) $(VIEWS_TABLES)

VIEWS_RUN = $(LAYPNR) -threads $(VIEWS_THREADS) -exit -no_init

# One step at a time, also under make -j, so that the views take no
# more than their own threads beside other work
.NOTPARALLEL: views $(VIEWS_TABLES) $(VIEWS_WORK)/check_views.log

# Each step prints its own run time; a failed step leaves none of its
# views behind
$(VIEWS_DIR)/dcc.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS_LAYOUT) &: $(FINAL_ODB) flow/views_layout.tcl
	@mkdir -p $(VIEWS_WORK)
	env VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(VIEWS_RUN) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	    || { rm -f $(VIEWS_LAYOUT); tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	@grep "^Views:" $(VIEWS_WORK)/layout.log

# One session a corner, with only that corner's libraries loaded
$(VIEWS_DIR)/dcc_%.lib $(VIEWS_WORK)/arrivals_%.tsv: $(FINAL_ODB) $(VIEWS_DIR)/dcc.spef constraints/func.sdc \
                                                     flow/views_timing.tcl
	@mkdir -p $(VIEWS_WORK)
	env VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) VIEWS_LIBERTY="$(VIEW_LIBS_$*)" VIEWS_ODB=$(FINAL_ODB) \
	    VIEWS_SPEF=$(VIEWS_DIR)/dcc.spef VIEWS_SDC=constraints/func.sdc VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	    || { rm -f $(VIEWS_DIR)/dcc_$*.lib $(VIEWS_WORK)/arrivals_$*.tsv; tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep "^Views:" $(VIEWS_WORK)/timing_$*.log

# One session a mode, with every corner loaded. An ECO adds its own
# constraints of every mode in VIEWS_EXTRA_SDC.
VIEWS_EXTRA_SDC ?=

$(VIEWS_DIR)/dcc_%.sdc: $(FINAL_ODB) $(VIEWS_DIR)/dcc.spef constraints/%.sdc $(VIEWS_EXTRA_SDC) flow/views_constraints.tcl
	@mkdir -p $(VIEWS_WORK)
	env VIEWS_MODE=$* VIEWS_SDC="constraints/$*.sdc $(VIEWS_EXTRA_SDC)" VIEWS_CORNERS="SS TT FF" VIEWS_LIBERTY_SS="$(VIEW_LIBS_ss)" \
	    VIEWS_LIBERTY_TT="$(VIEW_LIBS_tt)" VIEWS_LIBERTY_FF="$(VIEW_LIBS_ff)" VIEWS_ODB=$(FINAL_ODB) \
	    VIEWS_SPEF=$(VIEWS_DIR)/dcc.spef VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    $(VIEWS_RUN) flow/views_constraints.tcl > $(VIEWS_WORK)/constraints_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(VIEWS_WORK)/constraints_$*.log; exit 1; }
	@grep "^Views:" $(VIEWS_WORK)/constraints_$*.log

$(VIEWS_TABLES) &: $(VIEW_CORNERS:%=$(VIEWS_WORK)/arrivals_%.tsv) constraints/skew_schedule.tsv flow/views_schedule.tcl
	env VIEWS_SCHEDULE=constraints/skew_schedule.tsv VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_WORK=$(VIEWS_WORK) tclsh flow/views_schedule.tcl || { rm -f $(VIEWS_TABLES); exit 1; }

# ----------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------

CHECK_VIEWS_ENV = env CHECK_VIEWS=$(VIEWS_DIR) CHECK_WORK=$(VIEWS_WORK) CHECK_SCHEDULE=constraints/skew_schedule.tsv \
                  CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" CHECK_LIBERTY="$(VIEW_LIBS_ss)"

$(VIEWS_WORK)/check_views.log: $(VIEW_FILES) scripts/check_views.tcl constraints/skew_schedule.tsv
	$(CHECK_VIEWS_ENV) $(VIEWS_RUN) scripts/check_views.tcl > $@.tmp 2>&1 \
	    || { grep -E "^FAIL|^ {8}|ERROR|Error" $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^PASS|^FAIL" $@

# The check must fail on a timing model cut off mid-file
$(VIEWS_WORK)/check_views_fault.log: $(VIEWS_WORK)/check_views.log tests/cases/views_cut_model.tcl
	! $(CHECK_VIEWS_ENV) CHECK_FAULT=$(CURDIR)/tests/cases/views_cut_model.tcl \
	    $(VIEWS_RUN) scripts/check_views.tcl > $@.tmp 2>&1
	grep -q "^FAIL  models" $@.tmp
	mv $@.tmp $@
	@grep -E "^FAIL|^ {8}" $@

.PHONY: check-views-fault
check-views-fault: $(VIEWS_WORK)/check_views_fault.log
