..
   ----------------------------------------------------------------------
   signoff_run.rst
   Full sign-off runs, runs 8 to 15
   ----------------------------------------------------------------------

=====================================
Full sign-off runs 8 to 15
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

5. Run 12
=========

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
was the one target that stayed open, in ``signoff/pending``, and run 12 was
not signed off (``clock_tree.rst``).

6. Run 14, the final sign-off run
=================================

Run 14 has the new clock trunk (``clock_tree.rst``) and the crossing
blockage of ``overflow.rst``. Its first full run, from a clean checkout of
commit e0750fb, passed every check but one item:

.. code-block:: text

   fail hold/shift/SS: -0.004071 ns (at least 0), u_regs.counter_held_q[215]
        to u_regs.snapshot_counter_q[215]; 4 of 40583 endpoints miss

While shifting, scan_clk runs through both trees, and the held counter
words cross from a clk_core register to an hclk register through one
inverter. On this path the clk_core register was clocked at 270 ps and the
hclk register at 353 ps, against a mean of 307 ps over the registers of
both trees. The hclk tree's mean is brought to that of clk_core by whole
delay buffers, and it ended 9.6 ps after it on the placement estimate. The ECO's session is functional, where these paths are
asynchronous. The ECO now reads the shift constraints on top of the
functional ones once its functional repair is done and repairs hold where
it misses (nine buffers, ``flow/eco.tcl``). Asked to keep a 6 ps margin at
every end, that repair had added 1,630 buffers on scan paths that met hold
already, so it pads only the ends that miss.

The final run was built from a clean checkout of commit 9acb507 with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``. The layout
took about 8 minutes on 8 threads and the sign-off command 21 minutes. The
command ended:

.. code-block:: text

   SIGNOFF PASS dcc: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The worst paths at SS (setup) and FF (hold) in each mode, by the sign-off
command's reports, are given below (slack in ps, register names without
their cell suffix). The worst hold of all corners is +3.3 ps, in shift mode
at TT on the same kind of path.

.. code-block:: text

   func, setup at SS (clk_core +39.4, hclk +553.4, max delays +350.0)
     39.4  u_regs.counter_q[2]  -> u_regs.counter_q[29]
     39.9  u_regs.counter_q[2]  -> u_regs.counter_q[30]
     48.7  u_regs.counter_q[2]  -> u_regs.counter_q[31]
     53.5  u_regs.events_q[10]  -> u_regs.counter_q[287]
     57.9  dram_rd_valid        -> u_lookup.outstanding[2]
   func, hold at FF (clk_core +10.0, hclk +11.0)
     10.0  u_ingress.queue_data[501]        -> u_ingress.queue_data[210]
     10.1  u_lookup.queue_message[0][242]   -> u_lookup.queue_message[0][143]
     10.6  u_lookup.queue_message[3][16]    -> u_lookup.queue_message[0][4]
     10.6  u_wr_path.line_data[791]         -> u_wr_path.line_data[21]
     10.7  u_tracker.entry_tag[210]         -> u_tracker.poison[16]
   shift, setup at SS (scan_clk +5603.4, max delays +1422.1)
   1422.1  rst_core_n           -> u_core_reset_sync.stage2_q
   1427.7  rst_core_n           -> u_core_reset_sync.stage1_q
   1620.5  rst_core_n           -> u_regs.u_core_reset_catch.stage1_q
   1620.5  rst_core_n           -> u_regs.u_core_reset_catch.stage2_q
   5603.4  hresetn              -> ahb_hreadyout
   shift, hold at FF (scan_clk +4.0)
      4.0  u_regs.counter_held_q[188] -> u_regs.snapshot_counter_q[188]
      4.8  u_regs.counter_held_q[232] -> u_regs.snapshot_counter_q[232]
      4.9  u_regs.counter_held_q[143] -> u_regs.snapshot_counter_q[143]
      5.1  u_regs.counter_held_q[184] -> u_regs.snapshot_counter_q[184]
      5.3  u_regs.counter_held_q[146] -> u_regs.snapshot_counter_q[146]

The own checks on the same database printed:

.. code-block:: text

   PASS  insertion_delay: max 324.7 ps derated, 309.2 ps without derate
         (limit 350); unscheduled flops max 324.7 mean 300.6 ps over 17331;
         scheduled sinks max 244.6 mean 241.4 ps over 38; parasitics
         extracted
   PASS  skew: 49.6 ps derated, 47.2 ps without derate, over 17331 flops
         (limit 80), earliest 275.1 ps at
         u_dram_cmd.install_done_valid$_SDFF_PP0_/CLK, latest 324.7 ps at
         u_tracker.entry_write[36]$_DFFE_PP_/CLK; parasitics extracted
   PASS  offsets: worst error 4.0 ps at *u_lookup.request_*/CLK (limit 15), 1
         rows, unscheduled mean 300.6 ps; parasitics extracted
   PASS  slvt: 1.06% of 78808 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 4.81% of 13092.6 um2 standard-cell area (limit 10%), 7768
         cells of 630.4 um2
   PASS  idle_power: idle over full load 12.1% at SS (2.648 of 21.840 mW),
         9.0% at TT (2.358 of 26.240 mW) (limit 15%)
   PASS  utilization: 57.99% (target 52%, allowed 51.5 to 62%), cells 13092.6
         um2 and macros 8502.8 um2 over a core of 37238.5 um2
   PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1158 flops
         (limit: every chain)
   PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17
         outputs)
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output
         (limit 0, 17 outputs)

The hand-back views were built in the same run and read back by ``make
check-views`` (7 checks passed, and the fault case failed as it should).
The table below compares the final figures with those of run 12.

======================================= ============== ==============
Figure                                  Run 12         Run 14
======================================= ============== ==============
sign-off verdict                        PASS           PASS
setup at SS, sign-off (ps)              +56.4          +39.4
worst hold, sign-off (ps)               +3.2 (shift)   +3.3 (shift)
worst hold in func at FF (ps)           +5.3           +10.0
clock skew, sign-off (ps)               79.7           77.8
port skew, sign-off (ps)                26.7           23.2
clock slew at registers, TT (ps)        39.3           46.6
IR drop                                 0.57%          0.90%
power (mW)                              57.9           58.1
placed cells                            80,109         78,808
clk_core insertion, latest / mean (ps)  362.4 / 341.0  324.7 / 300.6
skew among unscheduled flops (ps)       48.6           49.6
scheduled offsets, worst error (ps)     8.1            4.0
hold buffer area                        6.04%          4.81%
idle over full-load power at SS         10.4%          12.1%
global routing overflow (tracks)        12             3
======================================= ============== ==============

Every check of the sign-off command and every own check passes on run 14,
and ``signoff/pending`` is empty: the design is signed off. The global
routing of run 14 still ends with 3 tracks of overflow, which no check
reads, and detailed routing is clean (``overflow.rst``). The protocol
models (``make model``) were not run again, because neither they nor the
RTL changed. The same four mutants survive as in run 12.

7. Run 15, the final sign-off run
=================================

Run 15 differs from run 14 only in the power grid: the SRAM grid carries
its own M6 straps at twice the core's pitch, which ends global routing
without overflow (``overflow.rst``, section 7). The pins, the placement,
the tree and the routing followed from it.

The first full run of run 15, from a clean checkout of commit 3b96181,
passed every group but the four that rest on the audit of the constraints:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 6111 s
         error run: openroad had not finished after 60 minutes (patience = 3
         triples every time-out); see build/signoff/dcc/timing/func/SS/audit.log
   SIGNOFF FAIL dcc (not signed off): 23 passed; failed: clocks, sdc,
   constrained, exceptions

The audit of each mode is one session of the timer on one core, and it had
not finished when its hour ran out. The hand-back views took about five
times as long to write as those of run 14, on a database of the same size. The design and the
constraints are unchanged, so the configuration now triples the command's
time-outs (``patience = 3`` in ``signoff/dcc.toml``).

The final run was built from a clean checkout of commit 5a74d41 with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``. Its layout
is the same as that of the first run (the final DEF files are equal). The
layout took 10 minutes on 8 threads and the sign-off command 123 minutes,
of which the two audits, which ran side by side with the other groups,
took about 108. The own checks and the views were made in the same build
folder by ``make own-checks`` and ``make views check-views`` while the
audits ran, and ``make signoff`` then found them up to date. The command
ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc         22 of 22 items passed, 7374 s
   SIGNOFF PASS dcc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The worst paths at SS (setup) and FF (hold) in each mode, by the sign-off
command's reports, are given below (slack in ps, register names without
their cell suffix).

