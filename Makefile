# ----------------------------------------------------------------------
# Makefile
# Build targets of the dcc level
# ----------------------------------------------------------------------

.DEFAULT_GOAL := flow-ci

include tools/flow.mk
include tools/eco.mk

.PHONY: synth counts floorplan place cts route eco gds place-checks place-report check-floorplan \
        equivalence early flow-ci picture model signoff own-checks views check-views ci \
        ci-checks ci-flow ci-eco2 ci-dcc48 \
        eco-src eco-synth eco-bench eco-ci \
        eco2-src eco2-synth eco2-equivalence eco2-place eco2-flow-ci eco2-ci eco2-gds eco2-signoff \
        eco2-own-checks eco2-views eco2-picture eco2-bench \
        dcc48-src dcc48-synth dcc48-equivalence dcc48-place dcc48-flow-ci dcc48-ci dcc48-gds \
        dcc48-signoff dcc48-own-checks dcc48-views dcc48-picture

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(NETLIST)

counts: $(SYNTH_DIR)/unit_counts.txt

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

eco: $(RESULTS)/6_1_fill.odb

# Final report, final DEF and the merged GDS
gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------

place-checks: $(FLOW_DIR)/place_checks.log $(FLOW_DIR)/place_checks_fault.log

place-report: $(FLOW_DIR)/place_report_slow.log $(FLOW_DIR)/place_report_fast.log
	@grep -h "Corner\|worst slack\|total negative\|Design area" $^

check-floorplan: $(FLOW_DIR)/check_floorplan.log $(FLOW_DIR)/check_floorplan_fault.log $(FLOW_DIR)/check_floorplan_chain_fault.log

equivalence: $(EQ_DIR)/verdict.txt

early: $(EARLY_DIR)/verdict.txt

# Through global and detailed placement, with every check that CI holds
# the layout to
flow-ci: place-checks equivalence early check-floorplan place-report

picture: $(PLACED_PICTURE) $(FINAL_PICTURE)

# ----------------------------------------------------------------------
# Hand-back views
# ----------------------------------------------------------------------

# GDS, abstract, timing models at SS, TT and FF, netlists, parasitics,
# constraints of both modes and the skew schedule, from the final
# database
views: $(VIEW_FILES)

# The views read back, and the check seen to fail on a cut model
check-views: $(VIEWS_WORK)/check_views.log check-views-fault

# ----------------------------------------------------------------------
# Models, sign-off, CI
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

# From synthesis to the GDS with the timing ECO, then every group of the
# sign-off command, the project's own checks and the hand-back views, of
# release 1.1, of release 1.3 (ECO 2) and of dcc48. Each part runs even
# when one before it fails, so that one run shows every miss.
signoff: gds
	status=0; $(MAKE) $(SIGNOFF_DIR).verdict || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views check-views || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) dcc48-signoff || status=1; exit $$status

own-checks:
	@test -f tools/checks.mk || { echo "own-checks: tools/checks.mk is missing"; exit 1; }
	$(MAKE) -f tools/checks.mk

# CI parts run side by side, each in order on its own build folders with
# CI_THREADS threads, and each part's output is printed when it ends
CI_THREADS ?= 4
CI_PARTS   := ci-checks ci-flow ci-eco2 ci-dcc48

ci:
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) --output-sync=target THREADS=$(CI_THREADS) $(CI_PARTS)

ci-checks:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) -j 1 flow-ci

ci-eco2:
	$(MAKE) -j 1 eco2-ci
	$(MAKE) -j 1 eco2-flow-ci

ci-dcc48:
	$(MAKE) -j 1 dcc48-ci
	$(MAKE) -j 1 dcc48-flow-ci

# ----------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------

# The frozen RTL and testbench stay as they are. The ECO's patches are
# applied, RTL first, to a copy in build/eco/src, which the ECO's
# synthesis, equivalence check, bench runs and sign-off read. A patch
# that needs fuzz to apply fails, so the copy is never patched at a
# guess. With ECO_RTL_PATCH= the copy keeps the frozen RTL, which gives
# the figures of release 1.1.
ECO_DIR         := $(BUILD_DIR)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_DESIGN      := eco/design.json
ECO_CONFIG      := signoff/$(DESIGN)_eco1.toml
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_PATCHES     := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

