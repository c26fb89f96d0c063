..
   ----------------------------------------------------------------------
   eco2.rst
   RTL, testbench, layout and sign-off runs of release 1.3 (ECO 2)
   ----------------------------------------------------------------------

==========================
Release 1.3 (ECO 2)
==========================

Release 1.3 repairs two faults of release 1.2 that dcc48 shares. A lookup
read was held on ``dram_cmd`` for as long as write-backs were queued, and
a write retried for a write-back line could be held by other chains that
kept taking the lines. A short reset of clk_core just after the snapshot
acknowledge had reached hclk reloaded the held words while hclk loaded
them. The repairs are ``eco/eco2_rtl.patch`` and the checks
``eco/eco2_bench.patch``, applied after ECO 1's patches. Release 1.3 is a
new layout of the patched copy on release 1.1's outline and pins
(``make eco2-gds``), and dcc48 takes the same patches before its own.

1. Testbench checks
===================

The checks are phases of two existing runs, so the bench keeps its twelve
runs. The input of each phase is given below.

=================================== ==========================================================
Phase (run)                         Input
=================================== ==========================================================
read among writes (stress)          Y dirty, X valid at another index, ``dram_cmd_ready`` 1 in
                                    8 cycles, round trip 20, 6,000 full-line writes of Y back
                                    to back, a read of X after the 1,100th
read among two streams (stress)     the same with writes to Y and Y2 in turn
lone writes (stress)                groups of 1 to 16 full-line writes to Y and Y2 in turn, a
                                    write hit of Z every 400 to 500 requests, at 1 command in
                                    4, 8, 9, 14 and 16 cycles, 5,000 requests a rate
lone writes in bursts (stress)      full-line writes of Y back to back, a write hit of Z every
                                    100 to 150 requests, ``dram_cmd_ready`` held low for 16,
                                    20 and 24 cycles in every 32, round trip 20, 2,000
                                    requests a setting
snapshot sweep (ahb)                20 reads, a SNAP write, a core reset of 100 ps falling at
                                    every 100 ps from 1 ns before the address phase to one hclk
                                    period after the data phase, at three hclk phases, and of
                                    300, 600 and 900 ps at one phase each (2,460 points)
=================================== ==========================================================

Every request of the stress phases is held to the forward-progress bound
W of the Specification, section 4.5, and each read of X and write of Z
must be answered before the stream's last request is taken. A SNAP write
of the sweep that ends with OKAY must show the values copied before the
reset, and one that ends with ERROR must leave the snapshot registers
unchanged. Each check was seen to fail on release 1.2's RTL with the new
testbench::

    BENCH FAIL cycle 34986: id e919 line 0f3:000c880 accepted at 29793 waited 5193 cycles, above 5192 (N 0, M 1, R 23, L 0, H 0)
    BENCH FAIL cycle 27637: SNAP ended with OKAY, reset of 0.10 ns falling 15.05 ns after the address phase, hclk 0.80 ns after clk_core: READS 0 HITS 0 MISSES 0, expected 20 20 0

With the bound switched off in a scratch copy, the end-of-stream check
failed as well, after X had waited 9,874 cycles. In a copy that reported
every point, 47 to 58 falls of each sweep, from 15.05 to about 20 ns
after the address phase, ended with OKAY and zeros. The lone writes pass
on release 1.2's RTL in 5 writes a rate (longest wait 2,312 cycles), and
412 lone writes at 1 in 8 gave three waits above the old bound. They
failed on a partial repair with the read turn alone (4,260 cycles, above
4,259), and with the bound off that repair held them for 11,993 cycles at
1 in 14 and 14,111 at 1 in 16.

The phase in bursts was added after release 1.3's sign-off run, whose
mutation check left alive a mutant that holds the write-back line turn off
(section 4). Each write of Z parks the chain of Y, whose write-back then
waits for ``dram_cmd`` while the other line is free, so Z is decided while
one line is taken and is served only by its turn. On a copy of release
1.3's RTL with ``writeback_waiters[writeback_owner]`` held at 0 in
``writeback_found``, the stress run failed at seeds 1, 3, 4, 6, 7 and 8 of
seeds 1 to 8, with Z retried every 32 cycles until the stream ended::

    BENCH FAIL cycle 138627: lone writes beside a stream with dram_cmd blocked 20 cycles in 32: request to line 0f4:000c8c0 answered at 138626, after the stream's last request taken at 138500

Release 1.3 passes at seeds 1 to 8 (longest wait of Z 179 cycles at seed
1, 97 to 148 at the others) and dcc48 at seed 1 (179 cycles). The phase
was not run on release 1.2's RTL.

