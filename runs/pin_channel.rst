..
   ----------------------------------------------------------------------
   pin_channel.rst
   Runs 2 and 3, overflow at the second SRAM column
   ----------------------------------------------------------------------

=============================================
Runs 2 and 3: overflow at the second column
=============================================

1. Failure
==========

With the clk_core mux held at the west edge, run 2 ended global routing
with 444 tracks of overflow on 281 gcell edges, up from 65 in run 1. Its
congestion report put almost every edge in one strip:

.. code-block:: text

   capacity:8 usage:12 (83.7900, 100.3200) - (84.3600, 100.8900)
   capacity:8 usage:13 (83.7900, 100.8900) - (84.3600, 101.4600)
   capacity:6 usage:7  (81.5100, 100.3200) - (82.0800, 100.8900)

Binned by 20 um, 158 of the 199 edges lay between x = 80 and 100 um, from
y = 60 to 140 um. The pin edge of the second SRAM column is at x = 82.6 um,
and its 2 um halo ends at 84.6 um, so the worst gcells were the first row of
logic against the SRAM pins. The column puts about 520 signal pins on each
46.8 um edge, one on every second M4 track, and the placer had filled the
logic right up to the halo. Run 2 also carried 9,158 hold buffers, which
added to the crowding.

2. Diagnosis and fix
====================

The floorplan gives every column a pin channel of at least 12 um, but only
the channel between the two columns was kept free of cells. The second
column's channel, on its logic side, was the 2 um halo alone. A soft
blockage of 12 um east of that column, over the column's height, now keeps
global placement back from the pins, as the blockage between the columns
does (``flow/pin_channel.tcl``). Legalization may still place cells there.

A region adjustment of the router's capacity along the pin edge was tried
first and changed nothing: the capacity there stayed at 6 tracks.

The hold margin of the repairs after the tree and at global route came down
from 15 to 5 ps, because the ECO repairs hold again on extracted parasitics
with its own margin. Sign-off's hold slack was 2 ps below the flow's in run
1.

3. Figures
==========

The table below compares the two runs.

======================================= ============== ==============
Figure                                  Run 2          Run 3
======================================= ============== ==============
overflow after global routing (tracks)  444 on 281     19 on 19
hold buffers (tree, global route, ECO)  9,158          6,437
setup WNS at SS (ps)                    +4.1           +10.6
hold at FF (ps)                         +12.3          +5.4
utilization                             56%            56%
======================================= ============== ==============

The overflow left in run 3 is one track on each edge, along the east edge
where the 288-bit DRAM write port leaves the die. The detailed router ended
without markers in both runs.
