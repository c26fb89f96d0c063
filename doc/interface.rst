==============================================
DRAM-Cache Controller: Ports and Registers
==============================================

.. sectnum::

Design
======

The DRAM-cache controller (level and module ``dcc``) sits between the CXL.mem
transaction layer of the memory expander (the host) and the DDR5 controller.
The DRAM is a direct-mapped, write-back cache of the NVM media, which the block
reaches through the media controller. Every data port is a valid/ready channel
on clk_core at 1.0 GHz. The registers are read and written through an AHB-Lite
slave on hclk at 200 MHz, which is asynchronous to clk_core.

The module has the parameters below. The values given are the defaults, and
the design is verified at them. MSHR_ENTRIES is the only one that may change
(24 to 48). Every release sets it to 24. The derivative dcc48 is the
same module with its default set to 48, and everything below holds for it
unless a row names it.

============== ======== ======= ==========================================
Parameter      Releases dcc48   Meaning
============== ======== ======= ==========================================
ADDR_WIDTH     46       46      host byte address bits
INDEX_WIDTH    28       28      DRAM index bits (2^28 lines, 16 GiB)
TAG_WIDTH      12       12      tag bits stored with each line
ID_WIDTH       16       16      host request identifier bits
MSHR_ENTRIES   24       48      miss status holding registers
============== ======== ======= ==========================================

Ports
=====

Clocks, resets and test
-----------------------

The clock, reset and test ports are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - Core clock, 1.0 GHz. Clocks every data port and the datapath.
   * - ``rst_core_n``
     - in
     - 1
     - async, clk_core
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on clk_core.
   * - ``hclk``
     - in
     - 1
     - (clock)
     - AHB clock, 200 MHz, asynchronous to clk_core.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low. Must be released synchronously to hclk.
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - Scan shift clock, 100 MHz. Drives both clock trees when
       ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode (func), 1 in scan shift mode (shift).
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable. 0 in func and 1 in shift. Also the test enable of every
       clock gate.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Scan chain inputs, one for each chain.
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Scan chain outputs. Tied to 0 in the RTL and connected when the chains
       are stitched after placement.

Host request
------------

The host request channel is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - clk_core
     - A request beat is presented.
   * - ``host_req_ready``
     - out
     - 1
     - clk_core
     - The block takes the beat.
   * - ``host_req_write``
     - in
     - 1
     - clk_core
     - 1 for a write, 0 for a read. Taken from beat 0.
   * - ``host_req_addr``
     - in
     - 46
     - clk_core
     - Byte address. Bits 5:0 are ignored. Taken from beat 0.
   * - ``host_req_id``
     - in
     - 16
     - clk_core
     - Request identifier, returned on the response. Taken from beat 0.
   * - ``host_req_wdata``
     - in
     - 256
     - clk_core
     - Write data of the beat. Byte k of the beat is ``wdata[8k+7:8k]``.
       Ignored on a read.
   * - ``host_req_be``
     - in
     - 32
     - clk_core
     - Byte enables of the beat. Bit k enables byte k. Ignored on a read.
   * - ``host_req_last``
     - in
     - 1
     - clk_core
     - Last beat of the request.

Host response
-------------

The host response channel is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - clk_core
     - A response beat is presented.
   * - ``host_rsp_ready``
     - in
     - 1
     - clk_core
     - The host takes the beat.
   * - ``host_rsp_write``
     - out
     - 1
     - clk_core
     - 1 for a write completion, 0 for read data.
   * - ``host_rsp_id``
     - out
     - 16
     - clk_core
     - Identifier of the request answered.
   * - ``host_rsp_data``
     - out
     - 256
     - clk_core
     - Read data of the beat. 0 on a write completion.
   * - ``host_rsp_last``
     - out
     - 1
     - clk_core
     - Last beat of the response.
   * - ``host_rsp_poison``
     - out
     - 1
     - clk_core
     - The data is poisoned (section 6.2), or a write was dropped
       (section 6.3).

DRAM controller
---------------

The DRAM controller channels are on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``dram_cmd_valid``
     - out
     - 1
     - clk_core
     - A command is presented.
   * - ``dram_cmd_ready``
     - in
     - 1
     - clk_core
     - The DRAM controller takes the command.
   * - ``dram_cmd_write``
     - out
     - 1
     - clk_core
     - 1 for a line write, 0 for a line read.
   * - ``dram_cmd_addr``
     - out
     - 28
     - clk_core
     - DRAM index of the line (``addr[33:6]``).
   * - ``dram_wr_valid``
     - out
     - 1
     - clk_core
     - A write data beat is presented.
   * - ``dram_wr_ready``
     - in
     - 1
     - clk_core
     - The DRAM controller takes the beat.
   * - ``dram_wr_data``
     - out
     - 288
     - clk_core
     - Beat in the line format of section 5.
   * - ``dram_wr_last``
     - out
     - 1
     - clk_core
     - 1 on beat 1 of the line.
   * - ``dram_rd_valid``
     - in
     - 1
     - clk_core
     - A read data beat is presented.
   * - ``dram_rd_ready``
     - out
     - 1
     - clk_core
     - The block takes the beat.
   * - ``dram_rd_data``
     - in
     - 288
     - clk_core
     - Beat in the line format of section 5.
   * - ``dram_rd_last``
     - in
     - 1
     - clk_core
     - 1 on beat 1 of the line.

Media controller
----------------

