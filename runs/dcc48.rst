..
   ----------------------------------------------------------------------
   dcc48.rst
   First layout and sign-off run of the derivative dcc48
   ----------------------------------------------------------------------

=====================
Derivative dcc48
=====================

1. Synthesis and outline
========================

The first synthesis of dcc48 (release 1.2's RTL with MSHR_ENTRIES at 48,
``make dcc48-synth``) counted 69,152 cells and 20,879 flops, against an
estimate of about 69,500 and 21,000. The counts by unit are in the
specification (section Derivative dcc48, Size). A trial with the parameter
set from the command line gave a byte-equal netlist.

The outline was computed by the floorplan step from that netlist, with
flops counted at their scan twin's size, and is frozen in
``flow/dcc48.mk`` and held by the goal ``die_area_um2`` at most 42,270
um2 in ``signoff/dcc48.toml``.

The derived outline is given below.

================================= ===========================
Item                              Value
================================= ===========================
Cells with scan flops             12,654.3 um2
Macros                            8,843.9 um2
Core                              232.2 x 178.2 um
Die                               234.36 x 180.36 um (42,269 um2)
Second macro column with halos    173.2 um, 5.0 um to spare
================================= ===========================

2. Placed timing
================

Placed timing at SS (scan flops, clock gates, 5% OCV and 30 ps
uncertainty, ideal clocks) had a worst slack of -41.3 ps, within 5% of the
period. The worst path lies in the tracker, from ``entry_index`` through
its index match into ``state``, as in the releases. The MSHR paths at 48
entries were read with their own reports and all have slack:

========================================= ==============
Path                                      Slack at SS
========================================= ==============
into the MSHR file (``free_entry[3]``)    +45.3 ps
from the MSHR file (via the lookup into   +36.0 ps
the victim free count)
lookup request registers (scheduled row)  +14.0 ps
========================================= ==============

No RTL change was needed for them.

3. Layout
=========

``make dcc48-gds`` took 4 min 30 s on 8 threads. Scan is 16 chains: 15
clk_core chains of 1,364 or 1,365 flops and the hclk chain of 408. Twenty
spare-cell clusters of ten cells stand on a 4 x 5 grid. Global routing
ended with 8 tracks over the adjusted capacity on 8 gcell edges at the
east edge near the DRAM pins (all with free tracks), and detailed routing
ended with 0 violations. The final report gave setup +35.9 ps at SS and
hold +10.4 ps at FF.

4. Sign-off run
===============

The whole sign-off run on commit 40affe3 (``signoff run
signoff/dcc48.toml -j 8``, 68 minutes) ended::

    FAIL  clocks       11 of 13 items passed, 4091 s
            fail slew/func/TT: 80.124 ps (at most 60), u_lookup.request_slot[5]$_DFF_P_/CLK; 18 of 20879 pins over
            fail slew/shift/TT: 80.124 ps (at most 60), u_lookup.request_slot[5]$_DFF_P_/CLK; 18 of 20879 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcc48: run once with --record, and commit it
    SIGNOFF FAIL dcc48 (not signed off): 27 passed; failed: clocks, record

Every other group passed, among them bench (miss_gbps 2.93 against the
goal of 2.9), gatesim, equiv, rtl, coverage, mutants, drc, lvs, ir, power,
slack (setup +45.2 ps, hold +4.4 ps) and the constraint audits. The own
checks on the same database all passed:

============================ ============================================
Check                        Result
============================ ============================================
insertion_delay              337.2 ps derated, mean 311.9 ps (limit 350)
skew                         49.4 ps over 20,431 flops (limit 80)
offsets                      10.0 ps worst (limit 15)
slvt                         1.14% of 87,627 cells
hold_area                    4.60% of the standard-cell area
idle_power                   12.6% at SS, 9.2% at TT (limit 15%)
utilization                  57.73%
scan_shift                   16 of 16 chains, 408 to 1,365 flops
reset_x, reset_x_netlist     0 of 200 cycles unknown
============================ ============================================

5. Clock slew on the lookup row
===============================

The 18 registers are the lookup request registers of the scheduled row.
The timing ECO sizes the buffer below each of the row's gates on routed
arrivals for the nearest offset, and chose BUFx3 (5.2 ps off its offset),
which leaves 80.1 ps of slew at TT. One attempt held the sizing to 60 ps
at SS: it chose BUFx8 (54.6 ps) but left the row 23.3 ps off its offset,
over the 15 ps limit, so it was not kept. The miss stays in
``signoff/pending`` with its next steps (a limit at TT, or two drivers for
the row).

6. Not run
==========

The hand-back views were not written, no ``--record`` run was made, and
the pipeline model with two MSHRs and one victim entry was not run.
