..
   ----------------------------------------------------------------------
   dcc48.rst
   Layout and sign-off runs of the derivative dcc48
   ----------------------------------------------------------------------

=====================
Derivative dcc48
=====================

1. Synthesis and outline
========================

The first synthesis of dcc48 (release 1.2's RTL with MSHR_ENTRIES at 48,
``make dcc48-synth``) counted 69,152 cells and 20,879 flops, against an
estimate of about 69,500 and 21,000. The counts by unit are in the
specification (section Derivative dcc48, Size). A trial with the parameter
set from the command line gave a byte-equal netlist.

The outline was computed by the floorplan step from that netlist, with
flops counted at their scan twin's size, and is frozen in
``flow/dcc48.mk`` and held by the goal ``die_area_um2`` at most 42,270
um2 in ``signoff/dcc48.toml``.

The derived outline is given below.

================================= ===========================
Item                              Value
================================= ===========================
Cells with scan flops             12,654.3 um2
Macros                            8,843.9 um2
Core                              232.2 x 178.2 um
Die                               234.36 x 180.36 um (42,269 um2)
Second macro column with halos    173.2 um, 5.0 um to spare
================================= ===========================

2. Placed timing
================

Placed timing at SS (scan flops, clock gates, 5% OCV and 30 ps
uncertainty, ideal clocks) had a worst slack of -41.3 ps, within 5% of the
period. The worst path lies in the tracker, from ``entry_index`` through
its index match into ``state``, as in the releases. The MSHR paths at 48
entries were read with their own reports and all have slack:

========================================= ==============
Path                                      Slack at SS
========================================= ==============
into the MSHR file (``free_entry[3]``)    +45.3 ps
from the MSHR file (via the lookup into   +36.0 ps
the victim free count)
lookup request registers (scheduled row)  +14.0 ps
========================================= ==============

No RTL change was needed for them.

3. Layout
=========

``make dcc48-gds`` took 4 min 30 s on 8 threads. Scan is 16 chains: 15
clk_core chains of 1,364 or 1,365 flops and the hclk chain of 408. Twenty
spare-cell clusters of ten cells stand on a 4 x 5 grid. Global routing
ended with 8 tracks over the adjusted capacity on 8 gcell edges at the
east edge near the DRAM pins (all with free tracks), and detailed routing
ended with 0 violations. The final report gave setup +35.9 ps at SS and
hold +10.4 ps at FF.

4. Sign-off run
===============

The whole sign-off run on commit 40affe3 (``signoff run
signoff/dcc48.toml -j 8``, 68 minutes) ended::

    FAIL  clocks       11 of 13 items passed, 4091 s
            fail slew/func/TT: 80.124 ps (at most 60), u_lookup.request_slot[5]$_DFF_P_/CLK; 18 of 20879 pins over
            fail slew/shift/TT: 80.124 ps (at most 60), u_lookup.request_slot[5]$_DFF_P_/CLK; 18 of 20879 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcc48: run once with --record, and commit it
    SIGNOFF FAIL dcc48 (not signed off): 27 passed; failed: clocks, record

Every other group passed, among them bench (miss_gbps 2.93 against the
goal of 2.9), gatesim, equiv, rtl, coverage, mutants, drc, lvs, ir, power,
slack (setup +45.2 ps, hold +4.4 ps) and the constraint audits. The own
checks on the same database all passed:

============================ ============================================
Check                        Result
============================ ============================================
insertion_delay              337.2 ps derated, mean 311.9 ps (limit 350)
skew                         49.4 ps over 20,431 flops (limit 80)
offsets                      10.0 ps worst (limit 15)
slvt                         1.14% of 87,627 cells
hold_area                    4.60% of the standard-cell area
idle_power                   12.6% at SS, 9.2% at TT (limit 15%)
utilization                  57.73%
scan_shift                   16 of 16 chains, 408 to 1,365 flops
reset_x, reset_x_netlist     0 of 200 cycles unknown
============================ ============================================

5. Clock slew on the lookup row
===============================

The 18 registers are the lookup request registers of the scheduled row.
The timing ECO sizes the buffer below each of the row's gates on routed
arrivals for the nearest offset, and chose BUFx3 (5.2 ps off its offset),
which leaves 80.1 ps of slew at TT. One attempt held the sizing to 60 ps
at SS: it chose BUFx8 (54.6 ps) but left the row 23.3 ps off its offset,
over the 15 ps limit.

