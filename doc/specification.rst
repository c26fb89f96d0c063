=========================================
DRAM-Cache Controller: Specification
=========================================

.. sectnum::

Overview
========

The DRAM-cache controller (level ``dcc``, top module ``dcc``) connects the
CXL.mem transaction layer of the memory expander to its DDR5 controller. The
DRAM caches the NVM media. It is direct-mapped and write-back, and the block
reaches the media through the media controller.

A 64-byte line is kept in DRAM as two 288-bit beats. A beat holds 256 data
bits, 22 metadata bits and a 10-bit extended Hamming (288,278) code that
covers both. The metadata (tag, valid, dirty and poison) is written into
both beats, so the hit decision normally needs beat 0 only and falls back to
beat 1 when beat 0 cannot be corrected. No tag store exists. Every lookup
reads the line from DRAM, and a write becomes a read, a merge and a write of
the whole line.

The DRAM holds 2^28 lines (16 GiB). A host byte address ``addr[45:0]`` gives
the DRAM index ``addr[33:6]`` and the 12-bit tag ``addr[45:34]``. Bits 5:0
are ignored, because each request moves a whole line. The widths are RTL
parameters, and the design is sized for the values above.

The design is one flat level without hardened partitions. Timing, the skew
schedule and sign-off all run on one database. The ports, the channel rules,
the line format, the reset behaviour at each port and the registers are
given in DRAM-Cache Controller: Ports and Registers.

Units
=====

The design is split into the units below. Each unit is one module in its own
file and has its own clock gate.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - ingress
     - ``dcc_ingress``
     - host request register, slot allocation, index check, staging RAM
       writes
   * - lookup tracker
     - ``dcc_tracker``
     - one entry for each of the 64 staging slots (index, tag, id, op,
       state), per-index chains, the retry queue and the index match ports
   * - DRAM command
     - ``dcc_dram_cmd``
     - lookup reads, write-backs and installs onto ``dram_cmd``, with the
       two-line write-back buffer
   * - ECC decode and tag compare
     - ``dcc_ecc_dec``
     - syndrome, correction and tag compare on ``dram_rd`` beats
   * - lookup decision
     - ``dcc_lookup``
     - hit, miss, merge and retry decisions for a chain at one request every
       two cycles, with the 512-bit line register
   * - MSHR file
     - ``dcc_mshr``
     - MSHR_ENTRIES entries with index and tag match, the target list RAM and
       media read requests
   * - victim buffer
     - ``dcc_victim``
     - 32 dirty lines with their poison, the victim RAM and the media write
       queue
   * - fill
     - ``dcc_fill``
     - fill RAMs, target service in arrival order, line merge and install
   * - write path
     - ``dcc_wr_path``
     - byte merge, ECC encode and ``dram_wr`` beats
   * - response merge
     - ``dcc_rsp_merge``
     - hit data, fill data and write completions onto ``host_rsp``
   * - registers
     - ``dcc_regs``
     - AHB-Lite slave on hclk, counters and error log on clk_core, and the
       crossings between them
   * - wrappers
     - ``dcc_sram_*``, ``dcc_clock_gate``, ``dcc_clock_mux``, ``dcc_sync``,
       ``dcc_reset_sync``
     - every SRAM, clock gate, clock mux and synchronizer

The tracker, the lookup decision and the MSHR file carry the ordering rules
of section 4.

Pipeline and latency
====================

A request accepted in cycle 0 moves through the clk_core stages below, one
stage a cycle for each beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I0
     - ``host_req`` input queue of two entries
   * - I1
     - slot allocation, index match against the tracker and the write-back
       buffer, staging RAM writes
   * - I2
     - DRAM command arbitration and the ``dram_cmd`` output register
   * - L0
     - ``dram_rd`` input register
   * - L1
     - syndrome of the beat
   * - L2
     - correction, tag compare, read of the staged write beat and its byte
       mask
   * - L3
     - decision on the line register. A read hit goes to the response merge,
       a write hit to the byte merge, and a miss to the MSHR match with
       merge, allocate or retry.
   * - L4
     - ECC encode of a write beat into the write-back buffer, ``host_rsp``
       output register
   * - L5
     - ``dram_wr`` output register

Without contention, ``host_req`` to ``dram_cmd`` takes 4 cycles at most and
``dram_rd`` to ``host_rsp`` 6 cycles at most. A write is counted from one
cycle before its beat 1 is accepted, because I1 passes a write to the
tracker with its beat 1. On ``dram_rd`` the count starts one cycle before
beat 1 of the line, because L3 decides only once both beats are on the
line register. Both bounds are assertions of the testbench.

Every port is registered at the boundary, and no input reaches an output
through logic alone. The one exception is the gating of ready and valid
outputs by the reset (section 7.2), which comes from flops of the reset
synchronizer.

Beats that ``dram_rd`` returns while the line register is busy wait after
L2 in a beat queue of 4 entries (``BEAT_QUEUE_DEPTH``), which is two lines.
The head of the queue, or the output of L2 when the queue is empty, is the
decision input of L3, and its beat is loaded into the line register as soon
as the register is free for it and no parked chain is resumed in that
cycle (section 4.3). The block counts the beats that ``dram_rd`` has
accepted and that are not yet loaded, in L0 to L2 or in the queue.
``dram_rd_ready`` is 0 in exactly the cycles in which that count is 4, and
1 otherwise outside reset.

In release 1.2 (ECO 1 on release 1.1) a chain that has a line waiting
behind it is parked at its next decision, so the queue rarely holds more
than one line. ``dram_rd_ready`` falls only when two lines have been
accepted behind the line register, in three cases: during a pass that
reaches the limit of 16 decisions while the park register is full
(section 4.3), during the decisions of a resumed chain that go ahead of
queued lines, and while L3 holds a read hit for want of room in the skid
buffer of the response merge (section 4.4).

I2 loads the ``dram_cmd`` output register from three sources: write-backs
from the two-line write-back buffer, installs from the fill unit and lookup
reads from the tracker. It grants them in the order below.

1. A lookup read in the one-entry hold register that has had its read
   turn, that is, a write was loaded ahead of it since I2 took it.
2. A write, whenever one is ready. When a write-back and an install are
   both ready they take turns, and the two write-back lines leave in the
   order in which they were queued.
3. A lookup read that I2 has taken but could not load at once, from the
   hold register.
4. A new or retried lookup read.

A lookup read that meets a ready write waits in the hold register, and I2
takes no other lookup read while it does. Once one write has been loaded
ahead of it, the read is loaded next, so a lookup read waits for at most
the command already in the register and one write, however many writes
are queued. A queued write counts as ready only from the cycle after
``dram_wr`` has accepted beat 0 of the previous write, so lookup reads may
be loaded while that beat waits. A ready write that waits for beat 1 of the
previous write or for ``dram_cmd`` keeps lookup reads without their turn
off the register. A lookup read of an index that rule 2 holds is not taken,
and an install waits behind every write-back of its index reserved before
it (rule 10). Releases 1.1 and 1.2 have no read turn, so there a write is
loaded first whenever one is ready.

A hit holds L3 for two cycles, one for each beat, which gives the hit
throughput of 32 GB/s (section 11.6). The two ``dram_wr`` beats of a write
hit run on their own port, and a stream of write hits uses every
``dram_cmd`` cycle with one read and one write command for each line.

Ordering rules
==============

Chains
------

All undecided requests to one DRAM index form one chain, in arrival order.
Only the head of a chain has a DRAM read in flight. At I1 a request whose
index matches an undecided tracker entry is chained behind the youngest
such entry and issues no DRAM read. The index match sees the decisions that
L3 makes in the same cycle. A request that reaches I1 in or after the cycle
in which L3 decides the last member of its index's chain therefore starts a
new chain, to which rule 2 applies. It is never appended to a chain that L3
has finished.

When the head's line reaches L3, it is loaded into the line register, and
the head and then each chained request are decided in order against it, two
cycles each. The decisions on one load of the register form a pass. The
register is loaded from ``dram_rd``, or in release 1.2 from the park
register, which holds one chain set aside with its line (section 4.3). A
pass ends at the end of its chain, at a retry, or when the chain is
parked. A chain is parked because another line waits, or, while the park
register holds another chain and no line waits, at its 16th decision, when
it changes places with the parked chain (a swap). While the park register
is full and a line waits, the pass ends at the limit of 16 decisions with a
retry of the next request. A request that joins the chain while L3 decides it
is decided in the same pass unless the pass has ended before its turn. A
request that joins a parked chain is decided when the chain resumes. A read
hit is answered from the register, and a write hit merges its bytes into it
and into the chain's line of the write-back buffer, which is queued for
DRAM after 4 decisions, when the chain is parked and at the end of the
chain or pass (rule 1).

The line's metadata is taken from beat 0 when beat 0 is clean or corrected,
else from beat 1 when beat 1 is. Beat 1 carries a copy of beat 0's tag and
state bits for this purpose. The line's poison as seen by a decision is its
stored poison OR any uncorrectable beat, cleared as in rule 6.

Rules
-----

The rules below hold in addition to the chains.

1. L3 never waits for an MSHR, a victim entry or a write-back line. It
   keeps the line register while it decides a pass, which ends as given in
   section 4.1, and a read hit of the pass waits only while the skid buffer
   of the response merge lacks room for its two beats (section 4.4). Lines
   that return meanwhile wait in the beat queue (section 3).

   Only a write hit reserves a line of the two-line write-back buffer. The
   first write hit of a chain that holds no line reserves one, and the
   later write hits of the chain merge into that line. If no line is free,
   the decisions before that write stand and the chain is retried from
   that write, so the data and the order of the requests are unchanged. A
   retried chain keeps its slots and its order, and its head is issued
   again once the resource that it lacked is free.

   Decisions are counted from the write hit that reserved the line, that
   one included, reads and writes alike. The 4th of them
   (``WRITEBACK_BATCH``, 16 in release 1.1) queues the write-back of the
   line if the other line is free and no request waits for a turn (below).
   Otherwise the chain keeps merging into
   the same line, and the first later decision that finds the other line
   free queues the write-back. The chain then holds no line, and its next
   write hit reserves the other one. Whatever has merged since the last
   write-back is written back when the chain is parked and at the end of
   the chain or pass, so a parked chain never holds a line. Every
   reservation therefore ends in a write-back, and a chain whose later
   decisions are all reads holds no line.

   Only the chain at L3 reserves lines, so a chain that has not been
   parked since its last write-back finds the other line still free at its
   next write hit. A chain resumed from the park register can find both
   lines taken, by its own write-back queued at the park and a line
   reserved by a chain decided while it was parked. Its write hit is then
   retried as above, and rule 2 holds the retried request until
   ``dram_cmd`` has accepted the write-backs of its index.

   A request retried for a write-back line waits apart (rule 4) and is
   issued again once a line is free. A request retried so twice in a row
   waits for its turn, and keeps waiting until it is decided otherwise.
   A turn pointer steps through the 64 slots, one a cycle, while no turn
   is held, and stops at the next waiting request, also one that is being
   decided in that cycle and still waits after it. The turn lasts until
   that request is decided other than by another such retry, and the
   pointer then goes on from the next slot. While any request waits, one
   free line is kept for the turn. The request that holds the turn
   reserves a line whenever one is free, any other write hit reserves one
   only while both lines are free, and no chain queues its line after 4
   decisions, so a chain on the register keeps merging into its own line
   and queues it when it is parked or its pass ends. A waiting request
   therefore meets at most 63 turns of other requests before its own, and
   the request of each turn finds its line free when it is decided, unless
   it is decided before any line has come free. A first retry does not
   wait, so that a short lack of lines under a mixed load costs no turn.
   Releases 1.1 and 1.2 have no turns, and there a freed line goes to the
   first write hit that is decided.

   A write hit holds its slot until it is completed (rule 8). With a single
   write-back at the end of the chain, a stream of writes to one line
   would fill all 64 slots and fall well below the full rate (B-1). The
   write-back every 4 decisions keeps such a stream at one request every
   two cycles, and a write in a stream of reads is written back at most 3
   decisions after its own while the other line is free, or earlier when
   the chain is parked. Its completion then takes ``host_rsp`` by the age
   rule of section 4.4. A stream of writes to one line writes DRAM once for
   every 4 writes.
2. No lookup read of index I, new or retried, is issued from the cycle in
   which a write-back line is reserved for a chain of I, or the fill unit
   queues an install of I, until ``dram_cmd`` has accepted that write. The
   requests held this way wait in the retry queue without a DRAM read.
   When ``dram_cmd`` accepts an install of index I, every chain of I whose
   lookup read ``dram_cmd`` accepted before the install is marked stale.
   This covers a chain whose read is still in DRAM or on ``dram_rd`` and a
   chain already loaded at L3 that is still being decided. L3 checks the
   mark before every decision, and a decision in the cycle in which the
   install is accepted counts as stale. The undecided rest of a stale chain
   is retried. A stale decision is a retry, and a retry parks no chain, so
   no chain is parked in the cycle in which an install of its index is
   accepted. A parked chain keeps its mark in the park register, and an
   install of its index accepted in any cycle after the decision that
   parked it, up to and including the cycle in which it resumes, marks it
   stale (section 4.3). An install accepted in the cycle of the resume is
   matched against the index held in the park register, and a later one
   against the line register as for any chain. The mark is checked before
   the first decision after the resume, so the rest of the chain is
   retried without a decision on the parked line.
3. At L3 an index match on an active MSHR overrides the tag compare and the
   metadata. The same tag merges into the MSHR's target list. Another tag, a
   full target list or an MSHR that has begun to serve its targets retries
   the rest of the chain. An MSHR has begun to serve from the cycle in which
   the fill unit starts on its first target until its install is accepted by
   ``dram_cmd``. L3 sees the start of service in the cycle in which it
   happens, so a merge in that cycle is either served with the other
   targets or retried, and never lost.
