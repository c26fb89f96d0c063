..
   ----------------------------------------------------------------------
   clock_tree.rst
   Runs 11, 12 and 14, clk_core insertion delay and the schedule row
   ----------------------------------------------------------------------

=====================================================================
Runs 11, 12 and 14: clk_core insertion delay and the schedule row
=====================================================================

1. Failure
==========

Run 9 passed the sign-off command, but the own checks read a clk_core
insertion delay of 450.4 ps at the latest flop against the cap of 350 ps
(SS, late derate, counted from the ``clk_core`` port with its BUFx2
driver), and a worst error of 23 ps on the one scheduled row against 15 ps.
The latest path of that tree, on the placement estimate at SS, was:

.. code-block:: text

   clkbuf_0__0005_/A            BUFx12_L   95.7   port, port buffer, mux
   clkbuf_leaf_0__0005_/A       BUFx12_L  136.9
   u_cg_lookup.u_icg/CLK        ICGx5_L   201.2   unit gate, slew 75
   clkbuf_0__0010_/A            BUFx12_L  235.8
   clkbuf_leaf_1__0010_/A       BUFx12_L  277.5
   clkbuf_leaf_11__0010_/A      BUFx12_L  330.5
   u_lookup.clockgate$_49/CLK   ICGx4_L   388.6   leaf gate
   clkbuf_0_u_lookup__13425_/A  BUFx12_L  418.2
   queue_message[2][201]/CLK    SDFHx1_R  458.4

Ten tree-builder settings had moved nothing beyond the spread of the runs
(section 2 of the runs table). The time goes to structure: two gates in
series with three buffers between them, and two more buffers below the
leaf gate because the placer spreads the registers of one enable.

2. Attempts
===========

Each attempt was judged at clock tree synthesis on one fixed placement
first (about a minute each), and the kept ones were then routed and
extracted. The table below gives the tree builder's latency range, the
timer's latest flop on the placement estimate and, where routed, the own
check's figure on extracted parasitics, all at SS in ps. Attempts A1 to A9
use the placement of run 9, B1 to B13 that of the SLVT library set, and run
11 the new RTL and pins as well.

====  =========================================================  =============  ======  ======  ========
Run   Change                                                     Tree builder   Timer   Routed  Kept
====  =========================================================  =============  ======  ======  ========
A0    run 9 tree                                                 382.7 - 434.8  458.4   450.4
A1    unit gates at the root, beside the mux                     383.7 - 427.4  447.0           no
A2    the tree builder's own copies of clock gates               382.7 - 434.8  455.1           no
A3    unit enables folded into the leaf gates                    379.6 - 411.9  438.4           yes
A4    A3, leaf gates copied for 16 registers within 12 um        370.2 - 414.7  439.5           later
A5    A3, unit gates copied too                                  372.0 - 400.5  422.4           yes
A6    A5, x16 and x24 buffers in the tree                        373.0 - 404.7  424.1           no
A7    A5, SLVT buffers in the tree                               335.2 - 364.6  393.5           yes
A8    A7, every gate drives its cluster without a buffer         347.4 - 378.6  396.7           no
A9    A7, clusters of 64 registers within 30 um                  318.1 - 347.5  363.5           yes
B1    A9 with SLVT muxes, SLVT barred for every other step       312.4 - 351.2          353.7   yes
B2    trunks on M6 and M7                                        297.3 - 335.5          362.4   no
B7    trunk nets at twice width and spacing                      313.9 - 348.8          362.3   no
B9    clock pins moved on routed arrivals in the ECO                                    362.0   no
B11   slew aim 40 ps in place of 60                              324.9 - 346.5          356.1   yes
B13   late branches pulled to within 3 ps of the mean            324.9 - 346.5          356.2   yes
11    new RTL and pins, clusters of 16 within 12 um, gates       314.6 - 335.4          342.3   no, idle
      drive them without a buffer
12    run 11 with the unit gates kept, the row's gates folded    320.2 - 359.8          362.4   final
====  =========================================================  =============  ======  ======  ========

