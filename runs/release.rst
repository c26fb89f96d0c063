..
   ----------------------------------------------------------------------
   release.rst
   Release runs of the dcc level
   ----------------------------------------------------------------------

==========================
Release runs of dcc
==========================

1. Release 1.1, run
===================

Release 1.1 is the layout of run 15. It was built from a clean checkout of
commit cca01d9 beside the locked limits and RTL, with an empty build
folder, by one command::

    make signoff SIGNOFF_FLAGS=--release

Commit cca01d9 changes neither the RTL nor the layout scripts of commit
5a74d41, whose final run recorded run 15 (``signoff_run.rst``, section 7).
It adds the MSHR clock gate check as an extra bench and the records of
``mutants.rst`` and ``output_delay.rst``. The synthesized netlist and the
final DEF of this build are equal to those of that run, byte for byte.
Synthesis to GDS took 14.5 minutes on 8 threads and the sign-off command
127 minutes, most of it the two constraint audits, which ran side by
side with the other groups. The own checks and the views were made in the
same build folder by ``make own-checks`` and ``make views check-views``
while the audits ran, and ``make signoff`` then found them up to date. The
command ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack       42 of 42 items passed, 845 s
   PASS  mutants      2 of 2 items passed, 4275 s
         note: survivor 1 (all): rtl/dcc_mshr.sv:448: u_mshr.entry_valid[17] stuck at 1 ...
         note: survivor 7 (all): rtl/dcc_regs.sv:182: ...
         note: survivor 23 (all): rtl/dcc_mshr.sv:297: ...
         note: survivor 106 (control): rtl/dcc_dram_cmd.sv:109: ...
   PASS  sdc         22 of 22 items passed, 7609 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record      32 of 32 items passed, 0 s
   SIGNOFF PASS dcc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record item compared the figures of the run with ``runs/signoff.csv``
of run 15. At a release the command counts only the main testbench for
coverage and mutants, so the MSHR gate check of the extra bench did not
count there (``mutants.rst``).

2. Release 1.1, own checks and views
====================================

The project's own checks on the same database printed:

.. code-block:: text

   PASS  insertion_delay: max 329.9 ps derated, 314.2 ps without derate (limit 350);
         unscheduled flops max 329.9 mean 307.8 ps over 17331
   PASS  skew: 44.8 ps derated, 42.7 ps without derate, over 17331 flops (limit 80)
   PASS  offsets: worst error 6.8 ps at *u_lookup.request_*/CLK (limit 15)
   PASS  slvt: 1.17% of 78064 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 4.66% of 13054.5 um2 standard-cell area (limit 10%)
   PASS  idle_power: idle over full load 12.8% at SS (2.838 of 22.140 mW),
         9.6% at TT (2.548 of 26.440 mW) (limit 15%)
   PASS  utilization: 57.89% (target 52%, allowed 51.5 to 62%)
   PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1158 flops
   PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)

The hand-back views were written by ``make views`` and read back by ``make
check-views``:

.. code-block:: text

   PASS  files (11 views in build/views)
   PASS  netlist (1983 ports, 78071 instances, parasitics on every loaded net)
   PASS  constraints (objects named: func 1990, shift 1995)
   PASS  supply_netlist
   PASS  models (1990 Reg Clk to Q, 68 combinational, 939 hold, ...)
   PASS  abstract (222.48 x 171.18 um; VDD M7 21, VSS M7 21, east M4 403, east M6 210, ...)
   PASS  schedule (38 pins)
   PASS  views: 7 checks

The fault case, the FF timing model cut off mid-file, failed as it should
(``FAIL  views: 1 of 7 checks failed``).

3. Release 1.1, figures and what was not run
============================================

The table below compares the figures of the release run with those of the
README, which come from the recorded run of run 15.

=============================== ================== ==================
Figure                          README (run 15)    Release 1.1 run
=============================== ================== ==================
setup slack at SS, worst        +36.6 ps           +36.6 ps
hold slack at FF, worst         +6.9 ps            +6.9 ps
power                           58.4 mW            58.4 mW
synthesized cells               60,975             60,975
placed cells                    78,064             78,064
die area                        38,084 um2         38,084 um2
wire length                     797,744 um         797,744 um
hit throughput                  32.00 GB/s         32.00 GB/s
clk_core insertion, latest      329.9 ps           329.9 ps
skew among unscheduled flops    44.8 ps            44.8 ps
scheduled offsets, worst error  6.8 ps             6.8 ps
SLVT share                      1.17%              1.17%
hold-buffer area                4.66%              4.66%
idle power, SS and TT           12.8% and 9.6%     12.8% and 9.6%
utilization                     57.89%             57.89%
=============================== ================== ==================