4. A miss without an MSHR match allocates an MSHR. If the line is valid and
   dirty, both beats go to the victim buffer with the line's current poison.
   The line is dirty if it is dirty in DRAM or if any write of the chain has
   merged into it, also one whose write-back has already been queued, because
   the media does not hold the line that the write-back writes (M-3).
   An invalid or clean line is dropped.

   A miss without an MSHR match that holds no grant allocates only while
   no chain waits for a resource and the free MSHRs, and for a dirty line
   also the free victim entries, outnumber the grants held. Otherwise it is
   retried for a resource, and the rest of its chain waits in the resource
   queue, in the order of these retries. While any chain waits, a miss to
   an invalid or clean line is therefore retried as well, even with MSHRs
   free. A write miss that finds 16 slots held by write targets is retried
   for a slot before its resources are checked. Retries for a write-back
   line or for a write-target slot do not join the resource queue and hold
   back no miss. They wait apart and are issued again once a write-back
   line is free and fewer than 16 slots are held by write targets, and
   requests retried twice for a write-back line take turns (rule 1).

   The oldest chain in the resource queue is granted, at most one a cycle,
   in the first cycle in which the free MSHRs and the free victim entries
   both outnumber the grants held, whether or not it needs a victim entry.
   A grant holds one MSHR and one victim entry from the cycle of the grant
   until the granted request is next decided, whatever that decision is.
   The granted request reads its line again and allocates at that
   decision if it still misses. A request decided otherwise ends its
   grant, and a later retry for a resource puts its chain at the back of
   the queue. A waiting chain is therefore never overtaken by a later miss
   for an MSHR or a victim entry, and no chain starves. At 24 MSHRs the
   victim entries always outnumber the grants held, so the grant waits for
   MSHRs only.
5. An install waits until its own victim, if any, has been accepted by
   ``media_wq``. The dirty line thus stays in DRAM until the media holds it.
   A miss never finds its own line in the victim buffer. An index has at
   most one active MSHR (rule 3), that MSHR is freed only when its install
   is accepted, and the install waits for its own victim, so the victim of
   an index has left the buffer before the next miss of the index
   allocates. No victim address match is built at MSHR allocation, and the
   design relies on rule 3 and the wait of the install instead. The
   protocol models show that such a match could never fire (section 12.2).
   A media read that overtook a pending victim would return the old media
   copy, which the data check of the testbench would see.
6. When the media data of an MSHR has arrived, its targets are served in
   arrival order on the fill unit's line register. A read target is answered
   from it, and a write target merges its staged bytes into it and frees its
   slot. Once every target is served, the fill unit queues the install of
   the line with its tag, valid = 1 and dirty = 1 if any write merged. The
   MSHR is freed when the install is accepted. The poison of every line
   written to DRAM, by write-back or install, is the OR of the old stored
   poison, any uncorrectable beat of the line and, for an install,
   ``media_rd_error``. It is cleared only when host writes have together
   replaced all 64 bytes, counting for a write-back the writes of the chain
   since its line was last read from DRAM, also those of its earlier
   write-backs, and the write targets of the MSHR for an install. A retry
   starts the count again, because the retried chain reads the line with
   the poison that its write-back stored. A park keeps the count, because
   the resumed chain goes on with the same line. A read decided between
   those writes sees the value at its turn.
7. A read target keeps its id and op in its target word, so its slot is
   freed when it merges. A write target keeps its slot until its MSHR is
   served. At most 16 slots are held this way, and a write miss beyond that
   is retried. At least 48 slots therefore serve lookups, which sustains
   full hit throughput for a DRAM round trip of up to 96 cycles
   (section 11.4).
8. A write is completed on ``host_rsp`` once ``dram_cmd`` has accepted the
   write command of its line and ``dram_wr`` has accepted both beats, as a
   write-back or an install. A reset of clk_core therefore never loses a
   completed write. A read miss is answered when its MSHR is served.
9. When neither beat of a line can be corrected, the line's metadata is
   unknown. A read is answered with the data as received and with poison,
   and a write is completed with poison and changes nothing. The line is
   neither evicted nor refilled, and the rest of the chain is decided the
   same way.
10. Writes of one index reach ``dram_cmd`` in the order in which they were
    reserved. The write-back buffer sends its lines in reservation order,
    and an install of index I is sent only after every write-back of I
    reserved before it. The write-backs of one chain are reserved one after
    the other, so they also leave in chain order.

Rules 2, 6 and 9 take in the fixes R-3, R-4 and R-2 of the Design Review,
and the pass limit with the count of decided requests (rule 1, section 4.3)
and the age rule of the response merge (section 4.4) are the fix of R-6.
The stale mark at L3 (rule 2), rule 10 and the dirty line of rule 4 are
the fixes of M-1, M-2 and M-3, cases of the protocol models (section 12).
The periodic write-back of rule 1 and the forwarding of a buffered staging
beat (section 5) are the fixes of B-1 and B-2, cases of the testbench. The
beat queue of section 3, the waiting line and bound (a) of section 4.3 and
the reservation by write hits only in rule 1 answer F-1 and F-2. Release
1.2 (ECO 1) fixes the throughput costs of F-3 and F-4 with the park
register of section 4.3, the write-back batch of 4 in rule 1 and the skid
buffer with its completion bypass in section 4.4. The resource queue and
its grant in rule 4 answer DS-1 and describe the RTL of every release. The
neighbours of the block must follow the rules given in the Integration
Notes, section 1.

Passes, park register and bounds
--------------------------------

This section holds for releases 1.2 and 1.3. In release 1.1 the park
register does not exist and a pass ends at the limit of 16 decisions
whenever another line waits.

A line waits from the cycle in which its beat 0 is at the decision input
of L3 (section 3) while the line register holds both beats of another
line. Only the first line behind the register can wait, and a line behind
it in the beat queue waits once the line ahead of it has been loaded.
While no line waits and the park register is empty, a pass has no limit,
and L3 goes on deciding the chain at one request every two cycles, apart
from the waits for room in the skid buffer (section 4.4).

The park register is a second line register in ``dcc_lookup``. It holds one
chain that L3 has set aside, with the fields below, 630 bits in all.

============== ===== ===================================================
Field          Bits  Content
============== ===== ===================================================
line           512   both beats, with every merge of the chain so far
metadata       18    tag, valid, dirty, poison and metadata known as the
                     line register keeps them, and the uncorrectable
                     flag of each beat
chain state    93    index, stale mark and byte coverage (rules 2 and 6)
next member    6     slot of the chain's next undecided request
valid          1     the register holds a chain
============== ===== ===================================================

A chain C is parked at a decision of L3 when the decision is not a retry,
C has a next member, and one of the cases below holds in the cycle of that
decision.

* Another line waits and the park register is empty.
* No line waits, the park register holds another chain, and the decision
  is the 16th of the pass (``PASS_LIMIT``), the head included. C then
  changes places with the parked chain (a swap, signal ``pass_swap``).

The parking decision is an ordinary decision (answer, write hit, merge or
allocate) and keeps all of its effects, and the park register takes the
line and the chain state as they stand after it. The dirty bit of the
parked line is set when the line was dirty or any write of the chain has
merged into it, so rule 4 still sees those merges after the resume. The
resumed chain starts with no merges and no write-back line of its own, and
its next write hit reserves a line or is retried (rule 1). The byte
coverage of rule 6 is kept across the park. The park register takes the
half of beat 0 in the cycle of the parking decision and the half of beat 1
in the next cycle (register ``park_second``), while the line register still
holds it for the second beat of a read answer or victim push. For the line
register the parking decision is the last decision of the pass. The
register is free in that cycle, so the waiting line's beat 0 is loaded in
it, as at the end of a chain, or in a swap the parked chain is resumed into
it, and no L3 cycle is lost. If C holds a write-back line, the line is
queued as at the end of a pass, also in a swap. No request is retried, and
the tracker sees no action for the parked members, which stay undecided in
their chain. New requests of the index therefore still join C at I1.

In every cycle in which the line register is free (empty, or at the last
decision of a pass) and the park register holds a chain, the parked chain
is resumed into the line register, ahead of any line in the beat queue.
Its next member is fetched as a member, not as a head, so no DRAM read is
issued and nothing is taken from the list of lookup reads in flight.
Members that joined while the chain was parked are found, because the
successor of each member is read from the tracker at Q. The line is
loaded in two steps, the half of beat 0 in the cycle of the resume and
the half of beat 1 in the next cycle, as for a line from ``dram_rd``. The
second beat of a read answer and of a victim push is read from the line
register in the cycle after its decision, and the last decision of the
pass before the resume can be either of them. The resumed member is then
decided 2 cycles after the resume, as any member after the one before it.
In a swap the resumed chain's half of beat 1 leaves the park register in
the cycle after the swap, the same cycle in which the half of beat 1 of
the chain parked by the swap enters it.

The resumed pass counts its decisions from zero. After an ordinary resume
the park register is empty, and the chain is parked again at its next
decision if a line waits. After a swap the park register is full, so the
chain decides up to 16 requests and is swapped again, or retried at the
limit below. A waiting line therefore waits for at most one decision of a
chain resumed into an empty park register.

While the park register is full, the pass limit applies. When no line waits
at the 16th decision of a pass, the chain is swapped with the parked one as
above, and no request is retried. When a line waits at the 16th decision,
the chain cannot be parked, and its next request is not decided. It is
retried with the rest of the chain, which keeps its slots and its order,
and the pass ends in that cycle. The parked chain is resumed in the cycle
of the retry, ahead of the waiting line. A write-back line that holds
merges of the chain is queued as at the end of a chain, and rule 2 holds
the new lookup read of the retried request until ``dram_cmd`` has accepted
that write-back. Requests that arrive later join the retried chain. With
every port ready, ``dram_cmd`` accepts the write-back 2 cycles after the
retry and the new lookup read 6 cycles after it, the line reaches L3 R + 3
cycles later, and the retried request is decided 2 cycles after that, R +
11 cycles after the retry.

The limit applies whenever a chain is parked, also when no line waits, so
that a parked chain cannot be held without bound by a chain that the host
keeps extending. Without it, a single request to line X that is parked
behind a line of Y would stay undecided for as long as the host sends a
stream to Y. When no line waits, the swap ends such a pass without a
retry. A retry there would cost a stream to X behind a parked chain of Y
about R + 9 cycles of L3 at every 16th decision (Design Review, E-4).

Lines that return while the register is busy are decided in the order of
their return, each in a pass of its own, and a parked chain is resumed for
at least one decision between any two of them. Two of them fit in the beat
queue, and a third is held on ``dram_rd`` until beat 0 of the first has
been loaded into the register.

The testbench asserts the two bounds below. R is the DRAM round trip, from
the acceptance of a read on ``dram_cmd`` to its beat 0 on ``dram_rd``. Both
bounds hold with every port ready, and both use the decision spacing and
the response delays of section 4.4.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Bound
     - Interval and conditions
     - Cycles
   * - (a) wait of another line
     - From ``dram_rd_valid`` of beat 0 of a line J to the first
       ``host_rsp`` beat of J's head, a read hit. Holds when, in the cycle
       in which that beat becomes valid, at most one line returned before
       J has not yet ended its pass, J's beat 1 is valid in the next cycle,
       and no read-miss response waits or is in progress.
     - 65, and 44 while no completion waits. With the park register empty
       when J begins to wait, 15 and 10.
   * - (b) write in a stream
     - From ``host_req`` accepting the first beat of a write W to
       ``host_rsp`` accepting W's completion. Holds for a stream of hits to
       one line at one request every two cycles, with read hits of other
       indices issued during it, each of them the only request of its index
       in the block.
     - 828, at any R

Bound (a) is derived in the steps below.

* Under its condition at most two beats wait for the line register when
  J's beat 0 becomes valid, so ``dram_rd_ready`` is 1 and both beats of J
  are accepted in their first valid cycles. Beat 0 reaches the decision
  input 3 cycles after its acceptance.
* The one earlier line C that has not ended its pass is in the register or
  reaches it ahead of J, and J cannot wait before the first cycle in which
  a request of C can be decided. In the worst case the wait begins in that
  cycle, and the request is decided at most 1 cycle later, when it waits
  for room in the skid.
* With the park register empty, C is parked at that decision or its pass
  ends there, and J's beat 0 is loaded in the same cycle, at most 1 cycle
  after the wait began.
* With the park register full, C cannot be parked, and it is not swapped
  while J waits. C's pass may have just begun, also by a swap. Each later
  decision of C follows the one before by at most 3 cycles, and the 17th
  request is retried 2 cycles after the 16th decision,
  1 + 15 x 3 + 2 = 48 cycles after the wait began. The parked chain is
  resumed in the cycle of that retry, ahead of J, and its first decision
  comes at most 3 cycles later. It is parked there, or its pass ends, and
  J's beat 0 is loaded in that cycle, at most 51 cycles after the wait
  began.
* J's head is decided at most 3 cycles after its beat 0 is loaded, and its
  first beat is accepted on ``host_rsp`` at most 8 cycles after that
  decision, so at most 11 cycles after the load.

The sum is 3 + 51 + 11 = 65 cycles, and 3 + 1 + 11 = 15 cycles with the
park register empty. While no completion waits, every decision takes two
cycles and the first beat of a read hit is on ``host_rsp`` at most 5
cycles after its decision. The sums are then 3 + (15 x 2 + 2 + 2) + 7 = 44
cycles and 3 + 0 + 7 = 10 cycles, against 6 cycles without a pass ahead.
When two lines returned before J are still in their passes, J's wait adds
up the passes ahead of it, and bound (a) does not cover this case.

Bound (b) is derived in the steps below.

* W joins its chain at I1 at most 3 cycles after its acceptance.
* A chain of one request has no next member, so under the condition of
  bound (b) only the stream's chain is ever parked, and the park register
  is never full while the stream's chain is on the line register. The
  stream's passes therefore never end at the limit and are never swapped,
  and with every port ready and only hits nothing is retried.