The attempts that did not hold:

- A1 put the unit gates beside the clk_core mux, so that each replaced a
  trunk stage. The tree builder still built each unit's trunk with the same
  levels below its gate, and the gates' enables, which come from the units'
  inputs, missed their clock-gating check by 21.8 ps (``dram_rd_valid`` to
  ``u_cg_lookup.u_icg/ENA``), because the gate's clock was 100 ps earlier.
- A2 made no copy, and the tree took 388 s instead of 9.
- A4 and A8 copied the leaf gates for clusters of 16 registers within
  12 um. Each gate's clock pin carries 2.1 fF, against 0.6 fF for a flop,
  and 2,121 copies loaded the upper tree as much as the buffers below the
  gates had cost. Left without a buffer, some gates drove a cluster with an
  SRAM clock pin or too many registers (slew 345 ps at a register). In run
  11 the cluster rule is the same, but only gates that drive flops alone
  lose their buffer, and the tree is SLVT.
- B2 priced and routed the trunks on M6 and M7 (resistance 12 instead of
  19 ohm/um). The mean came 8 ps earlier, but the latest flop 9 ps later and
  the skew rose to 64 ps: the nets into the gates still routed on the lower
  layers that the tree builder had not priced.
- B7 gave the 129 nets of the ungated trunk twice width and spacing, with no
  gain: their resistance was not what set the stages.
- B9 moved clock pins to other taps on routed arrivals, foretelling the new
  arrival from the tap's own and the distance. It missed by up to 23 ps and
  loaded the new taps, and skew rose to 81.6 ps. Pins now move only on a new
  estimate for each try, before routing.

3. The tree of run 11
=====================

The clk_core tree of run 11 was built as follows, in ``flow/cts.tcl`` and
``flow/skew.tcl``:

1. Each leaf gate behind a unit gate takes the root clock and the unit's
   enable ANDed into its own (950 gates). The unit gate keeps only the
   registers without a leaf gate.
2. The schedule row's registers get gates of their own, each with one
   buffer to its registers, and the tree ends at these gates.
3. Every other gate is copied once for each cluster of up to 16 of its
   registers within 12 um, and a gate that drives flops alone drives its
   cluster without a buffer.
4. The tree is built with SLVT x4, x8 and x12 buffers at a slew aim of 40 ps.
   The two clock muxes are SLVT too. No other step may pick an SLVT cell.
5. After the tree, pins whose latest register is more than 3 ps later than
   the mean move to a tap nearby, where a new estimate agrees.

Its latest path, on extracted parasitics at SS:

.. code-block:: text

   clkbuf_0__0005_/A               BUFx12_SL   71.8   port, port buffer, mux
   clkbuf_2_0_0__0005_/A           BUFx12_SL  110.5
   clkbuf_3_1_0__0005_/A           BUFx12_SL  158.1
   clkbuf_4_3__f__0005_/A          BUFx12_SL  204.6
   clkbuf_leaf_28__0005_/A         BUFx12_SL  242.1
   u_victim.clockgate$_17/CLK      ICGx3_L    303.5   one gate, no buffer
   u_victim.stage_data[237]/CLK    SDFHx1_R   342.3

4. Idle power and run 12
========================

Run 11 met the insertion cap, and the sign-off command passed it after one
fault of the scripts was mended (the new nets of the copied gates had the
names of their cells, which the sign-off flattening refused). But the own
idle-power check failed:

.. code-block:: text

   FAIL  idle_power: idle over full load 34.1% at SS (6.748 of 19.760 mW),
         31.4% at TT (7.558 of 24.060 mW) (limit 15%)

At idle the clock network alone drew 6.42 mW of the 6.75 mW, against
7.74 mW at full load. With the unit gates folded into the leaf gates, the
tree runs up to all 3,200 gates while the block is idle, and every gate's
clock pin carries 2.1 fF. The specification's idle target holds at equal
weight with the insertion cap, so the fold was taken back (run 12): the
unit gates stay in front of their leaf gates, and only the schedule row's
gates are folded, so that they can move to taps of the ungated tree. A
tree with the unit gates at the root (A1) would stop the same branches at
idle, but gained 7 ps at most and missed its clock-gating checks. Copying
the unit gates with their leaf gates placed first was tried on run 12 as
well and came out 10 ps later.