Every figure of ``runs/signoff.csv`` came out equal in the release run, up
to the rounding of the file.

The protocol models were run beside the release with ``make model`` on 2
threads. The message and pipeline models passed (7,144,316 states in 203 s
and 3,580,256 states in 214 s), but the wide pipeline model ran into the
300 s limit of its run, in the liveness pass, on a machine about half as
fast per thread as the one of the model record and shared with the
release run. A second try on 4 threads beside a CI run failed the same
way. Run alone, ``make model THREADS=4`` passed in 18 min 38 s: the three
models with 7,144,316, 3,580,256 and 5,128,636 states in 166, 200 and
288 s, and every hazard switch failed as it should. The wide model is
therefore within its limit only on an idle machine (``model/README.rst``,
section 6).

Not checked in this run: the throughput of the two hit streams of review
rows F-3 and F-4, which ``make eco-bench`` measures outside the sign-off
command (``eco1_measure.rst``), and the layout tool's output-delay warning,
which ``output_delay.rst`` explains.

4. Release 1.0, run
===================

Release 1.0 is the layout of run 12, built from a clean checkout of commit
084221b with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record`` (``signoff_run.rst``, section 5). The sign-off
command was then run on that build from the project's folder, so that the
lock is compared too, with the release bars::

    signoff run signoff/dcc.toml -j 6 --release

It took 49 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record      32 of 32 items passed
   SIGNOFF PASS dcc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The report marks the run as a release run. The record item compared the
run's figures with ``runs/signoff.csv`` as the recorded run of
``signoff_run.rst``, section 5, wrote it, and all 32 lie within their 2%.

5. Release 1.0, own checks
==========================

The project's own checks ran on the same database in the recorded run:

.. code-block:: text

   FAIL  insertion_delay: max 362.4 ps derated, 345.1 ps without derate
         (limit 350); unscheduled flops max 362.4 mean 341.0 ps over 17331
   PASS  skew: 48.6 ps derated over 17331 flops (limit 80)
   PASS  offsets: worst error 8.1 ps at *u_lookup.request_*/CLK (limit 15)
   PASS  slvt: 0.97% of 80109 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 6.04% of 13117.4 um2 standard-cell area (limit 10%)
   PASS  idle_power: idle over full load 10.4% at SS, 7.3% at TT (limit 15%)
   PASS  utilization: 58.06% (target 52%, allowed 51.5 to 62%)
   PASS  scan_shift: 16 of 16 chains shift 200 bits (limit: every chain)
   PASS  reset_x: 0 of 200 cycles with an unknown control output
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output

The hand-back views were built by ``make views`` and read back by ``make
check-views`` (7 checks passed, the fault case failed as it should), after
the SLVT libraries were added to the views' library list (commits up to
d324d7f change only the view scripts).

6. Release 1.0, verdict
=======================

The sign-off command passes release 1.0 with the release bars, and the
figures agree with those of the README. Release 1.0 is still **not signed
off**: the project's own check of the clk_core insertion delay misses the
specification's cap (362.4 ps at SS against 350 ps), and that item stands
in ``signoff/pending`` with its cause (``clock_tree.rst``). Not checked in
this run: the protocol models (``make model``, run on the model changes
only) and the global-routing overflow, which no check reads (12 tracks,
``runs.rst``).

7. Release 1.2, run
===================

Release 1.2 is ECO 1 on release 1.1, the database of ECO run 11
(``eco1.rst``). It was first recorded by one ``make eco-signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 5a92ed9 beside
the locked limits and RTL, with an empty build folder (``eco1.rst``,
section 7). The checkout was then brought to commit 234c627, which adds
only the figures of that run to ``signoff.csv`` and records, and the
release bars were run on the same build by one command::

    make eco-signoff SIGNOFF_FLAGS=--release

Both layouts were found up to date, so the databases are those of the
recorded run. The sign-off command took 73 minutes on 8 threads, the
constraint audits running for the last 34 of them alone. It ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 298 s
   PASS  slack       42 of 42 items passed, 506 s
   PASS  bench       17 of 17 items passed, 646 s
   PASS  coverage     3 of 3 items passed, 689 s
   PASS  equiv        6 of 6 items passed, 1637 s
   PASS  rtl          7 of 7 items passed, 1786 s
   PASS  gatesim     24 of 24 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2131 s
   PASS  mutants      2 of 2 items passed, 2351 s
   PASS  sdc         22 of 22 items passed, 4382 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record     152 of 152 items passed, 0 s
   SIGNOFF PASS dcc_eco1: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The report marks the run as a release run, and ``signoff/pending`` was