* Every request ahead of W in the chain holds a slot, so at most 63 are
  ahead. Before each of them and before W, at most one read of another
  index is decided, because the stream's chain is resumed ahead of the beat
  queue after each such read. L3 thus makes at most 63 + 64 decisions
  before W's own. Each follows the one before by at most 3 cycles, and W's
  own decision follows by 2, which gives 127 x 3 + 2 = 383 cycles.
* W's write-back is queued at most 3 decisions of the stream, or 9 cycles,
  after W is decided. It is queued at the 4th decision counted from the
  reserving write hit, which is W or a write before it, or earlier when the
  chain is parked. No read of another index is decided in between, because
  a read that waits parks the chain and the park queues the line. With
  every port ready the other write-back line is free by then, since the
  previous write-back of the chain was queued at least 4 decisions before
  the one that queues W's.
* ``dram_cmd`` accepts the write-back with beat 0 two cycles after it is
  queued, or three when the chain's previous write-back was queued at the
  decision before and is still ahead of it. ``dram_wr`` accepts beat 1 in
  the next cycle, at most 4 cycles after the queueing, and W is then due
  (rule 8).
* W's completion is accepted on ``host_rsp`` at most 429 cycles after it
  is due, the bound of section 4.4 for a stream in which writes are
  decided.

The sum is 3 + 383 + 9 + 4 + 429 = 828 cycles. The bound does not grow
with R, because the stream's chain is never retried and so never reads its
line again. The last step alone, from ``dram_wr`` to ``host_rsp``, is 4
cycles when nothing else uses ``host_rsp``. Streams in which reads of one
other index come in groups, so that a chain of another index can be parked
while the stream's chain is decided, fall outside bound (b). There the
stream's chain is swapped with the parked chain at every 16th decision at
which no line waits, without a loss. A pass that reaches its 16th decision
while a line waits ends with a retry as in release 1.1, which costs the
stream R + 11 cycles and up to 4 more for a read of another index issued
first and a waiting line decided first, and only the forward-progress
bound of section 4.5 applies.

A stream to one line with reads of other indices now and then keeps the
full rate. When a read of another index waits, the stream's chain is
parked at its next decision in cycle t and the waiting line is loaded in
that cycle. Its head is decided in cycle t + 2, which is the last decision
of its pass, and the stream's chain is resumed in that cycle and decides
its next member in cycle t + 4. Every L3 cycle is used, so the hit
throughput of the stream with its reads of other indices is 32.0 GB/s for
one read of another index in 9, 16 or 65 requests at R = 40, and for any
such rate at which the park register is empty again before the next read
returns. The stream does not hold every slot, because its chain is never
retried and its backlog stays at the requests taken during its first
lookup read, about (R + 7) / 2, plus the reads of other indices in flight
and the write hits that wait for completion.

With every port ready and R = 40, the hit throughput of such a stream, the
reads of other indices included, is given below as measured by
``+test=other_index`` of the ECO bench (``make eco-bench``), on the frozen
RTL for release 1.1 and with the RTL patch of ECO 1 for release 1.2.

=========================================  ============  ============
Reads of other indices among the requests  Release 1.1   Release 1.2
=========================================  ============  ============
none                                       32.00 GB/s    32.00 GB/s
one in 65                                  23.63 GB/s    32.00 GB/s
one in 16                                  18.72 GB/s    32.00 GB/s
one in 9                                   17.72 GB/s    32.00 GB/s
=========================================  ============  ============

On the frozen RTL a pass ends at every read of another index that waits,
after 23 to 32 decisions at one in 9 and one in 16, and the stream is
decided again R + 10 to R + 15 cycles later (Design Review, F-3). The
park register removes this loss.

Response merge
--------------

The response merge puts three sources onto ``host_rsp``: read hits from L3,
read-miss responses from the fill unit and write completions. A read
response is two consecutive beats and a completion is one. Behind the
``host_rsp`` output register stands a skid buffer of 6 beats (2 in release
1.1). Its level is counted without the beat that may leave in the same
cycle, so ``host_rsp_ready`` only enables the port register and the skid.
The text below holds for releases 1.2 and 1.3.

A read hit goes first. L3 decides it only when the skid holds at most 4
beats, so that both of its beats fit, and a held ``host_rsp`` therefore
stops L3 once the skid is full, after which the beat queue fills behind it
(section 3). A read-miss response starts when no hit response starts in
that cycle and the output path is idle, that is, when the output register,
the ahead register below, the skid and the beat that enters in that cycle
hold at most one beat in all. It then keeps the input of the merge for its
two beats. A completion that the age rule below does not let through is
taken only in an input cycle that neither read source uses and only while
the skid is empty (``complete_behind``). It goes straight into the output
register, or into the skid when a completion that went ahead is still
waiting for the output register. A completion taken behind queued beats
while L3 holds a read hit for room would stretch the gap between two
decisions by a cycle for every completion waiting (Design Review, E-2).
Waiting completions leave lowest slot first. A read-miss
response that waits with them starts as soon as the output path is idle,
so it can go ahead of some of them.

A completion is due in the cycle in which ``dram_cmd`` and ``dram_wr`` have
both accepted its line, the later of the write command and the second beat
(rule 8). The merge can take it 3 cycles after that cycle, and ``host_rsp``
accepts it in the next cycle when the channel is free.

Read hits at one every two cycles use every ``host_rsp`` cycle, so without
a further rule a completion or read-miss response inside such a stream
would wait for the end of the stream. The merge therefore counts the cycles
in a row in which a response waits. A completion waits from 2 cycles after
it is due, one cycle before the merge can take it, until the cycle in
which the merge takes it. A read-miss response waits in every cycle in
which the fill unit offers it and it does not start. The count is 0 in the
first cycle in which a response waits, rises by one in every further such
cycle, and starts again from 0 after a cycle in which none waits. In every
cycle in which the count is 32 (``AGE_LIMIT``), the rule below applies.

* A waiting completion is taken ahead of the beats in the skid at the next
  response boundary, that is, in a cycle in which the output register is
  empty or its beat is the last of a response. It is loaded into the
  output register in that cycle, or, when ``host_rsp`` holds the beat of
  the output register, into a one-entry ahead register, from which it is
  the next beat loaded. No completion is taken ahead while the ahead
  register is full. A read-hit beat that arrives in that cycle goes into
  the skid, and L3 goes on deciding.
* While the fill unit offers a read-miss response, L3 decides no read hit.
  The response starts as soon as the skid level plus the beat that enters
  in that cycle is at most 4, so its two beats go into the skid behind at
  most 4 beats.

When a completion is taken in such a cycle, the count steps back to 31,
and when a read-miss response starts, to 29. One read response may then
pass, and the rule applies again after it, until nothing waits. A read
response keeps its two beats together.

The rule sets the spacing of L3 decisions and the delay of read responses
that bounds (a) and (b) of section 4.3 use.

* With ``host_rsp`` ready the ahead register stays empty, so a completion
  taken behind goes straight into the output register, and the skid holds
  only whole read responses. A response boundary therefore comes at least
  every second cycle.
* Every completion that goes ahead while a beat enters the skid raises the
  level of the skid by one, and the level falls by one in every cycle in
  which ``host_rsp`` takes a beat from the skid and none enters. The level
  therefore stays at most 5, and the skid is never full.
* A read hit is held only at a level of 5, and no read beat enters in the
  cycle in which it is held, so the level falls in the next cycle unless a
  completion goes ahead in the held cycle. That needs the count at 32, so
  no completion went ahead in the cycle before, and the level then reached
  5 by beat 1 of the previous hit behind a completion that went ahead with
  its beat 0. The output register then holds beat 0 of a response in the
  held cycle, which is no boundary. A read hit is therefore held for at
  most one cycle, and every decision follows the one before by at most 3
  cycles.
* A read hit decided in cycle d has at most 5 beats ahead of it, one in
  the output register and 4 in the skid, in at most three read responses.
  A completion can go ahead at the boundary after each of them. The first
  beat of the hit is therefore accepted on ``host_rsp`` by cycle
  d + 1 + 4 + 3 = d + 8, and by cycle d + 5 while no completion waits.

With ``host_rsp`` ready and no read-miss response, the rule gives the
figures below. The last two rows differ in whether writes are decided at
L3 while the completion waits.

================================================ ==========================
Response                                         Accepted on ``host_rsp``
================================================ ==========================
completion, channel free                         4 cycles after it is due
completion behind read hits, none ahead          at most 36 cycles after it
                                                 is due
each completion served before it                 at most 3 cycles more,
                                                 while only read hits are
                                                 decided
every completion                                 at most 225 cycles after
                                                 it is due, while only
                                                 read hits are decided
every completion, writes also decided            at most 429 cycles after
                                                 it is due
read-miss response waiting alone                 starts at most 34 cycles
                                                 after the fill unit offers
                                                 it, beats into the skid in
                                                 the next two, behind at
                                                 most 4 beats
================================================ ==========================

A completion behind read hits waits from 2 cycles after it is due, and the
count reaches 32 thirty-two cycles later. The completion is taken ahead in
that cycle, or in the next one when the output register holds the first
beat of a read response. It is accepted one cycle after it is taken, at
most 2 + 32 + 1 + 1 = 36 cycles after it is due. A read-miss response
reaches the count of 32 after the same 33 cycles, and it can wait one
cycle more for the skid to fall from 5 beats to 4.

Lowest slot first cannot starve a completion. While the rule applies, a
completion goes ahead at least once in every 3 cycles, because the count
steps back only to 31 and a boundary comes at least every second cycle.
While only read hits are decided, no write is added, and the decided
writes that are not yet completed fall by one at each completion that
goes ahead. Each of them holds a slot, so a completion leaves within
3 x 63 cycles after the first one that the rule lets through, whatever its
slot, and is accepted at most 36 + 3 x 63 = 225 cycles after it is due.

A write decided at L3 adds one completion and leaves two input cycles
free, but a free input cycle takes a completion only when the skid is
empty, and otherwise it takes a beat from the skid. The bound then uses
twice the number D of decided writes that are not yet completed plus the
skid level S. A write adds 2 to 2D + S and its two free cycles take at
least 2 from it, a read hit adds nothing, and every completion that goes
ahead takes at least 1 more. While the waiting completion is left, 2D + S
is at least 2, and it is at most 2 x 64 + 5 when the rule first applies,
so the completion is accepted at most 36 + 3 x (2 x 63 + 5) = 429 cycles
after it is due.

A completion that goes ahead costs L3 nothing while the skid has room. The
skid holds up to 4 beats beside the two of a read hit, and they drain in
the cycles without read beats that write decisions, retries and the ends of
chains leave. A completion goes ahead of at most the 6 beats that the skid
holds, which are at most three read responses, and of at most 5 with
``host_rsp`` ready. Once the level has reached 5, a completion that goes
ahead stops L3 for one cycle, and each read-miss response that the rule
lets through stops it for three, which a stream of hits at one every two
cycles cannot make up.

The write-back batch of 4 (rule 1) and the skid keep the stream of the
``write_burst`` run at the full rate. In a group of 16 write hits to one
line followed by 34 read hits of it, the write hits are decided in cycles 0
to 30 and queue write-backs in cycles 6, 14, 22 and 30. The completions of
the first three write-backs are due 3 cycles after their queueing and are
taken in the free input cycles of the later write decisions once the skid
is empty, up to cycle 31. The four of the last write-back wait behind the
read hits, which are decided from cycle 32, go ahead of them at the age
rule from about cycle 67, and leave 4 beats in the skid, which drain in the
first write decisions of the next group. The ECO bench (``make eco-bench``
with the RTL patch of ECO 1, R = 40) measures 100 cycles a group in
``+test=write_burst``, that is 32.00 GB/s, against 116 cycles and 27.59
GB/s on the frozen RTL of release 1.1.

Among streams of hits, a loss can remain when 5 or more completions fall
due within one run of read hits, because the skid level then reaches 5 and
each further completion that goes ahead stops L3. The table below gives
the cycles that a group takes once the slots are full, at R = 40 with
every port ready, and the hit throughput that follows from them. The host
presents each request as soon as the one before is taken, and every group
from the third on takes the same number of cycles. A host that offers one
request every two cycles sees 100 cycles a group (64 in the last row)
while the 64 slots take up the lag of one or two cycles a group, and is
held back from the group in the last column on. The figures were measured
on copies of the ``write_burst`` run with the mix, the number of groups and
the host's pace changed, at seeds 1 to 3 and on the RTL of releases 1.2
and 1.3, which all gave the same cycles. The run record of release 1.3,
section 5, gives the changes to the copies.

========================================  ======  ==============  ==============
Group of hits to one line                 Cycles  Hit throughput  Host held back
========================================  ======  ==============  ==============
5 write hits, then 45 read hits           101     31.68 GB/s      from group 71
6 write hits, then 44 read hits           102     31.37 GB/s      from group 36
7 write hits, then 43 read hits           101     31.68 GB/s      from group 69
8 write hits, then 42 read hits           100     32.00 GB/s      never
9 write hits, then 41 read hits           101     31.68 GB/s      from group 69
16 write hits, then 34 read hits          100     32.00 GB/s      never
6 write hits, then 26 read hits           66      31.03 GB/s      from group 35
========================================  ======  ==============  ==============

The ``write_burst`` run of the testbench offers its 40 groups of 16 write
hits and 34 read hits at one request every two cycles. For the mixes with
a loss, 40 groups lie within the time in which the slots take up the lag,
so a run of that length measures the host and not the block. The ECO
bench's ``park`` run holds its last group of 6 write hits and 26 read hits
to 66 cycles, against 64 in release 1.1.

Evenly mixed reads and writes leave enough free cycles at the write
decisions, and the hit workload of the testbench keeps 32 GB/s.