The media controller channels are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``media_req_valid``
     - out
     - 1
     - clk_core
     - A line read request is presented.
   * - ``media_req_ready``
     - in
     - 1
     - clk_core
     - The media controller takes the request.
   * - ``media_req_addr``
     - out
     - 40
     - clk_core
     - Line address ``{tag, index}`` (``addr[45:6]``).
   * - ``media_req_id``
     - out
     - 6
     - clk_core
     - Number of the MSHR that reads the line (0 to MSHR_ENTRIES-1, that
       is 0 to 23 in the releases and 0 to 47 in dcc48).
   * - ``media_rd_valid``
     - in
     - 1
     - clk_core
     - A read return beat is presented.
   * - ``media_rd_ready``
     - out
     - 1
     - clk_core
     - The block takes the beat.
   * - ``media_rd_id``
     - in
     - 6
     - clk_core
     - ``media_req_id`` of the request returned.
   * - ``media_rd_data``
     - in
     - 256
     - clk_core
     - Line data, bytes 0 to 31 on beat 0 and 32 to 63 on beat 1.
   * - ``media_rd_last``
     - in
     - 1
     - clk_core
     - 1 on beat 1 of the line.
   * - ``media_rd_error``
     - in
     - 1
     - clk_core
     - The line could not be read correctly, or was written poisoned.
   * - ``media_wq_valid``
     - out
     - 1
     - clk_core
     - A victim beat is presented.
   * - ``media_wq_ready``
     - in
     - 1
     - clk_core
     - The media controller takes the beat.
   * - ``media_wq_addr``
     - out
     - 40
     - clk_core
     - Line address ``{tag, index}`` of the victim, the same on both beats.
   * - ``media_wq_data``
     - out
     - 256
     - clk_core
     - Line data, bytes 0 to 31 on beat 0 and 32 to 63 on beat 1.
   * - ``media_wq_last``
     - out
     - 1
     - clk_core
     - 1 on beat 1 of the line.
   * - ``media_wq_poison``
     - out
     - 1
     - clk_core
     - The victim line is poisoned. The same on both beats.

AHB-Lite slave
--------------

The register slave is on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type. NONSEQ (10) and SEQ (11) start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size. Must be word (010). Other sizes act as word.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - This slave ends its data phase.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data, in the data phase.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 for OKAY, 1 for ERROR.

Channel rules
=============

Handshake
---------

A beat moves on a channel at a rising clk_core edge at which both valid and
ready are 1. The cycle that ends with that edge is the cycle in which the beat
is accepted. The rules below hold for every channel, in both directions.

* Once valid is 1, it stays 1 and the payload stays constant until the beat
  is accepted.
* The source never waits for ready before it raises valid.
* Ready may rise and fall in any cycle, whether valid is 1 or not.

Every output of the block comes from a register, and no input reaches an
output through logic alone. The one exception is the reset gating of ready
and valid outputs (section 7.1), which comes from the reset synchronizer.
Payload outputs have no defined value while their valid is 0.

Every neighbour must accept each beat that the block presents within a finite
time. A neighbour that holds ready low stalls the block but never makes it
lose or reorder a request.

Addresses
---------

A host byte address ``addr[45:0]`` splits into the fields below. The low six
bits are ignored, because every request moves a whole 64-byte line.

=============== ========= ==============================================
Field           Bits      Use
=============== ========= ==============================================
tag             45:34     stored in the line's metadata
index           33:6      ``dram_cmd_addr``
line address    45:6      ``media_req_addr``, ``media_wq_addr``
=============== ========= ==============================================

Host request
------------

A read is one beat with ``host_req_last`` = 1. A write is two beats. Beat 0
has ``host_req_last`` = 0 and carries bytes 0 to 31 of the line with their
byte enables, and beat 1 has ``host_req_last`` = 1 and carries bytes 32 to 63.
The two beats of a write are consecutive transfers on the channel, with no
other request between them, although idle cycles can separate them. The
block takes ``write``, ``addr`` and ``id`` from beat 0 and ignores their
copies on beat 1. Any other framing is not allowed, and its outcome is not
defined.

A write may carry any byte enables, all zero included. Bytes whose enable is 0
keep their value in the line. A write with no byte enabled is decided as a
write hit or miss like any other. Its line is written back or installed
with dirty = 1, and the write is completed after that line write.

``host_req_ready`` can be low in any cycle, also between the two beats of a
write. The block takes requests into a two-entry input queue, and the ready
output falls while that queue is full or every one of the 64 slots is held
or claimed by a queued request. The queue fills while a retry, a staging RAM
conflict or a fill read holds the ingress stage, so a fill read that takes
the staging RAMs may or may not lower ``host_req_ready`` in that cycle
(section 4.1).

``host_req_id`` is not interpreted. The host may use an identifier again only
after it has received the complete response of the earlier request that
carried it.

Host response
-------------

A read response is two beats. Beat 0 carries bytes 0 to 31 of the line and
beat 1 bytes 32 to 63, ``host_rsp_last`` is 1 on beat 1, ``host_rsp_write``
is 0, and both beats carry the same ``host_rsp_id`` and ``host_rsp_poison``.

A write completion is one beat with ``host_rsp_write`` = 1,
``host_rsp_last`` = 1 and ``host_rsp_data`` = 0. ``host_rsp_poison`` is 0,
except when the write was dropped because the line's metadata could not be
decoded (section 6.3).

The two beats of a read response are consecutive transfers on the channel,
and no other response comes between them. The host must not make
``host_rsp_ready`` depend on ``host_req``, so it never waits for
``host_req_ready`` before it takes a response.

