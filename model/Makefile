# ----------------------------------------------------------------------
# Makefile
# Murphi checks of the ordering and retry rules
# ----------------------------------------------------------------------

BUILD      ?= ../build/model
THREADS    ?= 4
TIME_LIMIT ?= 300
export TIME_LIMIT

# Verifier generation and compilation
RUMUR          := rumur
RUMUR_FLAGS    := --deadlock-detection off --pack-state off
VERIFIER_CC    := cc
VERIFIER_FLAGS := -std=c11 -O2 -mcx16

# Hazard switches, each run alone and expected to fail
MESSAGES_HAZARDS := RULE2_RETRIED CHAINING RETRY_KEEPS_CHAIN INSTALL_AFTER_VICTIM \
                    COMPLETE_AT_DRAM_WR STALE_ON_INSTALL WB_IN_ORDER NEIGHBOUR_RESET
PIPELINE_HAZARDS := RULE2_RETRIED CHAINING RETRY_KEEPS_CHAIN WB_RESERVED_AT_HEAD \
                    MSHR_TO_WAITING INSTALL_AFTER_VICTIM COMPLETE_AT_DRAM_WR \
                    STALE_AT_L3 WB_IN_ORDER WB_BATCH_IN_ORDER \
                    WB_BATCH_DIRTY PARK_STALE PARK_JOINS PARK_ENDS_PASS \
                    PARK_SWAP_STALE READ_TURN
LIMIT_HAZARDS    := PASS_LIMITED
WIDE_HAZARDS     := PASS_REST_HELD
MSHR2_HAZARDS    := QUEUE_HOLDS_CLEAN
TURNS_HAZARDS    := WB_TURNS

# Start states of the cycle model, each checked for liveness alone
START_STATES := zeroed clean dirty
LIVE_RUNS    := $(START_STATES:%=pipeline-live-%)

HAZARD_RUNS := $(MESSAGES_HAZARDS:%=hazard-messages-%) $(PIPELINE_HAZARDS:%=hazard-pipeline-%) \
               $(LIMIT_HAZARDS:%=hazard-limit-%) $(WIDE_HAZARDS:%=hazard-wide-%) \
               $(MSHR2_HAZARDS:%=hazard-mshr2-%) $(TURNS_HAZARDS:%=hazard-turns-%)

.PHONY: all messages pipeline $(LIVE_RUNS) pipeline-limit pipeline-wide pipeline-mshr2 pipeline-turns \
        hazards $(HAZARD_RUNS) counterexample model-counterexample clean
.SECONDARY:
.DELETE_ON_ERROR:

# One verifier at a time, to keep to THREADS cores
.NOTPARALLEL:

all: messages pipeline $(LIVE_RUNS) pipeline-limit pipeline-wide pipeline-mshr2 pipeline-turns hazards

# ----------------------------------------------------------------------
# Models as designed
# ----------------------------------------------------------------------

messages: $(BUILD)/dcc_messages
	./verify.sh pass $< $<.log

pipeline: $(BUILD)/dcc_pipeline
	./verify.sh pass $< $<.log

$(LIVE_RUNS): pipeline-live-%: $(BUILD)/dcc_pipeline_live_%
	./verify.sh pass $< $<.log

pipeline-limit: $(BUILD)/dcc_pipeline_limit
	./verify.sh pass $< $<.log

pipeline-wide: $(BUILD)/dcc_pipeline_wide
	./verify.sh pass $< $<.log

pipeline-mshr2: $(BUILD)/dcc_pipeline_mshr2
	./verify.sh pass $< $<.log

pipeline-turns: $(BUILD)/dcc_pipeline_turns
	./verify.sh pass $< $<.log

# The liveness pass of the two-slot run does not fit the time limit with
# the swap back of another index, which the limit and wide runs keep.
SWAP_BACK := -e 's/^\(  OTHER_SWAP_BACK *\): true;/\1: false;/' \
             -e '/^ *cover "parked chain resumed by a swap"/d' \
             -e '/^ *cover "stale chain resumed by a swap"/d'

# With a batch of one, a merge is queued at its own decision, so no chain
# is parked with a line to queue and that cover is dropped. With one act
# of another index, no line waits while the park register is full, so the
# covers of a pass ended at the limit go to the limit run.
LIMIT_COVERS := -e '/^ *cover "chain retried at the pass limit"/d' \
                -e '/^ *cover "pass ended at the limit while/d' \
                -e '/^cover "rest of a pass held by rule 2"/d'

