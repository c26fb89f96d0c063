=====================================
DRAM-Cache Controller: Design Review
=====================================

.. sectnum::

Findings
========

Before design work the architecture was checked against the requirements by
working concrete cases through it, in ordinary operation, at its limits, in
error and reset, and against its budgets. Only faults that could be shown
with a failing case were kept. Cases DR-1 to DR-15 come from the first
check and R-1 to R-6 from checks of the revised architecture. Cases
M-1 to M-3 were found later by the protocol models, which check the
ordering rules (Specification, section 12), and B-1 and B-2 by the
testbench on the RTL. Cases F-1 to F-4 come from a check of the pass
limit, the write-back by decided requests and the age rule of the response
merge, made with only the requirements and the Specification. Cases E-1
to E-10 come from a check of the Specification of release 1.2 (ECO 1),
made the same way. The fixes are part of the Specification, and sections
named below are its sections.

Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Testbench runs are selected by
plusargs, and ``+test=stress`` runs at seeds 1 and 2. A model run named in
a row is a hazard run of ``make model``, which switches the fix off and
must fail, or the counterexample run (Specification, section 12.4).

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Two writes to one line, two cycles apart. The first write became
       visible only when its DRAM write won arbitration, so the second was
       decided on the old line and the first write's bytes were lost after
       both had completed. A miss of another tag behind it evicted the line
       without them.
     - high
     - Per-index chains decided in order on one line register, and no
       lookup of an index with a queued write-back or install (section 4,
       rule 2).
     - ``+test=same_line``, model run ``CHAINING``
   * - DR-2
     - A stream of writes to one line completed one write per DRAM round
       trip, about 1.8 GB/s at 30 cycles against 32 GB/s.
     - high
     - The chains of DR-1 decide such a stream at one request every two
       cycles from one DRAM read, with a write-back every 16 decisions
       (B-1, R-6).
     - ``+test=same_line``, a stream to one line that fails below 90% of
       one request every two cycles
   * - DR-3
     - A retried lookup was overtaken by a younger one to the same line,
       which was decided first. The older write then overwrote the younger.
     - high
     - Retried requests stay in their chain and keep its order, and the
       rest of a chain retries as a whole (rules 1 and 3).
     - ``+test=retry_order``, model run ``RETRY_KEEPS_CHAIN``
   * - DR-4
     - L3 waited on ``dram_cmd`` for a write command while a lookup read
       held the port and the DRAM controller refused it until ``dram_rd``
       drained. Nothing moved again.
     - high
     - L3 never waits on ``dram_cmd``. A chain reserves a write-back buffer
       line at its first write hit, or is retried from that write (rule 1).
     - ``+test=miss_storm`` with a DRAM model that takes no command while
       a return waits, model run ``WB_RESERVED_AT_HEAD``
   * - DR-5
     - Under a steady miss load a freed MSHR went to a fresh miss, so a
       retried chain could wait forever.
     - high
     - Freed MSHRs and victim entries go to the oldest waiting chain, which
       keeps its claim until its head is decided again, and new misses that
       need one retry while any chain waits (rule 4).
     - ``+test=miss_storm``, model run ``MSHR_TO_WAITING``
   * - DR-6
     - At one write hit every two cycles the staging RAMs were busy in every
       cycle, so a fill read for a write target never got one and every
       MSHR behind it stalled for the whole burst.
     - medium
     - L2 reads first, then a fill read that has waited 8 cycles, then
       ingress writes through a one-beat buffer and a two-entry input
       queue, so a fill read need not lower ``host_req_ready`` (section 5).
     - ``+test=workload`` (write hits back to back with write misses whose
       fills need the staging RAMs), ``+test=stress``
   * - DR-7
     - Merged misses held all 64 slots for about 1 us (16 lines with 4
       reads each), and parked write targets left too few slots to cover
       the DRAM round trip, so hits starved.
     - high
     - A read target frees its slot at merge, and at most 16 slots are held
       by write targets, which keeps full hit throughput up to a 96-cycle
       round trip (rule 7, section 11.4).
     - ``+test=workload``, ``+test=miss_storm``
   * - DR-8
     - After a reset of clk_core alone the DRAM and media controllers still
       returned data of commands from before it, onto new requests, and a
       write command could be split from its data. Ready flops were still 1
       in the first cycle of the reset.
     - high
     - Neighbour rule on ``rst_core_n``, write command presented with its
       first data beat, ready and valid outputs gated by the asynchronously
       asserted reset (sections 4 and 7.2).
     - ``+test=resets``, model run ``NEIGHBOUR_RESET``
   * - DR-9
     - A reset of clk_core alone dropped a victim whose line had already
       been replaced in DRAM, and write misses already completed from
       staging. Completed writes were lost.
     - high
     - An install waits until its own victim is accepted by ``media_wq``
       (rule 5), and a write completes only after ``dram_cmd`` and
       ``dram_wr`` have accepted its line (rule 8).
     - ``+test=resets``, model runs ``INSTALL_AFTER_VICTIM`` and
       ``COMPLETE_AT_DRAM_WR``
   * - DR-10
     - A poisoned line made dirty by a partial write was evicted as good
       data and later read back from the media without an error.
     - high
     - Poison on each victim, the ``media_wq_poison`` port, and a media
       controller rule to return it as ``media_rd_error``.
     - ``+test=errors``
   * - DR-11
     - An AHB transfer in the first cycle after ``hresetn`` rose was lost
       with an OKAY response, because a synchronizer held the slave in reset
       for two more cycles.
     - medium
     - The hclk flops use ``hresetn`` directly, since AHB-Lite releases it
       synchronously. Only the clk_core copy is synchronized (section 7.2).
     - ``+test=resets``, ``+test=ahb``
   * - DR-12
     - Macro rows along the north and south edges did not fit. With pin
       channels the north row needed 111 to 125 um and the south row 128 to
       142 um against 60 um, and the rows put the port registers 49 um from
       their pins.
     - medium
     - Two macro columns along the west edge with pins facing the logic,
       leaving the three busy edges to the port registers (section 9).
     - floorplan check of the CI flow
   * - DR-13
     - The stage budget of 870 ps left out clock to output and setup at SS,
       and the 10% SRAM derate was far below the kit's SS-to-TT ratio.
     - medium
     - Budgets derived from SS figures (about 795 ps), and the RTL
       pipelined for a 320 ps SRAM read, marked as an estimate (sections 5,
       8 and 11).
     - placed timing at SS in the CI flow
   * - DR-14
     - The idle power estimate counted always-clocked flops against all
       flops, while full load clocks only about 2,500. With 610 free-running
       flops and SLVT leakage at SS, idle came to 15 to 22% of full load.
     - high
     - About 150 flops clocked at idle, unit gates enabled from request
       valid, no SLVT on flops with its leakage counted, and the ratio
       judged at SS 100 C and at TT (sections 7 and 8).
     - idle power check of the full sign-off build, on the activity of
       ``+test=workload``
   * - DR-15
     - The 3% IR limit was not shared with the top level's M8 and M9 grid,
       and the kit's Liberty charges a 128x64 SRAM about 2.8 mW against the
       1.5 mW used for IR.
     - medium
     - None. The requirements set 3% as this block's own limit, measured
       from its M7 pins, and fix the SRAM power for IR at 4 and 1.5 mW. The
       IR run also reports the drop with the Liberty's SRAM power.
     - IR analysis of the full sign-off run
   * - R-1
     - DRAM after power-up holds random bits. A line that decodes as valid
       and dirty with some tag returns garbage as a hit, or is evicted to
       the media as a dirty victim.
     - high
     - A neighbour rule has every DRAM line written with zeros after
       power-up, never on ``rst_core_n`` alone. An all-zero beat is a valid
       codeword of an invalid line.
     - The testbench's DRAM model reads an unwritten line as zeros, and
       every run fails when a line that the host never wrote reaches
       ``media_wq``.
   * - R-2
     - Beat 0 of a line is uncorrectable, so its tag and state are unknown
       and the lookup decided on corrupted metadata, with a false hit or the
       eviction of a wrong line.
     - high
     - Beat 1 repeats the tag and state bits and is used when beat 0 is
       uncorrectable. With both beats uncorrectable a read is answered with
       poison, a write is completed with poison and dropped, and the line is
       neither evicted nor refilled (rule 9).
     - ``+test=errors``
   * - R-3
     - The wait on a queued write-back or install covered new requests only.
       A retried head read its index while a write-back was queued, decided
       on the old line and lost the merged bytes.
     - high
     - No lookup read, new or retried, is issued to an index while a
       write-back or install of it is queued and not accepted by
       ``dram_cmd`` (rule 2).
     - ``+test=retry_order``, model run ``RULE2_RETRIED`` and the
       counterexample run
   * - R-4
     - Write-backs and installs set poison by different rules. A partial
       write to a line with an uncorrectable beat or a media error was
       written to DRAM with fresh ECC and no poison, so the bad bytes read
       back as good.
     - high
     - One rule for both. Poison is the OR of the stored poison, any
       uncorrectable beat and, for an install, ``media_rd_error``, and is
       cleared only when host writes have replaced all 64 bytes (rule 6).
     - ``+test=errors``
   * - R-5
     - A reset of clk_core alone left the host interface undefined. A host
       between the beats of a write, or waiting for responses to requests
       that the reset cleared, could send beat 1 as a new request or wait
       forever.
     - high
     - ``rst_core_n`` also resets the host interface. Partial transfers are
       dropped on both sides, and the host issues again every request
       without a complete response (Integration Notes, section 1).
     - ``+test=resets``
   * - R-6
     - A host sends a read or write of line X every two cycles. Each request
       joins X's chain while L3 decides it, and L3 holds ``dram_rd`` while
       it decides chained requests, so one chain stays open for as long as
       the host sends. A read of line Y at another index, whose line is
       already queued on ``dram_rd`` behind X's, waits for the whole stream.
       A single write inside a long read stream to X is written back only
       after 16 write hits or at the end of the chain. Once written back,
       its completion still waits, because read hits take ``host_rsp``
       first and a hit every two cycles fills it. With the write-back at
       the 16th decision in place, one write among 2,000 reads reached
       DRAM 81 cycles after its acceptance and was completed 4,035 cycles
       after it, at the end of the stream. A read miss in such a stream is
       answered only at its end, for the same reason.
     - high
     - Once another line waits, a pass decides at most 16 requests and the
       next one is retried with the rest of the chain. The write-back of a
       line is queued at the 16th decision, reads included, counted from
       the first write that merged into it (rule 1, section 4.3). A
       completion or read-miss response that has waited 32 cycles takes
       ``host_rsp`` between two read responses, and one of them follows
       each read response until none waits (section 4.4).
     - ``+test=same_line`` with its other-index phase and the assertions
       of both bounds of section 4.3
   * - M-1
     - A read of a line issued its lookup read while the line's media read
       was out, after a write had merged into the MSHR. The install was
       accepted while the read's line was loaded at L3, and L3 decided the
       read on the old line as a miss, so it returned the media copy
       without the merged write.
     - high
     - The stale mark of an accepted install also covers a chain loaded at
       L3. It is checked before every decision, and a decision in the cycle
       of the install's acceptance counts as stale (rule 2).
     - ``+test=retry_order`` (install accepted while a younger chain of
       its index is decided), model run ``STALE_AT_L3``
   * - M-2
     - A write hit and a miss of another tag in one chain queued a
       write-back of the line and then the install of the new line, both at
       one index. The install left first and the write-back overwrote it,
       so a completed write was lost.
     - high
     - Writes of one index reach ``dram_cmd`` in the order in which they
       were reserved (rule 10).
     - ``+test=same_line`` (write-back order against an install), model
       runs ``WB_IN_ORDER`` in both models
   * - M-3
     - A write hit merged into a line, enough requests followed for its
       write-back by decided requests, and a miss of another tag came later
       in the same chain. The line register counted as clean after the
       write-back was queued, so the miss replaced the line without a
       victim, while the media did not hold the write.
     - high
     - A line made dirty by a write of the chain counts as dirty after
       its write-back is queued (rule 4). The text of rule 4 was fixed, and
       the RTL keeps the chain's dirty flag across such write-backs.
     - model run ``WB_BATCH_DIRTY``
   * - B-1
     - A stream of writes to one line at one request every two cycles. Each
       write hit held its slot until the single write-back at the end of
       its chain, so all 64 slots filled, the chain ran dry after about 80
       requests and the stream fell to about 24 GB/s.
     - medium
     - A chain queues a write-back after 16 decisions and goes on in the
       other write-back line when that line is free, with the last
       write-back at the end of the chain (rule 1). The count was of write
       hits until R-6 made it one of all decisions.
     - ``+test=same_line``
   * - B-2
     - A fill read that had waited 8 cycles took the staging RAMs, and an
       ingress write beat waited in the one-beat buffer. An L2 read of that
       slot then took stale data from the staging RAM, which the beat had
       not reached yet.
     - high
     - An L2 read of a slot whose beat waits in the one-beat buffer takes
       the beat from the buffer (section 5).
     - ``+test=workload`` with a seed other than 1, ``+test=stress``
   * - F-1
     - A read hit of line J returns while L3 decides a stream to one line
       X. The text had J wait from its beat 0 leaving L2, and also had
       ``dram_rd_ready`` at 0 while L3 decides chained requests. Read
       together, J was never accepted, never waited and never ended X's
       pass, and bound (a), timed from acceptance, held while J's real
       wait had no bound. The beat queue had no depth and no rule for
       ``dram_rd_ready``.
     - high
     - Text fixed to what the RTL does (sections 3 and 4.3, rule 1). A beat
       queue of 4 beats follows L2, ``dram_rd_ready`` is 0 only while four
       accepted beats wait for the line register, a line waits while its
       beat 0 is at the decision input and the register holds another
       line, and bound (a) runs from ``dram_rd_valid`` of beat 0 while at
       most one earlier line is still in its pass. The I2 order between
       lookup reads, write-backs and installs is now stated (section 3).
     - ``+test=same_line`` with its other-index phase and the assertions
       of both bounds of section 4.3
   * - F-2
     - The text had a chain go on in the other write-back line as soon as
       a write-back by decided requests was queued. A chain whose later
       decisions were all reads then held a reserved line that nothing
       would write back. Rule 2 blocked every lookup read of its index
       from then on, and a miss's install of the index waited behind it
       (rule 10).
     - high
     - Text fixed to what the RTL does (rule 1). Only a write hit reserves
       a line, so after such a write-back the chain holds none until its
       next write hit, and every reservation ends in a write-back.
     - ``+test=same_line`` with its other-index phase and the assertions
       of both bounds of section 4.3
   * - F-3
     - A stream to one line with reads of other indices now and then. Each
       read that waits ends the stream's pass after 16 decisions, and the
       rest is decided again R + 11 cycles after the retry. At R = 40, one
       read of another index in every 16 requests gives 18.7 GB/s, one in
       65 23.6 GB/s and one in 9 17.7 GB/s, against 32 GB/s (measured; the
       text first derived 13, 23 and 14 GB/s from passes of 16 decisions,
       but the waiting line arrives later in the pass). The Ports and
       Registers text promised the full rate for any stream to one line.
     - medium
     - Fixed in ECO 1 (release 1.2). When a line waits, the chain on the
       line register is parked at its next decision in a second line
       register with its chain state, and is resumed without a DRAM read
       after the waiting line's pass, with the stale mark of rule 2 kept on
       the parked line (section 4.3). The park register feeds only the load
       mux of the line register and the fetch slot mux, so the L3 decision
       loop gets no new source (section 8.3). While a chain is parked, the
       pass limit of 16 applies to the chain on the register, also when no
       line waits, and without a waiting line the chain then changes places
       with the parked one (E-4). The ECO bench with the RTL patch of ECO 1 measures
       32.00 GB/s at one in 9, 16 and 65 at R = 40.
     - ``+test=other_index`` of ``make eco-bench`` on release 1.2, with
       bounds (a) and (b) of section 4.3 asserted.
   * - F-4
     - 16 write hits to one line followed by 34 read hits at the full rate.
       The 16 completions of the write-back fall due among the read hits,
       and the age rule lets each of them through at the cost of one cycle
       of L3, so the requests take 116 cycles instead of 100 (13.8%).
       Over time the completions need fewer ``host_rsp`` cycles than the
       write decisions leave free, so the loss comes from the rule. The
       text quoted 12.5% as the worst case.
     - medium
     - Fixed in ECO 1 (release 1.2). The write-back batch is 4 decisions
       instead of 16 (rule 1), so the completions of a burst's first
       batches are taken in the free cycles of its later write decisions.
       The skid behind the ``host_rsp`` register holds 6 beats instead of
       2, and a completion that the age rule lets through goes ahead of the
       queued read beats at a response boundary instead of stopping L3
       (section 4.4). The ECO bench with the RTL patch of ECO 1 measures
       100 cycles a group (32.00 GB/s) at R = 40. Once the slots are full,
       groups of 50 requests that begin with 5, 6, 7 or 9 write hits take
       101 or 102 cycles (section 4.4).
     - ``+test=write_burst`` of ``make eco-bench`` on release 1.2. The hit
       workload of ``+test=workload`` keeps 32 GB/s.
   * - E-1
     - The protocol models hold the rules of release 1.1. The park
       register, the swap, the write-back batch of 4 and the skid of
       release 1.2 are checked by no model, so a fault in the stale mark,
       the coverage or the write-back order of a parked chain would be
       found only by simulation.
     - high
     - The pipeline model holds the park register, the resume, the stale
       mark of a parked chain and the swap at the pass limit, with the
       hazards PARK_STALE, PARK_JOINS, PARK_ENDS_PASS and PARK_SWAP_STALE,
       each of which fails with a counterexample. The batch of 4 and the
       skid change no order and stay out of the models (model
       description, section 8).
     - ``make model`` (pipeline, limit and wide runs). Each counterexample
       is a case of ``+test=park``: ``park_install``, ``park_resume``,
       ``park_starve`` and ``park_swap_install``
   * - E-2
     - A completion taken behind queued beats while L3 holds a read hit
       for room in the skid. Every completion that waits enters in the
       held cycle, so the level stays at 5 and the gap between two
       decisions reaches 10, 14 or 61 cycles. Bounds (a) 85 and (b) 754
       and the slot term 63(4 + 3H) assumed 4 cycles.
     - medium
     - RTL fixed in ECO 1. A completion that the age rule has not let
       through enters only an empty skid. A read hit is then held for at
       most one cycle, so decisions are at most 3 cycles apart, and the
       first beat of a read hit is accepted by d + 8. Bounds (a) 65 and
       15 and (b) 828 are derived again (sections 4.3 and 4.4).
     - ``+test=other_index``, ``+test=write_burst`` and ``+test=park`` of
       ``make eco-bench`` with bounds (a) and (b) asserted
   * - E-3
     - Four beats in the skid and a lone completion taken behind them,
       accepted 38 cycles after it is due against the 36 of the
       Specification. The figures of 36, 3 more for each before it and
       225 did not hold.
     - medium
     - Same fix as E-2. A completion taken behind now goes straight to
       the output register, and 36 holds. The figure of 3 more for each
       completion before it, and 225 in all, holds only while no write
       is decided meanwhile. With writes decided, a free input cycle can
       drain the skid instead of taking a completion, and the bound is
       429 cycles (section 4.4). Bound (b) uses 429.
     - The ECO bench runs of E-2 with the completion bound asserted
   * - E-4
     - Y1 and Y2 to index Y, then a stream to X. Y is parked, and X's
       pass reaches 16 decisions with the park register full and no line
       waiting. X's next request is retried and L3 is idle for about
       R + 9 cycles at every 16th decision, slower than release 1.1.
     - medium
     - RTL fixed in ECO 1. With the park register full and no line
       waiting, the 16th decision parks the chain and resumes the parked
       one in the same cycle (``pass_swap``), with no retry and no lost
       cycle. With a line waiting, the 17th request is retried as before
       (section 4.3).
     - ``+test=park`` of ``make eco-bench``, cases ``park_swap`` and
       ``park_swap_alternate``, which a copy without the swap fails
   * - E-5
     - A chain resumed from the park register can be parked again after
       one decision, so its k-th request waits for k passes of other
       chains. In a chain of 32 slots the last request is decided after
       31 x 17 + 1 = 528 decisions, about 1,056 cycles, against about 470
       allowed by the slot term.
     - medium
     - Slot term derived again. Each line ahead of the request's line and
       each request ahead of it in its chain costs at most 18 decisions
       (its own, a pass of at most 16 and one retry), and at most 63
       slots are ahead, which gives 1134(3 + 3H). The term 4(R + 15) still stands, because a swap ends
       a pass without a retry (section 4.5). Re-parking is not limited.
     - The forward-progress assertion of the stress runs, with the new
       slot term
   * - E-6
     - Ports and Registers, section 6.2, counted every write of the chain
       for poison coverage, while rule 6 restarts the count at a retry.
     - medium
     - Text fixed. The count restarts when the rest of the chain is
       retried and is kept while the chain is set aside.
     - Text only
   * - E-7
     - Section 10 gave no size for release 1.2, which adds about 1,750
       flops. Utilization, hold-buffer area and idle power rest on
       release 1.1.
     - medium
     - Synthesis of the patched copy counts 64,645 cells and 19,563 flops
       by unit, against 60,911 and 17,809 (section 10.4). Utilization,
       hold-buffer area and idle power are left to the layout of ECO 1.
     - The ECO's synthesis and its own sign-off checks
   * - E-8
     - The slot term was written 63(3 + 3H) in the text and 63(4 + 3H)
       in the formula.
     - low
     - Text fixed before this review. The term is now 1134(3 + 3H)
       (E-5).
     - Text only
   * - E-9
     - Ports and Registers, section 3.5, left out that ``dram_rd_ready``
       can fall while a chain taken up again is decided ahead of queued
       lines.
     - low
     - Text fixed.
     - Text only
   * - E-10
     - Rule 2 let an install accepted in the parking cycle mark the
       parked chain stale, which cannot happen, because a decision in
       that cycle is stale and a retry parks no chain. The table of Ports
       and Registers, section 4.1, gave no conditions for setting a chain
       aside.
     - low
     - Text fixed in rule 2 and in the table (not a retry, a request
       after it, no install in that cycle).
     - Text only

