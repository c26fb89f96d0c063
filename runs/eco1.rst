..
   ----------------------------------------------------------------------
   eco1.rst
   ECO 1 from measurement to sign-off
   ----------------------------------------------------------------------

=====================================
ECO 1: full hit rate for two streams
=====================================

1. Change
=========

ECO 1 brings two streams of hits to one line up to the hand-off sheet's
32 GB/s on release 1.1's frozen floorplan. Release 1.1 gave 17.72 GB/s for
a stream with reads of other indices among it and 27.59 GB/s for groups of
16 write hits followed by 34 read hits (``eco1_measure.rst``). The change
has three parts, specified in the Specification, sections 4.1 to 4.4.

* A park register in the lookup unit holds one chain with its 512-bit
  line, metadata and chain state. A chain is set aside, without a retry,
  at its next decision once another line waits, and is taken up again
  without a DRAM read as soon as the line register is free. While the
  park register is full, a pass ends after 16 decisions and, with no line
  waiting, changes places with the parked chain.
* A chain queues its write-back line after 4 decisions instead of 16.
* The response skid holds 6 beats instead of 2. A completion that the age
  rule lets through goes ahead of queued read beats at a response
  boundary, and any other completion enters only an empty skid, so L3
  stops only when the skid lacks room for both beats of a read hit.

The frozen RTL, testbench, constraints and scripts of release 1.1 are
unchanged. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy
(``make eco-src``), and the ECO has its own sign-off configuration,
``signoff/dcc_eco1.toml``, with the locked limits of the design and the two
goals ``bench_other_index_gbps`` and ``bench_write_burst_gbps`` of at least
32.0.

2. Review and models
====================

The changed specification was reviewed by reading, with the requirements
alone, and the findings are rows E-1 to E-10 of the Design Review. Two of
them changed the RTL before any layout. E-4 showed that retrying a chain at
the pass limit while another chain was parked cost R + 9 cycles that
release 1.1 did not lose, which the swap at the 16th decision removes. E-2
and E-3 showed that completions taken in behind queued read beats stretched
the gap between decisions to 10 cycles and more, which the rule that only
an aged completion goes ahead removes. E-5 found the forward-progress slot
term too small for a chain parked again after each decision, and the term
is now 1134(3 + 3H).

Three faults of the first design note were found before the review, by the
RTL, the specification and the pipeline model alike: a resumed line must
take its upper half one cycle later, because the second beat of the last
answer of the pass is read from it in that cycle, a full park register must
end a pass after 16 decisions even when no line waits, or a parked chain
can wait for as long as another stream lasts, and the parked chain must
stay open at I1 for new requests of its index.

The pipeline model holds the park register, the resume, the stale mark of
a parked chain and the swap. ``make model`` passes, and the hazards
PARK_STALE, PARK_JOINS, PARK_ENDS_PASS and PARK_SWAP_STALE fail with
counterexamples, each of which is a case of the ECO bench's ``park`` run
(``model/README.rst``). The two-slot run leaves out the swap back of
another index, because its liveness pass ran past the five-minute limit.

3. Testbench
============

The ECO's main bench has twelve runs: nine of release 1.1 and
``other_index``, ``write_burst`` and ``park``. Workload seed 7 and stress
seeds 2 and 4 moved to an extra bench, so they count for coverage and
mutants but not at a release. ``park`` drives every park case, the swap,
the stale mark across a park and a swap, and completions among read hits.
``errors`` gained a write completion with poison that goes ahead of read
beats and a single-bit error at each of the 288 positions of both beats,
because two mutants survived without them. The table below gives the
figures of ``make eco-bench`` on the frozen RTL and on the ECO's copy, with
the DRAM round trip at 40 cycles.

====================================== ============== ==============
Figure                                 Release 1.1    ECO 1
====================================== ============== ==============
``other_index``, one in 9 (GB/s)       17.72          32.00
``other_index``, one in 16 (GB/s)      18.72          32.00
``other_index``, one in 65 (GB/s)      23.63          32.00
``write_burst`` (cycles a group)       116            100
``write_burst`` (GB/s)                 27.59          32.00
read of another index, longest wait    32             7
write of the stream, longest wait      331            93
``workload`` hit rate (GB/s)           32.00          32.00
fixed latencies (cycles)               4 and 6        4 and 6
====================================== ============== ==============

Every new check was seen to fail once on a bad input, either the frozen
RTL or a copy of the ECO RTL with one fault: the park without its
write-back, the install without the stale mark, the fallback of the first
note, the swap removed, completions taken behind a full skid, the resumed
chain without its stale mark, and the two surviving mutants. The failing
lines are in the commits of ``eco/bench.patch``.

4. Synthesis
============

