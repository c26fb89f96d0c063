..
   ----------------------------------------------------------------------
   east_edge.rst
   Run 10, global routing overflow of run 9
   ----------------------------------------------------------------------

==============================================
Run 10: global routing overflow of run 9
==============================================

1. Failure
==========

Run 9 routed without markers, but its first global route ended with 52
tracks of overflow on 52 gcell edges, one track on each, and the guides
that detailed routing read still held 27 after the repairs. Every edge
was horizontal, 11 on M2, 22 on M4 and 19 on M6. The overflow had been
put down to the 288-bit DRAM buses at the east edge. The congestion
report places few of its edges there:

.. code-block:: text

   capacity:16 usage:17 (81.5100, 2.8500) - (82.0800, 3.4200)
   capacity:6 usage:7 (49.0200, 148.2000) - (49.5900, 148.7700)
   capacity:19 usage:20 (179.5500, 75.2400) - (180.1200, 75.8100)

The edges fall into the groups below, with their capacity in tracks and
the nets that the report names most often on them. The report gives no
layer, but a capacity of 6 is M6 alone, the one horizontal layer over
the SRAMs, so the second column holds 17 of the 19 tracks on M6.

=================================== ===== ====== ======== ===========================
Area (um)                           Edges Tracks Capacity Nets
=================================== ===== ====== ======== ===========================
south edge, x 81 to 131, y < 16     25    28     11 to 23 ``media_wq_data``, victim,
                                                          ``media_rd_data``
second column, x 49 to 53, 66 and   17    17     6        fill, ingress, port buffers
81 to 83
write band, x 174 to 195, y 73 to   5     5      19 to 22 ``dram_wr_data``, tracker
81
elsewhere                           2     2      16, 22   fill, response merge
=================================== ===== ====== ======== ===========================

No edge lay at the east edge itself. The router's tightest area (103% of
what it expects detailed routing to fill) was at x = 201.8 um, y = 41.0 um,
18 um inside the edge beside the command pins.

2. Diagnosis
============

The media pins were held to the logic area, east of x = 84.6 um. The
second column ends at y = 19.8 um, above the south edge, and the victim
registers and the fill unit's beat registers stand in the pocket beneath
it, west of the mask and target RAMs. place_pins packed the 256 write
queue pins into x = 84.6 to 98.6 um, 31 um from their buffers, and the 256
read data pins into x = 146 to 160 um, 43 um from their first cells, in an
order that matched theirs with a rank correlation of 0.09. Both buses then
ran along the south edge through the 19 um beneath the target RAM.

Global placement spilled 576 ingress cells, 100 port buffers, 296 hold
buffers and 210 repair buffers into the corner north of the west column.
From there a net reaches the logic only over the staging RAMs, where M6 is
the one horizontal layer and the fill RAMs' read data already take most
of its tracks. ``host_req_wdata[100]``, for one, enters at x = 87 um and
passes its port and hold buffers at x = 27 um.

place_pins packed the 288 write data pins at two tracks into y = 65.0 to
85.5 um, 14 pins for each um of edge where the floorplan plans about two
on each layer. Their registers stand 63 um inside, behind the tracker,
which fills the east third of the die, so the bus crossed the tracker in
a band 20 um high. The pin order did follow the registers (rank
correlation 0.95), and the edge, its M6 straps included, held no overflow.

3. Fixes
========

The changes below were judged one after the other at the first global
route, each trial taking 1 to 2 minutes from the floorplan on 4 threads.

============================================================ ==================== ========
Change                                                       File                 Overflow
============================================================ ==================== ========
media write queue and read data pins from the west column's  ``flow/pins.tcl``    25
pin edge and halo (x = 36.3 um)
soft placement blockage over the corner above the west       ``flow/place.tcl``   17
column
DRAM buses spread at even steps over their half of the east  ``flow/pins.tcl``    19
edge, in place_pins' order, M6 and M4 in turn
host requests spread the same way over their region, M7 and  ``flow/pins.tcl``    6
M5 in turn
============================================================ ==================== ========

The write queue pins now lie at x = 49.5 to 69.0 um, 6 um from their
buffers and in their order (rank correlation 0.99), and the read data pins
at x = 36.4 to 50.4 um, next to the beat registers (x = 49 to 53 um). The
south band, the corner and the write band hold no overflow, and the global
route is 7% shorter. The DRAM spread cleared the write band, while the
ingress logic beside the second column's pin channel went from 11 to 16
edges. The host request spread lines the ingress port registers up along
the north edge instead of a 20 um block at its west end, and brought
those to 2.

4. Figures
==========

The table below compares run 9, rebuilt from this checkout with the same
results as the recorded run, and run 10. Timing is in ps, WNS and TNS at
SS and hold at FF.

=================================================== =============== ===============
Figure                                              Run 9           Run 10
=================================================== =============== ===============
overflow, first global route (tracks on edges)      52 on 52        6 on 6
overflow in the guides for detailed routing         27              3
global route wire length (um)                       1,007,741       941,037
setup WNS at global route, before repair            +3.1 (5 under   +6.8 (1 under
                                                    the margin)     the margin)
hold at global route, before repair (endpoints)     -16.3 (572)     -1.0 (63)
setup WNS and hold at global route, after repair    +33.4, +9.0     +23.8, +7.8
hold buffers added at global route                  1,674           1,502
area at global route (um2, utilization)             20,919 (56.2%)  20,809 (55.9%)
detailed routing markers                            0               not run
final report WNS, TNS, hold                         +45.7, 0, +10.6 not run
=================================================== =============== ===============

``make flow-ci`` passes on run 10, with placed setup at SS of +6.9 ps.

5. Open
=======

Run 10 does not meet the rule that detailed routing starts with no
overflow, so detailed routing, the ECO and the final report were not run,
and its extracted setup, hold and marker count are not known. Six edges
remain:

.. code-block:: text

   capacity:6 usage:7 (82.0800, 105.4500) - (82.6500, 106.0200)
   capacity:6 usage:7 (82.0800, 108.8700) - (82.6500, 109.4400)
   capacity:27 usage:28 (96.9000, 106.0200) - (97.4700, 106.5900)

Four are on M6 over the east end of the lower staging RAM. Each fill RAM
has its 256 read data pins on every M4 track of 12 um of edge, about 12
for each gcell row, and they cross the second column on M6, which has 6
tracks in a row at the common derating. Two are on the ingress logic at
the border of the second column's pin channel. The attempts below did not
clear them and were not kept.

- A 40% partial blockage over 10 um beyond the pin channel left 4 edges.
  At 20 um it covered a column of taps, and the detailed placer stopped.
- A region for the fill line register between the two fill RAMs' read
  data rows raised the count to 22.
- M6 derated by 0.15 or 0.10, over the die or over the columns alone,
  left 5 to no edges, but the router's own estimate of its tightest area
  rose from about 104% to between 107% and 121% of what detailed routing
  can fill, at the second column. The capacity was not there.
- Global routing without timing left 5.
- Two trials on a copy outside the repository, fill RAMs turned R180 (read
  data at their north end) and the M6 straps cut back over the second
  column, left 9 and 5.

The DRAM read input buffers, which stood at their pins, now stand beside
their registers, 48 um inside the edge. Port timing at sign-off was not
checked.