With ECO 2 every run passes, in release 1.3 and in dcc48, and so do the
extra seeds of the sign-off configuration. The figures of the phases are
below.

============================== ==============
Phase                          Longest wait
============================== ==============
read among writes              50 cycles
read among two streams         55 cycles
lone writes, 1 in 4 to 1 in 16 72 to 221 cycles
lone writes in bursts          59 to 179 cycles
snapshot sweep                 1,260 ERROR and 1,200 OKAY, none wrong
============================== ==============

The stress run grows from 27,632 to 142,819 cycles (0.8 to 3.1 s without
the phase in bursts, which adds about 1.2 s on the machine of these runs) and the
ahb run from 6,907 to 252,657 (0.1 to 2.6 s). The other runs keep their
cycles, but for the workload (16,745 against 16,423, mixed traffic at
31.41 GB/s against 31.70) and miss_storm (19,401 against 19,413). The hit,
other-index and write-burst figures stay at 32.00 GB/s.

2. First forms of the RTL
=========================

A first form kept a line for the waiting chain from its first retry. At
every short lack of lines in the workload run all write chains then
retried behind one turn at a time, and a request waited 682 cycles after
the load had ended. Turns start only at a second retry in a row. The
check of the change by reading (Design Review, G-1 to G-10) then found
that the request synchronizer reset to 0, so that the new flag took its
reset value for a real low, and the sweep failed as on release 1.2. It
also found that the turn pointer could step past a waiting slot that was
being decided. Both were repaired before any layout that is kept.

3. Layout runs
==============

Each run is ``make eco2-gds`` (or ``make dcc48-gds``) from synthesis, in
4 to 8 minutes on 6 to 8 threads.

==== ========================================= ============================================
Run  Change                                    Result
==== ========================================= ============================================
1    first form of the RTL                     own checks pass (offsets 3.7 ps)
2    RTL of the release                        22 lookup-row pins up to 68.5 ps late after
                                               the timing ECO (113 ps on dcc48)
3    late row gate moved earlier, or late      not kept: the gate found no earlier tap in
     registers given their own driver          reach, and the new driver fed from the far
                                               gate was later still (412 ps on dcc48)
4    each row gate copied for every cluster    offsets within 1.9 ps (1.8 ps on dcc48)
     of its registers within 20 um
5    pins of release 1.1 from a table          frozen check to be judged on this run
==== ========================================= ============================================

Synthesis of the RTL of the release put the 38 registers of the lookup
row behind three gates. One of them clocked ``request_id`` and six tag
bits, which the placer had put in two groups far apart, and its one
driver brought them to 288 to 360 ps against a target of 269 ps. The tree
step's log of run 2 shows it::

    Skew schedule: u_lookup.clockgate$_24_driver8016     BUFx10_ASAP7_75t_L     314.0 ps, target   269.0
    Skew schedule: u_lookup.request_tag\[5\]$_DFF_P_/CLK                          359.8 ps, target   269.0

With ``ROW_GATE_SPAN_UM`` at 20, the tree step copies each row gate for
every cluster of its registers within 20 um, as it copies the other gates
for clusters of 12 um, and the row has 7 gates (12 on dcc48), each with
its own driver at 263 to 271 ps. The setting is unset for releases 1.1
and 1.2.

The first whole sign-off run on run 4 failed the frozen check, because
the pin script places pins by the netlist, and the new netlist moved
1,803 of the 1,983 signal pins and changed the order of 1,621::

    fail pins: 1803 changes: dram_cmd_addr[0] (was M4 222.396 11.184 222.48 11.208, is M4 222.396 9.12 222.48 9.144), ...

The run was stopped. ``scripts/frozen_pins.py`` writes release 1.1's pin
shapes from its final DEF to ``flow/release11_pins.tsv``, and with
``FROZEN_PINS`` set the pin script takes every signal pin from that table.

4. Sign-off of release 1.3
==========================

Every layout was rebuilt from synthesis in an empty build folder before
these runs. Release 1.1's final DEF came out byte-equal to its signed-off
one, and release 1.3's run 4 gave the figures of section 3 again (setup
+42.5 ps, hold +10.6 ps in the final report).