Forward progress
----------------

Every request is answered within a bound that grows with the requests of
other tags ahead of it at its index. The bound is stated in the service
times of the neighbours, because every neighbour may hold its ready low.
Its terms are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Term
     - Meaning
   * - N
     - requests to the same DRAM index with another tag that are
       outstanding (accepted and not yet completely answered) when the
       request is accepted
   * - M
     - MSHRs of other indices that can be active at once, at most
       MSHR_ENTRIES - 1, and one for each index in use
   * - R
     - longest DRAM service: a read command from its presentation on
       ``dram_cmd`` to its beat 0 on ``dram_rd``, or a write from its
       command's presentation until ``dram_cmd`` and ``dram_wr`` have taken
       the command and both beats
   * - L
     - longest media service: a read from its presentation on ``media_req``
       to its beat 0 on ``media_rd``, or a victim from the presentation of
       its beat 0 on ``media_wq`` until its beat 1 is taken
   * - H
     - longest time that ``host_rsp`` holds a response beat before taking it

A request accepted on ``host_req`` (beat 0 for a write) is answered
completely within W cycles. The formula below holds for release 1.3::

    W = (2N + 1) x T + 129 x K x U
    T = 2(D + E) + L + (M + 1)(6R + L + 20H + 156) + 1134(3 + 3H) + 4(D + E + 15) + 14
    U = D + 2E + 1134(3 + 3H)
    D = 3R + 2
    E = 5R + 2

K is the number of writes to the request's index that are outstanding when
it is accepted, and one more if the request is a write, so K is 0 for a
read behind no write of its index. D is the longest time of a lookup read
from the cycle in which I2 takes it to its beat 0 on ``dram_rd``. The read
waits for the command already in the output register (R) and for at most
one write (R), which the read turn of section 3 allows ahead of it, is
loaded within two more cycles and returns within R. E is the longest time
from the cycle in which a write-back is queued to its acceptance by
``dram_cmd``. It waits for the command in the register, the other line if
that was queued first, and a lookup read after each of these writes, and
is loaded within two more cycles and accepted within R. A lookup read can
first wait for a write-back of its own index (rule 2), so each lookup read
costs at most D + E. T is the cost of one run of requests of one tag. The N
requests of other
tags ahead form at most N runs, and runs of the request's own tag lie
between them, so at most 2N + 1 runs exist, because a request of tag A
behind one of tag B misses again once the line holds B (rules 3 and 4). The
park register does not change this, because a parked chain keeps its order
and resumes on the line as it left it. A run costs at most one media read
(L) and two lookup reads of the line (2(D + E)), the second one for a rest
retried at a full target list, at a serving MSHR or at a stale mark, also
one set while the chain was parked.

The fill unit serves one MSHR at a time (rule 6), with at most M others
ahead of the run's own. Each service takes up to four targets. A target's
response starts within 34 cycles by the age rule, one more than in release
1.1 because it waits for room in the skid, and takes two beats, and a write
target adds 8 cycles for its staging read and the queueing of the install
(4 x 36 + 8 = 152 cycles). The last response of a service has at most 4
beats ahead of it in the skid (4 cycles). Under back-pressure each response
waits for two beats to leave the skid before it starts and then puts in
its own two, and the last one waits for the 4 beats ahead of it
(4 x 4H + 4H = 20H). A service also waits for its own victim on
``media_wq`` (L) and for the acceptance of its install (6R). Rule 10 can
hold the install behind a write-back of its index that waits behind the
other line, and a lookup read can go after each write, so at most five
commands are presented ahead of the install, the one in the output
register included.

Every decision of L3 follows the one before by at most 3 cycles
(section 4.4). Under back-pressure each also waits for three response
beats to leave, its own two and a completion that goes ahead of them, so
a decision costs at most 3 + 3H cycles.

A line waits behind the pass on the line register, which ends after at
most 16 decisions and a retry while a chain is parked, and then behind one
decision of the parked chain, which is resumed ahead of it. Each line
ahead of the run's line thus costs at most 18 decisions, and its head
holds a slot. Once the run's chain has been decided, it can be parked
again after every decision, also by a swap. Before it resumes, L3 decides
the pass of the line or chain that took its place, at most 16 decisions
and a retry, or 16 decisions and a swap back. Each request of the chain
that is decided before the request thus costs at most 18 decisions, its
own and 17 of other chains, and the request's k-th predecessor in the
chain can meet k such passes. The lines ahead and the requests of the
chain ahead of the request hold different slots, at most 63, so at most
63 x 18 = 1134 decisions come before its own (1134(3 + 3H)). A parked
chain can meet a pass before each of its requests, not only one pass in
all (Design Review, E-5).

While the park register holds another chain, a pass of the run's own
chain ends at the limit with a retry only when a line waits at its 16th
decision, because otherwise it is swapped. Such a pass decides 16 of the
at most 64 requests up to the request, so it ends at most 4 times, and
each end costs the rest D + E + 15 cycles (section 4.3) with the lookup
read, which gives 4(D + E + 15). A swap issues no DRAM read, and the decisions
that follow it are among the 1134. The fixed steps of a retried head, its
beat 0 and an MSHR's media read add 14 cycles.

Retries for a write-back line add the term 129 x K x U. Only a write hit
reserves a line, so the request meets such a retry only at a write of its
index up to itself, at most K times. Each can meet one retry that does not
wait, which costs at most U, and then at most 64 turns, 63 of other
requests and its own (rule 1). A turn whose request is decided before any
line has come free is taken again at its next decision, so a turn costs
at most 2U, and each of the K writes at most U + 64 x 2U = 129U. In a turn,
or after a first retry, one of the two lines has been queued by its chain
or is queued when that chain's pass ends at the waiting line, and comes
free within E. The request's lookup read then takes at most D + E, and its
line waits behind the lines ahead of it at L3, at most 1134 decisions as
above.

The bound holds while no MSHR, victim entry or write-target slot is short.
Rule 4 grants the chains that wait for an MSHR or a victim entry in the
order of their retries, so their retries are bounded in turn, and rule 1
does the same for write-back lines with its turns. A retry for a
write-target slot waits for a write target's MSHR to be served, and the
bound leaves it out. Completions that wait beside a read-miss response go
first, up to 3 cycles each, which the bound also leaves out. With every
port ready (H = 0), N = 0, K = 0, M = 6 and R = 40, W is 8L + 8192
cycles, far above a single miss, so the bound detects starvation and lost
requests rather than slow service. U is 3,928 cycles at R = 40, so a write
that meets write-back retries has a far looser bound, and the testbench
also checks that such writes are answered before the streams beside them
end. In releases 1.1 and 1.2 the bound is (2N + 1)(2R + L + (M + 1)(R + L +
20H + 156) + 1134(3 + 3H) + 4(R + 15) + 14), and it holds only while no
write-back line is short and no lookup read waits behind writes on
``dram_cmd``. The testbench asserts W for every request of its stress runs
and of its phases that stream writes beside a slow ``dram_cmd``, with R, L
and H taken as the longest services seen so far in the run and M as the
number of other indices in use, 6 in the random traffic of seven indices.

Memories
========

The seven SRAMs are fakeram7 macros of the ASAP7 kit. Each one stands behind
a wrapper with its own behavioural model, because the kit has no model for
these sizes. They are single-ported with one read or one write a cycle. The
instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 14 22

   * - Memory
     - Macro
     - Instances
     - Word
     - Use
   * - fill buffer
     - fakeram7_64x256
     - ``u_fill_ram0``, ``u_fill_ram1``
     - MSHR
     - media data of beat 0 and beat 1
   * - write staging
     - fakeram7_64x256
     - ``u_stage_ram0``, ``u_stage_ram1``
     - slot
     - host write data of beat 0 and beat 1
   * - byte mask
     - fakeram7_128x64
     - ``u_stage_mask_ram``
     - slot
     - 64-bit byte mask of a staged line (words 64 to 127 unused)
   * - victim buffer
     - fakeram7_64x256
     - ``u_victim_ram``
     - {entry, beat}
     - 32 dirty lines
   * - target list
     - fakeram7_128x64, fakeram_256x64 above 32 MSHRs
     - ``u_target_ram``
     - {MSHR, target}
     - 4 targets of each MSHR

A staged line costs one write and one read in each staging RAM, so the byte
mask is stored as one 64-bit word for each line. At one write hit every two
cycles each staging RAM is busy in every cycle. The staging RAMs are granted
in the order below.

1. An L2 read.
2. A fill read that has waited 8 cycles.
3. An ingress beat held in the one-beat buffer.
4. Any other fill read.
5. A new ingress beat.

An ingress beat that loses waits in the one-beat buffer, or in the
two-entry input queue of I0 when the buffer is full. ``host_req_ready``
falls when that queue is full or no slot is left, so a fill read that takes
the staging RAMs may or may not lower it in that cycle.

An L2 read of a slot whose beat still waits in the one-beat buffer takes
the beat from the buffer, because the staging RAM does not hold it yet.

The kit's model gives 218 ps from clock to read data and 50 ps of setup at
every corner. Sign-off derates these by 10%. The model does not slow down at
SS as the kit's logic does, so the RTL is pipelined for a 320 ps read, which
is derived in section 11.3. Every figure that rests on this model is an
estimate.

Interfaces
==========

Every data port is a valid/ready channel on clk_core. The ports are grouped
by edge as shown below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Channel
     - Function
   * - north
     - ``host_req_``
     - host requests, reads in one beat and writes in two
   * - north
     - ``host_rsp_``
     - read data in two beats, write completions in one
   * - east
     - ``dram_cmd_``
     - line read and write commands at a DRAM index
   * - east
     - ``dram_wr_``, ``dram_rd_``
     - 288-bit line beats to and from DRAM
   * - south
     - ``media_req_``, ``media_rd_``
     - media line reads and their returns, by MSHR number
   * - south
     - ``media_wq_``
     - victim lines to the media write queue
   * - west
     - ``ahb_``
     - AHB-Lite register slave on hclk
   * - west
     - (none)
     - clocks, resets and scan

A DRAM write command is presented together with its first data beat, and
both beats leave the write-back buffer on consecutive cycles. Port delays
are taken against the mean clock arrival at the port registers. The
constraints drive every input with BUFx2_ASAP7_75t_R and load every output
with 10 fF. DRAM-Cache Controller: Ports and Registers gives every port, its
rules and the register map.

Clocks, resets and modes
========================

Clocks and modes
----------------

The block has three clocks, listed below.

============ =========== ======== ==============================================
Clock        Port        Period   Domain
============ =========== ======== ==============================================
clk_core     clk_core    1.0 ns   every data port and the datapath
hclk         hclk        5.0 ns   AHB slave, asynchronous to clk_core
scan_clk     scan_clk    10 ns    both trees in shift mode
============ =========== ======== ==============================================

The two modes and their constraints are listed below.

======= ========================= ===================================
Mode    Constraints               Case analysis
======= ========================= ===================================
func    ``constraints/func.sdc``  ``test_mode`` 0, ``scan_en`` 0
shift   ``constraints/shift.sdc`` ``test_mode`` 1, ``scan_en`` 1
======= ========================= ===================================

A clock mux (``dcc_clock_mux``) in each domain selects ``scan_clk`` when
``test_mode`` is 1.

Resets
------

The functional flops take their reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. ``rst_core_n`` is asserted asynchronously and
released through a two-stage ``dcc_reset_sync``. Every ready and valid
output of the data ports is gated by the asynchronously asserted reset, so
no transfer is taken or offered while the logic behind a port is in reset.

``hresetn`` is released synchronously to hclk, as AHB-Lite requires. The hclk
flops therefore use it directly, and an AHB transfer in the first cycle after
the release is taken. Only the copy of ``hresetn`` that reaches clk_core goes
through a synchronizer.

A reset of clk_core alone clears every request, chain, MSHR, victim and slot.
No completed write is lost, because every dirty line is still in DRAM
(rule 5) and a write completes only after its line is in DRAM (rule 8). The
reset also resets the host interface, so the host issues again every request
that had no complete response. A reset of hclk alone returns the registers
to their defaults, and the core sees the defaults through its synchronizers.
An AHB access that needs clk_core while that domain is in reset ends with an
ERROR response.

The counters and the error log cross to hclk by a request and acknowledge
handshake into held snapshot registers. The control bits cross to clk_core
through two-flop synchronizers. The request's synchronizer resets to 1,
and after a reset of clk_core the core takes a snapshot and raises the
acknowledge only for a request that it has seen low since that reset. A
request that was up before a short reset of clk_core, which hclk may not
yet have seen, therefore never reloads the held values that the slave may
be loading, and the slave ends it with the values copied before the reset
or with ERROR (Ports and Registers, section 8.3).

Clock gating
------------

Clock gating has two levels in the RTL. A unit gate stops each unit, and
its enable comes from the unit's request valid and busy state. A leaf gate
sits on every multi-bit register that has a load enable. The full-load run
clocks only about 2,500 flops of the hit path, so the flops that stay
clocked while the block is idle are held to about 150 (state bits, valids
and synchronizers). The test enable of every gate is ``scan_en``.

