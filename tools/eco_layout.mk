# ----------------------------------------------------------------------
# eco_layout.mk
# Tool commands of the ECO 1 layout on release 1.1
# ----------------------------------------------------------------------

# Starts from the final database of the plain build (make gds) and the
# ECO netlist, and writes the ECO's database and sign-off inputs under
# build/eco/flow. Each step keeps its database, so a changed step reruns
# from there.

ECO1_DIR     := $(BUILD_DIR)/eco/flow
ECO1_SYNTH   := $(BUILD_DIR)/eco/synth
ECO1_NETLIST := $(BUILD_DIR)/eco/netlist
ECO1_WORK    := $(BUILD_DIR)/eco/orfs
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/$(DESIGN)/base
ECO1_LOGS    := $(ECO1_WORK)/logs/asap7/$(DESIGN)/base
ECO1_START   := $(RESULTS)/6_final.odb

ECO1_UNITS   := u_lookup=dcc_lookup u_rsp_merge=dcc_rsp_merge
ECO1_LIBERTY  = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
            FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# The ECO's own port constraints, where the build has them
ECO1_EXTRA_SDC := $(abspath $(wildcard constraints/eco1_ports.sdc))

ECO1_ENV = ECO1_UNITS="$(foreach unit,$(ECO1_UNITS),$(firstword $(subst =, ,$(unit))))" \
           ECO1_PATCH=$(ECO1_DIR)/patch.tsv ECO1_GATES=$(ECO1_DIR)/gates.tsv ECO1_EXTRA_SDC="$(ECO1_EXTRA_SDC)"

# One ORFS session of an ECO step, timed, from one database to the next
eco1_step = mkdir -p $(ECO1_LOGS) && start=$$(date +%s) && \
            $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
            ECO1_IN_ODB=$(2) ECO1_OUT_ODB=$(3) $(ECO1_ENV) > $(ECO1_LOGS)/$(1).console 2>&1 \
            || { tail -30 $(ECO1_LOGS)/$(1).console; exit 1; }; \
            echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/runtimes.txt

# The sign-off inputs and the comparison of the clock step's netlist, for
# the top-level target eco-layout
ECO1_OUTPUTS := $(ECO1_DIR)/final.def $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.v $(ECO1_DIR)/compare.txt

.PHONY: eco-layout-picture

# ----------------------------------------------------------------------
# Patch of the changed units
# ----------------------------------------------------------------------

$(ECO1_DIR)/start_dump.tsv: $(ECO1_START) flow/eco1_dump.tcl
	@mkdir -p $(ECO1_DIR)
	env ECO1_START_ODB=$(ECO1_START) ECO1_DUMP=$@ ECO1_MASTERS=$(ECO1_DIR)/masters.txt \
	    $(LAYPNR) -exit -no_init flow/eco1_dump.tcl > $(ECO1_DIR)/dump.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/dump.log; exit 1; }

$(ECO1_DIR)/patch.tsv: $(ECO1_DIR)/start_dump.tsv $(ECO1_SYNTH)/units/units.v $(SYNTH_DIR)/units/units.v \
                       $(SYNTH_DIR)/$(DESIGN).v scripts/eco1_patch.py
	start=$$(date +%s); \
	python3 scripts/eco1_patch.py --dump $(ECO1_DIR)/start_dump.tsv \
	    --old-units $(SYNTH_DIR)/units/units.v --old-flat $(SYNTH_DIR)/$(DESIGN).v \
	    --new-units $(ECO1_SYNTH)/units/units.v --units $(ECO1_UNITS) \
	    --output-pins $(ECO1_DIR)/masters.txt --liberty $(ECO1_LIBERTY) \
	    --out $@.tmp --summary $(ECO1_DIR)/patch_summary.txt; \
	echo "eco1_patch: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/runtimes.txt
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Layout steps (laypnr)
# ----------------------------------------------------------------------

$(ECO1_RESULTS)/eco1_1_netlist.odb: $(ECO1_DIR)/patch.tsv $(ECO1_START) flow/eco1_netlist.tcl
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	start=$$(date +%s); \
	env ECO1_START_ODB=$(ECO1_START) ECO1_OUT_ODB=$@ $(ECO1_ENV) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco1_netlist.tcl > $(ECO1_LOGS)/eco1_1_netlist.log 2>&1 \
	    || { tail -30 $(ECO1_LOGS)/eco1_1_netlist.log; exit 1; }; \
	echo "eco1_1_netlist: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/runtimes.txt
	@grep "^ECO netlist: [0-9]" $(ECO1_LOGS)/eco1_1_netlist.log | grep -v "patch lines"