empty. The record item compared every figure with the ``dcc_eco1`` rows of
``signoff.csv``, and all lie within their bounds. The goals are the locked
``bench_hit_gbps`` and the ECO's ``bench_other_index_gbps`` and
``bench_write_burst_gbps``, each 32.00 GB/s against 32.0. At a release
only the main bench counts for coverage (99.5% of lines, 98.8% of
branches) and mutants (90% of all, 95% in control logic).

8. Release 1.2, own checks and views
====================================

The own checks and the views were made in the same build folder, with the
ECO's files, while the audits of the recorded run ran, and ``make
eco-signoff`` found them up to date in both runs. They printed:

.. code-block:: text

   PASS  insertion_delay: max 340.4 ps derated, 324.2 ps without derate (limit 350);
         unscheduled flops max 340.4 mean 312.1 ps over 19085
   PASS  skew: 69.8 ps derated, 66.5 ps without derate, over 19085 flops (limit 80)
   PASS  offsets: worst error 9.9 ps at *u_lookup.request_*/CLK (limit 15)
   PASS  slvt: 1.11% of 85978 cells (limit 25%), 0 SLVT flops (limit 0)
   PASS  hold_area: 6.10% of 14354.4 um2 standard-cell area (limit 10%)
   PASS  idle_power: idle over full load 12.8% at SS (3.178 of 24.840 mW),
         9.6% at TT (2.848 of 29.740 mW) (limit 15%)
   PASS  utilization: 61.38% (target 52%, allowed 51.5 to 62%)
   PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1528 flops
   PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)
   PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)

   PASS  files (11 views in build/eco/views)
   PASS  netlist (1983 ports, 85985 instances, parasitics on every loaded net)
   PASS  constraints (objects named: func 1990, shift 1995)
   PASS  supply_netlist
   PASS  models (1990 Reg Clk to Q, 68 combinational, 939 hold, ...)
   PASS  abstract (222.48 x 171.18 um; VDD M7 21, VSS M7 21, east M4 403, east M6 210, ...)
   PASS  schedule (38 pins)
   PASS  views: 7 checks

The fault case, the FF timing model cut off mid-file, failed as it should
(``FAIL  views: 1 of 7 checks failed``). The static IR drop, which the
sign-off command measures, is 0.87% on each rail.

9. Release 1.2, figures and what was not run
============================================

The table below compares the figures of the release run with those of the
recorded run of release 1.2 and of release 1.1.

=============================== ================ ================ ================
Figure                          Release 1.1      1.2, recorded    1.2, release run
=============================== ================ ================ ================
setup slack at SS, worst        +36.6 ps         +36.1 ps         +36.1 ps
hold slack at FF, worst         +6.9 ps          +7.0 ps          +7.0 ps
power                           58.4 mW          60.6 mW          60.6 mW
static IR drop, worst rail      0.87%            0.87%            0.87%
synthesized cells               60,975           64,223           64,223
placed cells                    78,064           85,978           85,978
wire length                     797,744 um       850,296 um       850,296 um
hit throughput                  32.00 GB/s       32.00 GB/s       32.00 GB/s
hits beside other indices       17.72 GB/s       32.00 GB/s       32.00 GB/s
write burst, then reads         27.59 GB/s       32.00 GB/s       32.00 GB/s
clk_core insertion, latest      329.9 ps         340.4 ps         340.4 ps
skew among unscheduled flops    44.8 ps          69.8 ps          69.8 ps
=============================== ================ ================ ================

Release 1.1's two throughput figures of the ECO come from ``make
eco-bench`` on the frozen RTL (``eco1_measure.rst``), since its own
sign-off has no such goal. The protocol models were not run beside these
runs. ``make model THREADS=4`` passed on the final RTL before them and
again after them, on commit a99abcb, in 12 min 33 s (``eco1.rst``,
section 9). Not checked by either run: the 69 compare points of the ECC
decoder in the final netlist that the ``rtl`` check decides by random
cycles only (``eco1.rst``, section 7), and the ECO's coverage and mutants
in CI, which run only here.

10. Release 1.1 after ECO 1
===========================

Release 1.1 was built and judged again in the build of section 7, after
the release run of release 1.2, to show that the ECO leaves it whole. Its
final DEF came out equal to that of the release run of section 1, byte for
byte. The sign-off command on ``signoff/dcc.toml`` at commit 234c627,
without release bars, took 61 minutes on 6 threads and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack       42 of 42 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 2986 s
   PASS  sdc         22 of 22 items passed, 3648 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record      32 of 32 items passed, 0 s
   SIGNOFF PASS dcc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

``make own-checks`` and ``make views check-views`` on the same build gave
the figures of section 2 again, every check passing, and the fault case of
the views failed as it should.
