..
   ----------------------------------------------------------------------
   overflow.rst
   Global routing overflow, runs 13 to 15
   ----------------------------------------------------------------------

===============================================
Runs 13 to 15: global routing overflow
===============================================

1. Failure
==========

Run 12 routed without markers, but its global route ended with 12 tracks
of overflow on 12 gcell edges, one track on each, after the router's seventh
round (64, 38, 18 and 12 tracks in the last four). Rebuilt from this
checkout on 6 threads, placement, clock tree and global route give the same
figures as the recorded run. Three lines of the congestion report:

.. code-block:: text

   capacity:27 usage:28 (96.9000, 113.4300) - (97.4700, 114.0000)
   capacity:21 usage:22 (98.0400, 116.8500) - (98.6100, 117.4200)
   capacity:6 usage:7 (65.5500, 64.4100) - (66.1200, 64.9800)

The edges fall into the two groups below. The report gives no layer, so the
layers are those of the router's final congestion table (M2 2, M3 4, M5 4,
M6 1, M7 1).

================================== ===== ================== =============================
Area (um)                          Edges Direction, layers  Nets
================================== ===== ================== =============================
beside the second column's pin     11    9 vertical on M3,  ingress, lower staging RAM
channel, x 91 to 99, y 113 to 129        M5 and M7, 2       read data, ``host_req_be``
                                         horizontal on M2
west edge of the mask RAM, x 65.6, 1     horizontal, M6     victim staging registers,
y 64.4                                                      fill RAM read data
================================== ===== ================== =============================

The router's tightest area (108% of what detailed routing can fill) was at
x = 99.2 um, y = 110.6 um, in the first group.

2. Diagnosis
============

Placement had put the ingress unit beside the lower staging RAM and the mask
RAM into a strip about 9 um wide (x = 93 to 102 um, y = 54 to 135 um),
pressed against the soft blockage of the pin channel, with the fill unit's
line logic next to it. Counted in bins of 4.6 um, the strip held up to 24
signal pins per um2, against 7 to 20 in the logic east of it.

The staging RAMs hold a line split by beat. The lower RAM (y = 71.7 to
118.5 um) and the mask RAM are written from the ingress queue (y = 138 to
169 um) and the write buffer (median y = 142 um), which stand beside the
upper RAM, and the lower RAM's read data goes back up to the forwarding
multiplexers. About 350 nets have pins both below the lower RAM's write data
pins (y < 103.5 um) and above y = 128 um beside the column. All of them
cross the 4.3 um gap between the two staging RAMs in the strip or in the
channel. Most nets on the hot edges are ingress nets that span 30 to 68 um
north to south, and the byte enables, whose pins lie on the north edge above
the strip and whose registers stand at y = 67 to 104 um, next to the mask
RAM. The strip's own wiring and this crossing traffic overflowed the
vertical edges there.

The edge at the mask RAM has another cause. The fill RAMs' read data and the
inputs of the victim staging registers, which stand in the pocket west of
the mask RAM, cross the second column on M6, the only horizontal layer over
the SRAMs, at 6 tracks in a gcell row.

3. Fixes
========

The changes below were judged one after the other at global route, each
trial taking about 1.5 minutes from placement through the clock tree on 6
threads. All are in ``flow/pin_channel.tcl``.

============================================================== ========
Change                                                         Overflow
============================================================== ========
density cap of 40 over 12 um east of the channel, along both   3
staging RAMs
one site of padding beside every ingress cell                  11
density cap of 70 over 12 um east of the channel, from the     2
lower RAM's write data pins to the upper RAM's read data pins
the same cap from the lower RAM's write data pins to the       2
upper RAM's
the same cap, removed once global placement returns            5
soft blockage over the same 12 um and span (kept)              2
============================================================== ========