Derivative dcc48
================

The architecture of the derivative dcc48 (48 MSHRs, the target list in one
fakeram_256x64, its own outline) was checked by one reader who had only
the requirements and the architecture, across ordinary operation, limits
and errors, and the budgets. Cases D-1 to D-7 come from that check. The
fixes are part of the Specification, section 14, and the testbench runs
named below are those of the dcc48 testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D-1
     - The testbench keeps its own MSHR count of 24 and cannot read the
       parameter, and a netlist has none. The 25th miss in flight gets
       MSHR 24, which the media model takes for no MSHR and stops the run.
       The case that fills every MSHR holds only 24 of 48, so its rule 4
       check fails on a correct design.
     - high
     - A testbench patch sets ``MSHR_COUNT`` to 48 in the copy of dcc48,
       beside the RTL patch that sets the default of MSHR_ENTRIES
       (section 14.2).
     - Every run of the dcc48 testbench on the RTL and on both netlists
       (``MSHR_COUNT`` 48), and the deep phase of ``miss_storm`` (48
       misses in flight, each MSHR with merged targets, target rows up to
       191, and a waiting chain)
   * - D-2
     - A figure of 48 x 64 B per 1 us (3.07 GB/s) and a goal of 3.0 GB/s
       cannot be met. Under a steady miss load each MSHR is also held for
       its own turnaround, from its allocation to the allocation of the
       waiting chain that rule 4 hands it to.
     - high
     - The read-miss bandwidth is N x 64 B / (1,000 + T). T counted from
       the RTL is 49 cycles at the testbench's DRAM latency of 20 cycles,
       which gives 2.93 GB/s. The goal is 2.9 GB/s, which allows T up to
       59. The table of section 11.5 is corrected the same way
       (section 14.7).
     - The stream phase of ``miss_storm``, ``FIGURE miss_gbps``, goal
       ``bench_miss_gbps`` at least 2.9
   * - D-3
     - Write misses do not gain. At most 16 write targets hold slots
       (rule 7), so a stream of write misses to distinct lines keeps at
       most 16 MSHRs busy, about 1.0 GB/s. A limit of 48 would leave 16
       slots for lookups, which cover a DRAM round trip of 32 cycles
       instead of 96 and lose the hit figure.
     - medium
     - The figure of dcc48 is for read misses. Write misses stay at about
       1.0 GB/s, and the limit of 16 is kept (section 14.8).
     - The same phase's ``FIGURE write_miss_gbps``
   * - D-4
     - The victim buffer of 32 lines can now fill. With ``media_wq`` held,
       32 dirty misses take every victim entry, the 33rd waits, and rule 4
       then retries every later miss, a clean one with 16 MSHRs free too.
       No released run reaches a full victim buffer.
     - medium
     - No RTL change. The outcome of the RTL is stated: waiting chains
       are granted in retry order, each grant needs a free MSHR and a free
       victim entry, and a clean miss behind n waiting dirty chains is
       granted 2 cycles after ``media_wq`` accepts the (n + 1)-th victim
       (section 14.9, revised in DS-1 to DS-3).
     - The victim_full phase of ``miss_storm``: ``media_wq`` held, more
       than 32 dirty misses, then clean misses, wait bound and data
       checked
   * - D-5
     - The read-miss stream would be a thirteenth testbench run, above the
       limit of twelve that ECO 1 already reached.
     - medium
     - The new cases are phases of ``miss_storm`` (section 14.12).
     - The dcc48 testbench's list holds twelve runs, and the new phases
       are parts of ``miss_storm``
   * - D-6
     - The size used the step of 994 flops from 32 to 48 entries, but
       release 1.2 runs 24, and the step from 24 is 1,490 flops, so dcc48
       has about 21,000 flops.
     - low
     - Corrected. The trial synthesis at 48 entries counts 69,152 cells
       and 20,879 flops (section 14.4).
     - First synthesis of dcc48 (runs, Derivative dcc48)
   * - D-7
     - Balanced chains cannot include chain 15, which holds the hclk
       flops. The tree of release 1.2 has 9.6 ps left below the
       insertion cap, and dcc48's tree carries about 3,100 more flops
       than release 1.1's on a larger die, with no budget.
     - low
     - The clk_core chains differ by at most one flop, and chain 15 holds
       the 408 hclk flops as the shorter chain (section 14.11). The tree
       has an insertion budget by stage, derived before it is built
       (section 14.10, revised in DS-6).
     - Scan-chain figures in the floorplan check, and the insertion own
       check on the dcc48 database

