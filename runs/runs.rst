..
   ----------------------------------------------------------------------
   runs.rst
   Layout runs of the dcc level
   ----------------------------------------------------------------------

=====================
Layout runs of dcc
=====================

The dcc level is built from synthesis to GDS by ``make gds`` and judged by
``make signoff``. Every run below has MSHR_ENTRIES at 24 and the seven SRAM
macros in two columns at the west edge, and differs from the one before it
in the change that its row names. The netlist was synthesized afresh
where the RTL or the functional constraints had changed (runs 4 to 6 and
9), and the outline, not yet frozen, follows it (core 220.3 by 169.0 um in
run 9). A run took one to five minutes on 8 threads.

1. Figures
==========

The table below gives the figures of the flow's own reports. WNS and TNS are
setup at SS and hold is the worst hold slack at FF, all in ps, from the final
report on extracted parasitics with both corners reading the one SPEF.
Overflow is the global router's last count in tracks, DRC the detailed
router's markers, insertion the spread of clk_core latency that the tree
builder reports at SS before repair, and area the placed standard cells and
macros with the utilization of the core.

==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
Run  Change                         WNS    TNS   Hold   Overflow DRC   Insertion (ps)  Area (um2)       Record
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
1    first pass to GDS              +9.8   0     +8.9   65       0     367 to 399      20,992 (55%)     first_pass.rst
2    clk_core mux held at west edge +4.1   0     +12.3  444      0     389 to 435      21,322 (56%)     pin_channel.rst
3    pin channel, hold margin 5 ps  +10.6  0     +5.4   19       0     397 to 431      21,146 (56%)     pin_channel.rst
4    shift constraints, scan_clk    +21.1  0     +6.1   63       0     388 to 427      21,072 (56%)     shift_mode.rst
     buffer, taps by arrival
5    placement density 0.58         +23.7  0     +7.2   27       0     399 to 441      20,960 (56%)     skew_schedule.rst
6    schedule row on the whole      +43.5  0     -0.1   14       0     399 to 441      20,976 (56%)     skew_schedule.rst
     request register
7    delay buffers that overshoot   +23.1  0     -1.3   21       0     399 to 441      20,967 (56%)     skew_schedule.rst
     are taken out, ECO extraction
     read by both corners
8    ECO hold repair below 5 ps     +23.1  0     +12.6  21       0     399 to 441      21,083 (56%)     signoff_run.rst
9    hclk tree balanced to clk_core +45.7  0     +10.6  52       0     383 to 435      20,981 (56%)     signoff_run.rst
     in shift, ECO within DONT_USE,
     leaf gates moved first
10   media pins under their         (n/a)  (n/a) (n/a)  6        (n/a) (n/a)           20,809 (56%)     east_edge.rst
     registers, corner blockage,
     buses spread (global route
     only)
11   new RTL (pass limit, age       +30.6  0     +5.9   5        0     315 to 335      21,194 (57%)     clock_tree.rst
     rule), pins of run 10, gates
     folded and copied, SLVT tree
12   unit gates kept, only the      +49.8  0     +7.1   12       0     320 to 360      21,620 (58%)     clock_tree.rst,
     schedule row's gates folded                                                                        signoff_run.rst
13   crossing between the staging   (n/a)  (n/a) (n/a)  2        (n/a) (n/a)           (n/a)            overflow.rst
     RAMs kept free (global route
     only)
14   fast x12 trunk buffers, small  +33.0  0     +10.5  3        0     290 to 323      21,595 (58%)     clock_tree.rst,
     port cells, unit gates split                                                                       overflow.rst,
     after leaf gates, crossing                                                                         signoff_run.rst
     blockage of run 13
15   M6 straps of the SRAM grid at  +27.8  0     +10.3  0        0     301 to 336      21,679 (58%)     overflow.rst,
     twice the core's pitch                                                                             signoff_run.rst
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========

Run 8 is the database that the first full sign-off run judged, and run 9
the one that the second judged (``SIGNOFF PASS``, own checks failing on
insertion delay and offsets). The standard cells of run 8 number 76,952
(12,458 um2), of which 7,795 are hold buffers with 582 um2, or 4.7% of the
standard-cell area. Run 9 mends what the first run found in the layout
and is the current database: 76,787 standard cells
(12,358 um2), 8,872 hold buffers (712 um2, 5.8%) and 1,249 clock buffers.
On its extracted parasitics the unscheduled clk_core flops arrive between
381.8 and 450.4 ps at SS, 68.6 ps apart, with a mean of 411.5 ps.

Runs 10 to 12 followed the second review of the plan and the closure of
the clock targets. Run 10 spread the pins of the DRAM and media buses and
brought global-routing overflow from 52 to 6 tracks (``east_edge.rst``).
Run 11 took the RTL with the pass limit and the response-merge age rule,
and a new clock structure that met the insertion cap but not the idle-power
target. Run 12 keeps the unit gates and was judged by a full sign-off run
(``signoff_run.rst``). Its global routing still ended with 12 tracks of
overflow, and detailed routing was clean.

