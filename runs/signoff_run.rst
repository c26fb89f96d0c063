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

5. Run 12, the final sign-off run
=================================

Run 12 was built from a clean checkout of commit 084221b with an empty
build folder by ``make signoff SIGNOFF_FLAGS=--record``: synthesis, layout
to the GDS, every group of the sign-off command, the own checks and the
hand-back views. The layout took about 5 minutes on 8 threads and the
sign-off command 35 minutes. The command ended:

.. code-block:: text

   SIGNOFF PASS dcc: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The lock item is not applicable in a clone outside the project's folder,
and ``--record`` wrote ``runs/signoff.csv`` in place of the record item.
A run before it (run 11, with the unit gates folded) had failed the
parasitics, gate simulation, equivalence and power items for one cause:
the nets of the copied clock gates carried the names of their cells. A
first run of this layout had failed one hold item in shift mode:

.. code-block:: text

   fail hold/shift/FF: -0.000515 ns (at least 0), scan_in[12] to
        u_ingress.buffer_data[82]$_DFFE_PP_/SI; 1 of 40338 endpoints miss

While shifting, scan_in is timed against the mean of both trees, which the
ECO's functional session did not see; the ECO now repairs the scan inputs
with 15 ps of extra hold margin.

The worst paths of the final run at SS (setup) and FF (hold) in each mode,
by the sign-off command's reports, are given below (slack in ps, register
names without their cell suffix).

.. code-block:: text

   func, setup at SS (clk_core +56.4, hclk +477.8, max delays +341.3)
     56.4  u_regs.events_q[2]  -> u_regs.counter_q[95]
     62.0  u_regs.events_q[1]  -> u_regs.counter_q[63]
     65.3  u_regs.events_q[3]  -> u_regs.counter_q[127]
     67.2  u_regs.events_q[2]  -> u_regs.counter_q[93]
     68.3  u_regs.events_q[2]  -> u_regs.counter_q[94]
   func, hold at FF (clk_core +5.3, hclk +11.5)
      5.3  host_req_addr[41]   -> u_ingress.queue_line[35]
      5.4  dram_rd_data[41]    -> u_lookup.decode_beat[41]
      5.7  dram_rd_data[30]    -> u_lookup.decode_beat[30]
      6.1  dram_rd_data[121]   -> u_lookup.decode_beat[121]
      6.2  dram_rd_data[44]    -> u_lookup.decode_beat[44]
   shift, setup at SS (scan_clk +5527.8, max delays +1351.7)
   1351.7  rst_core_n          -> u_core_reset_sync.stage2_q
   1359.2  rst_core_n          -> u_core_reset_sync.stage1_q
   1598.8  rst_core_n          -> u_regs.u_core_reset_catch.stage1_q
   1598.8  rst_core_n          -> u_regs.u_core_reset_catch.stage2_q
   5527.8  hresetn             -> ahb_hrdata[25]
   shift, hold at FF (scan_clk +3.2)
      3.2  u_regs.counter_held_q[314] -> u_regs.snapshot_counter_q[314]
      3.3  u_regs.counter_held_q[315] -> u_regs.snapshot_counter_q[315]
      3.6  u_regs.counter_held_q[312] -> u_regs.snapshot_counter_q[312]
      3.9  u_regs.counter_held_q[313] -> u_regs.snapshot_counter_q[313]
      4.0  u_regs.counter_held_q[306] -> u_regs.snapshot_counter_q[306]

The own checks on the same database printed:

.. code-block:: text

   FAIL  insertion_delay: max 362.4 ps derated, 345.1 ps without derate
         (limit 350); unscheduled flops max 362.4 mean 341.0 ps over 17331;
         scheduled sinks max 289.2 mean 281.3 ps over 38; parasitics
         extracted
   PASS  skew: 48.6 ps derated, 46.3 ps without derate, over 17331 flops
         (limit 80), earliest 313.8 ps at
         u_fill.fill_mshr_serve_valid$_SDFF_PP0_/CLK, latest 362.4 ps at
         u_ingress.buffer_mask[5]$_DFFE_PP_/CLK; parasitics extracted
   PASS  offsets: worst error 8.1 ps at *u_lookup.request_*/CLK (limit 15), 1
         rows, unscheduled mean 341.0 ps; parasitics extracted
   PASS  slvt: 0.97% of 80109 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 6.04% of 13117.4 um2 standard-cell area (limit 10%), 9797
         cells of 792.3 um2
   PASS  idle_power: idle over full load 10.4% at SS (2.258 of 21.660 mW),
         7.3% at TT (1.888 of 25.960 mW) (limit 15%)
   PASS  utilization: 58.06% (target 52%, allowed 51.5 to 62%), cells 13117.4
         um2 and macros 8502.8 um2 over a core of 37238.5 um2
   PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1158 flops
         (limit: every chain)
   PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17
         outputs)
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output
         (limit 0, 17 outputs)

The table below compares the final figures with those of run 9.

======================================= ============== ==============
Figure                                  Run 9          Run 12
======================================= ============== ==============
sign-off verdict                        PASS           PASS
setup at SS, sign-off (ps)              +54.6          +56.4
worst hold, sign-off (ps)               +7.9           +3.2 (shift)
clock skew, sign-off (ps)               99             79.7
port skew, sign-off (ps)                36             26.7
clock slew at registers, TT (ps)        53.4           39.3
IR drop                                 0.63%          0.57%
power (mW)                              51.6           57.9
placed cells                            76,787         80,109
clk_core insertion, latest / mean (ps)  450 / 412      362.4 / 341.0
skew among unscheduled flops (ps)       68.6           48.6
scheduled offsets, worst error (ps)     23.0           8.1
hold buffer area                        5.8%           6.04%
idle over full-load power at SS         3.2%           10.4%
======================================= ============== ==============

Four mutants of the sign-off command's draw survive, and none of them
changes an output in a cycle that can follow a reset of clk_core: the
MSHR unit's clock enable held on (only the clock-gate activity changes),
a counter enable that adds zero, a register whose lost reset value is
never read, and an install condition that its own register already
implies. The testbench catches 27 of 30 mutants over all modules and 19
of 20 in control logic.

The clk_core insertion delay, 362.4 ps at the latest flop against 350 ps,
is the one target that stays open, in ``signoff/pending``; the design is
not signed off (``clock_tree.rst``).