.. code-block:: text

   func, setup at SS (clk_core +36.6, hclk +542.6, max delays +381.2)
     36.6  u_regs.counter_q[160]  -> u_regs.counter_q[191]
     41.2  u_regs.counter_q[229]  -> u_regs.counter_q[255]
     42.0  u_regs.events_q[10]    -> u_regs.counter_q[287]
     46.1  u_ingress.buffer_group -> u_ingress.next_slot[1]
     47.0  u_victim.release_valid -> u_victim.free_entry[2]
   func, hold at FF (clk_core +8.6, hclk +11.4)
      8.6  dram_rd_data[71]       -> u_lookup.decode_beat[71]
      8.8  host_req_wdata[13]     -> u_ingress.queue_data[269]
      9.3  dram_rd_data[100]      -> u_lookup.decode_beat[100]
      9.4  host_req_wdata[103]    -> u_ingress.queue_data[359]
      9.4  dram_rd_data[211]      -> u_lookup.decode_beat[211]
   shift, setup at SS (scan_clk +5592.6, max delays +1430.7)
   1430.7  rst_core_n             -> u_core_reset_sync.stage2_q
   1437.9  rst_core_n             -> u_core_reset_sync.stage1_q
   1606.2  rst_core_n             -> u_regs.u_core_reset_catch.stage2_q
   1606.8  rst_core_n             -> u_regs.u_core_reset_catch.stage1_q
   5592.6  hresetn                -> ahb_hrdata[21]
   shift, hold at FF (scan_clk +6.9)
      6.9  dram_rd_data[71]       -> u_lookup.decode_beat[71]
      7.1  host_req_wdata[13]     -> u_ingress.queue_data[269]
      7.6  dram_rd_data[100]      -> u_lookup.decode_beat[100]
      7.7  host_req_wdata[103]    -> u_ingress.queue_data[359]
      7.7  dram_rd_data[211]      -> u_lookup.decode_beat[211]

The own checks on the same database printed:

.. code-block:: text

   PASS  insertion_delay: max 329.9 ps derated, 314.2 ps without derate
         (limit 350); unscheduled flops max 329.9 mean 307.8 ps over 17331;
         scheduled sinks max 250.0 mean 248.1 ps over 38; parasitics
         extracted
   PASS  skew: 44.8 ps derated, 42.7 ps without derate, over 17331 flops
         (limit 80), earliest 285.0 ps at
         u_victim.entry_poison[23]$_SDFF_PP0_/CLK, latest 329.9 ps at
         u_wr_path.write_beat_valid$_DFFE_PP_/CLK; parasitics extracted
   PASS  offsets: worst error 6.8 ps at *u_lookup.request_*/CLK (limit 15), 1
         rows, unscheduled mean 307.8 ps; parasitics extracted
   PASS  slvt: 1.17% of 78064 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 4.66% of 13054.5 um2 standard-cell area (limit 10%), 7516
         cells of 608.9 um2
   PASS  idle_power: idle over full load 12.8% at SS (2.838 of 22.140 mW),
         9.6% at TT (2.548 of 26.440 mW) (limit 15%)
   PASS  utilization: 57.89% (target 52%, allowed 51.5 to 62%), cells 13054.5
         um2 and macros 8502.8 um2 over a core of 37238.5 um2
   PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1158 flops
         (limit: every chain)
   PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17
         outputs)
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output
         (limit 0, 17 outputs)

The hand-back views were read back by ``make check-views`` (7 checks
passed, and the fault case failed as it should).
The table below compares the final figures with those of run 14.

======================================= ============== ==============
Figure                                  Run 14         Run 15
======================================= ============== ==============
sign-off verdict                        PASS           PASS
setup at SS, sign-off (ps)              +39.4          +36.6
worst hold, sign-off (ps)               +3.3 (shift)   +6.9 (shift)
worst hold in func at FF (ps)           +10.0          +8.6
port skew, sign-off (ps)                23.2           21.3
clock slew at registers, TT (ps)        46.6           39.0
IR drop                                 0.90%          0.87%
power (mW)                              58.1           58.4
placed cells                            78,808         78,064
clk_core insertion, latest / mean (ps)  324.7 / 300.6  329.9 / 307.8
skew among unscheduled flops (ps)       49.6           44.8
scheduled offsets, worst error (ps)     4.0            6.8
hold buffer area                        4.81%          4.66%
idle over full-load power at SS         12.1%          12.8%
global routing overflow (tracks)        3              0
======================================= ============== ==============

Every check of the sign-off command and every own check passes on run 15,
global routing ends without overflow and detailed routing without markers,
and ``signoff/pending`` is empty: the design is signed off. The protocol
models (``make model``) were not run again, because neither they nor the
RTL changed. The same four mutants survive as in run 12.