The project's synthesis of the patched copy (``make eco-synth``) counts
64,319 cells and 19,533 flops in the assembled top, against 60,982 and
17,779 for release 1.1 (Specification, section 10). The lookup unit grows
from 7,868 to 9,551 cells and the response merge from 2,678 to 4,276. The
other units come out of synthesis with small differences, because each
unit is built for the times that its neighbours leave it, so the layout
takes only the two changed units from the new netlist. The ECO netlist
(``make eco-netlist``) is therefore release 1.1's unit netlists with the
new lookup and response-merge units put in, and the top assembled from
them, with 64,230 cells and 19,533 flops. It is the netlist that the
layout is compared with and that the sign-off command's ``equiv`` check
reads as ``files.synth``. The equivalence jobs of the frozen design prove
its 11 units and its top against the patched RTL
(``make eco-equivalence``, all EQUIVALENT in 67 s on 4 threads).

5. Layout
=========

The layout is a script on release 1.1's final routed database
(``make eco-layout``, ``eco1_layout.rst``). It patches the two changed
units into the database, places only the new cells, stitches the new flops
into the scan chains, joins the new registers to the tree through the
project's clustering and leaf gates, repairs the new logic at both corners
and routes the changed nets incrementally. Outline, pins, pin order, ports,
macros and the power grid stay those of release 1.1, which the sign-off
command's ``frozen`` check confirms. The same check counts what the ECO
changed against release 1.1, as the table below gives for run 11.

===================== ========
Change of run 11      Count
===================== ========
cells added           11,639
cells removed         3,725
cells resized         2,384
cells moved           1,355
nets rerouted         26,094
===================== ========

The netlist patch pairs the cells of the new units with those of the
database by the values that they compute under random register and port
values, because the frozen flow restructured logic across the unit
borders. The first databases of this method were wrong. Control signals
that are nearly always 0 or 1 (unit clock-gate enables, ``hit_valid``,
``capture_valid``) looked alike under uniform random values and were
joined to the wrong nets, so the gate-level workload of the own checks
failed at its first read on run 5, and on a flow gate that mixed a unit
input with other signals on run 8. The patch now draws values at five
densities, takes a near-constant net only where the old netlist's readers
agree, and never matches the output of such a mixed gate by value. A
compare of the clock step's netlist against the ECO netlist, with every
register clocked through its gates, finds 336 differences on run 5 and
none on the fixed patch. Run 9 passes the gate-level workload on its
routed and final databases (``eco1_layout.rst``, section 7).

The clock step of run 7 keeps the gate copies of new registers near their
taps, or under new leaf buffers on the trunk, and brings the latest
unscheduled clk_core flop from 358.6 to 339.0 ps and the spread from 101.4
to 65.3 ps (``eco1_layout.rst``, section 6). Run 7 was made with the patch
of run 5 and run 9 with the clock step of run 5, so the two fixes come
together for the first time in run 10, made by ``make eco-layout`` from
the committed scripts.

6. Checks of run 11
===================

Run 11 is the database of release 1.2. It differs from run 10 in two
fixes of the method (``eco1_layout.rst``, section 9): the netlist patch
keeps ``host_rsp_ready`` behind its input buffer, and the ECO netlist keeps
release 1.1's netlist of every unit that the ECO leaves alone. It was
first built from commit 8c43f15, whose sign-off run was cut off when its
machine was shut down. The recorded run was then made on another machine
by one ``make eco-signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 5a92ed9 with an empty build folder, on 8 threads. Release 1.1's
final DEF and the ECO's final DEF came out equal to those of the first
build, byte for byte, and the whole layout took 10 minutes. The own
checks on the ECO's build folder, with the files of ``eco/design.json``,
all pass, as the table below shows against release 1.1 and run 10.

=========================== ================ ===================== ================ ================
Own check                   Limit            Release 1.1 (run 15)  ECO 1, run 10    ECO 1, run 11
=========================== ================ ===================== ================ ================
clk_core insertion at SS    at most 350 ps   329.9 ps              340.6 ps         340.4 ps
skew, unscheduled flops     at most 80 ps    44.8 ps               67.4 ps          69.8 ps
scheduled offsets           within 15 ps     6.8 ps                10.5 ps          9.9 ps
SLVT share of cells         at most 25%      1.17%                 1.11%            1.11%
hold-buffer area            under 10%        4.66%                 6.11%            6.10%
idle over full load, SS     at most 15%      12.8%                 12.8%            12.8%
idle over full load, TT     at most 15%      9.6%                  9.6%             9.6%
utilization                 51.5 to 62%      57.89%                61.40%           61.38%
scan shift                  every chain      16 of 16              16 of 16         16 of 16
reset, RTL and netlist      no unknown       pass                  pass             pass
=========================== ================ ===================== ================ ================