A write is completed only after ``dram_cmd`` has accepted the write command
of its line and ``dram_wr`` has accepted both beats, as a write-back or as an
install. The completion follows the later of the two. The one exception is a
dropped write, which writes nothing and is completed after its decision.

Read hits take ``host_rsp`` first, and a stream of read hits at one every
two cycles uses every cycle of the channel. A write completion or a
read-miss response that has waited 32 cycles in a row behind read hits
takes the channel at the next boundary between two read responses. While
such responses wait, one of them follows each read response. The order
among all responses is free. In releases 1.2 and 1.3 a completion that has
waited 32 cycles is presented ahead of the read beats already queued for
``host_rsp``, while the read hits go on inside the block. It can overtake
at most three read responses (6 beats), and at most 5 beats while
``host_rsp_ready`` stays 1. A completion that has not waited that long is
taken only while no read beats are queued in the block, so it is presented
next. A read-miss response waits for room behind the queued beats, and read
hits wait inside the block while it is presented.

With ``host_rsp_ready`` at 1 and no read-miss response, a completion is
accepted at most 4 cycles after its line has been accepted (the later of
the write command and the second ``dram_wr`` beat) when the channel is
free, and at most 36 cycles after it behind read hits when no other
completion waits. While only read hits are decided, each completion
served before it adds at most 3 cycles, up to 225 cycles in all. When
writes are also decided, it is accepted at most 429 cycles after its line.
The Specification derives these figures (section 4.4).

DRAM controller
---------------

A command reads (``dram_cmd_write`` = 0) or writes (``dram_cmd_write`` = 1)
one line at index ``dram_cmd_addr``. Each read command returns two beats on
``dram_rd``, beat 0 and then beat 1 with ``dram_rd_last`` = 1, and the
returns come in command order. Idle cycles may separate the two beats of a
return. A write command returns nothing.

A write command is presented together with its first data beat.
``dram_cmd_valid`` (with ``dram_cmd_write`` = 1) and ``dram_wr_valid`` (beat
0, ``dram_wr_last`` = 0) rise in the same cycle, and each is held until its
own ready. Beat 1 (``dram_wr_last`` = 1) is presented from the cycle after
beat 0 is accepted, and no beat of another line comes between them. The
command and the beats can therefore be accepted in different cycles. Read
commands may be presented while the beats of an earlier write are still
waiting. A lookup read that the block has taken for ``dram_cmd`` waits for
at most the command already presented and one more write, however many
writes are queued, so a stream of write-backs does not hold lookup reads
back (Specification, section 3).

The block takes ``dram_rd`` beats into a queue of four beats, two lines,
ahead of the line register of its lookup stage. ``dram_rd_ready`` is 0 in
exactly the cycles in which four accepted beats have not yet been loaded
into the line register, and 1 otherwise outside reset. In releases 1.2 and
1.3 it falls only once two lines have been accepted behind the one on the
register, in three cases: while the lookup stage decides up to 16 requests
of one chain with another chain already set aside (section 4.1), while a
chain taken up again is decided ahead of lines already queued, and while
the lookup stage holds a read hit for ``host_rsp``. It never falls for want
of an MSHR, a victim entry or a write-back line, so the DRAM controller may
hold ``dram_cmd_ready`` low while a read return waits to be taken, as a
controller with a one-line return buffer does.

The first beat of a read return comes at the earliest 2 cycles after the
command is accepted. The DRAM controller executes commands in the order in
which they were accepted, so a read returns the data of every write command
accepted before it.

Media controller
----------------

A media read request carries the line address and the number of the MSHR
that waits for the line. The 6-bit id covers the 48 MSHRs of dcc48, and an
id of MSHR_ENTRIES or above is never presented. At most one request of each
MSHR number is outstanding. The media controller returns each request once
on ``media_rd``, as two beats with the request's ``media_rd_id`` on both,
beat 0 (bytes 0 to 31) and then beat 1 (bytes 32 to 63,
``media_rd_last`` = 1). Idle cycles may separate the two beats of a return.
The returns of different requests may come in any order, but the beats of
two returns are never interleaved.

``media_rd_error`` marks the line as bad. The block takes the line as bad when
the bit is 1 on either beat. The media controller must return it for a line
that it could not read correctly and for a line that was last written with
``media_wq_poison`` = 1. A read returns the data of every ``media_wq`` line
write whose beat 1 was accepted before the read's ``media_req`` was
accepted.

A victim is written on ``media_wq`` as two beats, beat 0 (bytes 0 to 31) and
then beat 1 (bytes 32 to 63, ``media_wq_last`` = 1). ``media_wq_addr`` and
``media_wq_poison`` are the same on both beats, and no beat of another victim
comes between them. A victim is accepted when its beat 1 is accepted.

The block keeps ``media_rd_ready`` at 1 outside reset, because every beat is
written into its fill RAM in the cycle after it is accepted.

AHB-Lite slave
--------------

A transfer starts when ``ahb_hsel`` = 1, ``ahb_htrans`` is NONSEQ or SEQ and
``ahb_hready`` = 1 at a rising hclk edge (the address phase). IDLE and BUSY
transfers get a zero-wait OKAY response. Every register access is a single
word, so ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, and
``ahb_htrans[0]`` is not decoded.

Every read, and every write other than to SNAP, has a data phase of one
cycle, the cycle after the address phase, with ``ahb_hreadyout`` = 1 and
``ahb_hresp`` = 0 (OKAY). Read data is on ``ahb_hrdata`` in that cycle. It
is the register's value at the rising edge that ends the address phase, so
a read of CTRL right after a CTRL write returns the value written. A read
of an unmapped or write-only address returns 0 with OKAY. A write to a
read-only or unmapped address is ignored and ends with OKAY.