The latest path of run 12, on extracted parasitics at SS:

.. code-block:: text

   clkbuf_0__0005_/A                 BUFx12_SL   69.6   port, port buffer, mux
   clkbuf_2_0_0__0005_/A             BUFx12_SL  106.4
   clkbuf_3_2__f__0005_/A            BUFx12_SL  142.6
   clkbuf_leaf_4__0005_/A            BUFx12_SL  178.8
   clkbuf_leaf_28__0005_/A           BUFx12_SL  218.6
   u_cg_ingress.u_icg_copy_6/CLK     ICGx2_L    264.8   unit gate copy
   clkbuf_0_u_cg_ingress_..._clock/A BUFx12_SL  289.0
   u_ingress.clockgate$_14/CLK       ICGx3_L    330.0   leaf gate, 67 um away
   u_ingress.buffer_mask[5]/CLK      SDFHx1_R   362.4

The insertion delay stayed open in ``signoff/pending`` with this figure
and cause until run 14 (section 5). The unit gate's copy stands where its leaf gates stood before they
were copied and moved to their registers, 67 um from this one.

5. Run 14: fewer levels
=======================

Run 12 kept the unit gates and missed the cap by 12.4 ps. The paths of its
routed tree were grouped by their stages, from the mux to the register,
for the 1% latest registers and for the tenth around the median:

=============================  ===============  ===============  ===============
Stage (routed, SS)             Run 12 median    Run 12 latest    Run 14 latest
=============================  ===============  ===============  ===============
trunk buffers                  4.5, 165.6 ps    5.0, 188.1 ps    4.1, 158.4 ps
unit gate                      28.9 ps          24.2 ps          31.2 ps
buffers below the unit gate    1.4, 47.7 ps     1.0, 39.1 ps     1.3, 32.0 ps
leaf gate                      29.4 ps          39.8 ps          32.3 ps
=============================  ===============  ===============  ===============

Every stage costs 30 to 40 ps, and the latest registers are late by one
trunk level more than the median. The attempts below were each judged at
clock tree synthesis on the placement of run 12, with the timer's latest
and mean register after the stage's repair, on the placement estimate at
SS. C0 is run 12's tree built again.

====  ===========================================================  =======  ======  ========
Run   Change                                                       Latest   Mean    Kept
====  ===========================================================  =======  ======  ========
C0    run 12 tree                                                  380.0    357.4
C1    unit gates split over their leaf gates' new places, late     383.5    357.0   yes
      branches judged through both gate levels
C2    C1, a BUFx3 in place of the x12 root cell on each clock      372.6    346.1   yes
      port's net
C3    C2, unit gate copies drive up to 40 register loads of leaf   401.2    370.1   no
      gates directly, as x5 cells
C4    C3 with an own trunk of four-way splits (x24, x16f)          393.4    362.5   no
C5    C3 with x8DC cells for unit gate copies over 20 loads        372.7    342.7   no
C6    C2, gates above late registers sized again, two passes of    370.5    346.1   no
      the late-branch pull-in
C7    C2, BUFx12f as root and trunk cell, x4 and x8 beside it      327.5    310.5   run 14
====  ===========================================================  =======  ======  ========

- C1 mends a fault of the split. Each unit gate was split over the places
  that its leaf gates had before they were copied and moved to their own
  registers, so a unit gate's copy could stand 67 um from its leaf gates.
  Splitting the leaf gates first puts each copy within 14 um of them. The
  late-branch pull-in had only looked below a gate to its first level, so
  it had never seen a register behind a unit gate and a leaf gate, that is
  16,057 of the 17,331 unscheduled flops.
- C2: the tree builder puts its root cell on each clock port's net, where it
  drives only the mux beside it. A BUFx3 there passes the edge 11 ps sooner
  than the x12 cell.
