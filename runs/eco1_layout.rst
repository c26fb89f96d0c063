..
   ----------------------------------------------------------------------
   eco1_layout.rst
   ECO 1 layout on the final database of release 1.1
   ----------------------------------------------------------------------

=================================================
ECO 1 layout on the final database of release 1.1
=================================================

1. Method
=========

The ECO layout starts from the final routed database of release 1.1 and
changes only what the ECO netlist changes in ``u_lookup`` and
``u_rsp_merge``. Outline, pins, macros and power grid are those of the start
database, and every other unit keeps its cells, places and wires. The steps
are in ``tools/eco_layout.mk`` and each one keeps its database:

1. The patch (``scripts/eco1_patch.py``) pairs each cell of the two new unit
   netlists with a cell of the database that computes the same function of
   the same signals, and lists the cells and nets to remove, create and
   connect. Registers pair by name.
2. ``flow/eco1_netlist.tcl`` applies the patch, joins the scan chains around
   the registers that go, gives each kept clock gate the enable of its new
   gate, and removes what no longer drives anything.
3. ``flow/eco1_place.tcl`` places the new cells by global placement of those
   cells alone, with every other cell held, legalizes them, and stitches each
   new flop into a clk_core chain ahead of its nearest chain flop.
4. ``flow/eco1_clock.tcl`` joins the new and moved registers to their leaf
   gates by the clustering of the tree step (16 registers within 12 um).
   ``scripts/eco1_compare.py`` then compares this netlist with the ECO
   netlist, every register clocked through its gates (section 6).
5. ``flow/eco1_repair.tcl`` repairs slew, setup and hold at both corners on
   the new and rewired logic alone, with every routed cell and net held.
6. ``flow/eco1_route.tcl`` routes the changed nets incrementally, repairs
   antennas and refills, and the project's own timing ECO
   (``flow/eco.tcl``), final report and GDS merge follow as in the frozen
   flow.

The flow of release 1.1 removed inverter pairs and remapped gates across the
unit borders, so a net of the database does not always carry the signal of
its name in the synthesized netlist. The patch therefore tells signals apart
by their values under 512 random register and port values, simulated on the
database, the old netlist and the new units. A kept cell takes the new
netlist's net on every input afterwards, so a pairing never changes the
function, only how much wiring stays. The same simulation of the patched
database against the ECO netlist agreed at all 22,002 register inputs and
ports, the scan outputs aside. This is a check by simulation, not a proof,
and it clocked every register in every pattern, so it could not see a
wrong clock gate enable (section 6).

Synthesis of the ECO RTL does not leave the unchanged units as they were:
all eleven unit netlists and the top differ from those of release 1.1 (the
units are built for the times that their neighbours leave them). The ECO
therefore takes only ``u_lookup`` and ``u_rsp_merge`` from the new netlist.

2. Runs
=======

Seven runs were made on the netlist of ``rtl.patch`` of ECO 1. The table
below gives each run's change and the result that led to the next run.

==== =================================================== ==============================================
Run  Change                                              Result
==== =================================================== ==============================================
1    new gates on the taps of nearby leaf gates          new registers up to 666 ps (estimate)
2    unit-gate copies with a tree buffer for new gates   new registers up to 396 ps, taps late
3    taps by arrival, port drivers free in repair        377 ps, 6 row pins 39 ps early, a cell
                                                         named as a net stops sign-off's netlist read
4    four gates a copy, no tree buffer, early taps       stopped at routing for the name fault
     first, row registers join their row gate
5    new cell names kept apart from net names            hand-over database (section 3), fails the
                                                         gate workload at cycle 67 (section 6)
6    border nets by values of five densities, absorbed   fails the gate workload at cycle 70
     top gates made again                                (section 6)
7    no value match for the output of a mixed flow gate  gate workload passes (section 6)
==== =================================================== ==============================================

Leaving the drivers of the output ports free lets repair meet the ECO's
output transition limit of 160 ps, which 16 outputs missed in run 2 on the
placement estimate (``scan_out[9]`` at 271.6 ps).

The tree buffer of run 2 was not what made the new registers late. On the
placement estimate the path of the latest one read:

.. code-block:: text

   28.5 1237.4 ^ clkbuf_leaf_55__0005_/Y (BUFx12f_ASAP7_75t_SL)
   49.5 1286.9 ^ u_cg_lookup.u_icg_copy_eco1_11/GCLK (ICGx5_ASAP7_75t_L)
   46.4 1333.3 ^ u_lookup.clockgate$_178_copy_eco1_3/GCLK (ICGx3_ASAP7_75t_L)

The tap was the second of a chain of leaf buffers, and the copy drove eight
gates over 30 um. In the frozen tree the same two gates take 37 and 27 ps.

3. Figures
==========

The table below compares the final report of release 1.1 with that of run
5, both on extracted parasitics with the project's constraints, setup at SS
and hold at FF.

================================== ================== ==================
Figure                             Release 1.1        ECO 1, run 5
================================== ================== ==================
setup slack, worst                 +27.8 ps           +0.2 ps
hold slack, worst                  +10.3 ps           +9.3 ps
hold slack in shift mode           (not reported)     +9.1 ps
placed cells (macros aside)        78,064             86,344
sequential cells                   17,779             19,533
utilization (final report)         58%                62%
unscheduled clk_core flops         285.0 to 329.9 ps  257.2 to 358.6 ps
mean of those flops                307.8 ps           314.5 ps
schedule row, error from offset    within 6.8 ps      -8.8 to +4.5 ps
global route, edges over capacity  0                  36 edges, 40 tracks
detailed route violations          0                  0
antenna violations                 0                  0
================================== ================== ==================

The patch of run 5 kept 3,517 registers and 3,046 of the 8,248 logic cells of
the two new units, and created 1,777 registers and 5,200 cells; 23 registers
and 3,520 cells of the old units went. 373 nets outside the units moved to a
new driver, 22 of them through a new inverter, and three input bits of the
units take a new inverter. Placement of the 6,889 new
cells took 1.4 s of global placement, and legalization moved none more than
13.7 um. All 19,529 scan flops are in the 16 chains. Global routing of the
17,810 changed nets left 36 gcell edges over their adjusted capacity by 40
tracks, all with free tracks, and detailed routing went from 3,585
violations in its first pass to none.

The run times of run 5 on 8 threads were:

============================== ========
Step                           Time (s)
============================== ========
patch                          43
netlist                        3
placement and scan             67
clock gates                    78
repair                         137
routing                        98
timing ECO (``flow/eco.tcl``)  192
============================== ========

4. Open and not run
===================

Two clock targets miss on run 5. The latest unscheduled clk_core flop
(``u_rsp_merge.skid_data[1297]``) arrives at 358.6 ps against the cap of
350 ps, and the unscheduled flops spread over 101 ps against 80 ps. Both
figures come from the final report without derate; the own checks, which
derate, were not run. All 34 flops over 350 ps are ``skid_data`` registers of
``u_rsp_merge``, and the earliest unscheduled flops are new ``park_coverage``
and ``park_data`` registers of ``u_lookup`` (from 257.2 ps), whose gate copies
took the earliest taps. A sixth try chose the tap of each copy whose
registers came out more than 10 ps from the mean by the arrival of those
registers on a new estimate, as the late-branch pull-in of the tree step
does. It moved 36 copies, but the latest new register went from 353.3 to
354.6 ps on the estimate, so the try was stopped before repair and left out
of the scripts. The late registers are late below their copy, in the gate
and its 16 registers, not at the tap.

Utilization reads 62% in the final report, at the top of the allowed band.
The sign-off command was run with ``--only frozen`` (section 5); nothing
else of it, and none of the own checks, was run on this database.

5. Frozen layout
================

The sign-off command compared run 5 with the final DEF of release 1.1 as
the ECO's sign-off configuration sets it (ports, pins, pin order, outline)::

    signoff run signoff/dcc_eco1.toml --only frozen --out build/signoff-eco1-frozen

It took 340 s and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 340 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=11593 cells_removed=3313 cells_resized=2399
            cells_moved=1270 nets_rerouted=25556