A write to SNAP is the only transfer with wait states and the only one that
can end with ERROR (section 8.3). Its write data decides the response, so it
always has at least one wait state. The outcomes are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - SNAP write
     - Data phase
   * - bit 0 = 0
     - One wait state, then OKAY.
   * - bit 0 = 1
     - Wait states until the snapshot acknowledge returns, then OKAY.
   * - bit 0 = 1, clk_core domain in reset before the acknowledge
     - At least one wait state, then the two-cycle ERROR response.

The ERROR response takes two cycles, the first with ``ahb_hreadyout`` = 0
and ``ahb_hresp`` = 1 and the second with ``ahb_hreadyout`` = 1 and
``ahb_hresp`` = 1.

Operation and ordering
======================

Requests to one line and to one index
-------------------------------------

Every request holds one of 64 slots from its acceptance until it is
decided. A write hit keeps its slot until it is completed, and a write miss
until its MSHR is served. All undecided requests to one DRAM index form a
chain in the order in which ``host_req`` accepted them. Only the head of a
chain reads the line from DRAM. When that line returns, the head and then
each chained request are decided in order, one request every two cycles. A
read hit is answered from the line and a write hit merges its bytes into
the line. The decisions on one load of the line form a pass. A line waits
while its first beat is next for the line register and the register holds
another line. The text below holds for releases 1.2 and 1.3, but for the
turns of writes retried for a write-back line, which release 1.3 alone has.

When another line waits behind a chain, the chain is set aside with its
line after its next decision, and the waiting line is decided next. The
chain that was set aside is taken up again as soon as the lookup stage is
free, without a new DRAM read and ahead of other returned lines, and
requests that arrive meanwhile join it. At most one chain is set aside at
a time. While one is, a pass on the register decides at most 16 requests.
If no line waits at the 16th, the two chains change places without a
retry, and otherwise the next request is retried with the rest of its
chain (table below).
A write-back of the line follows 4 decisions, reads included, after the
write hit that reserved its write-back line, once the other write-back
line is free. A chain also writes back the hits merged so far when it is
set aside and at the end of the chain or pass.

The outcome seen at the ports is as follows.

* Requests to one line take effect in the order in which ``host_req``
  accepted them. A read returns the data of every earlier write to its line
  and of no later one.
* Responses come in any order, for one line as well as for different lines.
  A read response can come before the completion of an earlier write to the
  same line, because that write has already taken effect and only its
  completion waits for the DRAM write of its line. A completion can also be
  presented ahead of read responses decided before it (section 3.4).
* A chain issues one DRAM read for its first pass and one for each retried
  decision, however many requests its passes decide. Taking up a chain that
  was set aside issues none.
* A stream of writes to one line writes the line to DRAM once for every 4
  writes, and in addition whenever the chain is set aside, so the writes
  of a long stream to one line are written back and completed while the
  stream goes on (section 3.4).