The sizes were then tabulated on the final database, each with the row
gate's size, at SS and TT in sessions of one corner each. The lines below
are from that table for the row gate ``u_lookup.clockgate$_24`` and its
driver. The offset is the mean arrival of the row's registers against the
mean of the unscheduled flops, and the aim is -60 ps at SS.

=================== ============ ============= ============ =============
gate, driver        SS offset    SS slew       TT offset    TT slew
=================== ============ ============= ============ =============
ICGx2 L, BUFx3 L    -62.4 ps     115.7 ps      -49.8 ps     81.1 ps
ICGx2 L, BUFx5 L    -74.7 ps     78.0 ps       -57.1 ps     57.5 ps
ICGx2 L, BUFx8 L    -81.7 ps     58.2 ps       -61.4 ps     45.5 ps
ICGx4 L, BUFx5 L    -72.1 ps     73.7 ps       -54.9 ps     53.8 ps
ICGx2 R, BUFx8 R    -62.2 ps     64.0 ps       -50.0 ps     46.7 ps
ICGx4 R, BUFx8 R    -57.5 ps     64.0 ps       -46.1 ps     46.7 ps
=================== ============ ============= ============ =============

A stronger driver cuts the slew but brings the row early, and the gate's
size moves the row by only 2 to 5 ps. An RVT driver of the same drive is
about 10 ps slower and an RVT gate about 8 ps, which together win the
offset back. The SS to TT ratio of the
slew was 1.36 to 1.45 for the drivers that give 75 to 90 ps at SS.

The ECO of dcc48 now holds a row driver to 80 ps of slew at SS, sizes the
row gate together with it, and takes both from LVT and RVT cells
(``flow/dcc48.mk``). It chose an RVT gate and BUFx8 RVT for the row,
0.2 ps off its offset at 64.0 ps of slew at SS. The settings are not
set for the releases, and release 1.1 rebuilt with the new ECO script (at
4 threads, beside a build of the commit before it) gave a byte-equal final
DEF. That comparison also found a fault in the first version of the
change: the resized cells' clock nets were not routed again, and their
old wires were kept. It was fixed before the runs below.

============================================== ============ ============
Figure (ECO log and own checks)                before       after
============================================== ============ ============
row driver                                     BUFx3 L      BUFx8 R
scheduled pins off their offsets, ECO log      -10.0, +6.2  -1.7, +6.6
setup at SS, hold at FF, ECO log               +35.9, +10.4 +36.0, +10.4
clock slew at TT, sign-off clocks check        80.124 ps    51.034 ps
offsets own check, worst error                 10.0 ps      6.6 ps
============================================== ============ ============

6. Second layout and sign-off runs
==================================

The second layout is ``make dcc48-gds`` at commit b75815c. Synthesis now
also gets ``MSHR_ENTRIES=48`` as a parameter, so that each unit's
reference of the equivalence proof is built at 48 entries; the proof of
``dcc_mshr`` then passes (``make dcc48-flow-ci``, every unit and the top
``EQUIVALENT``). The placed design reproduced the first layout's figures
(placed WNS -41.3 ps at SS, the same ECO log up to the row drivers), and
only the ECO differs. The layout took about 10 minutes on 8 threads from
synthesis.

