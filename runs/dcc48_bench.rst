..
   ----------------------------------------------------------------------
   dcc48_bench.rst
   Testbench of the 48-MSHR derivative and its mutants
   ----------------------------------------------------------------------

===============================
dcc48 testbench and mutants
===============================

1. Bench of dcc48
=================

The derivative ``dcc48`` builds the block with ``MSHR_ENTRIES`` 48, so the
target list moves to one ``fakeram_256x64``. Its source is the frozen RTL
and testbench with the patches of ECO 1 and the pair ``dcc48/rtl.patch``
and ``dcc48/bench.patch``, applied by ``make dcc48-src`` into
``build/dcc48/src``. The bench patch sets ``MSHR_COUNT`` to 48 in
``dcc_tb_pkg.sv``, scales the MSHR numbers of the request-pointer case to
the upper eight MSHRs, doubles the watchdog of the ``miss_storm`` run to
60000 cycles and adds three phases at the end of that run. No run is
added, so the plusargs stay the twelve of ``dcc48/design.json``.

A monitor on the ports feeds the three phases. It records every media
request taken, the number of media reads open at once, the first write of
each index taken by ``dram_cmd`` (the install) and the cycle of every
victim taken on ``media_wq``.

2. New phases of miss_storm
===========================

The phases run in the order of the table below, each with every neighbour
ready and DRAM reads of 20 cycles.

================ ============================================================ ================================================================
phase            traffic                                                      checks
================ ============================================================ ================================================================
``miss_stream``  288 read misses to invalid lines, then 96 write misses,      Media reads open at once reach exactly 48 for reads and 16 for
                 against media reads of exactly 1000 cycles. The rates are    writes (``WRITE_TARGET_LIMIT``). Each stream answers enough
                 taken over generations 1 to 4, a generation being one media  lines and issues enough media reads for the window, and every
                 read of every MSHR that the stream can hold.                 read line has an install. The written lines are read back.
``miss_deep``    One miss for each of the 48 MSHRs, held at the media, then   Every MSHR number 0 to 47 has a media read. Exactly 48 media
                 three more targets each (writes first on MSHRs 32 to 47,     reads and 196 waiting requests after 400 cycles. MSHR 47,
                 which puts write targets in rows 128 to 191 of the target    freed first, goes to the waiting chain. Every line is read
                 list), a chain of a new line and a fifth target of MSHR 47.  back.
``victim_full``  34 dirty misses with ``media_wq`` held, then 8 clean misses. Exactly 32 dirty misses reach the media (32 victim entries),
                 ``media_wq`` then takes one victim at a time, three times.   no clean miss passes them, each freed entry goes to the oldest
                                                                              waiting chain within 15 cycles plus the DRAM latency of the
                                                                              victim, one media read and one victim per round, 34 victims
                                                                              in all. Every line is read back.
``victim_upper`` Part of ``victim_full``. Dirty misses on MSHRs 0, 1 and 32   The three dirty misses are the media reads of MSHRs 0, 1 and
                 with victim entries 0, 1 and 2, clean misses on MSHRs 2 to   32. Each install waits for its own victim and for no other,
                 31, media reads and ``media_wq`` held, then released one by  ``media_wq`` takes the victims in order, one at a time. Every
                 one (section 6).                                             line is read back.
================ ============================================================ ================================================================

The bound of ``victim_full`` is ``VICTIM_WAIT_CYCLES`` (5 + 1 + 5 + 4)
plus ``u_dram.latency_max``, 35 cycles. The measured wait is also 35
cycles, so the bound has no margin. This is intended, because the
specification gives the grant cycle exactly.

3. Figures
==========

The figures below are those of ``+test=miss_storm`` at a 1.0 ns period.
They are the same with and without the ``victim_upper`` part, which comes
after every measured phase and adds only to the whole run's cycles.

================================ ========= ====================================
figure                           value     note
================================ ========= ====================================
``miss_gbps``                    2.93      read misses, generations 1 to 4
``miss_fill_cycles``             14.0      media beat 1 to install
``miss_reuse_cycles``            35.0      install to next media request
``miss_turnaround_cycles``       49.0
``write_miss_gbps``              0.97      write misses, 16 at a time
``write_miss_fill_cycles``       37.6
``write_miss_reuse_cycles``      13.2
``write_miss_turnaround_cycles`` 50.8
``victim_wait_cycles``           35        bound 35
``longest_wait_cycles``          3763
``cycles``                       45169     whole run
================================ ========= ====================================

