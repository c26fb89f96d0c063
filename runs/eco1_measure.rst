..
   ----------------------------------------------------------------------
   eco1_measure.rst
   Hit throughput of two streams on the frozen RTL
   ----------------------------------------------------------------------

=================================================
ECO 1: hit throughput of two streams to one line
=================================================

1. Runs
=======

The frozen RTL was measured with two testbench runs that the main bench
lacks, because it already holds the twelve runs that the sign-off command
takes. ``eco/bench.patch`` adds them to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``, and the simulator builds that copy with the RTL
unchanged. The figures below come from one command on a clean build folder:

.. code-block:: text

   make eco-bench

Every port is ready in both runs, and the host offers one request every two
cycles. The DRAM model returns beat 0 of every read exactly 40 cycles after
``dram_cmd`` accepts it, which is the round trip R of the specification's
figures. Each run fails unless the longest DRAM service that it saw is
40 cycles. Throughput is taken as in the ``workload`` and ``same_line``
runs, 64 bytes over the least-squares slope of the cycle in which
``host_req`` takes each request against its number, at 1 ns a cycle.

The table below describes the two runs.

=============== ================================================ ===============================
Run             Requests                                         Window of the figure
=============== ================================================ ===============================
``other_index`` three streams of about 1,560 requests to one     each stream without its first
                line, with a read hit of another index at        fifth and its last tenth
                every 9th, 16th or 65th request (eight
                preloaded lines in turn) and one write hit in
                every 32 of the stream's own requests
``write_burst`` 40 groups of 16 write hits to one line and 34    groups 12 to 39, once the 64
                read hits of it                                  slots are full
=============== ================================================ ===============================

The scoreboard with its data and order checks, bounds (a) and (b) of the
Specification, section 4.3, the completion bound of section 4.4 and the
forward-progress bound (section 4.5, with M = 0) stay armed through both
runs, and every read of another index and every write of the stream is
timed. The watchdogs stand at 30,000 and 12,000 cycles. Both runs end with
BENCH PASS.

2. Figures
==========

The table below sets the measured figures beside those of the
Specification (sections 4.3 and 4.4). The write burst's rate follows from
its 116 cycles for 50 requests.

=============================== ======================= ===================
Figure                          Specification           ``make eco-bench``
=============================== ======================= ===================
``other_index_9_gbps``          about 14                17.72
``other_index_16_gbps``         about 13                18.72
``other_index_65_gbps``         about 23                23.63
``other_index_gbps`` (lowest)   about 13                17.72
``write_burst_group_cycles``    116                     116 (every group)
``write_burst_gbps``            27.6                    27.59
=============================== ======================= ===================

The bounds kept their margins, as the table below shows.

================================================ ============= ============= ==========
Wait (cycles)                                    other_index   write_burst   Bound
================================================ ============= ============= ==========
read of another index, beat 0 to ``host_rsp``    32            (none)        38 or 55
write of the stream, taken to completed          331           213           687
completion after ``dram_wr`` took its line       32            179           225
forward-progress bound used (%)                  70            45            100
================================================ ============= ============= ==========

Seeds 2 and 3 gave the same throughput figures. From a clean build folder,
with 4 build threads, the command took 3.2 to 5.1 s of wall time over five
runs, of which ``other_index`` takes 0.6 to 1.1 s and ``write_burst`` 0.3 to
0.4 s.

3. Write burst
==============

The write burst meets the Specification's example exactly. In a ``+trace``
run every steady group takes 116 cycles, and the write-back of its 16
write hits goes out in the cycle that follows the 16th:

.. code-block:: text

   2342 dram_cmd W index 0002600
   2342 dram_wr last 0 meta 0032b4
   2343 dram_wr last 1 meta 0032b4
   2377 rsp R id dd73 last 0 poison 0
   2379 rsp W id f13d last 1 poison 0
   2380 rsp R id b044 last 0 poison 0
   2382 rsp W id bec4 last 1 poison 0

The 16 completions are accepted 37, 40, 43 and so on to 82 cycles after the
write-back, one behind each read hit, so each of the last 16 read hits
takes three cycles of L3 in place of two. That is the one cycle for each
completion of the age rule (Specification, section 4.4). ``host_rsp`` is
then idle for 31 cycles while the next group's write hits are decided,
when no completion is due. The group takes 32 + 68 + 16 = 116 cycles.