A request that cannot be decided when its turn comes is retried. A retried
chain keeps its slots and its order, and its head reads the line again when
the resource that it lacked is free. Retries change latency only. The data
rule above holds through every retry, and every request is answered once the
neighbours take what the block presents. The table below gives the outcome
wherever requests meet on one address or one resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Reads and writes to one line, back to back
     - Chained and decided in arrival order on one DRAM read, at one request
       every two cycles, also while lines of other indices are decided
       between them (next row), apart from the waits for ``host_rsp`` of
       section 3.4. A write-back 4 decisions, reads included, after the
       write hit that reserved the line while the other write-back line is
       free, one when the chain is set aside, and one at the end of the
       chain or pass for the write hits since the last.
   * - Chain decided on one DRAM read while a line of another index waits
       behind it, and no chain is set aside
     - The chain is set aside with its line after its next decision, when
       that decision is not a retry and the chain has a request after it,
       and the write-back of the hits merged so far is queued. A decision
       in the cycle in which an install of the index is accepted is a
       retry (row of the stale line below), so no chain is set aside in
       that cycle. No request is
       retried. The waiting line is decided next, and the chain that was
       set aside is taken up again after that line's pass, ahead of other
       returned lines and without a DRAM read. Requests that arrive
       meanwhile join it. An install of the index accepted while it is set
       aside makes its line stale (row below).
   * - Chain decided on one DRAM read while another chain is set aside
     - The pass decides at most 16 requests, the first of the pass
       included. If no line waits at the 16th decision, the chain is set
       aside there in place of the other one, which is taken up in the
       same cycle without a DRAM read. No request is retried, and a
       write-back of the hits merged so far is queued. If a line waits,
       the next request is retried with the rest of the chain, which keeps
       its slots and its order, and a write-back of the hits merged so far
       is queued. The retried request reads the line again once
       ``dram_cmd`` has accepted that write-back, and requests that arrive
       meanwhile join the retried chain. The chain that was set aside is
       taken up next, for at least one decision, and then the waiting
       line. Two lines can wait in the block's queue, and a third is held
       on ``dram_rd``.
   * - Request to an index in or after the cycle in which the last request
       of its chain is decided
     - Starts a new chain, which the rule for a queued write-back or
       install (below) may hold. It never joins the finished chain.
   * - Requests to one index with other tags
     - Chained with the others of the index. The first miss allocates an
       MSHR. If the line is valid and dirty at that point, counting the
       earlier writes of the chain, it goes to the victim buffer with their
       bytes merged. From then on the rest of the chain meets the active
       MSHR (next row).
   * - Request to an index whose MSHR is active
     - The MSHR decides, whatever the line's tag. The same tag merges into
       the MSHR's target list. Another tag, a full target list or an MSHR
       that has begun to serve its targets retries the rest of the chain.
       Service begins with the first target and lasts until the install is
       accepted. A merge in the cycle in which service begins is either
       served with the other targets or retried, and never lost.
   * - Target list full (4 targets)
     - The rest of the chain is retried.
   * - Miss without an MSHR match, with MSHRs or victim entries short or a
       chain waiting for one
     - A miss without an MSHR match that holds no grant allocates only
       while no chain waits for a resource and the free MSHRs, and for a
       dirty line also the free victim entries, outnumber the grants held.
       Otherwise it is retried for a resource, and the rest of its chain
       waits in the resource queue, in the order of these retries. While
       any chain waits, a miss to an invalid or clean line is therefore
       retried as well, even with MSHRs free. A write miss that finds 16
       slots held by write targets is retried for a slot before its
       resources are checked. Retries for a write-back line or for a
       write-target slot do not join the resource queue and hold back no
       miss. They wait apart and are issued again once a write-back line is
       free and fewer than 16 slots are held by write targets. The oldest
       chain in the resource queue is granted, at most one a cycle, in the
       first cycle in which the free MSHRs and the free victim entries both
       outnumber the grants held, whether or not it needs a victim entry.
       A grant holds one MSHR and one victim entry from the cycle of the
       grant until the granted request is next decided, whatever that
       decision is. The granted request reads its line again and allocates
       at that decision if it still misses. A request decided otherwise
       ends its grant, and a later retry for a resource puts its chain at
       the back of the queue. At 24 MSHRs the victim entries always
       outnumber the grants held, so the grant waits for MSHRs only.
   * - Dirty miss with the victim buffer full (32 lines)
     - Occurs in dcc48 only, because at 24 MSHRs the pending victims never
       fill the 32 entries. The miss is retried for a resource (row above),
       and every later miss without an MSHR match waits behind it, also
       one to an invalid or clean line while MSHRs are free. No chain is
       granted while ``media_wq`` is held. A victim entry is freed 2
       cycles after ``media_wq`` accepts beat 1 of its line. Let v be the
       cycle in which ``media_wq`` accepts beat 1 of the (n + 1)-th victim
       after the buffer filled. A miss C behind n waiting chains that each
       take a victim entry is granted in cycle v + 2, as long as the free
       MSHRs outnumber the grants held. With chains ahead of it that take
       no victim entry, C is granted in the first cycle after their grants
       in which the condition of the row above holds, and never earlier
       than v + 2 with n counting only the chains that take a victim entry.
       C's lookup read is accepted on ``dram_cmd`` at the earliest 3
       cycles after the grant, when no write or other lookup read is
       waiting, and C is decided as an allocation at the earliest R + 5
       cycles after that, where R is the DRAM round trip. A write taken
       first, such as the install that waited for the same victim, makes
       both later (Specification, section 14.9). Once the fill of the line
       of one of the dirty misses has begun, no other MSHR is served until
       ``media_wq`` has accepted that miss's victim, because MSHRs are
       served one at a time and the install waits for its victim. Read
       misses served after it, clean ones included, wait as long.
   * - Write hit with the write-back buffer full (2 lines)
     - Only a write hit reserves a write-back line, when its chain holds
       none. If none is free, the requests before it are answered and the
       chain is retried from that write, with its data and order unchanged.
       After 4 decisions the line is queued for write-back only when the
       other line is free, and until then the chain goes on merging into
       its own line. After that write-back the chain holds no line until
       its next write hit, so every reservation ends in a write-back. A
       chain taken up again after it was set aside can find both lines
       taken and is then retried from that write in the same way. The
       lookup stage never waits for ``dram_cmd``. A write retried twice in
       a row for a line waits for its turn, and while any write waits, one
       free line is kept for the write whose turn it is and no line is
       queued after 4 decisions. Turns go round the waiting writes in slot
       order, so a write retried for a line is never held without bound
       by other chains that keep taking lines (Specification, section 4.2,
       rule 1).
   * - All 64 slots held
     - ``host_req_ready`` is 0 until a slot frees.
   * - Write miss with 16 slots held by write targets
     - The write is retried until a write target's MSHR is served.
   * - Write-back of an index reserved, or install of it queued, and not
       yet accepted by ``dram_cmd``
     - No lookup read of that index is issued, new or retried, from the
       cycle of the reservation or queueing until ``dram_cmd`` accepts the
       write. The request waits in the retry queue.
   * - Install of an index accepted by ``dram_cmd`` after the lookup read
       of a chain of that index
     - The chain's line is stale, whether its read is still in DRAM or on
       ``dram_rd``, the lookup stage is deciding it or the chain is set
       aside. The undecided rest of the chain is retried, including a
       request decided in the cycle in which the install is accepted. A
       chain that was set aside is retried when it is taken up again.
   * - Write-back and install of one index
     - They reach ``dram_cmd`` in the order in which they were reserved.
   * - Miss on a line that is in the victim buffer
     - Cannot occur. An index has one active MSHR at a time, it is freed
       only when its install is accepted, and the install waits for its own
       victim, so the victim has left before the next miss of the index
       allocates. The block has no address match against the victim buffer
       at allocation.
   * - Install whose own victim is not yet accepted by ``media_wq``
     - The install waits, so the dirty line stays in DRAM until the media
       holds it.
   * - Staging RAM read and ingress write in one cycle
     - The read goes first, and the write waits in a one-beat buffer or in
       the two-entry input queue. ``host_req_ready`` is 0 while the queue
       is full.
   * - Fill read that has waited 8 cycles for a staging RAM
     - It goes before every ingress write and yields only to a lookup read.
       ``host_req_ready`` may or may not fall in that cycle.
   * - ``host_rsp_ready`` low
     - ``dram_rd_ready`` falls once four beats wait behind the held read
       hit (section 3.5). No request is lost.
   * - Write completion or read-miss response behind a stream of read hits
     - It takes ``host_rsp`` between two read responses once it has waited
       32 cycles in a row (section 3.4). A completion goes ahead of up to
       three read responses already decided, and the read hits behind it
       go on while at most four beats wait ahead of them. Behind a
       read-miss response the read hits wait. In both cases
       ``dram_rd_ready`` may fall as for ``host_rsp`` back-pressure.