The run ends with:

.. code-block:: text

   requests 2181, reads answered 1915, writes completed 266, poisoned 0
   DRAM lines read 3161 written 1711, media lines read 1697 written 190, longest wait 6419 cycles
   FIGURE cycles 45169
   BENCH PASS

The twelve runs were timed again with the testbench built from
``build/dcc48/src`` by the simulator with 4 threads, run one after the
other with ``+period_ns=1.0``. Every run ends with ``BENCH PASS``. They
took 4.70 s and 4.69 s in two passes, of which 0.64 s and 0.58 s are
``miss_storm``, far below the 40 s of ``design.json``.

4. Checks seen to fail
======================

Each new check was run on a bad input, a copy of the RTL or testbench
with one edit, with the three phases also placed at the start of
``miss_storm``. The table lists the edit and the first failing line of its
log. Edits of the testbench alone show only that a check is live. Cases
marked "RTL" show it catching a design fault.

================================ ====================================================== ============================================================
check                            bad input                                              failing line
================================ ====================================================== ============================================================
media reads open, reads          RTL with ``MSHR_ENTRIES`` 24                           ``read-miss stream held at most 24 media reads, expected
                                                                                        48`` (``miss_gbps`` 1.46)
media reads open, writes         RTL with ``WRITE_TARGET_LIMIT`` 20                     ``write-miss stream held at most 20 media reads, expected
                                                                                        16``
answered lines in the window     window of 6 generations instead of 4                   ``stream answered 288 lines, too few for 7 generations of
                                                                                        48``
MSHR numbers with media reads    numbers 1 to 48 instead of 0 to 47                     ``no media read outstanding for MSHR 48 with every MSHR
                                                                                        active``
media reads with every MSHR      47 expected                                            ``48 media reads with every MSHR active, expected 48``
waiting requests                 195 expected                                           ``196 requests waiting with every MSHR active, expected
                                                                                        196``
freed MSHR to the waiting chain  MSHR 46 released instead of 47                         ``MSHR 47 freed first went to line 0d6:0044000 as MSHR 46,
                                                                                        not to the waiting chain of line 0d6:0044000``
target rows 128 and above        RTL with rows 128 to 255 aliased onto 0 to 127         ``read id 27a1 line 0d5:004008a accepted at cycle 103:
                                                                                        byte 0 is 74, expected dc``
dirty misses read, 32 entries    31 entries expected                                    ``32 dirty misses read from the media with 31 victim
                                                                                        entries``
no clean miss passes             RTL grant that ignores waiting chains without a        ``8 clean misses read from the media while a dirty miss
                                 victim                                                 waits for a victim entry``
oldest waiting chain first       expected order reversed                                ``victim entry freed at 16607 went to line 0e2:0048040,
                                                                                        not to the oldest waiting chain of line 0e2:0048042``
grant within the bound           bound without the install cycle (34)                   ``media read of line 0e3:0049000 35 cycles after media_wq
                                                                                        took a victim, above 34``
one media read per victim        two victims let through in round 0                     ``2 media reads after one victim taken, expected 1``
one victim per round             two victims let through in round 2                     ``2 victims taken while one was allowed``
34 victims in all                35 expected                                            ``34 victims written for 34 dirty misses``
================================ ====================================================== ============================================================

Note the following about these cases:

* In the reads, waiting-requests and victims-total cases the message
  still gives the correct expected value, because only the comparison was
  edited.
* The aliased target rows are caught by the scoreboard's data check, not
  by a check of ``miss_deep``. With the three phases first, the run fails
  in ``miss_stream`` at cycle 1101 (``read id 3182 line 0d4:0030020``).
  With ``miss_deep`` first, it fails at cycle 706 as listed.
* With the 24-entry RTL, all twelve runs were also made without moving the
  phases. ``ahb``, ``retry_order`` and ``miss_storm`` then fail on older
  checks (``280 of 304 media reads issued`` in ``miss_storm``), and the
  other nine pass.
* The testbench with ``MSHR_COUNT`` 24 against the 48-entry RTL fails at
  cycle 161 on an older check (``media_req id 24 is not an MSHR number``).