The first such run, on run 3, failed before comparing anything: its netlist
read stopped on a new cell that had the name of a kept net.

6. Clock targets, run 7
=======================

Run 7 changes only how the unit gate copies of the new gates reach the
tree (``flow/eco1_clock.tcl``). It starts from the placement database of
run 5, and repair, routing, the timing ECO and the finish were run again.
Every arrival in this section comes from the own check's arrival script
(late derate, SS), on extracted parasitics unless it says estimate.

6.1 Cause
---------

Run 5 hung its 100 unit gate copies three to a tap on 34 taps, chosen by
tap arrival plus 0.3 ps/um. The copies stood 54.4 um from their tap on
average, where the nearest tap of any kind was 10.0 um away. The copies
of the three latest ``skid_data`` groups stood 94 to 137 um from their
tap, and the farthest copy 170 um. The worst taps then drove twice their
wire at nearly three times the slew. The table below
follows the latest register of run 5 and a frozen register on the same tap
(``clkbuf_leaf_32__0005_``), with the arrival at each clock pin and the
slew there in parentheses.

================================ ===================== ===================== =====================
Clock pin                        skid_data[1297],      pick_above[17],       pick_above[17],
                                 run 5                 release 1.1           run 5
================================ ===================== ===================== =====================
tap buffer input                 189.9 ps              190.4 ps              189.9 ps
unit gate copy                   260.3 ps (130.5 ps)   225.4 ps (45.7 ps)    244.9 ps (96.7 ps)
leaf gate                        312.5 ps              280.4 ps              305.2 ps
register                         358.6 ps              322.5 ps              347.4 ps
================================ ===================== ===================== =====================

The tap net carried 10 loads on 99.5 um of wire in release 1.1 and 13 loads
on 208.0 um in run 5, so the tap stage went from 35 to 70 ps. The new
ICGx5 copy, which drives three leaf gates over 24 um, took 52 ps at its
input slew of 130 ps, and its ICGx3 leaf gate with 16 registers over 26 um
took 46 ps. The delay that shows below the copy is thus set by the wire at
its input. The frozen registers under the same taps came 6.3 ps later on
average than in release 1.1, and up to 25.2 ps later
(``u_tracker.state[95]``). The earliest registers (``park_coverage``, from
257.2 ps) hung on a copy that took the level-4 trunk buffer
``clkbuf_4_1__f__0005_`` as its tap, which also drives a unit gate.

6.2 Tries at the clock step
---------------------------

Each try was judged on the clock step's database with placement
estimates, which read 14 to 21 ps above extraction. The final database of
release 1.1 reads 350.5 ps latest and 42.4 ps spread on the same estimate,
so a try was taken on when it came near that figure with the spread inside
80 ps. The table below gives the latest unscheduled flop, the spread and
the mean, in ps.

===== ================================================================ ======= ====== ======
Try   Change                                                           Latest  Spread Mean
===== ================================================================ ======= ====== ======
run 5 copies on the earliest taps at 0.3 ps/um                         372.4   94.8   336.0
1     nearest tap among those whose unit gates arrive at most 30 ps    379.7   78.8   335.6
      before the median and not after it
2     1, with a BUFx8 at the tap for copies over 20 um from it         420.3   124.3  334.3
3     1 for copies within 20 um, the others grouped (30 um, six)       359.6   75.0   333.0
      under a new leaf buffer on the nearest trunk net
4     3 with two new leaf buffers a trunk net at most, and a buffer    359.0   64.8   333.2
      below each grouped copy (run 7)
===== ================================================================ ======= ====== ======

- Try 1 still left copies up to 129.6 um from their tap in the
  ``u_rsp_merge`` area, where no early tap stands, and the tap slew there
  stayed at 130 ps.
- Try 2 moved the long wire to a buffer of its own, but a BUFx8 took 80 ps
  over 127 um to one copy, with 133 ps of slew at the copy. The wire, not
  the driver, sets these stages.
- Try 3 put six of the eight new leaf buffers on ``clknet_4_5__f__0005_``,
  which made the frozen ``host_rsp_data`` registers below it the latest at
  359.6 ps. The registers under the new leaf buffers came at 284.6 ps,
  two stages short of the frozen unit gates, which drive a tree buffer
  before their leaf gates.