Full load at SS rises from 22.14 to 24.84 mW with the larger skid and the
park register, and idle power from 2.84 to 3.18 mW, so the ratio stays at
12.8%. The longest scan chain grows from 1,158 to 1,528 flops, because the
new flops join the chains nearest them.

The skew schedule was derived again from the paths of run 11, read from
the sign-off timer's worst path to each endpoint in func mode at SS in the
release run (section 7). The table below gives the worst setup slack of
the paths that decide each row, with the schedule in place.

=============================================== =========== =============================================================
Paths                                           Worst slack Path
=============================================== =========== =============================================================
launched by an SRAM read                        +208.7 ps   stage mask RAM -> ``u_lookup.park_data[206]``
into an SRAM address or data pin                +99.1 ps    ``u_mshr.command_entry[2]`` -> target RAM
launched by ``u_lookup.request_*``, 60 ps early +131.4 ps   ``request_slot[0]`` -> ``u_tracker.reserved_count[5]``
captured by ``u_lookup.request_*``              +265.8 ps   ``u_tracker.stale[59]`` -> ``request_valid``
every clk_core path                             +36.1 ps    ``u_victim.free_count[3]`` -> ``u_lookup.chain_coverage[27]``
=============================================== =========== =============================================================

An early SRAM clock would take time from the SRAM inputs, which keep only
99 ps, to give it to SRAM reads that already keep 209 ps, so the SRAMs
stay without a row. The lookup row keeps its reason, since its captures
still have over 260 ps to give. The new paths of the ECO meet setup at SS
with 36 ps or more and their hold at FF with 8 ps or more, so none needs
an offset, and the schedule of release 1.1 stands unchanged. The slack
above counts only the worst path to each endpoint, so a path from a
scheduled register that is not the worst to its endpoint is not in it.

The hand-back views of run 11 were written by ``make views`` on the ECO's
build folder and read back by ``make check-views``. All 7 checks pass, and
the cut model fails as it should. Their SDC now carries the ECO's output
transition limit of 160 ps on every output, in both modes.

.. code-block:: text

   PASS  netlist (1983 ports, 85985 instances, parasitics on every loaded net)
   PASS  models (1990 Reg Clk to Q, 68 combinational, 939 hold, 2 max clock tree path, ...)
   PASS  abstract (222.48 x 171.18 um; VDD M7 21, VSS M7 21, east M4 403, east M6 210, ...)
   PASS  schedule (38 pins)
   PASS  views: 7 checks

7. Sign-off runs
================

The recorded run of the sign-off command on ``signoff/dcc_eco1.toml``
(commit 5a92ed9, 81 minutes on 8 threads) passed every group, and wrote
the ECO's 150 figures to ``signoff.csv``. The constraint audits took
80 minutes of it, side by side with the other groups. The command ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 283 s
   PASS  electrical  13 of 13 items passed, 880 s
   PASS  slack       42 of 42 items passed, 884 s
   PASS  bench       17 of 17 items passed, 992 s
   PASS  equiv        6 of 6 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  rtl          7 of 7 items passed, 2071 s
         note: not a full proof: 69 of 61125 compare points rest on 20000
         random cycles (u_ecc_dec.l1_parity, u_ecc_dec.l1_syndrome[0], ...)
   PASS  gatesim     24 of 24 items passed, 2094 s
   PASS  mutants      2 of 2 items passed, 2276 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc         22 of 22 items passed, 4823 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dcc_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The goals are the locked hit rate and the two figures of the ECO, each
32.00 GB/s against 32.0. Both rows of ``signoff/pending`` were closed by
run 11. ``electrical`` passes ``port_buffers``, and ``equiv`` decides
every check bit of ``dram_wr_data`` against the ECO netlist. The table
below gives the main figures against those of release 1.1's recorded run.

=============================== ================ ================
Figure                          Release 1.1      Release 1.2
=============================== ================ ================
setup slack at SS, worst        +36.6 ps         +36.1 ps
hold slack at FF, worst         +6.9 ps          +7.0 ps
power                           58.4 mW          60.6 mW
static IR drop, worst rail      0.87%            0.87%
synthesized cells               60,975           64,223
placed cells                    78,064           85,978
cell area                       13,055 um2       14,355 um2
wire length                     797,744 um       850,296 um
timed endpoints                 83,294           91,176
mutants killed, all and control 90% and 95%      90% and 95%
=============================== ================ ================

The ECO's main bench covers 99.5% of the lines and 98.8% of the branches
of the patched RTL. The 69 compare points of the ``rtl`` check that rest on random cycles are
the parity and syndrome bits of the ECC decoder, a unit that the ECO does
not change. The synthesized netlist of that unit is proved equal to its
RTL by ``make eco-equivalence``, and the gate-level runs of ``gatesim``
pass on the final netlist, but the final netlist of those 69 points is
checked by simulation only. The release run of the same build is in
``release.rst``, section 7.

