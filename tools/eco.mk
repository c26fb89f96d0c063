# ----------------------------------------------------------------------
# eco.mk
# Simulator commands of the ECO bench
# ----------------------------------------------------------------------

POPPY         ?= poppy
BENCH_THREADS ?= 4

# The bench is built as the sign-off command builds the main one, a
# binary with timing in which warnings stop nothing. The kit's clock gate
# has a model of its own in sim/cells.
ECO_BENCH_TOP   := dcc_tb
ECO_BENCH_MODEL  = $(ECO_DIR)/obj
ECO_BENCH_CELLS := sim/cells/ICGx1_ASAP7_75t_R.sv

eco_bench_build = $(POPPY) verilate --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal \
                  --top-module $(ECO_BENCH_TOP) --Mdir $(ECO_BENCH_MODEL) $(1) $(ECO_BENCH_CELLS)

eco_bench_run = $(ECO_BENCH_MODEL)/V$(ECO_BENCH_TOP) $(1) +period_ns=1.0

# The bench's own last line, ahead of the lines that the simulator prints
# at the end of a run
eco_bench_last = grep -v '^- ' $(1) | tail -n 1