- Try 4 keeps 58 copies on open taps (19.4 um away at most) and puts 42 in
  eight groups, two on each of four trunk nets, 1.1 to 27.0 um from the
  trunk. The project's clusters and leaf gates are unchanged. After repair
  the estimate read 358.9 ps latest and 64.7 ps spread.

6.3 Figures
-----------

Repair ended at -21.4 ps of setup on the estimate (run 5: -28.9 ps), with
164.5 ps of total negative slack (run 5: 411.4 ps). Global routing left 33
gcell edges over their adjusted capacity by 37 tracks, all with free
tracks, and detailed routing went from 3,486 violations to none, with no
antenna violation. The final report read:

.. code-block:: text

   worst slack max 7.3
   worst slack min 10.5
   tns max 0.0

The own checks on the final database, with their own extraction, gave:

.. code-block:: text

   PASS  insertion_delay: max 339.0 ps derated, 322.9 ps without derate (limit 350)
   PASS  skew: 65.3 ps derated, 62.2 ps without derate, over 19085 flops (limit 80),
         earliest 273.6 ps at u_lookup.park_valid, latest 339.0 ps at u_tracker.entry_id[411]
   PASS  offsets: worst error 10.3 ps at *u_lookup.request_*/CLK (limit 15)
   PASS  hold_area: 6.13% of 14351.0 um2 standard-cell area (limit 10%)

The table below compares run 5 and run 7 on the same checks and the final
report.

================================== ================== ==================
Figure                             ECO 1, run 5       ECO 1, run 7
================================== ================== ==================
latest unscheduled flop            358.6 ps           339.0 ps
mean of those flops                314.5 ps           311.8 ps
spread of those flops              101.4 ps           65.3 ps
``skid_data`` registers            291.9 to 358.6 ps  277.0 to 331.7 ps
frozen registers, shift from 1.1   +6.3 ps, +25.2 max +4.4 ps, +20.4 max
worst scheduled offset error       8.8 ps             10.3 ps
setup slack at SS, worst           +0.2 ps            +7.3 ps
hold slack at FF, worst            +9.3 ps            +10.5 ps
hold slack in shift mode           +9.1 ps            +4.0 ps
hold buffers, share of cell area   6.48%              6.13%
================================== ================== ==================

The latest flops of run 7 are frozen ``u_tracker.entry_id`` registers on a
tap that took three new copies, and new ``park_data`` registers on the
chained leaf buffer ``clkbuf_leaf_63__0005_``, whose unit gates arrive
inside the open window. Both are 11 ps inside the cap.

6.4 Other own checks and not run
--------------------------------

The whole set of own checks was run on the final database of run 7. Besides
the four above, ``slvt`` (1.11% of 85,937 cells), ``utilization`` (61.37%),
``scan_shift`` (16 of 16 chains) and ``reset_x`` on the RTL passed. Two
failed:

.. code-block:: text

   FAIL  idle_power: cannot run, an input from 6_final was not built
         (BENCH FAIL cycle 67: host_rsp beat 1 of read id 3fa9 broken: write 0 id 3fa9 last 0)
   FAIL  reset_x_netlist: 200 of 200 cycles with an unknown control output (limit 0),
         first in cycle 0: host_rsp_write host_rsp_last host_rsp_poison

The netlist of run 5, written from its final database in the same way,
fails the workload at the same cycle with the same message and the reset
check on the same three outputs. Both faults therefore come with the ECO
netlist and not with the clock step, and idle power is not measured for
either run.

The sign-off command was not run on run 7, not even ``--only frozen``, so
the frozen ports, pins and outline are not yet compared for this
database. The picture in ``runs/eco1_final.png`` is still that of run 5.

7. Functional fault of run 5
============================

Runs 8 and 9 below repeat run 5 from the patch step with the fixed
patch and run 5's clock step, so they do not carry the clock step of run 7
(section 6).

The gate-level workload run of the own checks failed at once on the final
database of run 5, while the RTL passed:

.. code-block:: text

   BENCH FAIL cycle 67: host_rsp beat 1 of read id 3fa9 broken: write 0 id 3fa9 last 0

In the run's VCD, ``u_lookup.answer_second`` (which drives ``hit_last``)
never took the second beat of the read. Its clock comes from
``u_cg_lookup.u_icg_copy_43``, and the enable of that gate fell at 64.5 ns.
All copies of the ``u_lookup`` unit gate read ``net8307``, which the patch
had moved to ``u_lookup.event_hit`` through an inverter of the flow
(patch line ``M net9644 u_lookup.event_hit``). In release 1.1 that net
carried the OR of ``u_lookup.clock_enable`` and the core reset, which the
flow had folded into its own gates.

The patch resolves a net read outside the changed units by its values
under random register and port values. Under 512 uniform values the wide
OR of the enable is always one and ``event_hit`` always zero, so the
inverted net matched the first port of that value. Three more moves of run
5 were wrong for the same reason: the loads of ``hit_valid`` went to
``hit_last``, those of ``capture_valid`` to ``event_hit``, and the enable
of the ``u_rsp_merge`` unit gate to ``u_lookup.clock_enable``.

The patch now draws each value in five blocks of 512, with a chance of a
one of 1/2, 1/8, 7/8, 1/32 and 31/32. A net whose value is near-constant
(fewer than 32 ones or zeros) is taken only with the port that its readers,
or the cells that the tree builder cloned them from, read in the old
netlist. A kept net of the same value is taken only where it is not a
buffered copy of logic that the patch removes, and where neither fits, the
gate of the old netlist that the readers read is made again on the new
port and the kept nets (``_4061_`` and ``_4058_``, the OR gates of the
``u_lookup`` and ``u_rsp_merge`` unit gate enables).

Run 8 was made with that patch and failed the same workload later, on its
routed netlist before the timing ECO:

.. code-block:: text

   BENCH FAIL cycle 70: DRAM write makes line ed5:000035b dirty, which no host write touched

The patch had moved the loads of ``net9360`` to the QN output of
``u_wr_path.write_beat_valid``. That net is the output of ``remap9454``,
an AND of a ``u_wr_path`` signal and a NAND of two ``u_lookup`` signals,
which the patch took out with the unit. The NAND is one in every pattern,
so the gate matched its other input alone. The patch therefore matches a
kept net by value only for a net that a cell of a changed unit drives.
The output of a flow gate that mixed unit signals with others is left to
the port candidates or to the gate of the old netlist, and its readers of
the flow are taken out in the next round until one of these fits
(``_4055_``, a third OR gate, came back this way). Run 9 was made with
this change.

``scripts/eco1_compare.py`` now runs after the clock step. It gives the
registers of the database and of the ECO netlist the same random state and
compares each register's next state with every clock gate above it
applied, besides the ports and macro inputs. On the clock-step database of
run 5 it fails with 336 differences, all in ``u_rsp_merge`` (the wrong unit
gate enable). It does not see the ``u_lookup`` enable alone, because that
OR and the inverted ``event_hit`` are both one in all 2,560 patterns, and
it passed run 8, whose fault needs the NAND above to be zero. It is a
check by simulation, like the patch, and the gate-level workload stays
the check that decides.

The table below compares runs 5, 6 and 7. Runs 6 and 7 were made with 4
threads.

================================== ================ ================ ================
Figure                             Run 5            Run 8            Run 9
================================== ================ ================ ================
nets outside moved to a new driver 373              377              376
rebuilt gates of the old netlist   0                2                3
compare after the clock step       336 of 21,985    0 of 21,985      0 of 21,985
repair, setup slack after          -28.9 ps         +0.1 ps          -9.3 ps
gate workload, clock-step netlist  (not run)        (not run)        BENCH PASS
gate workload, routed netlist      (not run)        BENCH FAIL (70)  BENCH PASS
gate workload, final database      BENCH FAIL (67)  (not run)        BENCH PASS
setup slack, final report          +0.2 ps          +10.0 ps         +5.1 ps
hold slack, final report           +9.3 ps          +9.4 ps          +10.4 ps
================================== ================ ================ ================

