# ----------------------------------------------------------------------
# Makefile
# Build targets of the dcc level
# ----------------------------------------------------------------------

.DEFAULT_GOAL := flow-ci

include tools/flow.mk

.PHONY: synth counts floorplan place place-checks place-report check-floorplan equivalence early \
        flow-ci picture model signoff ci

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(NETLIST)

counts: $(SYNTH_DIR)/unit_counts.txt

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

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

picture: runs/placed.png

# ----------------------------------------------------------------------
# Models, sign-off, CI
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

signoff:
	@echo "signoff: the flow ends at placement; routing, the hand-off views and the full run are not built yet"
	@false

ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench
	$(MAKE) flow-ci