The first whole run with run 4's pins, made before the build folder was
lost, and the first whole run on the rebuilt database (``signoff run
signoff/dcc_eco2.toml -j 6 --record``, beside dcc48's whole run, 9,114 s)
both failed the ``rtl`` check alone. Every other group passed, with the
frozen check among them::

    FAIL  rtl          4 of 6 items passed, 4805 s
            fail macros: 4 of 1473 macro inputs differ from the RTL: u_mshr.target_list.u_target_ram.u_macro/clk, u_ingress.u_stage_ram1.u_macro/clk, u_ingress.u_stage_ram0.u_macro/clk, u_fill.u_fill_ram0.u_macro/clk
            note: 4 registers of the final netlist have no partner: u_cg_fill.u_icg_copy_21, u_cg_ingress.u_icg_copy_1, u_cg_ingress.u_icg_copy_11, u_cg_mshr.u_icg_copy_1
    SIGNOFF FAIL dcc_eco2 (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

The four registers are the latches of copies of unit clock gates that the
tree step makes for clusters of loads, and each clocks one SRAM. A trace
of the final DEF shows that each copy takes its clock from the clk_core
tree and ``SE`` from ``scan_en`` through buffers, and ``ENA`` either from
the net of the unit gate that it copies (``u_cg_ingress.u_icg_copy_1``,
``u_cg_mshr.u_icg_copy_1``) or from that gate's enable through an even
number of inverters that repair inserted (``u_cg_fill.u_icg_copy_21``,
``u_cg_ingress.u_icg_copy_11``). Releases 1.1 and dcc48 clock SRAMs from
such copies too, and pass the check. On the same database, ``signoff run
signoff/dcc_eco2.toml --only rtl`` passed, with two layouts building
beside it::

    PASS  rtl          7 of 7 items passed, 1774 s
            note: not a full proof: 69 of 61539 compare points rest on 20000 random cycles (u_ecc_dec.l1_parity, u_ecc_dec.l1_syndrome[0], u_ecc_dec.l1_syndrome[1] and 66 more)

The check pairs such copies with the RTL's gate by a guess that its proofs
confirm, and each proof runs under a time limit, so a run on a loaded
machine can drop the guess and leave the copies without a partner. This is
a reading of the outcome, not a proof of its cause. No change was made to
the design or the configuration for it.

A third whole run on the same database, ``signoff run
signoff/dcc_eco2.toml -j 8 --record`` with nothing else running and
``signoff/pending`` empty, passed every group in 8,140 s. The ``rtl``
check proved the four copies' SRAM clock inputs equal::

    PASS  mutants      2 of 2 items passed, 5116 s
    PASS  rtl          7 of 7 items passed, 5515 s
            note: not a full proof: 69 of 61539 compare points rest on 20000 random cycles (u_ecc_dec.l1_parity, u_ecc_dec.l1_syndrome[0], u_ecc_dec.l1_syndrome[1] and 66 more)
    N/A   record       157 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 157 figures that it wrote equal, line for line, those of the first
whole run, so ``runs/signoff.csv`` did not change. The constraint audits
of the shift and func modes at SS ran for 114 and 120 minutes and set
the run's length. The worst slacks by clock are below.

=================== =========== ====================================================================
Clock and mode      Slack       Path
=================== =========== ====================================================================
clk_core, func, SS  +48.8 ps    ``u_regs.events_q[1]`` to ``u_regs.counter_q[62]``
hclk, func, SS      +501.5 ps   ``hresetn`` to ``ahb_hrdata[18]``
scan_clk, shift, SS +5,551.5 ps ``hresetn`` to ``ahb_hrdata[18]``
hold, func, FF      +9.8 ps     ``u_wr_path.line_data[789]`` to ``u_wr_path.line_data[21]``
hold, shift, FF     +8.4 ps     ``u_regs.counter_held_q[277]`` to ``u_regs.snapshot_counter_q[277]``
hold, shift, SS     +5.1 ps     ``u_regs.counter_held_q[277]`` to ``u_regs.snapshot_counter_q[277]``
=================== =========== ====================================================================

The mutants check caught 28 of 30 mutants (27 by the main testbench
alone) and 18 of 20 control mutants, with one more proved equivalent.
Three survivors are those of releases 1.1 and 1.2 (``runs/mutants.rst``,
section 3), now at ``dcc_regs.sv`` line 198, ``dcc_mshr.sv`` line 297 and
``dcc_dram_cmd.sv`` line 112. The fourth is new::

    survivor 94 (control): dcc_lookup.sv:730: 'writeback_waiters[writeback_owner]' stuck at 0, in the logic of u_lookup.writeback_found

With it no chain ever takes the write-back line turn, and every chain
reserves a line only while both are free as long as any chain waits. No
phase of the testbench needed the turn, which agrees with the lone-write
phase passing on release 1.2's RTL (section 1).

The phase of lone writes in bursts (section 1) was then added to the
stress run (commit 696392e), and the groups that run the testbench were
run again on the same databases with ``signoff run CONFIG -j 6 --only
bench,coverage,mutants,gatesim --record``, release 1.3 and dcc48 side by
side, in about 46 and 50 minutes. Both passed, and the mutants check now
catches survivor 94::

    dcc_eco2  PASS  mutants      2 of 2 items passed, 2721 s
              all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
              control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    dcc48     PASS  mutants      2 of 2 items passed, 2979 s
              all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
              control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The four new figures of the phase (longest wait 179 cycles at both levels,
0% of the bound) were added to ``runs/signoff.csv``, and every other
figure that the runs wrote kept its recorded value. The other groups of
the whole run were not run again, because the change touches only the
testbench.

The own checks on the rebuilt database all passed, with the figures of
the lost build::

    PASS  insertion_delay: max 326.7 ps derated, 311.1 ps without derate (limit 350); unscheduled flops max 326.7 mean 304.1 ps over 19223
    PASS  skew: 47.2 ps derated, 44.9 ps without derate, over 19223 flops (limit 80)
    PASS  offsets: worst error 1.0 ps at *u_lookup.request_*/CLK (limit 15)
    PASS  slvt: 1.14% of 82694 cells (limit 25%), 0 SLVT flops (limit 0)
    PASS  hold_area: 5.02% of 14124.1 um2 standard-cell area (limit 10%)
    PASS  idle_power: idle over full load 12.0% at SS (2.898 of 24.140 mW), 9.0% at TT (2.598 of 28.840 mW) (limit 15%)
    PASS  utilization: 60.76% (target 52%, allowed 51.5 to 62%)
    PASS  scan_shift: 16 of 16 chains shift 200 bits through 408 to 1284 flops (limit: every chain)
    PASS  reset_x: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)
    PASS  reset_x_netlist: 0 of 200 cycles with an unknown control output (limit 0, 17 outputs)

The views were written again from the rebuilt database by the rules of
``make eco2-views``, with the layout's files taken as up to date while
the sign-off run read them. The read-back passed all seven checks
(82,701 instances, 38 schedule pins), the cut timing model failed as it
must, and the insertion table and the schedule's reference arrivals
(279.9 ps at SS, 177.6 ps at FF) equal those of the Integration Notes,
section "Release 1.3".

5. Hit groups of other mixes
============================

The groups of 50 requests to one line were first measured on copies of the
bench in which ``BURST_WRITES`` and ``BURST_READS`` of the ``write_burst``
run were set to each mix, timing groups 13 to 40 as that run does. Its host
offers one request every two cycles, and every mix but 6 write hits gave
100 cycles a group. Those copies measured the host and not the block. A
group that the block takes in 101 cycles leaves the host one cycle behind,
and the 64 slots take up that lag for about 70 groups before the host is
held back.

The groups were therefore measured again on copies of the bench in which
the mix, the number of groups and the host's pace of the ``write_burst``
run are set by plusargs and the run prints the cycles of every group, from
its first request taken to the next group's. The copies were made from
``build/eco2/src`` (release 1.3) and ``build/eco/src`` (release 1.2), built
as ``make eco2-bench`` builds the bench and run with ``+test=write_burst``
at seeds 1, 2 and 3. Two settings were run.

* Pace 0, 40 groups. The host presents each request as soon as the one
  before is taken, so every group takes the block's own cycles.
* Pace 2, 150 groups. The host offers one request every two cycles (32
  GB/s), as the testbench's run does, for long enough to fill the slots.

Every run passed its checks, and all three seeds and both releases gave the
same cycles. Without pacing, the first two groups are shorter and every
group from the third on takes the cycles below. With pacing, groups take
100 cycles (64 for 6 write hits and 26 read hits) up to the group in the
last column, and from then on the cycles of the first column.

========================= ====== ========================= ================
Group                     Pace 0 Hit throughput            First longer
                                                           group at pace 2
========================= ====== ========================= ================
5 writes, then 45 reads   101    31.68 GB/s                71
6 writes, then 44 reads   102    31.37 GB/s                36
7 writes, then 43 reads   101    31.68 GB/s                69
8 writes, then 42 reads   100    32.00 GB/s                none in 150
9 writes, then 41 reads   101    31.68 GB/s                69
16 writes, then 34 reads  100    32.00 GB/s                none in 150
6 writes, then 26 reads   66     31.03 GB/s                35 (65 cycles),
                                                           66 from 36
========================= ====== ========================= ================

The throughput follows from the cycles (32 GB/s x 100 / cycles, or x 64 /
66). The runs without pacing reported 31.68, 31.37, 31.68, 32.00, 31.68,
32.00 and 31.04 GB/s over their timed groups. These figures replace those
of the first copies in the Specification, section 4.4, and in the README.
The 101, 102, 101, 100 and 101 cycles that the Specification had given
before the first copies are the block's figures once the slots are full.
