..
   ----------------------------------------------------------------------
   signoff_run.rst
   Runs 8 and 9, the first full sign-off run
   ----------------------------------------------------------------------

=====================================
Runs 8 and 9: first full sign-off
=====================================

1. Run
======

``make signoff`` rebuilt run 8 from the netlist to the GDS and ran every
group of the sign-off command in both modes at SS, TT and FF, then the
project's own checks. The command took 42 minutes, of which the audit of
the constraints took about 40, and ended:

.. code-block:: text

   SIGNOFF FAIL dcc (not signed off): 22 passed; failed: mutants, structure,
   crossings, slack, electrical, exceptions, record

DRC, LVS, routing, the grid, IR drop (0.50%), power (51.0 mW), equivalence,
gate simulation and the functional timing at every corner passed, with
setup +34.9 ps at SS and hold +12.6 ps at FF.

2. Failures in the layout and its constraints
=============================================

The items below were the layout's. The structure, crossings and mutants
items belong to the RTL, the sign-off configuration and the testbench.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst hold18501/Y 0.4049 ns (at most 0.32)
   fail hold/shift/FF: -0.012803 ns, u_regs.snapshot_clear_q$_SDFFE_PP0P_/QN
        to u_regs.counter_q[160]$_SDFFE_PP0P_/D; 12 of 38207 endpoints miss
   fail output_hold/shift/FF: -0.005916 ns, u_regs.hrdata_q[4]$_SDFFE_PP0P_/QN
        to ahb_hrdata[4]; 13 of 995 endpoints miss
   fail reasons: 4 of 15 exceptions have no reason: set_max_delay at
        constraints/func.sdc:155, ...

The slew misses are ECO hold buffers of the HB1xp67 delay cell. The ECO
session had not applied the flow's list of cells not to use, and no repair
of slew followed its hold repair.

The shift-mode hold misses have one cause. Both trees carry scan_clk while
shifting, and the hclk tree, of 410 registers against 17,500, came out 140
ps earlier at SS and 66 ps earlier at FF than the clk_core tree. Every
crossing between the two trees and every hclk port, timed against the mean
of all registers in that mode, saw that difference. The flow repairs hold
in the functional mode alone, where these paths are crossings or are timed
against hclk.

The four crossing exceptions shared one comment, and sign-off wants one for
each.

3. Fixes
========

- The ECO applies the list of cells not to use and repairs slew and
  capacitance after hold (``flow/eco.tcl``).
- After the schedule, delay buffers behind the hclk mux bring the mean of
  the hclk tree to that of the unscheduled clk_core flops, within 10 ps at
  placement (``flow/skew.tcl``). Five x2 buffers were needed. The earlier
  hold requirement of 80 ps on ``scan_out[15]`` was taken out again, since
  the two trees now agree.
- Each crossing exception has a comment of its own
  (``constraints/func.sdc``).
- Leaf gates of the schedule move before the registers that are tuned one
  by one, so that those see their final branch.

4. Figures
==========

Run 9 was judged by a second full run of the sign-off command with
``--record``, which ended ``SIGNOFF PASS dcc: 28 passed`` in 35 minutes and
wrote ``runs/signoff.csv``, and by the own checks. The structure,
crossings and mutants items passed there with the configuration and
testbench of that time. The table below compares the two databases.

======================================= ============== ==============
Figure                                  Run 8          Run 9
======================================= ============== ==============
sign-off verdict                        FAIL           PASS
setup at SS, sign-off (ps)              +34.9          +54.6
worst hold, sign-off (ps)               -12.8 (shift)  +7.9
clock skew, sign-off (ps)               175            99
port skew, sign-off (ps)                150            36
clock slew at registers, TT (ps)        41.0           53.4
IR drop                                 0.50%          0.63%
power (mW)                              51.0           51.6
skew among unscheduled flops (ps)       68.8 (*)       68.6
insertion at SS, mean / max (ps)        412 / 449 (*)  412 / 450
scheduled offsets, worst error (ps)     90.0 (*)       23.0
hold buffer area                        5.3% (*)       5.8%
idle over full-load power at SS         3.2% (*)       3.2%
utilization                             55.8%          56.3%
======================================= ============== ==============

(*) The own checks of the ``make signoff`` run read the final database as
it stood when they started, which was an intermediate run between 8 and 9,
not run 8.

Two own checks still fail on run 9: the clk_core insertion delay (450 ps
at SS against 350) and the error of the scheduled offsets (23 ps against
15), so the design is not signed off.