In the layout each leaf gate is copied once for every cluster of up to 16
of its registers within 12 um, and each copy drives its cluster itself,
without a buffer below it. Each unit gate is then copied in the same way
over the places that its leaf gates have taken. The unit gates stay in the
tree, so a register behind a leaf gate sees two gates in series. Folding
the unit enable into every leaf gate (each leaf gate then takes the root
clock and the unit's enable ANDed into its own) shortens the insertion
delay, but the tree then runs up to every leaf gate while the block is
idle, and idle power is far above its target. The fold is therefore
applied only to the gates of the skew schedule's row, which must move to
taps of the ungated tree, and ``CLOCK_GATE_FOLD`` in the layout settings
turns it on for every gate. Both latches of a folded gate sample their
enables at the same rising edge, so the registers see the same edges as in
the RTL, and the equivalence check proves the clock gates as enables.

Scan
----

Scan uses 16 chains, stitched by location after global placement. Chains 0
to 14 hold clk_core flops and chain 15 holds hclk flops, so no chain crosses
between clock trees. The reset synchronizers are built from asynchronous
flops, which have no scan version, and stay out of the chains. No chain ends
on the first stage of a synchronizer.

Timing budgets and skew schedule
================================

Budgets
-------

At SS (0.63 V, 100 C) a clk_core path between scan flops has about 795 ps for
logic and wire, and the derivation is in section 11.1. An input path has
about 520 ps (host), 470 ps (DRAM) and 420 ps (media) to its first register.
An output path has about 510, 460 and 410 ps from its register's clock edge
to the pin, clock to output included (section 11.2). Port registers stand
at the edge of the logic area nearest their pins. Synthesis is constrained to
these figures.

Clock tree
----------

The clk_core tree is rooted at the west edge, at the clock mux in the
channel between the SRAM columns. Each clock port drives its mux through a
BUFx3. The mux and the tree's buffers are SLVT cells, and the trunk is
built of the fast x12 buffer (BUFx12f), whose drive lets the tree reach the
registers with one level fewer than the plain x12 cell. Unscheduled flops
are balanced within 80 ps at an insertion delay of at most 350 ps at SS
with the late derate, counted from the ``clk_core`` port with its BUFx2
driver. Offsets are early only, so they do not add to the insertion delay.

Skew schedule
-------------

Scheduled offsets fall into the two classes below. Each offset is listed with
its reason in ``constraints/skew_schedule.tsv``. The registers of a row get
clock gates of their own ahead of the tree, each driving its registers
through one buffer, and the tree ends at these gates. After the tree, each
such gate moves to the tap of the ungated tree that brings its registers
nearest the offset, judged on a new estimate for each tap tried.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Sinks
     - Offset
     - Reason
   * - SRAM clock pins
     - up to 100 ps early
     - reads into the response merge, the byte merge and the ECC encoder.
       The SRAM address and data registers stand beside each macro to pay
       for the earlier capture. No row is built: after the tree, the paths
       that the SRAMs launch have over 100 ps of setup slack, so an early
       SRAM clock would only add hold buffers on their inputs.
   * - L3 lookup registers
     - 60 ps early
     - MSHR match, merge decision and allocate in one cycle. Their launch
       paths have about 0 ps of setup slack at the tree before the offset.

In release 1.2 the L3 decision loop keeps the sources that the offset was
scheduled for. The park register feeds only the load mux of the line
register and the fetch slot mux, never the decision logic. Its load enable
comes from the waiting line and its own valid bit, which are shallow
registered terms, and the decision only sets the valid bit. The parked
slot enters the fetch slot mux beside the head slot, selected by the
registered valid bit, so the late select from the decision still passes a
single 2:1 mux level. The new terms of the pass end (a waiting line, the
valid bit and the swap at the 16th decision, all decoded from registers)
join the decision's last-member term through one gate input.

Each routed arrival must lie within 15 ps of its schedule. An early launch
adds hold repair at FF, and hold buffers must stay under 10% of the
standard-cell area.

Threshold voltages
------------------

Synthesis maps to LVT and RVT. SLVT is used by the clock tree's buffers and
the two clock muxes only, never on flops or clock gates. No repair step may
pick an SLVT cell. The SLVT buffers take 36 ps off the latest register of
the same tree in LVT. SLVT is limited to 25% of the cells, and its leakage
counts in the idle power.

Floorplan, power grid and layers
================================

Outline and macros
------------------

The outline is a rectangle, 1.3 wide to 1 high. It is fixed at RTL freeze
at 52% utilization of the scan netlist with its macros, at a die of 222.48
by 171.18 um (section 10.3), against about 200 by 155 um from the size
estimate (section 11.7).

The SRAMs have all their signal pins on one side edge, on M4 (about 520 pins
on the 46.8 um edge of the 64x256). The macros therefore stand in columns
with their pins facing the logic, and no channel has two pin edges facing
it. The three busy edges stay free for the port registers, so the columns
stand along the west edge.

* The west column is flush with the core edge, orientation MY. It holds
  ``u_fill_ram0``, ``u_fill_ram1`` and ``u_victim_ram``, with the victim RAM
  at the south end nearest the media pins.
* The second column stands about 15 um east of the first, orientation MY.
  It holds ``u_stage_ram0`` and ``u_stage_ram1`` at the north end nearest
  the host request pins, then ``u_stage_mask_ram`` and ``u_target_ram``.
* The logic is east of the columns. Host ingress and the tracker run along
  the north edge. The DRAM registers, ECC decode, byte merge and ECC encoder
  run along the east edge, with the response merge in the north-east corner.
  The media registers run along the south edge, and the lookup decision, the
  MSHR file and the fill unit sit in the centre.
* The west edge pins (AHB, clocks, resets and scan) cross the columns on M6.
  The AHB registers and the reset synchronizers stand at the west side of
  the logic area.

Macros have 2 um halos, and the pin channel of a column is at least 12 um
wide.

Column fit
----------

The macro sizes below are those of the kit's LEF files. In R0 the signal
pins of every macro lie on its west edge, so orientation MY turns them east
toward the logic.

================= ============== ============ ===========
Macro             Width (um)     Height (um)  Area (um2)
================= ============== ============ ===========
fakeram7_64x256   33.25          46.80        1,556.1
fakeram7_128x64   16.72          21.60        361.2
fakeram_256x64    16.72          42.00        702.2
================= ============== ============ ===========

The height of each column, with a 2 um halo on both sides of every macro, is
compared with the outline height of about 155 um below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 14 14

   * - Column
     - Macros
     - Macro height (um)
     - With halos (um)
     - Spare (um)
   * - west
     - 3 x 64x256
     - 140.4
     - 152.4
     - 2.6
   * - second, 32 MSHRs
     - 2 x 64x256, 2 x 128x64
     - 136.8
     - 152.8
     - 2.2
   * - second, above 32 MSHRs
     - 2 x 64x256, 128x64, 256x64
     - 157.2
     - 173.2
     - -18.2

Both columns fit at 32 MSHRs, with about 2 um to spare. The outline can
therefore not be lower than about 153 um, whatever the cell area. Above 32
MSHRs the second column is 18 um taller than the outline, so a larger
MSHR_ENTRIES needs either an outline at least about 174 um high or another
place for the target list. It is adopted only with a floorplan that passes
the floorplan check against the LEF sizes.

Across the outline, the west column takes 33.25 um, the channel between the
columns 15 um, the second column 33.25 um and its pin channel at least
12 um. The logic area then starts about 94 um from the west edge and is
about 106 um wide. The staging RAM reads cross about 120 um to the byte
merge and ECC encoder at the east edge, and every SRAM read path stays
within about 150 um, inside the 795 ps stage with the 320 ps read
(section 11.3).

Pins and layers
---------------

Pins sit on M4 and M6 on the east edge and on M5 and M7 on the north and
south edges. The macros obstruct M1 to M4, and the west column is flush with
the west edge, so the west pins use M6 only. The pin count of each edge is
given below.

======= ====== ================== =========================================
Edge    Pins   Layers             Channels
======= ====== ================== =========================================
north   631    M5, M7             ``host_req``, ``host_rsp``
east    613    M4, M6             ``dram_cmd``, ``dram_wr``, ``dram_rd``
south   614    M5, M7             ``media_req``, ``media_rd``, ``media_wq``
west    125    M6                 AHB, clocks, resets, test, scan
======= ====== ================== =========================================

The 631 host pins spread over the 106 um of the north edge in front of the
logic area come to one pin every 0.34 um on each of the two layers, or about
seven M5 tracks (48 nm pitch). The east edge has one pin every 0.5 um on
each layer, and the 125 west pins on M6 fill a small part of the 155 um edge
(64 nm pitch).

Power grid
----------

Signals route on M1 to M7, and M8 and M9 belong to the top level. The grid
has M1 and M2 rails, M5 and M6 straps, and M7 straps that form the block's
supply pins. M5 straps over each macro reach its M4 supply pins. Over the
macros M6 is the only horizontal signal layer, and the buses to the west
column cross the second column on it, so the M6 straps there stand at twice
the core's pitch (10.8 um). For IR analysis each 64x256 draws 4 mW and each
128x64 1.5 mW, the figures of the requirements. The static drop must stay
within 3% on VDD and on VSS, measured from the block's M7 pins.

Size
====

Estimate
--------

The planned size is about 50,000 placed cells. The estimate by unit at 32
MSHRs is given below. It is an estimate, and the counts of the first
synthesis replace it.

=========================================================== ======= =======
Unit                                                        Flops   Cells
=========================================================== ======= =======
ingress and lookup tracker (64 entries)                     4,500   12,000
ECC decode, tag compare, lookup decision, line register     1,700   7,000
MSHR file (32 entries)                                      1,800   6,000
victim buffer control (32 entries)                          1,500   4,000
fill, target service and line register                      1,100   5,000
write path, write-back buffer, ECC encode, DRAM command     2,200   7,000
response merge                                              600     2,500
registers and crossings                                     500     2,000
total                                                       13,900  45,500
=========================================================== ======= =======

The parameter MSHR_ENTRIES (24 to 48) is set from the synthesized counts
(section 10.2). Above 32 the target list uses fakeram_256x64, which needs
the floorplan change of section 9.2.

Measured size
-------------

Synthesis (SS libraries, LVT and RVT, every register kept) builds each
unit with the clock mux seen as a pass-through, which puts a leaf gate on
17,041 of the flops, and then assembles the top. Synthesis infers no leaf
clock gate behind the clock mux itself, and would build the load enables
from AO32 hold multiplexers and inverters instead. The counts by
MSHR_ENTRIES are given below.

============= ============= ============ ============
MSHR_ENTRIES  Cells         Flops        Leaf gates
============= ============= ============ ============
24            62,631        17,912       963
32            64,104        18,408       989
48            67,909        19,402       1,037
============= ============= ============ ============

MSHR_ENTRIES is set to 24, the value that comes nearest 50,000 cells. The
count is about 12,600 above the estimate, so the design is planned at
about 63,000 cells (17,900 flops) instead of 50,000. The excess over the
estimate lies mainly in the lookup tracker (22,600 cells and 5,194 flops
for 64 entries, against 12,000 cells for ingress and tracker together in
the estimate). Read-miss bandwidth at 24 entries is about 1.5 GB/s
(section 11.5). The counts by unit at 32 MSHRs are kept with the
synthesis notes of the build.

RTL freeze and outline
----------------------

The RTL is frozen at commit 4ef46ff. A later change needs its reason from a
report, a review or a failing test. The outline is computed from the scan
netlist of the frozen RTL (10,853 um2 of cells with scan flops and 8,503
um2 of macros) at 52% utilization and 1.3 wide to 1 high. The frozen
figures are given below.

============ =================== ==============
Item         Size (um)           Area (um2)
============ =================== ==============
core         220.32 x 169.02     37,238
die          222.48 x 171.18     38,084
============ =================== ==============

The core is larger than the estimate of about 200 x 155 um, because the
measured size is larger than the estimated one. Both macro columns fit its
height with about 16 um to spare (section 9.2).

Release 1.2
-----------

ECO 1 adds the park register to the lookup unit and the larger skid with
the ahead register to the response merge. Both the frozen RTL and a copy
with the RTL patch of ECO 1 were synthesized unit by unit with the same
settings, and the counts are given below.

===================== =========== ========= =========== =========
Unit                  Cells 1.1   Flops 1.1 Cells 1.2   Flops 1.2
===================== =========== ========= =========== =========
lookup                7,868       2,695     9,551       3,326
response merge        2,678       845       4,276       1,968
all other units       50,365      14,269    50,818      14,269
total                 60,911      17,809    64,645      19,563
===================== =========== ========= =========== =========

The 1,754 added flops follow from the RTL. The lookup unit gains the 630
bits of the park register and the ``park_second`` flag. The response merge
gains four skid entries of 275 bits (1,100), the ahead register (18) and 5
bits of skid control. Cells rise by 3,734 (6.1%) and cell area from
17,885 to 18,642 um2 (4.2%). The assembled top counts 64,319 cells and
19,533 flops, against 60,982 and 17,779 for release 1.1. Release 1.2's
netlist keeps release 1.1's netlist of every other unit and takes only
the two changed units from this synthesis, so it counts 64,230 cells and
19,533 flops. Utilization on the frozen outline, the hold buffer area and
idle power are measured again on the layout of release 1.2, under its own
sign-off configuration.

Release 1.3
-----------

ECO 2 adds the read turn to the DRAM command unit, the write-back line
turns to the lookup unit and one flag to the registers. The copy with the
RTL patches of ECO 1 and ECO 2 was synthesized with the same settings as
release 1.2's copy, and the counts that change are given below.

===================== =========== ========= =========== =========
Unit                  Cells 1.2   Flops 1.2 Cells 1.3   Flops 1.3
===================== =========== ========= =========== =========
lookup                9,551       3,326     10,488      3,462
DRAM command          849         172       848         173
registers             3,430       1,192     3,504       1,193
whole top             64,319      19,533    65,447      19,671
===================== =========== ========= =========== =========

The lookup unit gains the two 64-bit vectors of requests retried once and
of waiting requests, the 6-bit turn pointer, its valid bit and the flag
that any request waits (136 flops). The DRAM command unit gains the read
turn and the registers the flag that the request was seen low. Cell area
rises from 18,611 to 18,718 um2 (0.6%). Release 1.3 is a new layout of
this netlist on release 1.1's outline, so its utilization, hold buffer
area and idle power are those of its own layout.

Derived sizes and margins
=========================

Stage budget at SS
------------------

The logic and wire time of a clk_core stage between scan flops at SS is
derived below.

=================================================== ===========
Term                                                ps
=================================================== ===========
clock period                                        1000
setup uncertainty                                   -30
clock to output                                     about -90
setup                                               about -30
clock OCV outside the common trunk                  about -15
subtotal                                            835
5% OCV on the data path (835 / 1.05)                about 795
=================================================== ===========

Port budgets
------------

The budget of a port path at SS is the period less the port delay, the
uncertainty and about 20 ps of OCV. An input path also loses the setup of
its register. An output path loses 40 ps for its register's clock against
the mean arrival, and its figure includes clock to output. The budgets are
derived below.

======= ========== ============ ============= ==============
Port    Clock      Port delay   Input budget  Output budget
======= ========== ============ ============= ==============
host    clk_core   400 ps       about 520 ps  about 510 ps
DRAM    clk_core   450 ps       about 470 ps  about 460 ps
media   clk_core   500 ps       about 420 ps  about 410 ps
AHB     hclk       2.0 ns       about 2.7 ns  about 2.7 ns
======= ========== ============ ============= ==============

The AHB figures use the 150 ps uncertainty of hclk and 5% OCV on a path of
about 2.8 ns.

SRAM read budget
----------------

The SRAM read figures are derived below. All of them rest on the kit's
abstract SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Figure
     - Value
   * - clock to read data, kit model, every corner
     - 218 ps
   * - with the sign-off derate of 10%
     - about 240 ps
   * - design figure, 218 ps x 1.46 (SS to TT)
     - about 320 ps (estimate)
   * - logic and wire after a read, (1000 - 30 - 30 - 15 - 320) / 1.05
     - about 575 ps (estimate)
   * - the same with the SRAM clock 100 ps early
     - about 670 ps (estimate)
   * - logic and wire into an SRAM input (50 ps setup), clock 100 ps early
     - about 680 ps (estimate)

The last row is (1000 - 30 - 90 - 50 - 15) / 1.05 less the 100 ps early
capture, which is why the address and data registers stand beside each
macro.

Slots and DRAM round trip
-------------------------

A slot is held from acceptance until its request is decided, which spans
the DRAM round trip. A write hit holds its slot until it is completed, and
a long chain frees the slots of its write hits with a write-back every 4
decisions (rule 1). Of the 64 slots at most 16 are held by write
targets, so at least 48 serve lookups. At one request every two cycles,
48 slots cover 48 x 2 = 96 cycles. Full hit throughput therefore holds for
a DRAM round trip of up to 96 cycles.

MSHR count and miss bandwidth
-----------------------------

Under a steady read-miss load each MSHR holds one line for the media read
of 1,000 cycles (1 us) and for its own turnaround T, which section 14.7
counts from the RTL. The read-miss bandwidth is therefore
N x 64 B / (1,000 + T) cycles at 1 GHz, where N is MSHR_ENTRIES. T is 49
cycles at the testbench's DRAM latency of 20 cycles, and the figures for
the accepted range are given below.

============= ===================================
MSHR_ENTRIES  Read-miss bandwidth (derived)
============= ===================================
24            1.46 GB/s (24 x 64 B / 1,049 ns)
32            1.95 GB/s (32 x 64 B / 1,049 ns)
48            2.93 GB/s (48 x 64 B / 1,049 ns)
============= ===================================

Hit throughput
--------------

A 64-byte hit every two cycles at 1.0 GHz gives 64 B / 2 ns = 32 GB/s. This
matches the x8 CXL port at 32 GT/s.

Outline
-------

The outline figures below follow from the size estimate. Section 10.3
gives the frozen outline.

=================================================== =================
Figure                                              Value
=================================================== =================
outline at 52% and 1.3:1 (size estimate)            about 200 x 155 um
outline area                                        about 31,000 um2
placed area at 52%                                  about 16,100 um2
macro area (5 x 64x256, 2 x 128x64)                 8,503 um2
standard-cell area left                             about 7,600 um2
mean area of one of 50,000 cells                    about 0.15 um2
lowest outline height for the macro columns         about 153 um
=================================================== =================

Protocol verification
=====================

Models
------

The ordering and retry rules of section 4 are checked by two Murphi models
at one DRAM index with two tags, A and B. Both check the same properties
(section 12.2), and both pass with the rules of section 4, apart from the
difference in rule 1 given in section 12.3.

The message model makes every handshake on ``host_req``, ``dram_cmd``,
``dram_rd``, ``media_req``, ``media_rd``, ``media_wq`` and ``host_rsp`` a
step of its own, which may fire in any order that the channels allow, so
latencies are unbounded. The decision of a whole chain at L3 is one step. A
message that arrives in a state that does not expect it, such as a
``dram_rd`` return without a lookup in flight, is an error. The model also
holds one ``rst_core_n`` pulse at any point, after which the DRAM and media
controllers drop the returns of earlier commands and keep the writes they
accepted.

The pipeline model advances one ``clk_core`` cycle per step, with
``host_req`` and ``dram_cmd_ready`` as free inputs and a free choice at the
I2 arbiter between lookup reads and writes. Within a cycle the stages are
evaluated from the DRAM side back to the host, so each stage sees what the
later stages did in that cycle. The DRAM controller of the model may hold
``dram_cmd_ready`` low while a ``dram_rd`` return waits.

The pipeline model also holds the pass limit of L3 and the write-back by
decided members, with a limit of one decision and a batch of one member,
the smallest values at which they act. A line waits behind the line
register while its return is held on ``dram_rd``. A second run of the
model, the wide run, has three slots, three chains and a batch of two
members. With two slots and one decision a cycle a chain at L3 never has
more than two members, so only the wide run reaches a chain that goes on
after a write-back queued at a read decision, and a pass that ends with its
write-back still queued. A switch of the model turns each rule off. With
the pass limit off, the model fails the pass limit property, which is the
fault that the limit removes. The message model decides a whole chain in one step and holds
neither rule.

In both models other indices take and free the MSHR and the victim entry
and send one command, either a lookup read or a write-back line. Line data
is one value for each half of the line. Request k writes the value k + 1
into one half, so values grow in acceptance order, and a zeroed line holds
0. A run starts from a zeroed DRAM, a clean line of tag A or a dirty line of
tag A. The sizes of the models, the smallest at which two requests to one
index meet every table, are given below.

.. table:: Model sizes

   ===========================  ========  ========  ===============
   Item                         Messages  Pipeline  Pipeline, wide
   ===========================  ========  ========  ===============
   host requests per run        3         3         3
   tracker slots                3         2         3
   chains                       3         2         3
   write-back lines             2         2         2
   MSHRs (targets each)         1 (2)     1 (2)     1 (2)
   slots held by write targets  3         1         1
   victim entries               1         1         1
   retry queue entries          1 chain   1 chain   1 chain
   ``dram_cmd`` accepted queue  2         2         2
   ``dram_rd`` returns queued   2         1         1
   commands of other indices    1         1         1
   pass limit (decisions)       none      1         1
   write-back batch (members)   none      1         2
   ===========================  ========  ========  ===============

Properties
----------

Each model checks the properties below in every reachable state. Covers of
each retry reason, of the victim path, of a merge into the MSHR, of rule 2
holding a retried head and of a full write-back buffer must each be hit, so
that a pass is not vacuous. The pipeline model adds covers of a pass ended
at the limit, of rule 2 holding the rest of that pass, of a write-back
queued by decided members (also at a read decision), of one that waits for
the other line, and of two write-backs of one chain queued at once. The
wide run drops the cover of a full tracker, which three slots never reach.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - Meaning
   * - data and order
     - A read returns, for each half, the last write to its line accepted
       before it.
   * - completed write survives a reset
     - Every completed write is held by DRAM, with its accepted commands,
       or by the media.
   * - dirty line kept
     - A dirty line is overwritten in DRAM only while the media or the
       victim entry holds it.
   * - clean line
     - A clean line, after the queued write-backs, equals the media copy.
   * - quiet state
     - With nothing in flight, each line holds its last write.
   * - every request answered
     - From every state, a state without an outstanding request can be
       reached.
   * - no overtaking
     - A chain retried for a resource (rule 4) is never overtaken by
       another index. While it waits, only chains granted before it take
       an MSHR or a victim entry, and while its grant is held one of each
       stays free for it. The message model, with one MSHR and one victim
       entry, checks that no other index takes the entry that the chain
       lacked. The pipeline model holds the resource queue itself, and its
       two-MSHR run also holds a waiting chain of another index.
   * - victim match not needed
     - No miss allocates an MSHR while a victim of its line waits in the
       victim buffer (rule 5).
   * - pass limit
     - Pipeline model only. While a line waits on ``dram_rd`` behind the
       line register, L3 decides at most the pass limit of members before
       the pass ends.
   * - expected messages
     - Message model only. No ``dram_rd`` or ``media_rd`` return arrives
       without a request in flight, and no request is answered twice.

After the reset of the message model, a read must return, for each half, a
value between the last completed write and the last accepted write, since
a write without completion may or may not take effect (DRAM-Cache
Controller: Ports and Registers, section 7.1).

Left out
--------

The models leave out the parts below, which the testbench covers.

* ECC, the metadata fallback of rule 9 and the poison rule of rule 6.
* Bytes and beats. A write covers one half of the line, and the DRAM write
  command with both ``dram_wr`` beats is one handshake, as is a lookup
  return.
* The ``host_rsp`` port. Responses are taken when decided, so the hold of
  L3 for ``host_rsp`` is not modelled.
* Staging RAM arbitration and the fill read priority, slot accounting
  beyond one write-target slot, and the fixed latencies.
* Other indices as real chains. Starvation under load (DR-5) is shown as
  one overtaking, not as a livelock. The line that waits behind a pass is
  always a lookup of another index, and two long chains that end each
  other's passes in turn are not modelled.
* The pass limit and the batch at their design value of 16. The counts only
  decide when a pass ends or a line is queued, so the values 1 and 2 take
  the same paths. The cycle bounds on the wait of a line behind a pass and
  on the completion of a write inside a stream need streams of more than 16
  requests at the two-cycle decision cadence and the ``host_rsp`` hold, so
  they are asserted by the testbench. The pipeline model checks the wait in
  decisions only.
* In the pipeline model, L3 decides one request a cycle instead of one
  every two cycles, the host may send a request every cycle, L0 to L2 are
  folded into the DRAM latency, and there is no reset.
* Unfair schedules. Liveness is checked as the reachability of a quiet
  state from every state, which finds deadlocks and traps only.
* In release 1.2, the write-back batch of 4 and the skid buffer, which
  change no order. The pipeline model holds the park register, the resume,
  the stale mark of a parked chain and the swap at the pass limit, with
  one act of another index's chain a run. Its two-slot run leaves out the
  swap back of another index, and its limit and wide runs check
  invariants only (model description, sections 7 and 8). The message
  model holds the rules of release 1.1.

The models reserve a write-back line when the head of a chain that holds a
write reaches L3, and at a write's own decision only for a write that joins
the chain after its head reached L3. The design reserves at the first write
hit in every case (rule 1), which the models check in the second form only.
The batch count starts at the first write merged into the line in both
cases, as in the design. The age rule of section 4.4 is checked by the
testbench only.

Results
-------

``make model`` builds and runs both models, the wide run and the hazard
runs, with 4 threads. A run that exceeds 300 s counts as a failure. The
counterexample run is the pipeline model with rule 2 for new requests only.
It prints the shortest trace of the lost write of R-3 and is started by
``make -C model counterexample``. The runs of the design are given below,
in wall-clock time including the liveness pass.

.. table:: Model runs

   =================================  =========  =====  =====================================
   Run                                States     Time   Result
   =================================  =========  =====  =====================================
   message model                      7,144,316  96 s   pass
   pipeline model                     3,580,256  103 s  pass
   pipeline model, wide run           5,128,636  147 s  pass
   counterexample run, 1 thread       2,611,149  54 s   fails as expected, trace of 21 steps
   =================================  =========  =====  =====================================

The figures above are those of release 1.1's models. For dcc48 the
pipeline model holds the resource queue of rule 4 (section 14), and its
two-MSHR run passes with 1,502,574 states in 92 s. The model's README
gives the current figures of every run.

For release 1.3 the pipeline model holds the read turn of I2 (section 3)
and the write-back line turns of rule 1. The turns run gives other indices
two write-back lines besides their one command, with two host requests,
and passes with liveness (3,865,544 states in 193 s on 4 threads). With
the turns, liveness does not fit the limit in one two-slot run, so the
two-slot run checks the invariants and covers, and three more runs check
liveness from a zeroed, a clean and a dirty line. The turn of a request
behind up to 63 others and the cycle bounds of both turns are left to the
testbench (``stress`` run). In the model an install takes one of the two
write-back lines in order, where the design holds it in the fill unit
(rule 10), so an install can take the line kept for a turn there. Two
hazard runs cover the turns, a held read that lets more than one write
pass and a freed line that goes past the waiting request, and both fail
as they must.

With the write-back by decided members turned off and its covers dropped,
the pipeline model passes with 3,504,622 states in 94 s.

A hazard run sets one switch of the models false, which restores one hazard
of the Design Review or breaks one rule, and must fail. All 28 hazard runs
fail. The property that fails first is listed below as recorded, and for
some switches it varies with thread timing. ``make model`` takes about 30
minutes in all.

.. table:: Hazard runs

   ============================  ==========  =========  =================================
   Hazard restored               Case        Models     First property that fails
   ============================  ==========  =========  =================================
   rule 2 on new requests only   R-3         both       completed write survives a reset
   no chains                     DR-1        both       data and order
   retried entries leave chain   DR-3        both       data and order
   L3 waits on ``dram_cmd``      DR-4        pipeline   every request answered
   freed entry to another index  DR-5        pipeline   no overtaking
   install before its victim     DR-9        both       completed write survives a reset
   completion at the merge       DR-9        both       completed write survives a reset
   no stale mark on install      rule 2      messages   completed write survives a reset
   no stale mark at L3           M-1         pipeline   completed write survives a reset
   write-backs in any order      M-2         both       completed write survives a reset
   returns survive a reset       DR-8        messages   expected messages
   pass goes on past the limit   pass limit  pipeline   pass limit
   rest of a pass not held       rule 2      wide run   data and order
   chain's next line sent first  rule 10     pipeline   completed write survives a reset
   register clean after a batch  M-3         pipeline   completed write survives a reset
   clean miss passes the queue   DS-4        two-MSHR   no overtaking
   held read lets writes pass    section 3   pipeline   held read waits for one write
   freed line past the waiter    rule 1      turns run  freed line goes to the waiter
   ============================  ==========  =========  =================================

With a batch of one member, the write-back of a pass is queued at the
write's own decision and I2 takes it before the pass can end, so the hold of
the rest of a pass is tested on the wide run only.

Counterexamples
---------------

Every counterexample of the models has a directed test in the bench. The
test drives the same case at the ports, sweeps the back-pressure edges over
the window in which the hazard occurs, and ends with a read of every line
touched, checked against a reference model that applies the writes in
``host_req`` acceptance order. The cases, the checks that each test adds
and the testbench run that holds the test are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 32 40 18

   * - Case
     - Counterexample
     - Check of the directed test
     - Run
   * - R-3
     - A head retried for an MSHR reads its index while a write-back of it
       is queued, and a later install replaces the completed write.
     - No lookup read of an index is on ``dram_cmd`` while a write-back or
       install of it is queued.
     - ``retry_order``
   * - DR-1
     - Without chains, a read's lookup reaches DRAM before an earlier
       write's write-back.
     - The read returns the write's bytes, from one lookup read of the
       index.
     - ``same_line``
   * - DR-3
     - A retried write outside its chain is overtaken by a younger read.
     - The read returns the retried write's data.
     - ``retry_order``
   * - DR-4
     - L3 waits on ``dram_cmd`` while the DRAM controller holds it for an
       untaken return.
     - Every request is answered within 500 cycles, with a DRAM model that
       holds ``dram_cmd_ready`` low while a return waits.
     - ``miss_storm``
   * - DR-5
     - A freed MSHR goes to another index ahead of a retried chain.
     - The first MSHR freed after the retry goes to the retried chain.
     - ``miss_storm``
   * - DR-9
     - An install is accepted while its victim waits, or a write completes
       at its merge, and a reset loses the data.
     - No install of the index before its victim, and no completion before
       ``dram_wr`` accepts both beats, each followed by a reset.
     - ``resets``
   * - rule 2
     - A head issued before an install is decided on the old line.
     - The final read returns the write held by the install.
     - ``retry_order``
   * - M-1
     - A chain loaded at L3 is decided on the old line in the cycle in which
       the install is accepted.
     - The read returns the data merged into the MSHR.
     - ``retry_order``
   * - M-2
     - An install leaves before an older write-back of its index, which
       then overwrites it.
     - Writes of an index leave ``dram_cmd`` in reservation order.
     - ``same_line``
   * - DR-8
     - A DRAM return from before a reset arrives with no lookup in flight.
     - The first request after the reset is answered from a new lookup.
     - ``resets``
   * - pass limit
     - A read of another index waits on ``dram_rd`` while L3 decides a
       chain of one line past the pass limit.
     - With a stream to one line at one request every two cycles and a
       read hit of another index queued behind it on ``dram_rd``, the read
       hit is answered within the bound of section 4.
     - ``latency``
   * - rule 2
     - At the end of a pass, the retried rest issues its lookup read ahead
       of the pass's write-back and reads the line without the write.
     - A write followed by a read of the same line, with a read of another
       index returned while the write is decided, so that the pass ends at
       the read. The read returns the write's bytes, and no lookup read of
       the index is on ``dram_cmd`` while the write-back waits.
     - ``retry_order``
   * - rule 10
     - The line in which a chain goes on after a write-back by decided
       members leaves first and is overwritten by the older line.
     - Writes of one half of a line in a stream long enough for two
       write-backs of one chain, with ``dram_cmd_ready`` low while both wait.
       The final read returns the last write, and writes of the index leave
       ``dram_cmd`` in reservation order.
     - ``same_line``
   * - M-3
     - After a write-back by decided members the line register counts as
       clean, and a later miss of the chain replaces the line without a
       victim.
     - A write hit, enough members for its write-back, then a miss to
       another tag of the index in the same chain. The line goes to the
       victim buffer, and the final read of the first line returns the
       write.
     - ``retry_order``

The models check the pass limit with the head counted among the
decisions of the pass and with any line on ``dram_rd`` as a waiting line.
The retry at the limit lacks no resource, so the rest waits only for
rule 2. At these sizes the pass limit and the write-back by decided
members hold as section 4 states them, with the dirty line of rule 4,
which stays dirty after a write-back by decided members (M-3).

The run is selected with ``+test=`` on the testbench. In release 1.1 the
retry of rule 1 never occurs at one index. Rule 2 holds a new chain of the
index until the write-backs of the chain before it are accepted, and a
chain moves to the other write-back line only when that line is free. Only
write-backs of other indices can fill the buffer ahead of a chain. In
release 1.2 a chain resumed from the park register can meet that retry at
its own index (rule 1).

Verification and sign-off
=========================

The specification and a SystemVerilog reference model come before the RTL.
The testbench is written from this specification by an author other than
the RTL's, runs in the simulator, and has at most twelve runs, short enough
for mutants in CI. One run is a sustained hit workload that reports the hit
throughput over a steady window and then idles, so one activity file gives
both full-load and idle power. Each reset is tested alone, in mid-traffic,
with an access in the first cycle after it ends. The fixed latencies and
the ordering rules are assertions, and every counterexample of the protocol
models has a directed test (section 12.5). A second top runs the workload
again with a check that the MSHR unit's clock gate is closed over the
idle window, since no port shows that gate. It reaches inside the design,
so it runs on the RTL only.

Sign-off uses one configuration with the modes func and shift and the
kit's SS, TT and FF corners. The project's own scripts measure insertion
delay, skew, the scheduled offsets, the SLVT share, the hold-buffer area,
idle power (at SS 100 C, the targets' corner, and at TT), utilization and
the scan shift through every chain.

Derivative dcc48
================

Purpose and names
-----------------

The derivative dcc48 sets MSHR_ENTRIES to 48, the top of the accepted
range, which doubles the read-miss bandwidth of release 1.2
(section 14.7). Its function is that of release 1.2, ECO 1 included. The
ports, registers, ordering rules, fixed latencies and hit figures are
those of release 1.2.

The level and its sign-off configuration are named ``dcc48``, and the top
module stays ``dcc``. The clocks (clk_core, hclk and scan_clk), the modes
(func and shift), the corners and the port prefixes (``host_``, ``dram_``,
``media_``, ``ahb_`` and ``scan_``) are those of ``dcc``. Releases 1.1 and
1.2 keep building and signing off unchanged.

Sources
-------

The sources of dcc48 are the frozen RTL and testbench with the patches of
ECO 1 and one more pair of patches, which make applies to a copy of the
sources as it does for ECO 1. The RTL patch sets the default of
MSHR_ENTRIES in ``dcc.sv`` to 48. The testbench patch sets the testbench's
own MSHR count (``MSHR_COUNT``) to 48. Both are needed, because neither the
testbench nor the sign-off command can override a parameter, and a netlist
has none. Any further RTL change for dcc48 needs its reason from a report,
a review or a failing test.

Memories
--------

dcc48 has the seven macros listed below. Only the target list differs from
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 22 36 12

   * - Memory
     - Macro
     - Instances
     - Count
   * - fill buffer, beats 0 and 1
     - fakeram7_64x256
     - ``u_fill_ram0``, ``u_fill_ram1``
     - 2
   * - write staging, beats 0 and 1
     - fakeram7_64x256
     - ``u_stage_ram0``, ``u_stage_ram1``
     - 2
   * - staging byte mask
     - fakeram7_128x64
     - ``u_stage_mask_ram``
     - 1
   * - victim buffer, 32 lines
     - fakeram7_64x256
     - ``u_victim_ram``
     - 1
   * - target list, 48 MSHRs of 4 targets
     - fakeram_256x64
     - ``u_target_ram``
     - 1

The word address of the target list is {MSHR, target}, with 6 bits of MSHR
and 2 of target. MSHRs 0 to 31 use rows 0 to 127 as in release 1.2, MSHRs
32 to 47 use rows 128 to 191, and rows 192 to 255 are never addressed. The
256x64 measures 16.72 x 42.00 um (702.2 um2). It is as wide as the 128x64
(16.72 x 21.60 um) and a little less than twice as high, and its signal
pins are on its west edge on M4 like those of the other macros. Its kit
name is fakeram_256x64, without the 7 of the other two macros, so the
floorplan and the power grid find it by the pattern ``fakeram*``.

The SRAM power for IR analysis is given below. The requirements give no
figure for the 256x64, so it takes that of the 64x256 of equal capacity,
as an estimate.

================= ========= =================================
Macro             Power     Source
================= ========= =================================
fakeram7_64x256   4.0 mW    requirements
fakeram7_128x64   1.5 mW    requirements
fakeram_256x64    4.0 mW    estimate, figure of the 64x256
================= ========= =================================

Size
----

A trial synthesis of release 1.2's RTL with MSHR_ENTRIES at 48 counted
69,152 cells and 20,879 flops, against an estimate of about 69,500 cells
and 21,000 flops. The counts by unit are given below.

=================================================== ======== ========
Unit                                                Cells    Flops
=================================================== ======== ========
lookup tracker (``u_tracker``)                      22,737   5,194
lookup decision (``u_lookup``)                      9,532    3,326
MSHR file (``u_mshr``)                              9,525    2,772
fill (``u_fill``)                                   4,352    1,095
ingress (``u_ingress``)                             4,346    1,135
victim buffer (``u_victim``)                        4,326    2,113
response merge (``u_rsp_merge``)                    4,248    1,968
write path (``u_wr_path``)                          3,785    1,342
registers (``u_regs``)                              3,428    1,192
ECC decode (``u_ecc_dec``)                          1,954    568
DRAM command (``u_dram_cmd``)                       854      172
top level, reset synchronizer, clock muxes, gates   65       2
total                                               69,152   20,879
=================================================== ======== ========

Against release 1.2's synthesis by unit (section 10.4, 64,645 cells and
19,563 flops), the trial has 4,507 cells and 1,316 flops more. The lookup
decision and the response merge keep their flop counts, so every added
flop lies in the other units. The step is smaller than the 5,278 cells and
1,490 flops measured from 24 to 48 entries on release 1.1's RTL
(section 10.2), on which the estimate rested. The trial has about 3,100
flops more than the assembled top of release 1.1 (17,779) and about 1,350
more than that of release 1.2 (19,533). The first synthesis of dcc48 gives
the same 69,152 cells and 20,879 flops, and its report is recorded in the
runs (Derivative dcc48).

Outline
-------

dcc48 has an outline of its own, computed by the method of section 10.3
from the scan netlist of its first synthesis. The cells take 12,654.3 um2
with every flop counted at the size of its scan twin, and the macros
8,843.9 um2 (five 64x256, one 128x64 and one 256x64, from the LEF sizes of
section 9.2). At 52% utilization and 1.3 wide to 1 high they give the
outline below, which is frozen. Its die area is a locked goal of the dcc48
sign-off.

============ =================== ==============
Item         Size (um)           Area (um2)
============ =================== ==============
core         232.2 x 178.2       41,378
die          234.36 x 180.36     42,269
============ =================== ==============

The core is about 5% wider and taller than the frozen core of release 1.1
(section 10.3).

Floorplan
---------

The data flow and the pin edges are those of the frozen design, so the
floorplan keeps the two macro columns at the west edge and the logic east
of them (section 9.1). The west column holds ``u_fill_ram0``,
``u_fill_ram1`` and ``u_victim_ram``. The second column holds
``u_stage_ram0`` and ``u_stage_ram1`` at the north end, then
``u_stage_mask_ram`` and the 256x64 ``u_target_ram``. The height of each
column, with a 2 um halo on both sides of every macro, is compared with the
core height of 178.2 um below.

================= =========================== ============= ============= ==========
Column            Macros                      Macros (um)   Halos (um)    Spare (um)
================= =========================== ============= ============= ==========
west              3 x 64x256                  140.4         152.4         25.8
second            2 x 64x256, 128x64, 256x64  157.2         173.2         5.0
================= =========================== ============= ============= ==========

Both columns fit the frozen core, the second with 5.0 um to spare. The
floorplan step stops with an error when a column does not fit the core
height.

Pins stand on the same edges and layers, and in the same numbers, as in
section 9.3, because the ports are unchanged. The power grid is that of
section 9.4, with M5 straps over every macro, the 256x64 included, to
reach its M4 supply pins.

Spare cells are placed so that faults found after tape-out can be fixed
by a change of the metal layers alone. There are 20 clusters on a grid of
4 columns and 5 rows over the logic area, which runs from the halo of the
second column to the east edge of the core over its full height. The
columns and the rows are at equal pitch, and the centre of the cluster in
column i and row j lies (i + 0.5) column pitches from the west edge of the
logic area and (j + 0.5) row pitches from its south edge. The instances of
a cluster are named ``spare_ROW_COLUMN_*``. Each cluster contains the ten
RVT cells listed below and one TIELOx1, which ties every input of the
cluster low.

========== =====
Cell       Count
========== =====
INVx2      2
BUFx4      1
NAND2x2    2
NOR2x2     2
AOI22x1    1
OAI22x1    1
XOR2x2     1
========== =====

The outputs are left unconnected, and the structure check lists those pins
as exceptions for that reason. Spare cells add no function and are left
out of every size figure. The utilization figure and the shares of hold
buffers and SLVT cells count only the design's cells, and the floorplan
check leaves the spare cells out of utilization.

Miss bandwidth
--------------

Under a steady read-miss load every MSHR is held for the media read and
for its own turnaround T. In such a load a chain always waits for an
MSHR, so a freed MSHR goes to the oldest waiting chain (rule 4), and the
turnaround ends when that chain allocates it. T is counted below from the
RTL for misses with one read target each, with every port ready and no
other traffic. The testbench's DRAM model returns beat 0 on ``dram_rd`` 20
cycles after it accepts a read on ``dram_cmd``, and its media model
returns beat 0 on ``media_rd`` 1,000 cycles after it accepts a request.

.. list-table::
   :header-rows: 1
   :widths: 6 64 14

   * - Step
     - Interval
     - Cycles
   * - 1
     - Allocation at L3 to ``media_req`` valid and accepted (pick, check
       and issue of the request register)
     - 4
   * -
     - Media read, ``media_req`` accepted to beat 0 on ``media_rd`` (not
       part of T)
     - (1,000)
   * - 2
     - Beat 0 to beat 1 on ``media_rd``
     - 1
   * - 3
     - Beat 1 accepted to the start of service (beat register and line
       complete flag)
     - 2
   * - 4
     - Start of service to the target taken by the fill unit (both fill
       RAMs read, target word read)
     - 4
   * - 5
     - Target taken to both response beats taken by the response merge
     - 3
   * - 6
     - Last response beat to the install request
     - 2
   * - 7
     - Install request to the install accepted on ``dram_cmd``
     - 2
   * - 8
     - Install accepted to the MSHR in the free count (release register)
     - 3
   * - 9
     - Free count to the oldest waiting chain's lookup read accepted on
       ``dram_cmd`` (grant, pick, I2)
     - 3
   * - 10
     - DRAM read, command accepted to beat 0 on ``dram_rd``
     - 20
   * - 11
     - Beat 0 on ``dram_rd`` to the decision at L3, which allocates the
       freed MSHR
     - 5
   * -
     - T
     - 49

The read-miss bandwidth is 48 x 64 B / (1,000 + 49) cycles at 1 GHz, which
is 2.93 GB/s (derived), against about 1.46 GB/s for release 1.2. The goal
is 2.9 GB/s, which allows T up to 59 cycles. The 10 cycles left cover the
waits that the count leaves out, such as an install behind a write-back
or a lookup read on ``dram_cmd``, a target read behind a target-list write
and a media request behind the request of another MSHR, which the MSHR
file issues at one every three cycles.

The fill unit serves one MSHR at a time, and a line with one read target
holds it for 13 cycles, from the start of its service to the next start.
It can therefore serve up to one line every 13 cycles (about 4.9 GB/s).
Lines that return closer together wait for it, which happens in the first
round of a stream, whose misses are allocated at one every two cycles.
The testbench measures the figure over a steady window after that round,
in the stream phase of its ``miss_storm`` run, and prints it as
``FIGURE miss_gbps``. The goal ``bench_miss_gbps`` is at least 2.9.

Write misses
------------

Write misses do not gain from the larger MSHR file. A write target keeps
its slot until its MSHR is served, and at most 16 slots are held that way
(rule 7). A stream of write misses to distinct lines therefore keeps at
most 16 MSHRs busy, which gives at most 16 x 64 B / 1 us = 1.02 GB/s, and
about 1.0 GB/s once each MSHR's turnaround is counted, as in release 1.2.
The limit of 16 is kept, so that the other 48 slots cover a DRAM round
trip of 96 cycles at the full hit rate (section 11.4). The testbench
prints the figure of the write-miss phase of the same run as
``FIGURE write_miss_gbps``.

Victim buffer full
------------------

Pending victims never outnumber active MSHRs, so the victim buffer of 32
lines never fills at 24 entries. At 48 it can. The outcome below follows
from rule 4 and is that of the RTL, which dcc48 does not change.

With ``media_wq`` held not ready, 32 dirty misses to different indices
allocate 32 MSHRs and take all 32 victim entries. Their installs wait for
their victims (rule 5), so these MSHRs stay active and 16 stay free. The
33rd dirty miss finds no free victim entry and is retried for a resource.
From then on every miss without an MSHR match is retried for a resource as
well, a miss to an invalid or clean line included, although 16 MSHRs are
free. Hits and merges into an active MSHR are decided as usual. A chain in
the resource queue issues no DRAM read until it is granted, and no chain is
granted while ``media_wq`` is held, because no victim entry is free.

A victim entry is freed two cycles after ``media_wq`` accepts beat 1 of its
line, and it can be granted in that cycle. Let v(k) be the cycle in which
``media_wq`` accepts beat 1 of the k-th victim after the buffer filled, and
let C be a miss with n chains waiting ahead of it. When each of those n
chains takes a victim entry at its decision, C is granted in cycle
v(n + 1) + 2, as long as the free MSHRs outnumber the grants held in that
cycle (for n up to 15 in the case above).

In general, C is granted in the first cycle after the grants of all chains
ahead of it in which the free MSHRs and the free victim entries both
outnumber the grants held (rule 4). With n taken as the number of chains
ahead of C that take a victim entry, this is never earlier than
v(n + 1) + 2. A chain ahead that takes no victim entry gives back the entry
of its grant at its decision, so while no further victim is freed, such
chains are granted one after another, each after the decision of the chain
granted before it, and C waits for all of them.

C's lookup read is accepted on ``dram_cmd`` at the earliest 3 cycles after
the grant. This needs ``dram_cmd_ready`` at 1 and no write or other lookup
read waiting at I2 (section 3). C is then decided at L3 as an allocation at
the earliest R + 5 cycles after its read is accepted, where R is the DRAM
latency of section 4.3. With n chains ahead that each take a victim entry,
these are cycles v(n + 1) + 5 and v(n + 1) + R + 10. Every write or lookup
read that I2 takes ahead of C's read makes both later. In the case above
one such write is expected. When the targets of the victim's own MSHR have
been served, its install waits for the victim (rule 5), becomes ready
once the victim is accepted and is taken first.

The victim_full phase of ``miss_storm`` checks the case with an upper
bound. It holds ``media_wq``, sends 34 dirty misses and then 8 clean
misses, and asserts that exactly 32 lines are read from the media and that
no further line is read in the 400 cycles after the clean misses. It then lets ``media_wq`` accept
one victim at a time, three times. After each victim the next media read
must be that of the oldest waiting chain (the 33rd and the 34th dirty
miss, and then the first clean miss, which is C with n = 2). ``media_req``
must accept it at most R + 15 cycles after ``media_wq`` accepted beat 1 of
the victim, which counts 5 cycles to the lookup read, 1 for the install
taken first, R to beat 0, 5 to the allocation and 4 to ``media_req``. At
the phase's DRAM latency of 20 cycles the bound is 35 cycles. After each
of the first two victims no further media read may follow within 200
cycles. The testbench prints the longest wait as
``FIGURE victim_wait_cycles``, then lets ``media_wq`` run, checks that
every dirty miss wrote its victim and reads every line of the phase back.

The fill unit also waits for victims. It serves one MSHR at a time and
keeps it until the install is accepted (rule 6), and the install waits
for its own victim (rule 5). Once the fill unit has begun on the line of
one of the 32 dirty misses while ``media_wq`` is held, its targets are
answered, and the fill unit then serves no other MSHR until ``media_wq``
has accepted that victim. Read misses served after it, clean ones
included, wait as long.

Clock tree budget
-----------------

The clk_core tree of dcc48 is built again with the structure of release
1.1 (sections 7.3 and 8.2): a trunk of fast x12 buffers from the west
edge, the unit gates kept, leaf gates copied for clusters of up to 16
registers within 12 um, and the skew schedule method of section 8.3.
dcc48 has 20,879 flops, 3,100 more than release 1.1 and 1,346 more than
release 1.2, on a core about 5% wider and taller.

The budget below is derived from release 1.1's tree. The release column
gives the stages of release 1.1's latest path on extracted parasitics
(layout run 14, at SS with the late derate, from the ``clk_core`` port
with its BUFx2 driver), which add up to 324.7 ps. Each stage runs from the
input of its first cell to the input of the next stage. The release
database (run 15) is 5.2 ps later, at 329.9 ps, because its M6 straps over
the SRAMs, which run 14 lacks, move routes along the whole path. That term
belongs to no stage and is known only as the difference of the two
totals. dcc48 has the same straps, so the term is carried over unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Stage
     - Release 1.1 (ps)
     - dcc48 budget (ps)
     - Basis
   * - clock port, BUFx3 and clock mux
     - 62.7
     - 63
     - same cells, and the mux stays in the channel between the columns
   * - root and trunk buffers (four BUFx12f levels)
     - 154.8
     - 163
     - wire about 5% longer (8 ps, the stage scaled with the core), four
       levels kept
   * - unit gate copy
     - 54.8
     - 56
     - copies split over the places of their leaf gates
   * - branch buffers below the unit gate
     - 22.3
     - 23
     - one buffer level, as in release 1.1
   * - leaf gates and their clusters
     - 30.1
     - 30
     - cluster rule unchanged
   * - load of the added flops
     - 0
     - 18.6
     - ECO 1 measured 10.5 ps for 1,754 flops, scaled linearly to 3,100
   * - strap change of run 15, not a stage
     - 5.2
     - 5.2
     - same straps, measured in the total only
   * - total
     - 329.9
     - 358.8
     - cap 350

The 10.5 ps of ECO 1 is measured on release 1.2's database against
release 1.1's (340.4 against 329.9 ps). ECO 1 adds the gate copies of its
new registers at existing taps of the finished tree, so each added flop
loads a buffer that is sized for fewer. The tree of dcc48 is built again,
with leaf clusters formed from its own placement, so the added flops get
leaf gates of their own and the trunk and branch buffers are sized and
placed for the whole load. Only part of the linear load term is therefore
expected, and the tree has to recover at least 8.8 ps of it to stay within
the cap. All figures of the budget are estimates.

A trial layout of the dcc48 netlist gives the figures of the tree below,
from the project's own checks on extracted parasitics at SS.

=============================================== ============ ==========
Figure                                          Trial        Limit
=============================================== ============ ==========
latest unscheduled clk_core flop, derated       337.2 ps     350 ps
latest unscheduled clk_core flop, no derate     321.2 ps
mean unscheduled clk_core flop, derated         311.9 ps
skew among unscheduled flops (20,431)           49.4 ps      80 ps
largest offset error, routed against scheduled  10.0 ps      15 ps
=============================================== ============ ==========

The trial comes 21.6 ps below the budget total and 12.8 ps below the cap.
The insertion own check measures the same figures on the routed database
of dcc48, and those of the sign-off database are recorded in the runs
(Derivative dcc48).

The timing ECO sizes the buffer below each gate of a scheduled row on
routed arrivals, as in the releases. Sized for its offset alone, the
driver of a lookup row can be as small as BUFx3, which leaves the row's
18 registers over the clock slew limit of 60 ps at TT. In dcc48 a row
driver is therefore held to 80 ps at SS, the corner that the ECO times,
and the row gate is sized together with it, both from LVT and RVT cells.
The ratio of that slew from SS to TT is 1.36 to 1.45 for drivers near
80 ps at SS, so the hold keeps TT below 59 ps. The stronger driver
brings the row early, and an RVT gate and driver, whose delay is longer
at the same drive, win the offset back.

Scan
----

Scan uses 16 chains, stitched by location after global placement as in
section 7.4. Chains 0 to 14 hold the clk_core flops, and the stitch splits
them into 15 parts whose lengths differ by at most one flop, which is
within 1%. At the counts of the trial synthesis each of these chains holds
about 1,365 flops (20,879 flops less 408 hclk flops and the four
asynchronous reset synchronizer flops, over 15 chains, derived).

Chain 15 holds the 408 hclk flops of ``dcc_regs``: the snapshot registers
of the ten counters and the error log (361), the read data register (32),
the transfer sequencer, control and snapshot flags (11) and two two-flop
synchronizers (4). It is the shorter chain by design. The same 408 flops
form the shortest chain in the scan checks of releases 1.1 and 1.2. No
chain crosses between the clock trees.

Verification
------------

The testbench of dcc48 is that of release 1.2 with ``MSHR_COUNT`` at 48,
and it runs on the RTL and on both netlists. Its list keeps twelve runs.
The read-miss stream and the write-miss phase (sections 14.7 and 14.8),
the victim_full phase of section 14.9 and a deep phase are phases of the
``miss_storm`` run. The deep phase holds 48 misses in flight, each MSHR with merged
targets, so that target rows up to 191 are used, and a chain that waits
for an MSHR.

Protocol models
---------------

The protocol models (section 12) check the ordering rules at the smallest
sizes at which requests collide, with one MSHR of two targets, one victim
entry and one waiting chain. At 24 MSHRs the pending victims never fill
the victim buffer, so in the design a chain waits for a resource only
while no MSHR is free beyond the grants held. At 48 MSHRs a full victim
buffer with MSHRs free is newly reachable (section 14.9). Chains then wait
for victim entries while MSHRs are free, a miss to a clean line is retried
behind them although it needs no victim entry, and each grant holds an
MSHR and a victim entry together.

The RTL of dcc48 differs from release 1.2's only in the default of the
parameter, but the rules act in these new states. The pipeline model
therefore holds rule 4 as one resource queue with a joint grant, as the
tracker does, and has a run with two MSHRs and one victim entry, the
smallest size at which the victim entry is held with an MSHR while another
MSHR is free. In that run a chain of another index can also wait in the
queue. It reaches the victim entry held while an MSHR is free and a chain
waits, a clean miss retried behind a waiting chain, and two chains in the
queue, and it passes every property with its liveness pass. To fit the
time limit, other indices send no command in it, so the park register,
the swap and the pass limit are checked at one MSHR only (the model's
README gives the sizes and figures).