The fill of an MSHR serves its targets in arrival order on one line register.
A read target is answered from it, and a write target merges its bytes into
it. The line is then installed in DRAM (tag, valid, dirty if any write
merged, poison as in section 6.2), and the MSHR is freed when the install is
accepted by ``dram_cmd``. A read miss is answered when its MSHR is served.

Fixed latencies
---------------

The two latencies below hold without contention. That is, no other request
is in the block, every neighbour's ready is 1 and the request meets no chain,
MSHR or retry.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Start
     - Bound
   * - ``host_req`` accepts a read in cycle c, or beat 1 of a write in
       cycle c + 1
     - The request's lookup read is valid on ``dram_cmd`` in cycle c + 4 at
       the latest.
   * - ``dram_rd`` accepts beat 1 of the head of a read hit in cycle c + 1
     - Beat 0 of the response is valid on ``host_rsp`` in cycle c + 6 at the
       latest.

Throughput
----------

On hits, the block accepts and answers one 64-byte request every two cycles
(32 GB/s at 1.0 GHz) for a DRAM round trip of up to 96 cycles, outside the
cases below. This holds for releases 1.2 and 1.3. A stream of write hits to
different lines issues one read and one write command for each line, so it
fills every ``dram_cmd`` cycle. A stream of requests to one line reaches
this rate too, also with reads of other indices among its requests, because
its chain is set aside for each of them without a retry (section 4.1), and
it writes the line back every 4 decisions.

The rate is lower in the cases below. The Specification gives the
resulting throughput and the worst remaining case (sections 4.3 and 4.4).

* Write completions behind read hits, when five or more of them have
  waited 32 cycles (section 3.4) within one run of read hits. Each further
  one delays the read hits behind it by one cycle, which a stream at the
  full rate cannot make up.
* Read-miss responses behind read hits. Each one that takes ``host_rsp``
  after waiting 32 cycles delays the read hits behind it by three cycles.
* Reads of other indices that come in groups of more than one request to
  an index, while the stream's chain is on the register and another chain
  is set aside. When a line waits at the 16th decision of the stream's
  pass, the pass ends with a retry, and the stream is decided again about
  R + 11 cycles later, where R is the DRAM round trip from the read command
  to its first beat. Without a waiting line the stream changes places with
  the chain set aside and loses no cycle.

Line format and ECC
===================

Beat format
-----------

A line is stored in DRAM as two 288-bit beats. Each beat holds data, the
line's metadata and a check code. Both beats carry the same metadata, so that
the line's state can be read from beat 1 when beat 0 cannot be corrected. The
fields of a beat are given below.

============ =========== ================================================
Beat bits    Field       Content
============ =========== ================================================
255:0        data        bytes 0 to 31 (beat 0) or 32 to 63 (beat 1)
267:256      m[11:0]     tag
268          m[12]       valid
269          m[13]       dirty
270          m[14]       poison
277:271      m[21:15]    0
287:278      c[9:0]      check bits
============ =========== ================================================

An all-zero beat is a valid codeword with valid = 0, so a line that has been
zeroed reads as an invalid line without error.

Code
----

The code is an extended Hamming (288,278) code. The message is
``u[277:0]`` = ``beat[277:0]``. The codeword positions are numbered 1 to 287.
The positions that are powers of two (1, 2, 4, ... 256) hold the check bits,
position 2^j holding c[j] for j = 0 to 8. Message bit u[i] sits at the i-th
position, counting from 0, that is not a power of two, in increasing order.
Thus u[0] is at position 3, u[1] at 5, u[2] at 6, u[3] at 7, u[4] at 9 and
u[277] at 287.

* c[j] (j = 0 to 8) is the XOR of every u[i] whose position has bit j set.
* c[9] is the XOR of u[277:0] and c[8:0], so the XOR of all 288 bits of a
  beat is 0.

Decode
------

The decoder forms the syndrome s[8:0] as the recomputed c[8:0] XOR the
received c[8:0], and the parity p as the XOR of all 288 received bits. The
outcome is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - p
     - s
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - single error in c[9], corrected
   * - 1
     - 2^j
     - single error in c[j], corrected
   * - 1
     - any other value up to 287
     - single error in the message bit at position s, corrected
   * - 1
     - above 287
     - uncorrectable
   * - 0
     - not 0
     - double error, uncorrectable

Every beat accepted on ``dram_rd`` is decoded. A corrected beat counts in
CORRECTED and an uncorrectable beat in UNCORRECTABLE.

Decisions and errors
====================

Lookup decision
---------------

The metadata of a line is taken from beat 0 if beat 0 is clean or corrected,
else from beat 1 if beat 1 is clean or corrected. Otherwise the metadata is
unknown (section 6.3).