Run 13 kept placement out of a second strip beside the pin channel, where
the staging RAMs' nets cross, and took the overflow to 2 tracks at global
route (``overflow.rst``). Run 14 builds the clk_core trunk of fast x12
buffers and meets the insertion cap at 324.7 ps (``clock_tree.rst``). Its
global routing ended with 3 tracks of overflow at the west border of the
mask RAM, where the M6 supply straps cross the second column. Run 15 gives
the SRAM grid its own M6 straps at twice the core's pitch and ends global
routing without overflow (``overflow.rst``, section 7). It is the current
database, judged by the final sign-off run (``signoff_run.rst``, section 7),
and release 1.1 (``release.rst``).
Its area is the final report's, without filler cells.

ECO 1 is not a run of this table, because its layout is a script on the
final database of run 15 and places and routes only what the ECO changes.
Its runs 1 to 11 are recorded in ``eco1_layout.rst``. Run 11, made by
``make eco-signoff`` from the committed scripts, is the database of
release 1.2. It ends at +8.8 ps of setup at SS and +9.2 ps of hold at FF
in the final report, with no detailed routing or antenna violation.

The clock trials of layout runs 11 to 14 are recorded in
``clock_tree.rst``. The table below holds the earlier ones.

2. Clock tree trials
====================

The trials below were built on the placement of run 2, each with the tree
builder alone and no repair, to find what sets the insertion delay. The
figures are the tree builder's latency at SS.

========================================================= =============== ======
Tree builder setting                                      Latency (ps)    Levels
========================================================= =============== ======
x12 buffers, clock gates of x1 as synthesized, slew 37 ps 437 to 469      12
clock gates sized to their loads, slew aim 60 ps          372 to 406      9
the same, with the clk_core mux held at the west edge     389 to 435      11
buffer distance of 100 um                                 414 to 451      12
x24 root and x16 trunk buffers                            390 to 435      11
sink clusters of 80 um and 64 pins                        399 to 438      11
sink clusters of 20 um and 24 pins                        394 to 442      11
clock routing on M6 and M7                                381 to 428      11
slew aim 85 ps                                            393 to 446      11
leaf gate nets left without a tree                        362 to 462      10
========================================================= =============== ======

Only the gate sizes moved the insertion by more than the run-to-run spread.
Leaving the leaf gates to drive their registers without a tree took the clock
slew at the registers to 348 ps, because the register bits of one enable are
spread over the unit by the placer. The path to the latest register of run
2 shows where the time goes: 97 ps from the port through its buffer and the
mux, four trunk buffers to 292 ps (the last one pads the short u_regs
branch), the unit gate to 324 ps, then one buffer, the leaf gate and two
buffers to 455 ps.

3. Runs of the derivative dcc48
===============================

The derivative dcc48 is built by ``make dcc48-gds`` on its own frozen
outline (core 232.2 by 178.2 um) from its own synthesis, with 48 MSHRs. Its
runs are given below with the same columns as the table of section 1, but
with insertion as the own check's latest unscheduled flop at SS, derated.
Both runs took about 10 minutes on 8 threads from synthesis.

==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
Run  Change                         WNS    TNS   Hold   Overflow DRC   Insertion (ps)  Area (um2)       Record
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
1    first layout of dcc48          +35.9  0     +10.4  8        0     337.2           not recorded     dcc48.rst
2    row drivers held to 80 ps of   +36.0  0     +10.4  8        0     337.2           24,056 (58%)     dcc48.rst
     slew at SS, gate sized with
     them, RVT allowed
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========

Run 2 differs from run 1 in the timing ECO only, so its placement, tree
and global routing are those of run 1. It was the database of the
derivative's sign-off runs before ECO 2.

Runs 3 and 4 take the ECO 2 patches before the derivative's own
(``eco2.rst``). In run 3 the driver of one lookup-row gate reached
registers in two groups far apart and left them up to 113 ps late after
the timing ECO. Run 4 copies each row gate for every cluster of its
registers within 20 um and is the database of the derivative's current
sign-off run.

==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
Run  Change                         WNS    TNS   Hold   Overflow DRC   Insertion (ps)  Area (um2)       Record
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
3    ECO 2 patches                  +23.0  0     +10.7  4        0     not measured    not recorded     eco2.rst
4    row gates copied by cluster    +23.0  0     +10.7  4        0     336.9           24,387 (59%)     eco2.rst
     within 20 um
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========

4. Runs of release 1.3
======================

Release 1.3 is built by ``make eco2-gds`` from the synthesis of the ECO 2
copy on release 1.1's frozen outline, in 4 to 8 minutes on 6 to 8 threads.
The columns are those of section 3.

==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
Run  Change                         WNS    TNS   Hold   Overflow DRC   Insertion (ps)  Area (um2)       Record
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========
1    first form of the ECO 2 RTL    +26.8  0     +10.7  not      0     326.9           not recorded     eco2.rst
                                                        recorded
2    RTL of the release             +35.4  0     +11.0  not      0     not measured    not recorded     eco2.rst
                                                        recorded
3    row gates copied by cluster    +45.0  0     +10.6  4        0     333.1           22,775 (61%)     eco2.rst
     within 20 um
4    pins of release 1.1 from a     +42.5  0     +10.6  1        0     326.7           22,748 (61%)     eco2.rst
     table
==== ============================== ====== ===== ====== ======== ===== =============== ================ ========

Run 2 left 22 lookup-row pins up to 68.5 ps off their offsets. Run 3
failed the frozen check of the sign-off run on the pins. Run 4 is the
database of release 1.3's passing sign-off run (``eco2.rst``, section 4).