$(ECO1_RESULTS)/eco1_2_place.odb: $(ECO1_RESULTS)/eco1_1_netlist.odb flow/eco1_place.tcl flow/eco1_load.tcl
	$(call eco1_step,eco1_place,$<,$@)
	@grep -E "^ECO (placement|scan): [0-9]|of .* scan flops|FLW-1012" $(ECO1_LOGS)/eco1_place.console

$(ECO1_RESULTS)/eco1_3_clock.odb: $(ECO1_RESULTS)/eco1_2_place.odb flow/eco1_clock.tcl flow/eco1_load.tcl
	$(call eco1_step,eco1_clock,$<,$@)
	@grep "^ECO clock" $(ECO1_LOGS)/eco1_clock.console

$(ECO1_RESULTS)/eco1_4_repair.odb: $(ECO1_RESULTS)/eco1_3_clock.odb flow/eco1_repair.tcl flow/eco1_load.tcl
	$(call eco1_step,eco1_repair,$<,$@)
	@grep -E "^ECO repair|^worst slack|^tns" $(ECO1_LOGS)/eco1_repair.console

# The clock step's netlist against the ECO netlist, with every register
# clocked through its gates, so that a wrong gate enable also shows
$(ECO1_DIR)/compare.txt: $(ECO1_RESULTS)/eco1_3_clock.odb $(ECO1_NETLIST)/$(DESIGN).v flow/eco1_dump.tcl \
                         scripts/eco1_compare.py scripts/eco1_patch.py
	env ECO1_START_ODB=$< ECO1_DUMP=$(ECO1_DIR)/clock_dump.tsv ECO1_MASTERS=$(ECO1_DIR)/clock_masters.txt \
	    $(LAYPNR) -exit -no_init flow/eco1_dump.tcl > $(ECO1_DIR)/compare_dump.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/compare_dump.log; exit 1; }
	python3 scripts/eco1_compare.py --dump $(ECO1_DIR)/clock_dump.tsv --netlist $(ECO1_NETLIST)/$(DESIGN).v \
	    --output-pins $(ECO1_DIR)/clock_masters.txt --liberty $(ECO1_LIBERTY) --report $@.tmp \
	    > $(ECO1_DIR)/compare.log 2>&1 || { head -30 $(ECO1_DIR)/compare.log; exit 1; }
	mv $@.tmp $@
	@head -4 $@

# The routed database takes the place of the flow's 5_route.odb, so that
# the project's own timing ECO runs on it as on the frozen design
$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/eco1_4_repair.odb flow/eco1_route.tcl flow/route.tcl
	$(call eco1_step,eco1_route,$<,$@)
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/5_route.odb flow/eco.tcl constraints/func.sdc constraints/shift.sdc
	start=$$(date +%s); \
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_ODB=$(ECO1_RESULTS)/5_4_eco.odb > $(ECO1_LOGS)/5_4_eco.console 2>&1 \
	    || { tail -30 $(ECO1_LOGS)/5_4_eco.console; exit 1; }; \
	echo "5_4_eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/runtimes.txt
	cp $(ECO1_RESULTS)/5_4_eco.odb $@
	$(ECO1_ORFS) do-6_1_fill.sdc

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb flow/finish.tcl
	$(ECO1_ORFS) do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) do-gds

# ----------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------

$(ECO1_DIR)/final.def: $(ECO1_RESULTS)/6_final.def
	cp $< $@
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_DIR)/final.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_DIR)/final.sdc
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_DIR)/final.spef

$(ECO1_DIR)/final.gds: $(ECO1_RESULTS)/6_final.gds
	cp $< $@

$(ECO1_DIR)/final.v: $(ECO1_RESULTS)/6_final.def
	cp $(ECO1_RESULTS)/6_final.v $@

# ----------------------------------------------------------------------
# Picture (openroad)
# ----------------------------------------------------------------------

eco-layout-picture: $(ECO1_DIR)/final.png

$(ECO1_DIR)/final.png: $(ECO1_DIR)/final.def flow/final_image.tcl
	env LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    DEF_FILE=$(ECO1_DIR)/final.def IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/final_image.tcl > $(ECO1_DIR)/final_image.log 2>&1
	test -s $@
