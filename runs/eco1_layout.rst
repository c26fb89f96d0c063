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
ports, the scan outputs aside. This is a check by simulation, not a proof.

Synthesis of the ECO RTL does not leave the unchanged units as they were:
all eleven unit netlists and the top differ from those of release 1.1 (the
units are built for the times that their neighbours leave them). The ECO
therefore takes only ``u_lookup`` and ``u_rsp_merge`` from the new netlist.

2. Runs
=======

Five runs were made on the netlist of ``rtl.patch`` of ECO 1. The table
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
5    new cell names kept apart from net names            hand-over database (section 3)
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
