# ----------------------------------------------------------------------
# Makefile
# Build targets of the dcc level
# ----------------------------------------------------------------------

.DEFAULT_GOAL := flow-ci

include tools/flow.mk
include tools/eco.mk

.PHONY: synth counts floorplan place cts route eco gds place-checks place-report check-floorplan \
        equivalence early flow-ci picture model signoff own-checks views check-views ci \
        eco-bench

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

check-floorplan: $(FLOW_DIR)/check_floorplan.log $(FLOW_DIR)/check_floorplan_fault.log

equivalence: $(EQ_DIR)/verdict.txt

early: $(EARLY_DIR)/verdict.txt

# Through global and detailed placement, with every check that CI holds
# the layout to
flow-ci: place-checks equivalence early check-floorplan place-report

picture: runs/placed.png runs/final.png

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

# From synthesis to the GDS with the ECO, then every group of the
# sign-off command, the project's own checks and the hand-back views.
# Each part runs even when one before it fails, so that one run shows
# every miss.
signoff: gds
	status=0; $(MAKE) $(SIGNOFF_DIR).verdict || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views check-views || status=1; exit $$status

own-checks:
	@test -f tools/checks.mk || { echo "own-checks: tools/checks.mk is missing"; exit 1; }
	$(MAKE) -f tools/checks.mk

ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench
	$(MAKE) flow-ci

# ----------------------------------------------------------------------
# ECO bench
# ----------------------------------------------------------------------

# Runs that the frozen testbench lacks are added by eco/bench.patch to a
# copy of rtl/ and tb/, and the simulator builds that copy. A patch that
# needs fuzz to apply fails, so the copy is never patched at a guess.
ECO_DIR   := $(BUILD_DIR)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH ?= eco/bench.patch
ECO_TESTS := other_index write_burst
ECO_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; d = json.load(open("design.json")); \
                 print(" ".join(d["files"] + d["bench"]["files"]))'))

eco-bench:
	rm -rf $(ECO_SRC) $(ECO_DIR)/bench
	mkdir -p $(ECO_SRC) $(ECO_DIR)/bench
	cp -R rtl tb $(ECO_SRC)/
	patch --dry-run --fuzz=0 -p1 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-bench: $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $(ECO_PATCH) >> $(ECO_DIR)/patch.log 2>&1
	$(call eco_bench_build,$(ECO_FILES)) > $(ECO_DIR)/bench/build.log 2>&1 \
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
