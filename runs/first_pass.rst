..
   ----------------------------------------------------------------------
   first_pass.rst
   Run 1, first pass from placement to GDS
   ----------------------------------------------------------------------

==================================
Run 1: first pass to GDS
==================================

1. Run
======

Run 1 took the placed scan netlist through the clock tree, the skew
schedule, repair at SS and FF, global and detailed routing, the ECO on
extracted parasitics and the GDS merge. The clock gates' test enables were
moved to ``scan_en`` after the flop swap (964 leaf gates, 6 tie cells left
without load removed), and the tree was built with x12 LVT buffers, a
skew bound of 50 ps and clock wires priced on M5. The flow's figures met:
setup +9.8 ps at SS, hold +8.9 ps at FF, 65 tracks of overflow and no
router marker. The timing groups of sign-off were run on its DEF.

2. Findings
===========

Sign-off reported three faults that the flow could not see:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_clk_core_mux.u_mux/B2 0.3213 ns (at most 0.32)
   fail hold/shift/FF: -0.056816 ns (at least 0), u_regs.control_q[0]$_SDFFE_PP1P_/QN
        to u_regs.u_control_sync.stage1_q[0]$_SDFF_PP1_/D; 3 of 38201 endpoints miss

The tree builder had drawn the clk_core mux from the pin channel into the
middle of the die (124.8, 89.4 um), and the repair had moved it to LVT. Its
select inverter stayed at the west edge, and the static select net, which
no repair touches under case analysis, crossed 90 um with an x1 driver. The
root of the tree was then no longer at the west edge as the floorplan plans
it.

The shift-mode hold misses are the functional crossings from hclk registers
into the first stages of the clk_core synchronizers. While shifting, both
trees carry scan_clk, so the crossing becomes a path between two trees with
some 150 ps of skew. The D input of a scan flop is not selected in that mode.

3. Fixes
========

The muxes and their select inverters are placed beside the clock pins and
fixed before the tree, the mux cells under dont_touch (``flow/cts.tcl``).
The shift constraints leave out the hold check into the first stages of the
synchronizers, with the reason beside it (``constraints/shift.sdc``).

4. Figures
==========

The table below compares the first pass with the run that held the root at
the west edge.

=================================== ============ ============
Figure                              Run 1        Run 2
=================================== ============ ============
clk_core mux position (um)          124.8, 89.4  36.5, 61.8
tree latency at SS (ps)             367 to 399   389 to 435
sign-off slew at the mux (ns)       0.3213       not run
setup WNS at SS (ps)                +9.8         +4.1
hold at FF (ps)                     +8.9         +12.3
=================================== ============ ============

Holding the root at the west edge costs about 25 ps of insertion, since
the trunk now runs from the pin channel instead of from the middle. Only
the timing groups of sign-off were run on this layout.