# With one MSHR, the MSHR that a victim came with is the only one, and
# other indices join the resource queue only in the two-MSHR run.
QUEUE_COVERS := -e '/^cover "victim held with its MSHR/d' \
                -e '/^cover "two chains in the resource queue"/d' \
                -e '/^ *cover "clean miss retried behind a waiting chain"/d'

# At one index a request is retried twice for a write-back line only when
# other indices queue more lines than their one command, so the covers of
# a waiting request and its turn go to the turns run.
TURN_COVERS := -e '/^ *cover "request waits for a write-back turn"/d' \
               -e '/^ *cover "turn request retried/d' \
               -e '/^ *cover "write-back turn/d' \
               -e '/^cover "line of another index kept for the turn"/d'

# With the I2 hold register the liveness pass of the two-slot run does not
# fit the time limit. The run checks the invariants and covers, and each
# live run checks liveness from one start state, without covers, since a
# single start state does not reach them all.
$(BUILD)/dcc_pipeline.m: dcc_pipeline.m | $(BUILD)
	sed -e '/^ *cover "write-back queued at a park"/d' $(LIMIT_COVERS) $(SWAP_BACK) $(QUEUE_COVERS) \
	    $(TURN_COVERS) -e '/^liveness "/,/;$$/d' $< > $@
	grep -q '^  OTHER_SWAP_BACK *: false;' $@
	! grep -Eq '^ *cover "(write-back queued at a park|chain retried at the pass|pass ended at the|rest of a pass)' $@
	! grep -q '^liveness' $@

$(BUILD)/dcc_pipeline_live_%.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  OTHER_SWAP_BACK *\): true;/\1: false;/' -e '/^ *cover "/d' \
	    -e '/^startstate "/,/^end;/{/^startstate "$*/,/^end;/!d}' $< > $@
	test "$$(grep -c '^startstate "$*' $@)" = 1
	test "$$(grep -c '^startstate' $@)" = 1
	grep -q '^  OTHER_SWAP_BACK *: false;' $@
	grep -q '^liveness' $@

# Another index parks a chain besides its one command, so that a line
# waits while the park register is full. Its liveness pass runs past the
# time limit, so the limit run checks the invariants only.
$(BUILD)/dcc_pipeline_limit.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  OTHER_PARK_APART *\): false;/\1: true;/' \
	    -e '/^ *cover "write-back queued at a park"/d' $(QUEUE_COVERS) $(TURN_COVERS) \
	    -e '/^liveness "/,/;$$/d' $< > $@
	grep -q '^  OTHER_PARK_APART *: true;' $@
	! grep -q '^liveness' $@

# Three slots let a chain go on after a write-back queued at a read
# decision. They never fill the tracker, so that cover is dropped. The
# liveness pass of this size runs past the time limit, so the wide run
# checks the invariants only.
$(BUILD)/dcc_pipeline_wide.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  SLOTS *\): 2;/\1: 3;/' -e 's/^\(  CHAINS *\): 2;/\1: 3;/' \
	    -e 's/^\(  WB_BATCH *\): 1;/\1: 2;/' -e '/^cover "host_req_ready low"/d' \
	    $(LIMIT_COVERS) $(QUEUE_COVERS) $(TURN_COVERS) -e '/^liveness "/,/;$$/d' $< > $@
	grep -q '^  SLOTS *: 3;' $@
	grep -q '^  CHAINS *: 3;' $@
	grep -q '^  WB_BATCH *: 2;' $@
	! grep -q '^liveness' $@

# Two MSHRs and one victim entry, with a chain of another index in the
# resource queue, reach a full victim buffer while an MSHR is free. With
# the command of another index the search alone runs past the time limit,
# so other indices send none in this run, and the covers of the park
# register, the pass limit, a foreign write-back line and a held lookup
# read are dropped. The only commands are then those of the index, and
# rule 2 holds its lookup reads while one of its writes is queued.
COMMAND_COVERS := -e '/^ *cover ".*park/d' -e '/^ *cover ".*swap/d' \
                  -e '/^ *cover ".*pass limit"/d' -e '/^ *cover "pass ended at the limit/d' \
                  -e '/^cover "rest of a pass held by rule 2"/d' \
                  -e '/^ *cover "chain retried for a write-back line"/d' \
                  -e '/^ *cover "write-back queued at a read decision"/d' \
                  -e '/^ *cover ".*held behind a write"/d' \
                  -e '/^ *cover "held lookup read loaded/d' \
                  -e '/^ *cover "lookup read held while/d'