eco_design      = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join($(1)))')
ECO_RTL_FILES   := $(call eco_design,d["files"])
ECO_BENCH_FILES := $(call eco_design,d["bench"]["files"])
ECO_SOURCES     := $(ECO_DIR)/sources.done

# Rewritten only when the list of patches changes
$(ECO_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

$(ECO_PATCHES):
	@echo "eco-src: $@ is missing"; exit 1

$(ECO_SOURCES): $(shell find rtl tb -type f) $(ECO_PATCHES) $(ECO_DIR)/patches.txt
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -R rtl tb $(ECO_SRC)/
	: > $(ECO_DIR)/patch.log
	for patch in $(ECO_PATCHES); do \
	    patch --dry-run --fuzz=0 -p1 -d $(ECO_SRC) < $$patch >> $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch >> $(ECO_DIR)/patch.log 2>&1 || exit 1; \
	done
	touch $@

eco-src: $(ECO_SOURCES)

# Synthesis and the equivalence check of the copy run the frozen design's
# rules with their folders and sources moved, so the frozen build's
# synthesis and equivalence folders are never touched. The top is proved
# from the synthesized netlist, and the netlist of the ECO's layout is
# left to the sign-off command's equiv and rtl checks.
ECO_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth EQ_DIR=$(ECO_DIR)/equivalence EQ_TOP=synth \
           RTL_FILES="$(ECO_RTL_FILES)"

eco-synth: $(ECO_SOURCES)
	$(ECO_MAKE) synth counts

# The bench runs that eco/bench.patch adds to the testbench's list of
# tests
ECO_TESTS ?= $(shell sed -n 's/^+ *"\([a-z_]*\)": *test_[a-z_]*();$$/\1/p' $(ECO_BENCH_PATCH))

eco-bench: $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/bench
	mkdir -p $(ECO_DIR)/bench
	$(call eco_bench_build,$(ECO_RTL_FILES) $(ECO_BENCH_FILES)) > $(ECO_DIR)/bench/build.log 2>&1 \
	    || { grep -m 20 -i "error" $(ECO_DIR)/bench/build.log; exit 1; }
	@status=0; for test in $(ECO_TESTS); do \
	    log=$(ECO_DIR)/bench/$$test.log; \
	    $(call eco_bench_run,+test=$$test) > $$log 2>&1; code=$$?; \
	    grep "^FIGURE" $$log; \
	    if [ $$code -eq 0 ] && [ "$$($(call eco_bench_last,$$log))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS  $$test"; \
	    else \
	        grep -m 1 "BENCH FAIL" $$log; echo "FAIL  $$test: see $$log"; status=1; \
	    fi; \
	done; exit $$status

# The ECO's sign-off groups that need only the sources, for CI. Its
# coverage and mutants ran at release 1.2 and make room in CI for the
# derivative's checks; ECO_CI_GROUPS adds them back.
ECO_CI_GROUPS ?= lock,design,bench
ECO_CI_DIR    := build/signoff/$(DESIGN)_eco1-ci

eco-ci: $(ECO_SOURCES)
	@mkdir -p $(dir $(ECO_CI_DIR))
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only $(ECO_CI_GROUPS) --out $(ECO_CI_DIR) > $(ECO_CI_DIR).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|N/A) |^ {8}|^SIGNOFF" $(ECO_CI_DIR).log; exit $$status

# ----------------------------------------------------------------------
# ECO 2 (release 1.3)
# ----------------------------------------------------------------------

# Release 1.2's function with the ECO 2 repairs of the DRAM command
# order, the write-back line turns and the snapshot after a core reset.
# The frozen RTL and testbench take ECO 1's patches and then ECO 2's in a
# copy, and the copy runs the plain flow from synthesis in build/eco2 on
# release 1.1's outline and pins.
ECO2_DIR          := $(BUILD_DIR)/eco2
ECO2_SRC          := $(ECO2_DIR)/src
ECO2_DESIGN       := eco/eco2_design.json
ECO2_CONFIG       := signoff/dcc_eco2.toml
ECO2_RTL_PATCH    ?= eco/eco2_rtl.patch
ECO2_BENCH_PATCH  ?= eco/eco2_bench.patch
ECO2_PATCHES      := eco/rtl.patch eco/bench.patch $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)