The first whole run on this database was made with ``--record`` (commit
b75815c with the new bench patch, 63 minutes on 8 threads). It ended::

    FAIL  clocks       13 of 14 items passed, 3668 s
            fail pending/slew*: nothing fails under the pending row dcc48:clocks:slew*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dcc48:record: remove the row
            note: 159 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dcc48 (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are the two pending rows, under which nothing failed any
more, so both rows were removed. The run wrote the derivative's figures
to ``runs/signoff.csv``. Setup is +45.4 ps at SS and hold +4.4 ps at FF,
and the clock slew at TT is 51.0 ps at ``u_lookup.request_slot[5]``, with
no pin over 60 ps.

The whole run was then made again without the two rows and without
``--record``, on the same database and sources (66 minutes on 8
threads). Every group passed, the record check compared its 161 figures
with the recorded ones, and the clocks group took 3,964 s of the time::

    PASS  slack        42 of 42 items passed, 779 s
    PASS  bench        17 of 17 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 2454 s
    PASS  clocks       13 of 13 items passed, 3964 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       161 of 161 items passed, 0 s
    SIGNOFF PASS dcc48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same database all passed:

============================ ============================================
Check                        Result
============================ ============================================
insertion_delay              337.2 ps derated, mean 311.9 ps (limit 350)
skew                         49.4 ps over 20,431 flops (limit 80)
offsets                      6.6 ps worst (limit 15)
slvt                         1.14% of 87,627 cells
hold_area                    4.60% of the standard-cell area
idle_power                   12.6% at SS, 9.2% at TT (limit 15%)
utilization                  57.73%
scan_shift                   16 of 16 chains, 408 to 1,365 flops
reset_x, reset_x_netlist     0 of 200 cycles unknown
============================ ============================================

7. Views
========

``make dcc48-views`` wrote the hand-back views of the second layout
(GDS, LEF, netlists, SPEF, the timing models at SS, TT and FF, both
modes' constraints and the skew schedule) and read them back. The first
read-back failed on its own parasitics rule::

    FAIL  netlist (1983 ports, 88134 instances, parasitics on every loaded net), faults 200
            parasitics: no wire for spare_0_0_cell0/Y

The 200 pins are the outputs of the spare cells, which are left
unconnected and have no load. The rule took a pin without a net for a
fault. It now counts such a pin as unloaded and reports a pin that the
layout lacks as a fault of its own. The read-back then passed all seven
checks, and its deliberate fault (a cut timing model,
``tests/cases/views_cut_model.tcl``) failed on the models check as it
should::

    PASS  views: 7 checks

The changed branch, an unconnected pin, was seen to fail only in the
version before the fix. The rule for a loaded net without a wire is
unchanged and was not tried again on a bad input.

8. Sign-off with ECO 2
=====================

The derivative now takes the ECO 2 patches before its own (``eco2.rst``),
and its database is run 4 of the runs table. A whole run with
``--record`` on run 4 gave ``SIGNOFF PASS dcc48: 28 passed`` and wrote
the figures that change to ``runs/signoff.csv``: 16,745 bench cycles,
mixed traffic at 31.41 GB/s against 31.70, and the lone-write wait of 221
cycles. The build folder was then lost with the machine. Run 4 was built
again from synthesis in an empty folder (setup +23.0 ps in the final
report, as before), and one whole run on it, beside release 1.3's whole
run, compared every figure with the recorded ones and passed::

    PASS  mutants      2 of 2 items passed, 7736 s
    PASS  sdc         22 of 22 items passed, 10671 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record     168 of 168 items passed, 0 s
    SIGNOFF PASS dcc48: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack at SS is +29.6 ps and hold slack at FF +5.9 ps in sign-off,
the power 63.7 mW and the synthesized netlist 70,067 cells. The own checks
and the views read-back on the same database passed:

============================ ============================================
Check                        Result
============================ ============================================
insertion_delay              336.9 ps derated, mean 313.9 ps (limit 350)
skew                         48.5 ps over 20,569 flops (limit 80)
offsets                      1.8 ps worst (limit 15)
slvt                         1.19% of 90,010 cells
hold_area                    5.19% of the standard-cell area
idle_power                   12.8% at SS, 9.5% at TT (limit 15%)
utilization                  58.53%
scan_shift                   16 of 16 chains, 408 to 1,374 flops
reset_x, reset_x_netlist     0 of 200 cycles unknown
views                        7 checks, and the cut model fails as it must
============================ ============================================

ECO 2's testbench later gained the phase of lone writes in bursts
(``eco2.rst``, section 1), which dcc48's bench patch keeps. ``signoff run
signoff/dcc48.toml -j 6 --only bench,coverage,mutants,gatesim --record``
on the same database passed, with the phase's longest wait at 179 cycles.
The mutants check caught 27 of 30 mutants (26 by the main testbench alone)
and 19 of 20 control mutants, whose survivors are those of
``dcc48_bench.rst``, section 5.

9. Not run
==========

The release run of the derivative (``--release``) is not part of this
work. The views of releases 1.1 and 1.2 were not written again after the
read-back change.