The placer scales a density cap by its target density, so a cap of 70
holds about 40% of the area. Global placement kept the caps, but the
detailed placer took them for hard blockages and emptied the area, moving
its cells into the pin channel (24% of the channel's area) and east of the
band (77%). The setup WNS before repair fell to +11.1 ps with the cap of
40. Padding left the strip at its width. A cap that lived only through
global placement thinned the strip as meant but left 5 edges.

The kept change doubles the pin channel in width over the span that the
crossing nets share, from the lowest write data pin of the lower staging
RAM to the lowest of the upper one (y = 91.2 to 142.3 um, x = 94.6 to 106.6
um). It ends short of the tap column at x = 109.6 um. The ingress cells
there move east of it, the crossing nets run through 24 um without cells,
and no edge beside the channel overflows.

Global placement draws from a seed, so run 12's and run 13's settings were
compared over three seeds of its own. The table below gives the figures of
the global route log, timing in ps at SS for setup and at FF for hold,
before and after the repair that follows the route.

========================================== ================= =================
Figure (seeds 1, 2, 3)                     Run 12 settings   Run 13 settings
========================================== ================= =================
overflow (tracks, one on each edge)        12, 15, 6         2, 2, 4
edges beside the pin channel               11, 11, 4         0, 0, 0
edges on M6 at the second column's edges   1, 3, 2           2, 2, 4
tightest area (% of detailed routing)      108, 106, 105     96, 97, 98
setup WNS before repair                    +23.7, +3.4,      +32.2, +20.4,
                                           +22.5             +19.9
hold before repair                         -6.1, -4.5,       -9.3, -5.4,
                                           -10.5             -9.2
setup WNS after repair                     +41.8, +22.4,     +21.8, +23.6,
                                           +22.5             +42.5
hold after repair                          +8.1, +7.7, +7.9  +7.3, +7.8, +6.4
========================================== ================= =================

The change spares the crossing in every draw. Timing moves by up to 20 ps
from one draw to the next under either setting, and the repair ends above
its setup margin (10 ps) and hold margin (5 ps) in all six.

4. Figures
==========

The table below compares run 12, rebuilt from this checkout, and run 13,
both with the flow's own seed. Timing is in ps from the global route log.

=================================================== =============== ===============
Figure                                              Run 12          Run 13
=================================================== =============== ===============
overflow at global route (tracks on edges)          12 on 12        2 on 2
overflow after the repairs at global route          12 on 12        2 on 2
tightest area (% of what detailed routing can fill) 108             96
global route wire length (um)                       975,544         981,344
setup WNS before repair, TNS                        +23.7, 0        +32.2, 0
hold before repair                                  -6.1            -9.3
setup WNS and hold after repair                     +41.8, +8.1     +21.8, +7.3
hold buffers added at global route                  1,642           1,500
utilization after global route                      58.2%           58.1%
detailed routing markers                            0               not run
=================================================== =============== ===============

The floorplan check and the placement checks pass on the placed design of
run 13.

5. Open
=======

Run 13 does not yet meet the rule that detailed routing starts with no
overflow. Two edges remain, one track each, both on M6 where a row crosses
the border of a macro of the second column:

.. code-block:: text

   capacity:6 usage:7 (65.5500, 61.5600) - (66.1200, 62.1300)
   capacity:6 usage:7 (81.5100, 101.4600) - (82.0800, 102.0300)

They carry the fill RAMs' read data. Both read buses end at the fill line
register, whose two halves stand mixed in one block east of the column from
y = 40 to 140 um, and each bus, which leaves its RAM on 12.3 um of edge,
crosses the second column near its own pin rows (y = 52.3 to 64.5 um and
103.3 to 115.6 um). Over the lower staging RAM and the mask RAM the route
guides put 10 to 25 wires on M6 in every 2.3 um of height, against 20 to 24
tracks, while over the upper staging RAM above y = 137 um they put one or
two. The attempts below did not clear these edges and were not kept.

- Global routing without timing left 2 to 5 edges over the three seeds, with
  hold before repair down to -44.7 ps.
- The router's option that forbids closer tracks on upper layers left 2.
- The router ends after its seventh round whatever the limit (tried with
  100), so more rounds change nothing.
- A region adjustment over the second column only takes capacity away, and
  at 0.10 on M6 a trial route left 149 edges.

Placing the fill line register by beat, beside the rows where M6 is free,
was not tried. The fill RAMs' pin order and the M6 straps over the second
column are outside placement and routing settings. Detailed
routing, the ECO, the final report and sign-off were not run on run 13, so
its extracted timing and marker count are not known, and port timing was
not checked.

6. Run 14 and the last edges
============================

Run 14 keeps this blockage and builds the new clock tree (``clock_tree.rst``).
Its global route ends with 3 tracks of overflow on 3 edges, and detailed
routing with 0 markers. All three edges lie at the west border of the mask
RAM, two of them in the gcell row of a supply strap pair:

.. code-block:: text

   capacity:2 usage:3 (65.5500, 55.8600) - (66.1200, 56.4300)
   capacity:6 usage:7 (65.5500, 63.2700) - (66.1200, 63.8400)
   capacity:6 usage:7 (66.1200, 63.2700) - (66.6900, 63.8400)

The M6 straps of the grid (0.288 um wide in pairs, on a 5.4 um pitch) cross
the whole die, the SRAM columns included, where M6 is the only horizontal
layer. A gcell row that holds a pair keeps two tracks over a macro. The
nets on these edges run from the lookup unit (x = 121 um) to the victim
staging registers that global placement put in the pocket west of the mask
RAM (x = 59 to 63 um, y = 56 to 64 um), beside the victim RAM's pins.

Each attempt below was judged at global route, from run 14's clock tree
database, or from its floorplan where placement or the grid changed. None
was kept.

============================================================  ==========
Change                                                        Overflow
============================================================  ==========
run 14                                                        3 on 3
M6 reserve 0.10 in place of 0.25                              2 on 2
M6 reserve 0.05                                               2 on 2
M6 reserve 0.0                                                1 on 1
reserve 0.20, M6 0.10                                         4 on 4
reserve 0.15, M6 0.10                                         4 on 4
router effort high                                            3 on 3
router effort high, M6 0.10                                   2 on 2
pockets west of the mask and target RAMs kept free            16 on 16
the same with M6 0.10                                         1 on 1
pocket west of the mask RAM kept free, M6 0.10                1 on 1
pocket west of the target RAM kept free, M6 0.10              1 on 1
============================================================  ==========

With the pockets kept free the victim cells moved into the channel under
the target RAM, and its west side then overflowed (16 edges at x = 49.6
um). The edge left by the other trials moved to the top of the crossing
blockage (x = 98 um, y = 142.5 um) or stayed at the strap row. In every
trial the router stopped after its sixth or seventh round of 30.

The remaining overflow comes from the M6 straps over the second column
and from the number of nets that cross it (about 1,500 on the fill, victim
and write data buses), which the plan fixes. Narrower straps with a smaller
M6 reserve still left one edge, so run 14 kept the grid and the reserve,
and ended with 3 tracks of overflow at global route and a clean detailed
route.

7. Run 15: M6 straps of the SRAM grid
=====================================

Run 15 takes the cause of section 6 out of the grid. The SRAM grid now
carries its own M6 straps, of the core's width and spacing but at 10.8 um
in place of 5.4 um, and the grid builder leaves out the core's M6 straps
over each macro and its 2 um halo. The macro straps meet the core's M7
straps with the same V6 cut pitch as the core grid. Between the macros and
east of the columns the core grid is unchanged. At x = 70 um, over the mask
and target RAMs and the lower staging RAM, 17 strap pairs cross the second
column in place of 32, and the router's M6 capacity grows by 3.0%.

Both runs below were rebuilt from a clean checkout on 8 threads. The run 14
rebuild gave the same global route and final report figures as the
recorded run 14.

=================================================== =============== ===============
Figure                                              Run 14          Run 15
=================================================== =============== ===============
M6 strap pairs crossing the second column at x = 70 32              17
M6 capacity of the global router (gcell edges)      595,463         613,567
overflow after the repairs at global route          3 on 3          0
tightest area (% of what detailed routing can fill) 98              99
global route wire length (um)                       971,183         963,670
setup WNS before repair at global route             +12.4           +19.4
hold before repair at global route                  -5.5            -9.8
hold buffers added at global route                  1,531           1,401
detailed routing markers                            0               0
final report setup WNS, hold (ps)                   +33.0, +10.5    +27.8, +10.3
=================================================== =============== ===============

Global routing now ends without overflow, and detailed routing starts from
it as the flow requires. The sign-off figures of run 15, the static IR drop
among them, are in ``signoff_run.rst``, section 7.