eco2_design       = $(shell python3 -c 'import json; d = json.load(open("$(ECO2_DESIGN)")); print(" ".join($(1)))')
ECO2_RTL_FILES   := $(call eco2_design,d["files"])
ECO2_BENCH_FILES := $(call eco2_design,d["bench"]["files"])
ECO2_SOURCES     := $(ECO2_DIR)/sources.done

$(ECO2_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO2_PATCHES)" | cmp -s - $@ || echo "$(ECO2_PATCHES)" > $@

# Only files whose content changed replace theirs, as for dcc48
$(ECO2_SOURCES): $(shell find rtl tb -type f) $(ECO2_PATCHES) $(ECO2_DIR)/patches.txt
	rm -rf $(ECO2_SRC).new $@
	mkdir -p $(ECO2_SRC).new $(ECO2_SRC)
	cp -R rtl tb $(ECO2_SRC).new/
	: > $(ECO2_DIR)/patch.log
	for patch in $(ECO2_PATCHES); do \
	    patch --dry-run --fuzz=0 -p1 -d $(ECO2_SRC).new < $$patch >> $(ECO2_DIR)/patch.log 2>&1 \
	        || { cat $(ECO2_DIR)/patch.log; echo "eco2-src: $$patch does not apply"; exit 1; }; \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO2_SRC).new < $$patch >> $(ECO2_DIR)/patch.log 2>&1 || exit 1; \
	done
	cd $(ECO2_SRC).new && find . -type f | while read -r file; do \
	    cmp -s $$file $(ECO2_SRC)/$$file || { mkdir -p $$(dirname $(ECO2_SRC)/$$file); cp $$file $(ECO2_SRC)/$$file; }; \
	done
	rm -rf $(ECO2_SRC).new
	touch $@

eco2-src: $(ECO2_SOURCES)

ECO2_SDC := $(ECO2_DIR)/constraints

$(ECO2_SDC)/%.sdc: constraints/%.sdc constraints/eco1_ports.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The plain flow's rules with ECO 2's folders, sources, layout settings
# and sign-off configuration
ECO2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" \
            LAYOUT_CONFIG=$(CURDIR)/flow/eco2.mk LAYOUT_EXTRA_SCRIPTS="flow/eco2.mk flow/release11_pins.tsv" \
            FUNC_SDC=$(ECO2_SDC)/func.sdc SHIFT_SDC=$(ECO2_SDC)/shift.sdc \
            SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_DIR=build/signoff/dcc_eco2 EARLY_DIR=build/signoff-early-eco2

ECO2_INPUTS := $(ECO2_SOURCES) $(ECO2_SDC)/func.sdc $(ECO2_SDC)/shift.sdc

eco2-synth: $(ECO2_INPUTS)
	$(ECO2_MAKE) synth counts

eco2-equivalence: $(ECO2_INPUTS)
	$(ECO2_MAKE) equivalence

eco2-place: $(ECO2_INPUTS)
	$(ECO2_MAKE) place place-report

# Through placement, with the checks that CI holds the layout to
eco2-flow-ci: $(ECO2_INPUTS)
	$(ECO2_MAKE) flow-ci

eco2-gds: $(ECO2_INPUTS)
	$(ECO2_MAKE) gds

eco2-picture: eco2-gds
	$(ECO2_MAKE) PLACED_PICTURE=runs/eco2_placed.png FINAL_PICTURE=runs/eco2_final.png picture

ECO2_CHECK_FILES = RTL_FILES="$(ECO2_RTL_FILES)" BENCH_FILES="$(ECO2_BENCH_FILES)" SDC=$(ECO2_SDC)/func.sdc

eco2-own-checks: eco2-gds
	$(MAKE) own-checks BUILD_DIR=$(ECO2_DIR) $(ECO2_CHECK_FILES)