Specification of dcc48
----------------------

The Specification of dcc48 (section 14) was checked by one reader who had
only the requirements and the Specification. Cases DS-1 to DS-8 come from
that check. The fixes are part of the Specification and of Ports and
Registers, section 4.1, and the testbench runs named below are those of
the dcc48 testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DS-1
     - Section 14.9 granted one queue in retry order, each grant needing a
       free MSHR and a free victim entry beyond the grants held, while rule
       4 read as one queue for each resource. Nothing said whether a write
       hit retried for a write-back line (rule 1) or a write miss retried
       for a write-target slot (rule 7) joined that queue, so either could
       be read as holding back every later miss.
     - medium
     - Rule 4 and the matching row of Ports and Registers state, in one
       wording, what the tracker and the lookup unit do. A miss without an
       MSHR match and without a grant joins the resource queue when a chain
       waits or too few entries are free. Retries for a write-back line or
       a write-target slot wait apart and hold back no miss. The oldest
       chain is granted when the free MSHRs and the free victim entries
       both outnumber the grants held, and a grant holds one of each until
       the granted request is next decided. The property no overtaking
       (section 12.2) is reworded to match. The RTL of releases 1.1 and
       1.2 does the same, so the new rule 4 corrects release text and
       changes no RTL.
     - The deep and victim_full phases of ``miss_storm``, and the property
       no overtaking with its hazard run (freed entry to another index)
   * - DS-2
     - Dirty chains D1 to D3, then a clean chain K, wait ahead of a clean
       miss C, and ``media_wq`` accepts one victim at a time. The fourth
       freed entry goes to K, whose grant holds it until K is decided, so
       C is not granted in cycle v(4) + 2 as the exact formula gave.
     - medium
     - The cycle v(n + 1) + 2 is given only when each of the n chains
       ahead of C takes a victim entry. Otherwise the general rule of rule
       4 applies, with v(n + 1) + 2 as the earliest cycle, and clean chains
       ahead are granted one after another while no victim is freed
       (section 14.9).
     - The victim_full phase of ``miss_storm``. With ``media_wq`` held, 34
       dirty misses give exactly 32 media reads and 8 clean misses none in
       400 cycles. Three victims are then let through one at a time, and
       each must be followed by the media read of the oldest waiting chain
       (the first clean miss after two dirty ones, n = 2) within R + 15
       cycles and by no other read within 200 cycles.
   * - DS-3
     - When the victim's own MSHR has been served, its install is taken at
       I2 ahead of C's lookup read, which is then accepted in cycle
       v(n + 1) + 6. A write-back or a low ``dram_cmd_ready`` delays it
       further, so the exact cycles v(n + 1) + 5 and v(n + 1) + R + 10 did
       not hold.
     - medium
     - Both are stated as earliest cycles, with ``dram_cmd_ready`` at 1
       and no write or other lookup read waiting at I2. The bound that the
       testbench asserts is stated as an upper bound with its count:
       ``media_req`` accepts the granted chain's read at most R + 15 cycles
       after beat 1 of the victim, the install taken first included
       (section 14.9).
     - The victim_full phase of ``miss_storm``, bound of 35 cycles at
       R = 20. The run measured 35 cycles (``FIGURE victim_wait_cycles``).
   * - DS-4
     - The models were not run again for 48 MSHRs, on the ground that no
       rule depends on the number of MSHRs. A full victim buffer with
       MSHRs free is newly reachable at 48 entries (section 14.9), and the
       models, with one MSHR and one victim entry, cannot reach it, so the
       chains that wait with MSHRs free and the joint grant are checked by
       no model.
     - medium
     - Accepted. Section 14.13 states what is newly reachable in place of
       that sentence. The pipeline model now holds rule 4 as one resource
       queue with a joint grant and has a run with two MSHRs and one
       victim entry, in which a chain of another index can wait too.
       Other indices send no command in that run, to fit the time limit.
       The one-MSHR model could already reach the victim entry taken with
       an MSHR free, since other indices hold the victim entry apart from
       their MSHRs, so what no model checked was the single queue, the
       joint grant and a clean miss held behind a waiting chain.
     - ``make -C model pipeline-mshr2`` (1,502,574 states, pass with
       liveness) and its hazard run ``QUEUE_HOLDS_CLEAN``, with the
       victim_full phase of ``miss_storm``
   * - DS-5
     - The second column needs a core 173.2 um high, which a core at 52%
       and 1.3:1 reaches only with at least about 11,430 um2 of cells. The
       fit rested on an underived estimate of about 12,200 um2, so a cell
       area 6% lower would have left the column taller than the core.
     - medium
     - The first synthesis of dcc48 gives 12,654.3 um2 of cells with scan
       flops and 8,843.9 um2 of macros. At 52% and 1.3:1 the core is
       232.2 x 178.2 um and the die 234.36 x 180.36 um (42,269 um2), which
       is now frozen (section 14.5). The second column fits with 5.0 um to
       spare, and the floorplan step stops with an error when a column
       does not fit (section 14.6).
     - First synthesis of dcc48 (runs, Derivative dcc48), the floorplan
       step's fit check, and the die area as a locked goal of the dcc48
       sign-off
   * - DS-6
     - The clock tree budget gave the added flops about 4 ps in the trunk
       row, although ECO 1 measured 10.5 ps for 1,754 flops, which scales
       to about 18.6 ps for the 3,100 added in dcc48. Its routing row of
       8 ps belonged to no stage and could not be measured on the dcc48
       database.
     - medium
     - The budget takes the load term from ECO 1 (18.6 ps, linear) and
       gives the reason why a tree built again from the placement recovers
       part of it. The routing row is replaced by the 5.2 ps of release
       1.1's strap change, defined as the difference of two totals. The
       budget sums to 358.8 ps and needs at least 8.8 ps of the load term
       recovered. A trial layout measured 337.2 ps derated (321.2 ps
       without), a mean of 311.9 ps and 49.4 ps of skew over 20,431
       unscheduled flops, and offsets within 10.0 ps (section 14.10).
     - The insertion, skew and offset own checks on the dcc48 database.
       The figures of the sign-off database are in the runs.
   * - DS-7
     - The spare-cell clusters had no reason, count or grid, so their area
       could not be checked, and it was unclear whether the utilization
       figure and the shares of hold buffers and SLVT cells counted them.
       They could be read as logic added to reach a size.
     - medium
     - Section 14.6 gives the reason (metal-only fixes after tape-out), 20
       clusters on a 4 x 5 grid at equal pitch over the logic area, ten
       RVT cells and one TIELOx1 in each, and the names
       ``spare_ROW_COLUMN_*``. They add no function and are left out of
       every size figure, of utilization and of the hold-buffer and SLVT
       shares.
     - The floorplan check and the hold-buffer and SLVT own checks, which
       leave the ``spare_*`` instances out, and the structure check's
       exceptions for their tied inputs and open outputs
   * - DS-8
     - Section 14.3 gave the 256x64 as twice the height of the 128x64,
       which is 21.60 um high, against its 42.00 um. It did not say that
       the kit name fakeram_256x64 lacks the 7 of the other macros, so a
       query for ``fakeram7*`` misses the target list.
     - low
     - Text fixed. The macro measures 16.72 x 42.00 um, as wide as the
       128x64 and a little less than twice as high. The floorplan and the
       power grid find it by the pattern ``fakeram*``.
     - The floorplan step, which stops when a macro query does not match
       exactly one instance, and the macro straps of the power grid