An active MSHR of the index decides first (section 4.1). Otherwise the
request hits when the line is valid and its tag equals the request's tag.

* A read hit returns the line as it stands after the earlier writes of its
  chain, with ``host_rsp_poison`` set to the line's current poison.
* A write hit merges its enabled bytes into the line.
* A miss allocates an MSHR. If the line, as it stands after the earlier
  writes of its chain, is valid and dirty, both beats go to the victim buffer
  with the line's current poison. An invalid or clean line is dropped.

The line's current poison is its stored poison OR any uncorrectable beat of
the line, cleared as in section 6.2.

Poison
------

One rule sets the poison of every line that the block writes to DRAM, both
write-backs and installs. The poison is the OR of the old stored poison, any
uncorrectable beat of the line and, for an install, ``media_rd_error``. It is
cleared only when host writes have together replaced all 64 bytes of the
line. For a write-back the count takes every write of the chain since its
line was last read from DRAM, also those of its earlier write-backs, and
for an install the write targets of the MSHR. The count starts again when
the rest of the chain is retried, because the retried chain reads the line
again with the poison that its write-back stored. It is kept while the
chain is set aside, because the chain goes on with the same line. A read
decided between those writes sees the value at its turn. An
uncorrectable beat is written back with its data as received, with any
merged bytes.

A victim carries the line's current poison on ``media_wq_poison``, and the
media controller returns it as ``media_rd_error`` when the line is read
again.

Unknown metadata
----------------

When neither beat of a line can be corrected, the line's metadata is unknown
and no hit or miss is decided. A read is answered with the line's data as
received and ``host_rsp_poison`` = 1. A write changes nothing and is completed
with ``host_rsp_poison`` = 1. The line is neither evicted nor refilled, and
the rest of the chain is decided the same way. Such requests count in neither
HITS nor MISSES.

Resets
======

Reset of clk_core alone
-----------------------

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer on clk_core. From the first moment that ``rst_core_n`` is low
until the synchronized reset is released, every ready and valid output of
the host, DRAM and media channels is 0, so no channel takes or offers a beat
while the logic behind it is in reset.

A reset of clk_core alone clears every request, chain, MSHR, victim and slot,
and resets the counters and the error log to 0. It also resets the host
interface. Partial transfers are dropped on both sides, outstanding requests
are never answered, and the host must issue again every request that did not
receive its complete response. The DRAM and media controllers must reset
their interface to the block at the same time. They drop the returns of
commands and requests accepted before the reset and discard a line write
whose beats were not all accepted.

Dirty lines survive in DRAM, because a line leaves DRAM only after its
victim has been accepted by ``media_wq``. A read after the reset returns the
data of every write completed before it. Neither the DRAM nor the media ever
holds part of a line write.

A write accepted but not completed before the reset may or may not take
effect, and it may appear later. Its line may have gone to the media as a
victim while DRAM still holds the older clean copy, and the write then
reappears when that copy is evicted and the line is read from the media
again. Until the host's reissued write to the line completes, a read
returns, for each byte, the value of the last completed write to it or of
any write to it accepted after that one, and the value may change from one
read to the next. The testbench accepts each of these values.

Let edge 1, edge 2 and edge 3 be the first, second and third rising
clk_core edges after ``rst_core_n`` rises. The table below gives every
port during the reset and after its release.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Port
     - During reset
     - After release
   * - ``host_req_ready``
     - 0
     - 0 before edge 2, 1 from edge 2. A request presented in the first
       cycle after edge 2 is accepted and served normally.
   * - ``host_rsp_valid``
     - 0
     - 0 until a request accepted after the reset is answered.
   * - ``dram_cmd_valid``, ``dram_wr_valid``
     - 0
     - 0 until a request accepted after the reset needs a command.
   * - ``dram_rd_ready``
     - 0
     - 0 before edge 2, 1 from edge 2.
   * - ``media_req_valid``, ``media_wq_valid``
     - 0
     - 0 until a miss or victim after the reset.
   * - ``media_rd_ready``
     - 0
     - 0 before edge 3, 1 from edge 3 on.
   * - Payload outputs of the data channels
     - not defined
     - not defined while their valid is 0.
   * - AHB slave
     - unaffected. STATUS.CORE_RESET reads 1 from the read whose address
       phase ends at the 3rd rising hclk edge after ``rst_core_n`` falls,
       for a pulse of any length (the 4th when the fall comes within a
       setup time of an edge). A SNAP write ends with ERROR.
     - unaffected. STATUS.CORE_RESET reads 0 from the read whose address
       phase ends at the 5th rising hclk edge after ``rst_core_n`` rises
       (the 6th when the rise comes within a recovery time of an edge),
       because the release passes a two-stage reset synchronizer and then
       a two-flop synchronizer in hclk. Counters and error log read 0 after
       the next snapshot.
   * - ``scan_out``
     - 0
     - 0

Reset of hclk alone
-------------------

``hresetn`` must be released synchronously to hclk, as AHB-Lite requires.
The hclk flops use it directly, so an AHB transfer in the first hclk cycle
after ``hresetn`` rises is taken. The reset returns the slave and every
register to its default, the snapshot registers included. The core sees
the default values of CTRL through its synchronizers, a few clk_core
cycles late. Traffic on the data channels is not affected, and the
counters and the error log keep their values. The table below gives every
port during the reset and after its release.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Port
     - During reset
     - After release
   * - ``ahb_hreadyout``
     - 1
     - 1, except in the wait states and the first ERROR cycle of a SNAP
       write.
   * - ``ahb_hresp``
     - 0
     - 0, except in an ERROR response.
   * - ``ahb_hrdata``
     - 0
     - register data in the data phase of a read. CTRL reads 0x3, and every
       snapshot register reads 0 until the next snapshot.
   * - AHB inputs
     - ignored
     - a transfer in the first hclk cycle after the release is taken.
   * - Host, DRAM and media channels
     - unaffected
     - unaffected