eco2-views: eco2-gds
	$(ECO2_MAKE) views check-views VIEWS_EXTRA_SDC=constraints/eco1_ports.sdc

# The sign-off command on ECO 2's configuration, then its own checks and
# views. Each part runs even when one before it fails. The [frozen] table
# compares with release 1.1's final DEF, which make gds builds.
eco2-signoff: eco2-gds gds
	status=0; $(ECO2_MAKE) build/signoff/dcc_eco2.verdict || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	$(MAKE) eco2-views || status=1; exit $$status

# The two runs that hold the phases of ECO 2's bench patch, on the
# patched copy
ECO2_TESTS ?= stress ahb

eco2-bench: $(ECO2_SOURCES)
	$(MAKE) --no-print-directory eco-bench ECO_DIR=$(ECO2_DIR) ECO_SRC=$(ECO2_SRC) ECO_SOURCES=$(ECO2_SOURCES) \
	    ECO_RTL_FILES="$(ECO2_RTL_FILES)" ECO_BENCH_FILES="$(ECO2_BENCH_FILES)" ECO_TESTS="$(ECO2_TESTS)"

# ECO 2's sign-off groups that need only the sources, for CI
ECO2_CI_GROUPS ?= lock,design,bench
ECO2_CI_DIR    := build/signoff/dcc_eco2-ci

eco2-ci: $(ECO2_INPUTS)
	@mkdir -p $(dir $(ECO2_CI_DIR))
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only $(ECO2_CI_GROUPS) --out $(ECO2_CI_DIR) > $(ECO2_CI_DIR).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|N/A) |^ {8}|^SIGNOFF" $(ECO2_CI_DIR).log; exit $$status

# ----------------------------------------------------------------------
# Derivative dcc48
# ----------------------------------------------------------------------

# Release 1.2's function at 48 MSHRs on an outline of its own. The
# frozen RTL and testbench take ECO 1's patches and then the
# derivative's own pair in a copy, as the ECO's copy is built, and the
# derivative then runs the plain flow from synthesis in build/dcc48.
DCC48_DIR         := $(BUILD_DIR)/dcc48
DCC48_SRC         := $(DCC48_DIR)/src
DCC48_DESIGN      := dcc48/design.json
DCC48_CONFIG      := signoff/dcc48.toml
DCC48_RTL_PATCH   ?= dcc48/rtl.patch
DCC48_BENCH_PATCH ?= dcc48/bench.patch
DCC48_PATCHES     := $(ECO2_PATCHES) $(DCC48_RTL_PATCH) $(DCC48_BENCH_PATCH)

dcc48_design      = $(shell python3 -c 'import json; d = json.load(open("$(DCC48_DESIGN)")); print(" ".join($(1)))')
DCC48_RTL_FILES   := $(call dcc48_design,d["files"])
DCC48_BENCH_FILES := $(call dcc48_design,d["bench"]["files"])
DCC48_SOURCES     := $(DCC48_DIR)/sources.done