$(BUILD)/dcc_pipeline_mshr2.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  MSHRS *\): 1;/\1: 2;/' -e 's/^\(  OTHER_WAITS *\): 0;/\1: 1;/' \
	    -e 's/^\(  OTHER_COMMANDS *\): 1;/\1: 0;/' $(COMMAND_COVERS) $(TURN_COVERS) $< > $@
	grep -q '^  MSHRS *: 2;' $@
	grep -q '^  OTHER_WAITS *: 1;' $@
	grep -q '^  OTHER_COMMANDS *: 0;' $@
	grep -q '^liveness' $@

# Two write-back lines of other indices besides their one command let a
# request be retried twice for a line and wait for its turn. At three
# requests the search alone runs past the time limit, so the run has two,
# which never fill the tracker. It is the two-slot model otherwise.
$(BUILD)/dcc_pipeline_turns.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  REQUESTS *\): 3;/\1: 2;/' -e 's/^\(  OTHER_WRITEBACKS *\): 0;/\1: 2;/' \
	    -e '/^ *cover "write-back queued at a park"/d' $(LIMIT_COVERS) $(SWAP_BACK) $(QUEUE_COVERS) \
	    -e '/^cover "host_req_ready low"/d' $< > $@
	grep -q '^  REQUESTS *: 2;' $@
	grep -q '^  OTHER_WRITEBACKS *: 2;' $@
	grep -q '^  OTHER_SWAP_BACK *: false;' $@
	grep -q '^liveness' $@

# ----------------------------------------------------------------------
# Hazards of the design review, one switch at a time
# ----------------------------------------------------------------------

hazards: $(HAZARD_RUNS)

$(MESSAGES_HAZARDS:%=hazard-messages-%): hazard-messages-%: $(BUILD)/messages_%
	./verify.sh fail $< $<.log

$(PIPELINE_HAZARDS:%=hazard-pipeline-%): hazard-pipeline-%: $(BUILD)/pipeline_%
	./verify.sh fail $< $<.log

# With a batch of one, the write-back of a pass is always in I2 before the
# pass ends, so the hold of the retried rest needs the wide model.
$(WIDE_HAZARDS:%=hazard-wide-%): hazard-wide-%: $(BUILD)/wide_%
	./verify.sh fail $< $<.log

$(LIMIT_HAZARDS:%=hazard-limit-%): hazard-limit-%: $(BUILD)/limit_%
	./verify.sh fail $< $<.log

# The clean miss that passes a waiting chain is run where an MSHR is free
# beside the one that holds the victim entry.
$(MSHR2_HAZARDS:%=hazard-mshr2-%): hazard-mshr2-%: $(BUILD)/mshr2_%
	./verify.sh fail $< $<.log

# A write hit that overtakes a waiting request needs the lines of other
# indices of the turns run.
$(TURNS_HAZARDS:%=hazard-turns-%): hazard-turns-%: $(BUILD)/turns_%
	./verify.sh fail $< $<.log

# A switch can make a path of the design unreachable, so the hazard runs
# drop the cover statements.
$(BUILD)/messages_%.m: dcc_messages.m | $(BUILD)
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  $* *: false;' $@

$(BUILD)/pipeline_%.m: dcc_pipeline.m | $(BUILD)
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  $* *: false;' $@

$(BUILD)/limit_%.m: $(BUILD)/dcc_pipeline_limit.m
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  $* *: false;' $@

$(BUILD)/mshr2_%.m: $(BUILD)/dcc_pipeline_mshr2.m
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  $* *: false;' $@

$(BUILD)/turns_%.m: $(BUILD)/dcc_pipeline_turns.m
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  $* *: false;' $@

# The pass of the wide hazard ends at the limit only when another index
# parks a chain besides its command.
$(BUILD)/wide_%.m: $(BUILD)/dcc_pipeline_wide.m
	sed -e 's/^\(  $* *\): true;/\1: false;/' -e '/^ *cover "/d' \
	    -e 's/^\(  OTHER_PARK_APART *\): false;/\1: true;/' $< > $@
	grep -q '^  $* *: false;' $@
	grep -q '^  OTHER_PARK_APART *: true;' $@

# ----------------------------------------------------------------------
# Lost write with rule 2 on new requests only
# ----------------------------------------------------------------------

# One thread gives the shortest trace. The run is expected to fail.
counterexample model-counterexample: $(BUILD)/counterexample
	@echo "expected: invariant \"completed write survives a core reset\" fails"
	$< > $<.log; status=$$?; cat $<.log; exit $$status

$(BUILD)/counterexample.c: $(BUILD)/pipeline_RULE2_RETRIED.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

# ----------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/dcc_%.m: dcc_%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(VERIFIER_CC) $(VERIFIER_FLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