8. Worst paths before and after
===============================

The worst paths at SS (setup) and FF (hold) of release 1.1 and of run 11,
from the sign-off command's timing reports, are listed below (slack in
ps, register names without their cell suffix). Release 1.1's are those of
its recorded run (``signoff_run.rst``, section 7).

.. code-block:: text

   release 1.1, func, setup at SS (clk_core +36.6, hclk +542.6, max delays +381.2)
     36.6  u_regs.counter_q[160]  -> u_regs.counter_q[191]
     41.2  u_regs.counter_q[229]  -> u_regs.counter_q[255]
     42.0  u_regs.events_q[10]    -> u_regs.counter_q[287]
   run 11, func, setup at SS (clk_core +36.1, hclk +538.9, max delays +379.4)
     36.1  u_victim.free_count[3] -> u_lookup.chain_coverage[27]
     36.4  u_victim.free_count[3] -> u_lookup.chain_coverage[24]
     37.0  u_victim.free_count[3] -> u_lookup.chain_coverage[52]
     37.7  u_ingress.buffer_group -> u_ingress.next_slot[1]

   release 1.1, func, hold at FF (clk_core +8.6, hclk +11.4)
      8.6  dram_rd_data[71]       -> u_lookup.decode_beat[71]
      8.8  host_req_wdata[13]     -> u_ingress.queue_data[269]
   run 11, func, hold at FF (clk_core +8.4, hclk +11.1)
      8.4  u_lookup.decode_beat[223]    -> u_rsp_merge.skid_id[48]
      8.9  dram_rd_data[233]            -> u_lookup.decode_beat[233]
      9.1  dram_rd_data[198]            -> u_lookup.decode_beat[198]
      9.2  u_rsp_merge.skid_data[1120]  -> u_rsp_merge.skid_id[30]

   release 1.1, shift, hold at FF (scan_clk +6.9)
      6.9  dram_rd_data[71]       -> u_lookup.decode_beat[71]
   run 11, shift, hold at FF (scan_clk +7.0)
      7.0  dram_rd_data[233]      -> u_lookup.decode_beat[233]
      7.1  dram_rd_data[198]      -> u_lookup.decode_beat[198]

The worst setup path of run 11 is a new one. It runs from the victim
unit's free count into the chain-coverage bits of the lookup unit, which
the park register added to the retry decision, and it keeps 0.5 ps less
than release 1.1's worst path. The new hold paths end in the skid of the
response merge, whose registers were placed by the ECO next to the
decode register of the lookup unit. In shift mode the setup paths of
release 1.1 stay the worst (``rst_core_n`` into the reset synchronizer at
+1,427.7 ps).

9. Open and not run
===================

The items below are open on release 1.2, or were not run for it.

* Groups of 5 to 9 write hits in 50 requests to one line lose up to 2% of
  the hit rate, and groups of 6 write hits followed by 26 read hits take
  66 cycles against 64 in release 1.1 (Specification, section 4.4).
* The pipeline model leaves the swap back of another index out of the
  liveness pass of its two-slot run, and its wide and limit runs check
  invariants only. ``make model THREADS=4`` passed as one command on the
  final RTL in 18 min 40 s, with 7,144,316 states in 127 s (messages),
  3,709,394 in 261 s (pipeline), 10,510,142 in 160 s (limit) and
  5,454,042 in 81 s (wide), and all 25 hazard switches failed as they
  should. On the machine of the recorded run, ``make model THREADS=4`` on
  commit a99abcb passed again in 12 min 33 s with the same state counts
  (97, 196, 124 and 63 s), and all 25 hazard switches failed again.
* The final netlist's 69 compare points in the ECC decoder rest on random
  cycles in the ``rtl`` check (section 7).
* Up to commit 191f610 the ECO's coverage and mutants ran only in ``make
  eco-signoff``. They now run in CI as well (``make eco-ci``), where the
  main bench catches 27 of 30 mutants and 19 of 20 in control logic, as
  in the recorded run, and the whole of ``make ci`` took 17 min 10 s.
* Margins are thinner than in release 1.1. clk_core insertion is 340.4 ps
  against 350 ps, skew 69.8 ps against 80 ps and utilization 61.38%
  against the band's top of 62%, so a second ECO on this floorplan has
  little room for new cells or late registers.
* The longest scan chain grows to 1,528 flops, and the chains are no
  longer balanced (408 to 1,528 flops), which lengthens the shift time of
  a test pattern by about a third against release 1.1.