Release 1.3 (ECO 2)
===================

The change of release 1.3, the read turn of I2, the write-back line turns
of rule 1 and the snapshot after a core reset (Specification, sections 3,
4.2, 4.5 and 7.2), was checked by one reader who had no part in it, with
the RTL before and after the change and the changed documents, by reading
only. Cases G-1 to G-10 come from that check. Cases G-1 and G-3 were found
in a first form of the RTL patch, which is not released.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G-1
     - The request synchronizer reset to 0, so in the first cycle after a
       short core reset the core saw the request low, took the stale
       request for a new one three cycles later and reloaded the held
       words while hclk loaded them, as before the change.
     - high
     - The synchronizer resets to 1, so only a real low counts.
     - ``+test=ahb``, the snapshot sweep, which fails on the first form
   * - G-2
     - Both qualified-crossing reasons of the sign-off configuration were
       false of the first form, for the case of G-1.
     - high
     - Reasons written again for the RTL of G-1's fix.
     - The crossings check of the sign-off run
   * - G-3
     - The turn pointer stepped past a waiting slot that was decided in
       that cycle and still waited, so that request could wait a whole
       round of the pointer more than the text allowed.
     - medium
     - The pointer holds on such a slot (rule 1).
     - ``+test=stress``, the lone writes among two write streams and the
       lone writes beside one stream with ``dram_cmd`` in bursts
   * - G-4
     - The first write-back term of W was added to every request, which
       made W about 15 million cycles, so the starvation that the change
       repairs (57,884 cycles) passed it.
     - medium
     - The term counts only the writes of the request's index (K), so a
       read behind no write keeps the bound without it (section 4.5).
     - ``+test=stress``, the read among writes, which fails the bound on
       release 1.2's RTL
   * - G-5
     - Some terms of W were too small: an install can have five commands
       ahead of it, a queued line can need five presentations, a retried
       rest can wait for its own write-back (rule 2), and a turn whose
       request is decided before its line is free costs two rounds.
     - low
     - Terms counted again (6R, E, D + E per lookup read, 2U per turn).
     - The stress runs' bound check
   * - G-6
     - Ports and Registers said that a lookup read follows at most one
       write, but a read taken while a write is on the port lets one more
       go first.
     - low
     - Text fixed (section 3.5).
     - Reading only
   * - G-7
     - Ports and Registers, section 8.3, described the first form, and
       said ERROR where a reset during the acknowledge's crossing can end
       the write with OKAY.
     - low
     - Text fixed. Either outcome keeps the values copied before the
       reset.
     - ``+test=ahb``, the snapshot sweep
   * - G-8
     - The differences from release 1.2 were stated several times over.
     - low
     - Each is stated once, in the Specification.
     - Reading only
   * - G-9
     - The Specification said that the testbench asserts the new bound,
       which the bench of the first form did not.
     - medium
     - The bench patch of ECO 2 asserts it, with the phases of the stress
       and ahb runs.
     - ``+test=stress``, ``+test=ahb``
   * - G-10
     - Every waiting request is released whenever one line is free,
       although only the request of the turn may then take it, so up to
       63 lookup reads can be retried again.
     - low
     - Not changed. It costs DRAM reads while lines are short and no
       order or bound, and RETRIES counts them.
     - The stress runs' figures