- C3 to C5 take the buffer below each unit gate copy out. With the copies as
  their loads, the tree builder built a trunk with fewer and more heavily
  loaded buffers (81 to 109 against 759), with slews up to 78 ps, and lost
  more than the buffer gained. Building the trunk by script (C4) balanced
  its taps but needed six stages to reach 707 sinks from the west edge, and
  without the tree builder's balancing below the gates the registers on
  the ungated and single-gate branches came 40 to 80 ps early.
- C6 was within the run-to-run spread. Tree builder settings (sink
  clusters of 6 and 8, a fanout limit of 6 and 10, buffer spacing of 45
  and 60 um, a lower load per buffer) moved the latest register by less
  than 10 ps and do not count as attempts.
- C7: the fast x12 cell (BUFx12f) has twice the input load of BUFx12 but a
  third less delay at the trunk's loads, so each buffer drives more, and
  the tree builder reaches the registers with one trunk level fewer and
  fewer buffers below the unit gates (table above, run 14 column). An x16f
  or x24 root was 19 to 34 ps later, and a list of fast buffers alone (x4f,
  x6f, x12f) 15 to 21 ps later.

Run 14 is C7 on the placement with the crossing blockage of
``overflow.rst``. Its latest path, on extracted parasitics at SS:

.. code-block:: text

   clkbuf_0__0005_/A                           BUFx12f_SL  62.7   port, BUFx3, mux
   clkbuf_2_0_0__0005_/A                       BUFx12f_SL  95.1
   clkbuf_3_2__f__0005_/A                      BUFx12f_SL 136.6
   clkbuf_leaf_14__0005_/A                     BUFx12f_SL 179.6
   u_cg_tracker.u_icg_copy_64/CLK              ICGx3_L    217.5   unit gate copy
   clkbuf_leaf_1_u_cg_tracker_..._clock/A      BUFx12f_SL 272.3
   u_tracker.clockgate$_212_copy_5/CLK         ICGx2_L    294.6   leaf gate
   u_tracker.entry_write[36]/CLK               SDFHx1_R   324.7

The latest flop is 324.7 ps and the mean 300.6 ps, both with the late
derate and the port's BUFx2 driver, 25.3 ps inside the cap.

6. The schedule row
===================

The row holds the L3 request register (38 pins, 60 ps early). At the tree
of run 12 before the offset, the paths that it launches have -36.3 ps of
setup slack on the estimate and those that it captures +256.5 ps, and at
that of run 14 -120.7 and +348.1 ps, so the row stays. Its three gates aim 8 ps early at taps of the ungated tree
chosen on the estimate, and the buffer below each gate is then sized from
eight LVT buffers to bring its registers nearest the offset; a gate that
stays early with the slowest size gets a second buffer. The ECO sizes the
buffers again on extracted arrivals, where the timer gives each size with
the routes kept, and routes their nets again.

7. Figures
==========

The own checks on the routed and extracted databases give the figures below
(runs 12 and 14 from their final sign-off runs, ``runs/signoff_run.rst``).

=================================  ============  ============  ============  ============
Check                              Run 9         Run 11        Run 12        Run 14
=================================  ============  ============  ============  ============
clk_core insertion, latest flop    450.4 ps      342.3 ps      362.4 ps      324.7 ps
clk_core insertion, mean           411.5 ps      324.0 ps      341.0 ps      300.6 ps
skew among unscheduled flops       68.6 ps       38.1 ps       48.6 ps       49.6 ps
worst scheduled offset error       23.0 ps       6.2 ps        8.1 ps        4.0 ps
SLVT share                         0%            0.32%         0.97%         1.06%
hold buffers, share of cell area   5.8%          3.78%         6.04%         4.81%
idle over full load, SS            3.2%          34.1%         10.4%         12.1%
=================================  ============  ============  ============  ============

Idle power rose from 10.4% to 12.1% of full load at SS (9.0% at TT)
because the fast buffers' inputs load the ungated trunk twice as much.