The gate workload of run 9 on the clock-step netlist reported 32.00 GB/s
for hits and 31.70 GB/s mixed, with zero delays, and so did the routed
netlist and the final database (16,423 cycles). Setup and hold are those of
the final report on extraction, functional mode. The rest of the own
checks, the sign-off command, the equivalence proof and the bench's other
runs on the final netlist were not run on run 9, besides the resets run,
which passed on its routed netlist. The equivalence check of
the final netlist of run 5 against the RTL with the unit netlists ended
NOT-EQUIVALENT, and that of run 8 against the flat ECO netlist without a
verdict. Both left the copies of the clock gates without a partner and
listed some 16,600 differing points, so neither named the fault.

8. Run 10, both fixes
=====================

Run 10 carries the patch of run 9 and the clock step of run 7. It was made
by one ``make eco-layout`` from commit 30fc3ee on a build folder that held
release 1.1's database, in 15 minutes on 6 threads (patch 44 s, netlist
2 s, placement 59 s, clock 68 s, repair 153 s, routing 78 s, timing ECO
156 s, then the final report and GDS). The compare of its clock step found
no difference, and its final report reads:

.. code-block:: text

   ECO, in func mode:   worst slack max 17.8, worst slack min 9.3, tns max 0.0
   ECO, in shift mode:  worst slack max 1422.4, worst slack min 4.1, tns max 0.0

Detailed routing ended without violations and antenna repair found none.
Every own check passes on it, the gate-level workload included
(``eco1.rst``, section 6).

9. Run 11, port buffer and ECO netlist
======================================

The sign-off command's ``electrical`` check failed run 10 on
``port_buffers``: ``host_rsp_ready`` met a gate of the new response merge
with no buffer between. The patch finds the database net of a unit input
by its value and prefers the root of a buffer chain, which for an input
port is the port net itself, so the new cell was wired to the pin and the
port's input buffer ``input778`` lost its only load and was removed. The
patch now takes the output of a port's own buffer wherever it would take
the port net. In the patch of run 11 the same gate reads ``net778``, and
``dram_rd_valid`` likewise reaches a new cell of the lookup unit through
its buffer.

The ``equiv`` check left two check bits of ``dram_wr_data`` undecided
against ``files.synth`` on run 10. That netlist was the whole synthesis of
the patched copy, in which the write path, a unit that the ECO keeps, had
been built again. The ECO netlist is now release 1.1's unit netlists with
the two changed units of the ECO's synthesis put in, and the top
assembled from them (``make eco-netlist``). It has 64,230 cells and 19,533
registers, and its 11 units and its top are equivalent to the patched RTL
(``make eco-equivalence``). ``files.synth`` names it, and the clock step's
compare reads it too.

Run 11 was built by one ``make eco-signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 8c43f15 with an empty build folder, on 8 threads.
Release 1.1's final DEF came out equal to that of its release run after
10 minutes, and the ECO's synthesis and layout took 12.5 minutes more,
with the step times below. The ECO's final DEF is equal to
that of a run of ``make eco-layout`` on a build folder that held release
1.1's database.

============================== ========
Step                           Time (s)
============================== ========
patch                          42
netlist                        3
placement and scan             67
clock gates                    70
repair                         169
routing                        55
timing ECO (``flow/eco.tcl``)  123
============================== ========

The compare of the clock step found no difference over 21,985 points.
Detailed routing and antenna repair ended without violations, and the
final report reads:

.. code-block:: text

   ECO, in func mode:   worst slack max 8.8, worst slack min 8.1
   ECO, in shift mode:  worst slack max 1422.9, worst slack min 4.2
   Final timing, functional mode: worst slack max 8.8, worst slack min 9.2, tns max 0.0

Setup is 9 ps lower than in run 10 in the flow's own report. Built again
from a clean checkout of commit 5a92ed9 on another machine, with the same
thread count, run 11 gave the same final DEF, byte for byte, after 10
minutes for both databases together. The sign-off command's figures for
run 11 and its own checks are in ``eco1.rst``, sections 6 and 7.
