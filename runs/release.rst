..
   ----------------------------------------------------------------------
   release.rst
   Release 1.0 run of the dcc level
   ----------------------------------------------------------------------

============================
Release 1.0 run of dcc
============================

1. Run
======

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
run's figures with ``runs/signoff.csv`` as the recorded run of section 5
wrote it, and all 32 lie within their 2%.

2. Own checks
=============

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

3. Verdict
==========

The sign-off command passes release 1.0 with the release bars, and the
figures agree with those of the README. Release 1.0 is still **not signed
off**: the project's own check of the clk_core insertion delay misses the
specification's cap (362.4 ps at SS against 350 ps), and that item stands
in ``signoff/pending`` with its cause (``clock_tree.rst``). Not checked in
this run: the protocol models (``make model``, run on the model changes
only) and the global-routing overflow, which no check reads (12 tracks,
``runs.rst``).