4. Reads of other indices
=========================

The stream with reads of other indices runs 27% faster at 1 in 9 and 44%
faster at 1 in 16 than the Specification states, and 1 in 9 is now the slower of
the two. The trace shows the loss that the Specification states, but fewer
passes for it. The table below gives the steady passes of the stream from
``+trace``, with cycles counted from the stream line's beat 0 on
``dram_rd``. The gap runs from the pass's last read hit on ``host_rsp`` to
the first of the next pass.

=========== ================ ============== ============= ========================
Rate        Decisions in a   Cycles of      Gap (cycles)  First other read taken
            pass             decisions                    on ``host_req``
=========== ================ ============== ============= ========================
1 in 9      23 to 24         46 to 48       50 to 55      7 cycles after beat 0
1 in 16     28 to 32         56 to 64       50            15 to 22 cycles after
1 in 65     64               128            50            87 cycles after
=========== ================ ============== ============= ========================

The gap is R + 10 to R + 15 cycles, close to the R + 11 cycles from the
retry to the next decision that the Specification derives. What differs is
the length of the pass. The
Specification's figures take every pass to end after 16 decisions, 16
requests in every R + 43 cycles. In these streams every slot is held by
the stream in steady state, so a read of another index is taken on
``host_req`` only when the pass frees a slot, at the earliest 7 cycles
after the stream's beat 0, when the first read hit of the pass is
answered. Its own lookup read then takes R cycles, and its line waits at
the decision input about R + 13 cycles after the stream's beat 0. By then
the pass has decided about 24 requests, so the pass ends at its next
decision, when the line waits, and not at the limit of 16. One pass at
1 in 9:

.. code-block:: text

   2101 dram_rd last 0 meta 0032b2
   2107 rsp R id 9456 last 0 poison 0
   2108 req R id 1af9 line 2bb:0002549 last 1
   2111 dram_cmd R index 0002549
   2151 dram_rd last 0 meta 0032bb
   2153 rsp R id 352d last 0 poison 0
   2157 rsp R id 1af9 last 0 poison 0
   2157 dram_cmd R index 0002500
   2197 dram_rd last 0 meta 0032b2

At 1 in 9 the read of another index stands at the head of the host queue
when a pass starts, so its passes are the shortest. At 1 in 16 it stands
a few stream requests further back, and its passes run longer. At 1 in 65
a pass ends when the one read of another index among 65 requests returns,
as the Specification assumes, and its figure holds.

A trial build of the patch with the round trip at 16 cycles, outside the
target, confirmed the cause. There the other line waits within the first
16 decisions, and the passes end at the limit, after 15 to 16 decisions,
with gaps of 26 to 31 cycles (R + 10 to R + 15). That trial gave 20.04,
19.79 and 26.85 GB/s at 1 in 9, 16 and 65. A second trial of the patch
with no write hits in the stream gave 18.00, 18.97 and 23.63 GB/s at
R = 40, so the write-backs at the ends of the passes cost up to 0.3 GB/s.

5. Bad inputs
=============

The target was run twice on bad patches and failed both times with exit
status 2. A patch whose context line in ``tb/dcc_tb.sv`` had been changed
stopped at the dry run, before anything was built:

.. code-block:: text

   Hunk #1 FAILED at 1887.
   1 out of 2 hunks FAILED
   eco-bench: .../stale.patch does not apply to rtl/ and tb/

A patch that set the DRAM model's round trip to 41 cycles built, and both
runs failed:

.. code-block:: text

   BENCH FAIL cycle 16635: other_index saw a DRAM round trip of 41 cycles, not 40
   FAIL  other_index: see .../build/eco/bench/other_index.log
   BENCH FAIL cycle 4748: write_burst saw a DRAM round trip of 41 cycles, not 40
   FAIL  write_burst: see .../build/eco/bench/write_burst.log

6. Follow-up and what was not run
=================================

The Specification, section 4.3, and the Design Review, row F-3, gave 13
and 14 GB/s for 1 in 16 and 1 in 9, from passes that all end at the
limit. Both now give the measured figures and the cause of section 4, and
rows F-3 and F-4 name these runs. The runs were made in the simulator's
two-state build, the one that the sign-off command uses for the bench, and
not in four states or on a netlist. They are not part of the sign-off
command's bench check, which keeps its twelve runs, and CI runs them
through ``make eco-bench``.