A SNAP write in progress when ``hresetn`` falls is abandoned without a
response, since the bus is in reset. The core may or may not have taken the
snapshot, and cleared the counters and error log if bit 1 was set.
STATUS.SNAP_BUSY can read 1 for a few cycles after the release while that
handshake settles, and a later SNAP write waits for it.

Registers
=========

Register map
------------

The registers are 32 bits wide and word aligned, at ``ahb_haddr[11:0]``. Bits
not listed read 0 and ignore writes. The map is given below. The counters and
the error log live in clk_core and are read through the snapshot registers,
which hold the values of the last snapshot.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0DCC0100
     - [31:0] block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] COUNT_EN, the counters count. [1] LOG_EN, the error log captures.
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] CORE_RESET, 1 while the clk_core domain is in reset (synchronized
       to hclk, section 7.1). [1] SNAP_BUSY, a snapshot handshake is in
       progress.
   * - 0x00C
     - SNAP
     - WO
     - 0
     - [0] write 1 to take a snapshot. [1] write 1 with bit 0 to clear the
       counters and the error log in the same clk_core cycle. Reads 0.
   * - 0x010
     - READS
     - RO
     - 0
     - [31:0] host read requests accepted.
   * - 0x014
     - WRITES
     - RO
     - 0
     - [31:0] host write requests accepted, counted on beat 0.
   * - 0x018
     - HITS
     - RO
     - 0
     - [31:0] requests decided as hits.
   * - 0x01C
     - MISSES
     - RO
     - 0
     - [31:0] requests decided as misses (MSHR allocations and merges into
       an MSHR).
   * - 0x020
     - RETRIES
     - RO
     - 0
     - [31:0] retried decisions and held lookup reads (section 8.2).
   * - 0x024
     - CORRECTED
     - RO
     - 0
     - [31:0] ``dram_rd`` beats with a corrected single error.
   * - 0x028
     - UNCORRECTABLE
     - RO
     - 0
     - [31:0] ``dram_rd`` beats with an uncorrectable error.
   * - 0x02C
     - MEDIA_ERRORS
     - RO
     - 0
     - [31:0] media lines returned with ``media_rd_error``.
   * - 0x030
     - WRITEBACKS
     - RO
     - 0
     - [31:0] write-backs and installs accepted by ``dram_cmd``.
   * - 0x034
     - VICTIMS
     - RO
     - 0
     - [31:0] victim lines accepted by ``media_wq``.
   * - 0x040
     - ERR_INFO
     - RO
     - 0
     - [31] VALID. [30] UNCORRECTABLE. [16] BEAT, the beat number.
       [9:0] syndrome ``{p, s[8:0]}``.
   * - 0x044
     - ERR_INDEX
     - RO
     - 0
     - [27:0] DRAM index of the logged beat.

Every other address in the 4 KiB window is unmapped. The Reset column gives
the value after ``hresetn``. Section 7.1 gives the effect of ``rst_core_n``
on the counters and the error log.

No register field depends on MSHR_ENTRIES. ID reads 0x0DCC0100 in dcc48 as
well, because the derivative changes only the parameter's default, so
software cannot tell the two apart by it.

Counters and error log
----------------------

The counters are 32 bits and wrap. They count while COUNT_EN is 1 as seen in
clk_core, which follows a write of CTRL by a few clk_core cycles. Each request
counts once in HITS or MISSES, when it is finally decided, whatever its
retries. RETRIES counts each retried decision and each time a lookup read,
new or retried, is held for a write-back or install of its index
(section 4.1). A held lookup read issues no DRAM read.

The error log holds the first DRAM ECC error, corrected or not, seen while
LOG_EN is 1 after a reset of clk_core or after a clearing snapshot. It keeps
that beat until it is cleared, and later errors only count.

Snapshot
--------

A write to SNAP with bit 0 = 1 takes a snapshot. The slave sends a request
across to clk_core, where the counters and the error log are copied in one
clk_core cycle and, if bit 1 was also 1, cleared in the same cycle. Every
event is counted either before or after the clear, so a clearing snapshot
loses none. The acknowledge returns to hclk with the copied values held
stable, and the slave loads them into the snapshot registers. The write's
data phase is held with ``ahb_hreadyout`` = 0 until the acknowledge returns,
and then ends with OKAY. The next transfer reads the new values. A write to
SNAP with bit 0 = 0 does nothing and ends with OKAY after one wait state.

The snapshot write ends with the two-cycle ERROR response, after at least one
wait state, when the clk_core domain is in reset as the data phase starts
(STATUS.CORE_RESET = 1 at the end of the address phase), or enters reset
before the acknowledge returns. A reset of clk_core is seen here for a pulse
of any length. Nothing is cleared by the write, and the snapshot registers
keep their values. clk_core must run for a snapshot to end.

After a reset of clk_core, clk_core takes no snapshot and sends no
acknowledge until it has seen the request low, and it keeps the copied
values through the reset. A reset that comes while the acknowledge crosses
to hclk can therefore end the write either way. It ends with OKAY and the
values copied before the reset when the slave has taken the acknowledge,
and otherwise with ERROR and the snapshot registers unchanged.
