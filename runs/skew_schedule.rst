..
   ----------------------------------------------------------------------
   skew_schedule.rst
   Runs 1 to 8, the first skew schedule
   ----------------------------------------------------------------------

=======================================
Runs 1 to 8: the first skew schedule
=======================================

1. Which offsets help
=====================

After the tree and before repair, ``flow/skew.tcl`` reports for each row of
the schedule the worst setup slack of the paths that its pins launch and
of those that they capture. An early clock pays off on the first and is
paid for by the second. The first runs carried the ten rows of the plan
(SRAM clock pins 60 to 100 ps early, four groups of L3 lookup registers 60 ps
early), and their report read:

.. code-block:: text

   *u_stage_ram0*/clk          -100 ps, launch slack 495.4, capture slack 118.6
   *u_stage_mask_ram*/clk      -100 ps, launch slack 138.9, capture slack 181.2
   *u_fill_ram0*/clk           -100 ps, launch slack 585.4, capture slack 217.9
   *u_target_ram*/clk           -60 ps, launch slack 593.8, capture slack 183.1
   *u_lookup*query_*/CLK        -60 ps, launch slack -9.4,  capture slack -33.8
   *u_lookup*request_tag*/CLK   -60 ps, launch slack -27.7, capture slack 337.0
   *u_lookup*chain_index*/CLK   -60 ps, launch slack 26.3,  capture slack 688.0
   *u_lookup*match_*/CLK        -60 ps, launch slack 30.1,  capture slack 11.2

No SRAM read path is short of time at this stage: the paths that the
macros launch keep 139 to 594 ps, so an early SRAM clock would only add hold
buffers on their address and data inputs. Of the lookup registers, only the
request register launches paths that miss while its inputs have slack to
give. The query registers miss on both sides, and the chain index and match
registers meet. The schedule now holds that one row, and grew in run 6
from ``request_tag`` to the whole request register, because the tag bits
share their leaf clock gate with the request id.

2. Building the offsets
=======================

A pin moves up its own branch of the tree to the latest tap at which it
arrives no later than its target, and then takes delay buffers of its own
while each brings it nearer. Where even the top of its branch, the output
of its leaf gate, is too late, the leaf gate moves instead, provided that
every register behind it is in the same row. Three faults were found and
mended on the way:

- Run 2 moved a gate whose other registers, behind a buffer, were not in
  the row, so they took the offset too. The check now follows the gate's
  fan-out through buffers.
- Runs 2 and 3 chose taps by the arrival at the tap's driver and put pins
  up to 23 ps late; taps are now chosen by the pin's own arrival.
- Run 6 added an x2 buffer that put a gate 53 ps later where it was 26 ps
  early; a buffer that overshoots further than the pin was early is taken
  out again.

3. Figures
==========

The offsets land within a few ps of their targets on placement parasitics,
but move once the clock nets are routed. The table below gives the routed
offsets of the scheduled pins from the mean of the unscheduled flops at SS.

==== =========================== ====== ==============
Run  Row                         Pins   Routed (ps)
==== =========================== ====== ==============
3    ``request_tag``             12     -109 to -27
4    ``request_tag``             12     -63 to -57
5    ``request_tag``             12     -42 to -12
8    whole request register      38     -70 to -39
==== =========================== ====== ==============

Run 8 misses the 15 ps bound on 16 of its 38 pins, all 16 bits of the
request id, which sit 18 to 21 ps short of the offset. Their tree was built
on placement estimates, and the routed clock nets moved the mean of the
unscheduled flops by 18 ps more than these pins. The next step is a trim of
the scheduled pins on extracted arrivals in the ECO, with the same taps and
delay buffers.
