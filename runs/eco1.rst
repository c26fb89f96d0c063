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
takes only the two changed units from the new netlist. The equivalence
jobs of the frozen design prove every unit and the top of this synthesis
against the patched RTL (``make eco-equivalence``).

5. Layout
=========

The layout is a script on release 1.1's final routed database
(``make eco-layout``, ``eco1_layout.rst``). It patches the two changed
units into the database, places only the new cells, stitches the new flops
into the scan chains, joins the new registers to the tree through the
project's clustering and leaf gates, repairs the new logic at both corners
and routes the changed nets incrementally. Outline, pins, pin order, ports,
macros and the power grid stay those of release 1.1, which the sign-off
command's ``frozen`` check confirms (cells added 11,593, removed 3,313,
resized 2,399, moved 1,270, nets rerouted 25,556 on run 5).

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

6. Checks of run 10
===================

Run 10 is the current database of the ECO. It was built by one
``make eco-layout`` from the committed scripts, on a build folder that held
release 1.1's database, in 15 minutes on 6 threads. Its final report gives
+17.8 ps of setup at SS and +9.3 ps of hold at FF in func mode, +4.1 ps of
hold in shift mode, and no detailed-routing or antenna violation. Its own
checks, run by ``make own-checks`` on the ECO's build folder with the files
of ``eco/design.json``, all pass, as the table below shows against release
1.1.

=========================== ================ ===================== =====================
Own check                   Limit            Release 1.1 (run 15)  ECO 1 (run 10)
=========================== ================ ===================== =====================
clk_core insertion at SS    at most 350 ps   329.9 ps              340.6 ps
skew, unscheduled flops     at most 80 ps    44.8 ps               67.4 ps
scheduled offsets           within 15 ps     6.8 ps                10.5 ps
SLVT share of cells         at most 25%      1.17%                 1.11%
hold-buffer area            under 10%        4.66%                 6.11%
idle over full load, SS     at most 15%      12.8%                 12.8%
idle over full load, TT     at most 15%      9.6%                  9.6%
utilization                 51.5 to 62%      57.89%                61.40%
scan shift                  every chain      16 of 16              16 of 16
reset, RTL and netlist      no unknown       pass                  pass
=========================== ================ ===================== =====================

The idle-power check runs the testbench's workload on the netlist of the
database, so it also shows that run 10 answers that workload correctly.
The sign-off command was run on run 10 for the checks that the fault of
the netlist patch could touch, with its own output folder:

.. code-block:: text

   signoff run signoff/dcc_eco1.toml --only equiv,rtl,frozen,electrical,slack -j 4 --out build/so-run10

It took 40 minutes beside other jobs and ended as below, with setup
slack +27.6 ps and hold slack +6.7 ps in its figures.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 318 s
   ERROR equiv        5 of 6 items passed, 855 s
           error registers: 2 of 19548 registers' next states are undecided:
           u_wr_path.dram_wr_data[279], u_wr_path.dram_wr_data[281]
   FAIL  electrical   12 of 13 items passed, 1337 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rsp_ready
   PASS  slack        42 of 42 items passed, 1341 s
   PASS  rtl          7 of 7 items passed, 2364 s
           note: not a full proof: 69 of 61125 compare points rest on 20000 random cycles
   SIGNOFF FAIL dcc_eco1 (not signed off): 3 passed; failed: equiv, electrical

The ``rtl`` check proves run 10's netlist against the patched RTL, apart
from 69 points of the ECC decoder that rest on random cycles, as in
release 1.1. The ``equiv`` check compares it with ``files.synth``, which
is the whole synthesis of the patched copy, and leaves two check bits of
``dram_wr_data`` undecided. The write path is a unit that the ECO keeps
from release 1.1, so the layout holds release 1.1's gates for it while
``files.synth`` holds its new synthesis, which is the likely cause; it was
not shown. A ``files.synth`` made of the new lookup and response-merge
units and the release 1.1 units that the ECO keeps would compare like
with like, and is left for the next run. Both misses stand in
``signoff/pending``.

7. Sign-off run on run 8
========================

A whole run of the sign-off command was started on run 8, before its
fault was known, and was left to finish, so that the checks that the
patch does not touch are seen once on a database of this method. It ran
in a clone of commit e65a08c with ``--record`` on 8 threads, and its
figures were not committed to ``signoff.csv``.

The run judged everything that the netlist patch does not touch and
found the fault that it does. The lines below are from its log.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 902 s
   FAIL  electrical   12 of 13 items passed, 981 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rsp_ready
   PASS  slack        42 of 42 items passed, 997 s
   PASS  bench        17 of 17 items passed, 1324 s
   PASS  routing      6 of 6 items passed, 2908 s
   PASS  coverage     3 of 3 items passed, 2963 s
   FAIL  rtl          5 of 6 items passed, 3175 s
           fail registers: 1050 of 19599 registers' next states differ from the RTL:
           u_wr_path.line_data[0], ...
   FAIL  gatesim      12 of 24 items passed, 3212 s
           fail final/test=workload: ... BENCH FAIL cycle 70: DRAM write makes line
           c5c:000035b dirty, which no host write touched
   PASS  drc          3 of 3 items passed, 3368 s
   FAIL  equiv        5 of 6 items passed, 3603 s
   PASS  mutants      2 of 2 items passed, 3654 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release

The three functional checks fail on the same fault as the own check's
gate-level workload, a flow gate that the patch replaced by one of its
inputs (``eco1_layout.rst``, section 7). The bench, coverage and mutant
checks run on the RTL copy and pass, with 27 of 30 mutants caught by the
main testbench alone and 19 of 20 in control logic.
The ``power`` and ``ir`` checks ended with an error, because both run the
workload on the final netlist, which fails at cycle 70 in the same way.
The constraint audits (``sdc``, ``constrained``, ``exceptions``) and the
``clocks``, ``goals`` and ``record`` checks had not finished after 2 hours
15 minutes, when the run was stopped, so they have not been seen on a
database of ECO 1.

8. Open and not run
===================

* Release 1.2 is not signed off. No whole run of the sign-off command has
  been made on run 10, and its release bars have not been run. The DRC
  and LVS decks, routing, coverage and mutants were seen on run 8 only,
  and the constraint audits, gate simulation, power and IR drop on no
  correct database of the ECO.
* The ``electrical`` check fails on ``port_buffers``: ``host_rsp_ready``
  meets logic with no buffer between. The new response merge reads the
  port net directly, and the patch removed the input buffer of release
  1.1 from it.
* The ``equiv`` check leaves two check bits of ``dram_wr_data`` undecided
  against ``files.synth`` (section 6).
* The ECO's views (``make views check-views`` on the ECO's build folder)
  were made and read back on run 5 only, where every check of the views
  passed and the cut model failed as it should. Their SDC does not yet
  carry the ECO's output transition limit.
* ``make model`` was not run as one command after the swap was modelled.
  Each of its runs was made with 4 threads on a shared machine
  (``model/README.rst``).
* Runs 5 to 9 are kept as records only. Their databases are not
  reproduced by the committed scripts.