$(DCC48_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(DCC48_PATCHES)" | cmp -s - $@ || echo "$(DCC48_PATCHES)" > $@

# The copy is patched beside the last one and only files whose content
# changed replace theirs, so that a bench patch never reruns synthesis
# and layout
$(DCC48_SOURCES): $(shell find rtl tb -type f) $(DCC48_PATCHES) $(DCC48_DIR)/patches.txt
	rm -rf $(DCC48_SRC).new $@
	mkdir -p $(DCC48_SRC).new $(DCC48_SRC)
	cp -R rtl tb $(DCC48_SRC).new/
	: > $(DCC48_DIR)/patch.log
	for patch in $(DCC48_PATCHES); do \
	    patch --dry-run --fuzz=0 -p1 -d $(DCC48_SRC).new < $$patch >> $(DCC48_DIR)/patch.log 2>&1 \
	        || { cat $(DCC48_DIR)/patch.log; echo "dcc48-src: $$patch does not apply"; exit 1; }; \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(DCC48_SRC).new < $$patch >> $(DCC48_DIR)/patch.log 2>&1 || exit 1; \
	done
	cd $(DCC48_SRC).new && find . -type f | while read -r file; do \
	    cmp -s $$file $(DCC48_SRC)/$$file || { mkdir -p $$(dirname $(DCC48_SRC)/$$file); cp $$file $(DCC48_SRC)/$$file; }; \
	done
	rm -rf $(DCC48_SRC).new
	touch $@

dcc48-src: $(DCC48_SOURCES)

# The layout reads the functional and shift constraints with release
# 1.2's output transition limit, as the sign-off modes do
DCC48_SDC := $(DCC48_DIR)/constraints

$(DCC48_SDC)/%.sdc: constraints/%.sdc constraints/eco1_ports.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The plain flow's rules with the derivative's folders, sources, layout
# settings and sign-off configuration. The patch sets only the top's
# default, so the parameter is also given to synthesis, which passes it
# on to each unit's reference model in the proof (dcc_mshr's own default
# is 24).
DCC48_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(DCC48_DIR) RTL_FILES="$(DCC48_RTL_FILES)" \
             SYNTH_PARAMETERS="MSHR_ENTRIES=48" \
             LAYOUT_CONFIG=$(CURDIR)/flow/dcc48.mk LAYOUT_EXTRA_SCRIPTS="flow/dcc48.mk flow/spare_cells.tcl" \
             FUNC_SDC=$(DCC48_SDC)/func.sdc SHIFT_SDC=$(DCC48_SDC)/shift.sdc \
             SIGNOFF_CONFIG=$(DCC48_CONFIG) SIGNOFF_DIR=build/signoff/dcc48 EARLY_DIR=build/signoff-early-dcc48

DCC48_INPUTS := $(DCC48_SOURCES) $(DCC48_SDC)/func.sdc $(DCC48_SDC)/shift.sdc

dcc48-synth: $(DCC48_INPUTS)
	$(DCC48_MAKE) synth counts

dcc48-equivalence: $(DCC48_INPUTS)
	$(DCC48_MAKE) equivalence

dcc48-place: $(DCC48_INPUTS)
	$(DCC48_MAKE) place place-report

# Through placement, with the checks that CI holds the layout to
dcc48-flow-ci: $(DCC48_INPUTS)
	$(DCC48_MAKE) flow-ci

dcc48-gds: $(DCC48_INPUTS)
	$(DCC48_MAKE) gds

dcc48-picture: dcc48-gds
	$(DCC48_MAKE) PLACED_PICTURE=runs/dcc48_placed.png FINAL_PICTURE=runs/dcc48_final.png picture

DCC48_CHECK_FILES = RTL_FILES="$(DCC48_RTL_FILES)" BENCH_FILES="$(DCC48_BENCH_FILES)" SDC=$(DCC48_SDC)/func.sdc

dcc48-own-checks: dcc48-gds
	$(MAKE) own-checks BUILD_DIR=$(DCC48_DIR) $(DCC48_CHECK_FILES)

dcc48-views: dcc48-gds
	$(DCC48_MAKE) views check-views VIEWS_EXTRA_SDC=constraints/eco1_ports.sdc

# The sign-off command on the derivative's configuration, then its own
# checks and views. Each part runs even when one before it fails.
dcc48-signoff: dcc48-gds
	status=0; $(DCC48_MAKE) build/signoff/dcc48.verdict || status=1; \
	$(MAKE) dcc48-own-checks || status=1; \
	$(MAKE) dcc48-views || status=1; exit $$status

# The derivative's sign-off groups that need only the sources, for CI
DCC48_CI_GROUPS ?= lock,design,bench
DCC48_CI_DIR    := build/signoff/dcc48-ci

dcc48-ci: $(DCC48_INPUTS)
	@mkdir -p $(dir $(DCC48_CI_DIR))
	$(SIGNOFF) run $(DCC48_CONFIG) -j $(THREADS) --only $(DCC48_CI_GROUPS) --out $(DCC48_CI_DIR) > $(DCC48_CI_DIR).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|N/A) |^ {8}|^SIGNOFF" $(DCC48_CI_DIR).log; exit $$status