* The stream checks for too few media reads and for a read line without
  an install have no case and were not seen to fail.
* A victim buffer of 31 entries in the RTL was tried again for this record
  (``ENTRIES`` 31 in ``dcc_victim.sv``). The RTL's own assertion at
  ``dcc_victim.sv:332`` stops the run at 47.5 ns, before any phase, so the
  victim-entry check was not seen to fail on a design fault.

5. Coverage and mutants
=======================

The sign-off command was run with ``--only bench,coverage,mutants -j 4``
and its own output folder on the current ``dcc48/bench.patch``, in a
clone of the repository at the commit that adds the ``victim_upper`` part
(9 min 33 s). Its summary:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 265 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   PASS  bench        17 of 17 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 572 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The table below compares it with the patch before the part was added.

============================ ============== ============== ================
measure                      without part   with part      needed at release
============================ ============== ============== ================
lines                        99.5%          99.5%
branches                     98.8%          98.8%
mutants, all                 25 of 30       26 of 30       26
mutants, control             19 of 20       19 of 20       14
survivors                    8, 19, 24,     8, 19, 24,
                             29, 108        108
============================ ============== ============== ================

With the extra benches, 27 of the 30 mutants drawn over all modules are
caught, and mutant 18 was proved equivalent. The main testbench alone
reaches the release bar of 26 exactly, with no margin. The survivors and
their RTL lines are listed in the next table.

====== ======= ============================================== =========================================================
number draw    RTL line                                       change
====== ======= ============================================== =========================================================
8      all     ``dcc_regs.sv:182``                            ``increment[counter] != '0`` stuck at 1 in the enable of
                                                              ``u_regs.counter_q``
19     all     ``dcc_sram_256x64.sv:15``                      clock of ``u_mshr.target_list.u_target_ram.u_macro``
                                                              inverted
24     all     ``dcc_mshr.sv:297``                            ``reset_n`` stuck at 1 for ``u_mshr.reader_read_last``
108    control ``dcc_dram_cmd.sv:109``                        ``install_valid && !install_started`` stuck at 1 in
                                                              ``u_dram_cmd.install_eligible``
====== ======= ============================================== =========================================================

Survivors 8, 24 and 108 are the known survivors of release 1.2 (a counter
add of zero, an unread reset value of ``reader_read_last``, and an install
condition that ``install_clear`` already implies). Their reasons are in
``mutants.rst``, section 3, and no new work was done on them. Survivor 19
is new in the derivative (section 6.2).

6. Victim links of the upper MSHRs
==================================

Mutant 29 survived the first bench patch. It inverts bit 5 of the write
address of ``u_mshr.entry_own_victim_entry``. The ``victim_upper`` part,
at the end of the ``victim_full`` phase, was added for it. No run is
added.

6.1 Survivor 29
---------------

The netlist of the mutant shows the change. Of the 48 write ports of
``entry_own_victim_entry``, one per MSHR, the port of MSHR 32 has bit 5 of
its address inverted:

.. code-block:: text

   if (_06577_)
     \u_mshr.entry_own_victim_entry [{ _02118_, 5'h00 }] <= _07999_;
   assign _02118_ = 1'h1 ^ _02252_[29];

MSHR 32 then writes its victim link into the row of MSHR 0 and reads a
row that is never written. An install waits in the fill unit until the
victim entry named by the link has been taken by ``media_wq``, so MSHR 0
waits for the wrong victim entry and MSHR 32 for whatever its row holds.
The existing phases miss it, because the victim buffer drains long before
the fills or because the wrong entry is pending as long as the right one.

The new part holds media reads and ``media_wq`` and makes the links of
MSHR 0 and MSHR 32 differ:

#. Dirty misses take MSHR 0 and MSHR 1 with victim entries 0 and 1, clean
   misses fill MSHRs 2 to 31, and a third dirty miss takes MSHR 32 with
   victim entry 2. The media request ids confirm MSHRs 0, 1 and 32.
#. The media read of MSHR 0 is released. No install of its index may
   appear in 200 cycles. Then ``media_wq`` takes one victim, entry 0, and
   the install of MSHR 0 must appear within 200 cycles.
#. The media read of MSHR 32 is released, ``media_wq`` takes the victim of
   entry 1, and no install of the index of MSHR 32 may appear while entry 2
   is still held.
#. Everything is released and every line is read back.

In the unmutated RTL the install of MSHR 0 comes 5 cycles after its
victim. The mutant was applied by hand to a copy of the RTL, as a write of
row 0 in place of row 32 (``entry_own_victim_entry[e == 32 ? 0 : e]``).
The testbench without the part passes it, and with the part it fails at
step 2:

.. code-block:: text

   BENCH FAIL cycle 44583: no install of line 0e5:004a000 on MSHR 0 in 200 cycles after media_wq took its victim at 44383

Step 3 covers the opposite case, an MSHR 32 install that goes before its
own victim. The DRAM model also fails such an install (``DRAM write of
tag ... replaces dirty line ... before the media holds it``), which a
mutant that moves every link (``e ^ 32``) was seen to trip with the
current testbench.

6.2 Survivor 19
---------------

No port-level case was found for the inverted clock of the target RAM,
and the testbench does not catch it (hand mutant ``.clk (~clk)``, run
passes). The macro then samples on the falling edge of the gated MSHR
clock, half a cycle after the rising edge that clocks its inputs. The
result is the same in every cycle, for three reasons:

* The address, enable and data come from registers of the same gated
  clock and are stable for the whole cycle.
* The MSHR clock gate is open in the cycle before every access. A write
  follows an allocation or merge, and a read is issued only while the
  served entry is valid.
* Reads are never issued in consecutive cycles (``read_issue`` needs
  ``!reader_read``), and a write holds ``rd_out``, so the word taken in the
  cycle after a read is the same whether it settled at the falling or the
  rising edge.

The mutant only moves the macro's paths to half a cycle, which timing
analysis sees and a zero-delay simulation does not. It should be
reviewed as equivalent at the ports.

6.3 Checks of the part seen to fail
-----------------------------------

Each check of the part was run once on a bad input with
``+test=miss_storm``. The table lists the edit and the failing line.

=========================================== =================================================== ===========================================================
check                                       bad input                                           failing line
=========================================== =================================================== ===========================================================
media reads of MSHRs 0, 1 and 32            testbench expects MSHR 33                           ``dirty miss of line 0e5:004a004 is not the media read of
                                                                                                MSHR 33``
one victim per take                         testbench lets two victims through                  ``2 victims taken while one was allowed``
victims in order                            testbench expects MSHR 1's victim first             ``media_wq took the victim line 0e4:004a000 first, not line
                                                                                                0e4:004a002 of MSHR 0``
no install of MSHR 0 before its victim      RTL in which an install never waits for its         ``install of line 0e5:004a000 on MSHR 0 at 263 while
                                            victim, part moved to the start of ``miss_storm``   media_wq holds its victim``
install of MSHR 0 within 200 cycles         RTL of mutant 29                                    ``no install of line 0e5:004a000 on MSHR 0 in 200 cycles
                                                                                                after media_wq took its victim at 44383``
no install of MSHR 32 while entry 2 is held RTL in which MSHR 32 reads its link from row 1      ``install of line 0e5:004a004 on MSHR 32 at 44220 while
                                            (``dcc_mshr.sv:379``)                               media_wq holds its victim``
=========================================== =================================================== ===========================================================

The last case is a design fault that the bench without the part passes.
With the part left in place, the RTL whose installs never wait stops
earlier on the DRAM model's own check (``DRAM write of tag 0e2 replaces
dirty line 0e1:0048000 before the media holds it`` at cycle 41011), so
that case was run with the part moved first.

7. Not done
===========

* The bench was run with one seed and one period (1.0 ns), as the
  sign-off command runs it. The part depends on the allocation of the
  lowest free MSHR and victim entry and on the victim buffer draining in
  order, which the specification does not state at the ports. The part
  checks both before it relies on them.
* The hand mutant that writes the link of MSHR 0 into row 32, the reverse
  of mutant 29, was not run with the part. Without it, it passed, because
  row 0 is then never written and holds 0 from the start of the
  simulation, which is the victim entry of MSHR 0. It is not among the
  drawn mutants.
* The analysis of survivor 19 was done by reading the RTL and was not
  proved.
* The checks of media read ids, victim count and victim order were seen to
  fail only on testbench edits, which shows that they are live, not that
  they catch a design fault.
