==========================================
DRAM-Cache Controller: Integration Notes
==========================================

.. sectnum::

The DRAM-cache controller (level ``dcc``) is handed to chip integration as a
hardened block of 222.48 by 171.18 um on ASAP7. It contains the seven SRAM
macros of the design and about 78,100 standard cells, routes its signals on
M1 to M7, and leaves M8 and M9 to the top level. Its clocks enter on the west
edge, and its data ports face the host (north), the DRAM controller (east)
and the media controller (south).

Unless stated otherwise, the figures in these notes were measured on the
final database of layout run 15 (run record "Layout runs of dcc"), the
layout that the final sign-off run passed (run record "Full sign-off runs 8
to 15") and that release 1.1 hands back (run record "Release runs of dcc").
They are timed with the parasitics extracted from that database, and the
views of section 8 were written from it by the same run. Each figure names
what measured it: the views, the sign-off command or the project's own
checks. A new final run changes them, and ``make views`` writes the views
again.

Neighbour rules
===============

The block relies on its neighbours for part of its ordering and reset
behaviour. Each neighbour must follow the rules below, and the testbench
models follow them too.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Rule
   * - DRAM controller
     - Commands execute in the order in which they were accepted, and
       ``dram_rd`` returns come in command order. The first beat of a read
       return comes at the earliest 2 cycles after its command is accepted.
   * - DRAM controller
     - After DRAM power-up, and before the first host request, every line is
       written with zeros. An all-zero beat is a valid codeword with
       valid = 0, so every line then reads as invalid. This is never done on
       ``rst_core_n`` alone, because dirty lines must survive a reset of
       the block.
   * - media controller
     - A read returns the data of every ``media_wq`` line write that was
       accepted, up to its beat 1, before the read's ``media_req`` was
       accepted. A line written with ``media_wq_poison`` = 1 is returned
       with ``media_rd_error`` = 1.
   * - media controller
     - Each read request is returned once, as two beats with its
       ``media_req_id``, which idle cycles may separate. Returns of
       different requests may come in any order, but the beats of two
       returns are never interleaved.
   * - host
     - ``host_rsp_ready`` does not depend on ``host_req``. An identifier is
       used again only after the complete response of its earlier request.
   * - host
     - ``rst_core_n`` also resets the host interface. The host drops its
       partial transfers, expects no response to a request outstanding at
       the reset, and issues again every request that had no complete
       response. Until a reissued write completes, the bytes that it
       enables may read as the old or the new data (DRAM-Cache Controller:
       Ports and Registers, section 7.1).
   * - DRAM and media controllers
     - ``rst_core_n`` resets their interface to this block. Returns for
       commands and requests accepted before the reset are dropped, and a
       line write whose beats were not all accepted is discarded.
   * - every neighbour
     - Each beat that the block presents is accepted within a finite time.
       The DRAM controller may hold ``dram_cmd_ready`` low while a read
       return waits to be taken, as one with a one-line return buffer does,
       because the block never holds ``dram_rd`` for a resource.

The channel rules and the outcome at each port are given in DRAM-Cache
Controller: Ports and Registers.

Clocks and resets
=================

Clocks and resets to supply
---------------------------

The integrator supplies the clocks and resets below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Source
     - Requirement
   * - ``clk_core``
     - expander PLL
     - 1.0 GHz. The host, DRAM and media neighbours clock their side of the
       data ports with this clock at the boundary.
   * - ``hclk``
     - fabric
     - 200 MHz, asynchronous to clk_core. It may stop while clk_core runs,
       because only register access and snapshots need it. The data
       channels and the counters work without it, and the core keeps the
       CTRL bits at their last synchronized value.
   * - ``scan_clk``
     - test pad
     - 100 MHz, used in shift mode only.
   * - ``rst_core_n``
     - expander
     - Active low, asserted asynchronously. The release is synchronized in
       the block and may come at any time. Must reset the interfaces of the
       host, DRAM and media neighbours to this block at the same time
       (section 1).
   * - ``hresetn``
     - fabric
     - Active low and released synchronously to hclk, as AHB-Lite requires.
       The block does not synchronize it in the hclk domain.
   * - ``test_mode``, ``scan_en``
     - test controller
     - Both 0 in functional mode and both 1 in shift mode.

Clock entry pins
----------------

The clock, reset and test pins sit together on the west edge, below the
AHB pins, where both clock trees are rooted. Each pin is a 0.07 by 0.032 um
shape on M6 at the die edge (x = 0), with its lower edge at the height
below.

============== ======= ==============
Pin            Layer   y (um)
============== ======= ==============
``clk_core``   M6      61.632
``hclk``       M6      62.208
``hresetn``    M6      62.720
``rst_core_n`` M6      63.232
``scan_clk``   M6      64.256
``scan_en``    M6      67.008
``test_mode``  M6      67.520
============== ======= ==============

Behind ``clk_core`` and ``hclk`` a clock mux (``u_clk_core_mux.u_mux`` and
``u_hclk_mux.u_mux``, fixed beside the pins) selects ``scan_clk`` when
``test_mode`` is 1, so in shift mode ``scan_clk`` runs through both trees.
Each of these two pins drives its mux through one BUFx3_ASAP7_75t_SL
placed beside it.

Clock trees
-----------

The buffers of both clock trees and the two clock muxes are SLVT cells,
and BUFx12f_ASAP7_75t_SL is the root and trunk cell. In the clk_core tree
each unit has a clock gate, which stays in front of the leaf clock gates of
its registers, so that an idle unit stops its whole branch. Both kinds of
gate are copied by cluster as given in the Specification, section 7.3.
Only the three gates of the skew schedule's row (section 7) have the unit
enable folded in, so that they take their clock from the ungated tree at
the scheduled offset. Each of them drives its registers through one LVT
buffer of its own, which the tree builder leaves alone.

Insertion delay
---------------

The insertion delay is the time from a clock edge at the pin to the clock
pins of the registers. The table below gives it as the views of run 15
measured it (``clock_insertion.tsv``), from an ideal edge at the pin,
without derates and with extracted parasitics.
The earliest and latest figures are those of the timing model's clock tree
arcs (section 8.2), and the mean is taken over the midpoints of early and
late arrival, as the port delays count it (section 4).

========= ======= ======== ============= ========== ============ =============
Clock     Corner  Flops    Earliest (ps) Mean (ps)  Latest (ps)  SRAMs (ps)
========= ======= ======== ============= ========== ============ =============
clk_core  SS      17,369   197.6         261.0      291.1        249.7 to 277.8
clk_core  TT      17,369   153.7         200.6      224.3        194.7 to 216.9
clk_core  FF      17,369   130.0         168.1      188.8        165.7 to 184.5
hclk      SS      410      256.4         274.8      291.2
hclk      TT      410      186.6         200.4      211.3
hclk      FF      410      147.6         159.0      168.4
========= ======= ======== ============= ========== ============ =============

The earliest clk_core flops are those of the skew schedule (section 7),
which are clocked up to 67 ps ahead of the others at SS. The earliest
unscheduled flop arrives at 231.9, 179.1 and 149.9 ps at SS, TT and FF.
With the 5% late derate of the block's constraints the latest clk_core flop
arrives at 305.7 ps at SS. The sign-off command, which drives each clock
pin through the BUFx2_ASAP7_75t_R of the constraints, reads a mean clk_core
arrival of 289.0, 219.5 and 182.2 ps at SS, TT and FF on run 15, and 297.4,
214.4 and 168.5 ps for hclk. The driver accounts for the difference.

The clk_core insertion delay is limited to 350 ps at SS. The project's
insertion check, which times with the derate and the driver, measured
329.9 ps at the latest flop (``u_wr_path.write_beat_valid``) and 307.8 ps
on average over the unscheduled flops.

To balance the block with both neighbours, the top level makes its own
clock latency to the ``clk_core`` pin plus the mean insertion of the table
equal to the mean clock arrival at the neighbours' registers, at each
corner. hclk is balanced with the AHB fabric in the same way. The two
clocks are asynchronous, so their insertion delays need not match each
other.

Resets
------

The two resets are independent, and either can be asserted alone at any
time. A reset of clk_core alone clears every request, chain, MSHR, victim
and slot, and no completed write is lost. A reset of hclk alone returns the
registers to their defaults, and the core sees the defaults of CTRL through
its synchronizers. The table below gives what each port does while only one
domain is in reset. The edges after the release are given in
DRAM-Cache Controller: Ports and Registers, section 7.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Port
     - ``rst_core_n`` low
     - ``hresetn`` low
   * - ``host_req_ready``, ``host_rsp_valid``
     - 0 from the moment ``rst_core_n`` falls
     - unaffected
   * - ``dram_cmd_valid``, ``dram_wr_valid``, ``dram_rd_ready``
     - 0 from the moment ``rst_core_n`` falls
     - unaffected
   * - ``media_req_valid``, ``media_wq_valid``, ``media_rd_ready``
     - 0 from the moment ``rst_core_n`` falls
     - unaffected
   * - payload outputs of the data channels
     - not defined
     - unaffected
   * - ``ahb_hreadyout``
     - unaffected, except that a SNAP write ends with ERROR
     - 1
   * - ``ahb_hresp``
     - unaffected, except for that ERROR response
     - 0
   * - ``ahb_hrdata``
     - unaffected. STATUS.CORE_RESET reads 1 from the read whose address
       phase ends at the third rising hclk edge after ``rst_core_n``
       falls.
     - 0
   * - AHB inputs
     - taken
     - ignored
   * - host, DRAM and media inputs
     - ignored
     - taken

The ready and valid outputs are forced to 0 through the clear of the reset
synchronizer, without waiting for a clock edge. The AHB outputs are forced
by ``hresetn`` through gates, which the timing model shows as combinational
arcs (section 8.2).

Pins and layers
===============

The pins are placed by edge as shown below.

======= ====== ================ ============================================
Edge    Pins   Layers           Ports
======= ====== ================ ============================================
north   631    M5, M7           ``host_req_*``, ``host_rsp_*``
east    613    M4, M6           ``dram_cmd_*``, ``dram_wr_*``, ``dram_rd_*``
south   614    M5, M7           ``media_req_*``, ``media_rd_*``,
                                ``media_wq_*``
west    125    M6               ``ahb_*``, clocks, resets, test and scan
======= ====== ================ ============================================

The abstract of the block holds 362 north pins on M5 and 269 on M7, 403
east pins on M4 and 210 on M6, and 359 south pins on M5 and 255 on M7. The
block routes its signals on M1 to M7, and the abstract blocks each of these
layers over the whole die. Its supply pins are the M7 straps of its grid
(section 6), and M8 and M9 are left free for the top level, which connects
its grid to those straps. The top level routes no signal over the block
below M8.

Port timing
===========

The port delays below are those of the block's constraints. Every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF.

======= ========== =========== ============ ============= ==============
Port    Clock      Input delay Output delay Input budget  Output budget
======= ========== =========== ============ ============= ==============
host    clk_core   400 ps      400 ps       about 520 ps  about 510 ps
DRAM    clk_core   450 ps      450 ps       about 470 ps  about 460 ps
media   clk_core   500 ps      500 ps       about 420 ps  about 410 ps
AHB     hclk       2.0 ns      2.0 ns       about 2.7 ns  about 2.7 ns
======= ========== =========== ============ ============= ==============

The input budget is the time left inside the block from the pin to its
first register, and the output budget is the time from the register's clock
edge to the pin, clock to output included. The uncertainty is 30 ps on
clk_core and 150 ps on hclk for setup and 8 ps for hold. The media delay
allows for a path across the die.

The port delays count from the mean clock arrival at the block's
registers, not from the clock pin. In the constraints of the views each
delay names the register clock pin nearest that mean at SS, TT and FF as
its reference pin. The reference pins of run 15 are listed below.

========= ===== ==================================================
Clock     Mode  Reference pin
========= ===== ==================================================
clk_core  func  ``u_rsp_merge.skid_poison[0]$_DFFE_PP_/CLK``
hclk      func  ``u_regs.snapshot_counter_q[243]$_DFFE_PP_/CLK``
scan_clk  shift ``u_tracker.entry_index[1155]$_DFFE_PP_/CLK``
========= ===== ==================================================

A neighbour whose registers are balanced with the block's mean arrival
(section 2.4) therefore sees the budgets of the table. On run 15 the
registers on port paths lay within 21.3 ps of the clk_core mean at SS and
within 6.3 ps of the hclk mean, as the sign-off command measured them. Hold
at the ports is timed with an input and output delay of 0 against the same
mean.

The reference pin's arrival has an early and a late value under the
derates (264.8 and 313.3 ps at SS on run 15). The sign-off timer checks an
output's setup against the late value and its hold against the early one,
and launches an input's hold path from the early value. An output is
therefore checked up to that spread (48.5 ps at SS, 27.3 ps at FF) more
loosely than against one fixed arrival. Every output of run 15 keeps a
positive setup and hold slack with that spread taken off (run record
"Run 15: output delays against the reference pin").

Scan and shift mode
===================

Scan uses 16 chains, stitched by location after global placement. In shift
mode ``test_mode`` and ``scan_en`` are 1, ``clk_core`` and ``hclk`` are held
low, as the constraints of that mode assume, and ``scan_clk`` runs at
100 MHz through both clock muxes. The chains of run 15 are listed below.

======================== ========== ======= ==========
Chains                   Domain     Flops   Inverting
======================== ========== ======= ==========
0, 5, 10                 clk_core   1,157   yes
1 to 4, 6 to 9, 11 to 14 clk_core   1,158   no
15                       hclk       408     no
======================== ========== ======= ==========

Chain n shifts from ``scan_in[n]`` to ``scan_out[n]``. The scan flops
have an inverting output only, so a chain of odd length is inverting and
presents its pattern complemented at ``scan_out``. The four flops
of the two reset synchronizers have no scan version and stay out of the
chains. The ``scan_in`` and ``scan_out`` pins of chains 0 to 14 sit on the
west edge at the height of each chain's band, and those of chain 15 beside
the AHB pins.

In shift mode every scan and data port has 2.0 ns of the 10 ns period on
each side, counted from the mean arrival of ``scan_clk``, and the
constraints of the views hold this mode (section 8.3). In functional mode the
scan ports keep a 500 ps budget against clk_core (chains 0 to 14) or hclk
(chain 15). Each ``scan_out`` follows the last register of its chain in the
netlist, so its value has no meaning in functional mode.

Power, supply pins and IR drop
==============================

The supply pins of the block are the M7 straps of its grid. Each supply
has 21 vertical straps, 0.544 um wide at a pitch of 10.8 um, running from
y = 1.071 to 170.109 um. The straps are placed as below.

======= ============= ====================================
Pin     Use           Left edge of the straps (um)
======= ============= ====================================
``VDD`` power         3.896, then every 10.8 up to 219.896
``VSS`` ground        2.808, then every 10.8 up to 218.808
======= ============= ====================================

The top level's M8 straps cross these pins and connect to them with V7
vias, and its M9 straps connect to M8. The block has no wire on M8 or M9.

The static IR drop of the block is limited to 3% on VDD and on VSS, measured
from its M7 supply pins. The drop of the top level's M8 and M9 grid adds to
it and must be budgeted by the top level. The analysis charges each
fakeram7_64x256 4 mW and each fakeram7_128x64 1.5 mW at 1 GHz, as the
requirements give it.

The sign-off command measured the block's share on the run 15 database at
TT, with the workload of the testbench at 58.4 mW and every M7 pin shape an
ideal source. The worst drop on both supplies is found at the SRAM
``u_ingress.u_stage_mask_ram.u_macro`` (near x = 74 um, y = 56 um), and
is given below.

======= =========== ========== ====================
Supply  Drop (mV)   Drop       Limit of the block
======= =========== ========== ====================
VDD     6.10        0.87%      3%
VSS     6.11        0.87%      3%
======= =========== ========== ====================

Of a chip budget for static drop, the top level must therefore leave the
block 0.87% of the supply at its M7 pins, and at most 3%.

Idle power with clk_core running and no traffic is at most 15% of full load.
The clock gates that achieve it need no control from the top level. The
project's idle-power check, which takes both windows from the testbench's
workload on the run 15 netlist, measured the ratios below.

======= ============= ================== ===============
Corner  Idle (mW)     Full load (mW)     Idle share
======= ============= ================== ===============
SS      2.838         22.140             12.8%
TT      2.548         26.440             9.6%
======= ============= ================== ===============

Both figures are standard-cell power alone, as the target counts it, so
the SRAMs are left out.

Skew schedule
=============

One group of registers is clocked ahead of the others on purpose. A waiting
request repeats its MSHR and victim match from the L3 request register
every cycle, and the inputs of that register have slack to give, so its
clock is scheduled 60 ps ahead of the mean of the unscheduled clk_core
flops at SS. The row of ``constraints/skew_schedule.tsv`` and its routed
offsets on run 15, as the views measured them with the late derate of the
constraints, are given below. They count from the mean late arrival of the
unscheduled clk_core flops, which is 283.6 ps at SS and 181.4 ps at FF.

=========================== ====== ========= ================= =================
Pins                        Flops  Schedule  Routed at SS      Routed at FF
=========================== ====== ========= ================= =================
``*u_lookup.request_*/CLK`` 38     -60 ps    -66.8 to -57.8 ps -40.0 to -35.2 ps
=========================== ====== ========= ================= =================

The worst pin (``u_lookup.request_valid``) lies 6.8 ps from its schedule
at SS, within the tolerance of 15 ps. The project's offsets check, which
times with the driver of the constraints, passes the row with a worst
error of 6.8 ps. The SRAM clock pins are not scheduled and lie between
8.5 ps early and 8.1 ps late at SS. The unscheduled flops spread over
44.8 ps at SS, 36.0 ps at TT and 32.1 ps at FF. The hand-back
table (``dcc_skew_schedule.tsv``) lists every scheduled pin with its
schedule, its reason and its routed offset at SS and FF.

A flat timing run of the top with the netlist and SPEF of the block sees the
schedule as it is built. The timing model carries it in its setup and hold
arcs.

Hand-off views
==============

Views and make targets
----------------------

``make views`` writes the views below into ``build/views`` from the final
database, ``build/orfs/results/asap7/dcc/base/6_final.odb``, and ``make
signoff`` builds them after the sign-off run and the project's own checks.
No view is kept in the repository. Every step uses two threads and runs
one at a time, and together they took 6.2 minutes on the run 15 database.
The time of each step, as its log gives it, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 23 44 16

   * - View
     - File
     - Content
     - Time
   * - GDS
     - ``dcc.gds``
     - merged and filled layout with its macros, linked from
       ``build/flow/final.gds``
     - none
   * - LEF
     - ``dcc.lef``
     - abstract with the signal pins by edge and layer, VDD and VSS on M7,
       and M1 to M7 blocked over the die
     - 16.6 s, with the three views below
   * - netlist
     - ``dcc.v``
     - final netlist with the scan chains stitched, without taps, decaps
       and fillers
     -
   * - netlist with supplies
     - ``dcc_pg.v``
     - the same with VDD and VSS on every cell, taps and decaps included
     -
   * - SPEF
     - ``dcc.spef``
     - parasitics extracted from the final routing
     -
   * - Liberty
     - ``dcc_ss.lib``, ``dcc_tt.lib``, ``dcc_ff.lib``
     - timing model of the block in functional mode, one session a corner
     - 57, 61 and 67 s
   * - SDC
     - ``dcc_func.sdc``, ``dcc_shift.sdc``
     - constraints of each mode as the timer resolves them on the final
       database
     - 117 and 54 s
   * - skew schedule
     - ``dcc_skew_schedule.tsv``
     - every scheduled clock pin with its schedule, reason and routed
       offset at SS and FF
     - about 1 s
   * - insertion
     - ``clock_insertion.tsv``
     - the figures of section 2.4
     - with the skew schedule

``make check-views`` reads the views back in about 8 s, its fault case
included.
The timer loads each timing model and compares its pins and arcs across the
corners. The LEF, the netlist and the netlist with supplies are read and
linked, and their pins must agree. The SPEF must annotate every net that has
a load, every object that the constraints of either mode name must exist,
and every row of the skew schedule must come back with its pins. The check
fails on a missing file or on any error. The rule ``check-views-fault``
shows it failing on a timing model cut off halfway
(``tests/cases/views_cut_model.tcl``).

Timing model
------------

Each model is written from the routed database with the parasitics of that
corner, in a session with only that corner's libraries loaded, from the
functional constraints without their ``set_driving_cell`` lines, because a
driver on the clock pin would be counted into every arc. The library of each
corner has its own name (``dcc_ss``, ``dcc_tt``, ``dcc_ff``) and holds one
cell, ``dcc``. Its arcs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Pins
     - Arcs
     - Count
   * - ``clk_core``, ``hclk``
     - minimum pulse width, minimum period, earliest and latest clock tree
       path
     - one of each on each clock
   * - clk_core inputs: ``host_req_*``, ``host_rsp_ready``,
       ``dram_cmd_ready``, ``dram_wr_ready``, ``dram_rd_*``,
       ``media_req_ready``, ``media_wq_ready``, ``media_rd_*``,
       ``scan_in[14:0]``
     - setup and hold against clk_core
     - 941 setup and 939 hold arcs on all inputs together
   * - hclk inputs: ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``,
       ``ahb_htrans[1]``, ``ahb_haddr[11:2]``, ``ahb_hwdata[1:0]``,
       ``hresetn``, ``scan_in[15]``
     - setup and hold against hclk
     -
   * - ``rst_core_n``
     - setup of its release against clk_core and hclk, no hold
     -
   * - every output
     - clock to output from clk_core, or from hclk for ``ahb_*`` and
       ``scan_out[15]``, early and late
     - 995 outputs, two arcs each
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - combinational from ``hresetn``, early and late
     - 34 outputs, two arcs each

Each clock to output and combinational arc appears twice. The group marked
``sdf_cond : "1'b1"`` holds the early times and the other the late times,
so a timer that reads both takes the early arc for hold and the late one for
setup. Delay and clock tree arcs are nominal, and the top applies its own
derates to them. Setup, hold and the minimum period include the block's 5%
derates (10% on the SRAMs). The minimum period of clk_core in the model of
run 15 is 972.2 ps at SS, the period less the block's worst setup slack of
27.8 ps. The output load axis of each table counts the pin's own
capacitance. With 10 fF on every output and propagated clocks, the early
and late clock to output times of the SS model agreed with the timer on the
run 15 block, with its SPEF, within 1.1 ps at all 995 outputs.

The setup, hold and clock to output arcs count from the edge at the clock
pin and hold the block's insertion, so the top times the model with
propagated clocks. With ideal clocks, OpenSTA takes the clock tree arcs off
the capture edge instead, so that the block's registers see the ideal edge.

Some pins have no arcs. ``scan_clk``, ``scan_en`` and ``test_mode`` are held
by the case analysis of functional mode, and ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:2]``, ``host_req_last``
and ``host_req_addr[5:0]`` are not read by the block.

Constraints
-----------

The constraints of each mode are written by the timer after the committed
constraints have been read on the final database with the clocks
propagated, with the parasitics of SS, TT and FF loaded. Each port delay
names its reference pin (section 4), every object is named in full, and the
files source no other file. The committed constraints find that pin with a
procedure of the sign-off command, which an integrator does not have. In
the written files the driving cells name the library cell alone, so that
any corner's library can be read with them. Times are in ps and
capacitances in fF. Timed on the run 15 database with the SPEF of the
views, the written constraints give the worst setup and hold slack of the
committed ones within 0.9 ps, at SS and FF in both modes.

Release 1.2
===========

Release 1.2 is ECO 1 on release 1.1. It changes the lookup decision, which
sets a chain aside in a second line register instead of retrying it when
another line waits and writes a line back every 4 decisions instead of
16, and the response merge, whose skid buffer grows from 2 to 6 beats and
lets a completion go ahead of queued read beats. The ports, the pins and
their placement, the registers and the neighbour rules of section 1 do not
change, and the views of section 8 keep their files, names, pins and arcs.
Release 1.2 is signed off on its own sign-off configuration, at commit
234c627, with the views described below. The timing model, the netlist,
the SPEF and the skew schedule of release 1.1 must not be used with
release 1.2, because the ECO changes the logic behind the ``host_rsp``,
``dram_rd`` and ``dram_cmd`` registers and the clock arrivals of the
registers that it adds or moves.

The views of release 1.2 are written by ``make eco-signoff`` at commit
5162116 into ``build/eco/views``, under the same names as those of
release 1.1. The differences that the top level sees are these:

- The GDS and the LEF keep the outline, the pin shapes, their layers and
  their order, the blockages and the supply pins of release 1.1. The LEF
  abstract reads the same pin counts on every edge.
- The netlist holds 85,985 instances against 78,071. The timing model keeps
  its 1990 clock-to-output arcs, 939 hold and 941 setup arcs, and its arc
  values change.
- The SDC of each mode also limits the transition at every output to
  160 ps, which the ECO's layout meets at SS.
- The skew schedule keeps its one row, 38 ``u_lookup.request_*`` pins at
  -60 ps, with routed offsets of -69.9 to -58.4 ps at SS and -41.9 to
  -35.6 ps at FF. They count from a mean late arrival of 287.9 ps at SS and
  184.1 ps at FF.

The insertion delays of release 1.2, measured by its views as in the
table of section 2.4, are given below.

========= ======= ======== ============= ========== ============ =============
Clock     Corner  Flops    Earliest (ps) Mean (ps)  Latest (ps)  SRAMs (ps)
========= ======= ======== ============= ========== ============ =============
clk_core  SS      19,123   198.7         264.9      301.2        250.4 to 278.0
clk_core  TT      19,123   154.5         203.5      230.6        195.2 to 217.0
clk_core  FF      19,123   130.7         170.5      193.3        166.0 to 184.5
hclk      SS      410      257.2         275.7      291.4
hclk      TT      410      187.3         201.1      212.1
hclk      FF      410      148.1         159.5      168.4
========= ======= ======== ============= ========== ============ =============

The project's insertion check, with the derate and the driver of the
constraints, measures 340.4 ps at the latest clk_core flop
(``u_rsp_merge.skid_data[1360]``) against the limit of 350 ps, and 312.1 ps
on average over the unscheduled flops. These flops spread over 69.8 ps at
SS, against 44.8 ps in release 1.1, because the new skid registers of the
response merge hang below their own gate copies. The top level balances
release 1.2 with its neighbours by the mean of this table, as in section 2.4.

The outcomes at the ports that change are listed below. DRAM-Cache
Controller: Ports and Registers gives them in full (sections 3.4, 4.1 and
4.3).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Change in release 1.2
   * - ``host_rsp``
     - A write completion can be presented ahead of up to three read
       responses decided before it. As in release 1.1, the order among
       responses is free. With ``host_rsp_ready`` at 1, a completion is
       accepted at most 429 cycles after its line is accepted by
       ``dram_cmd`` and ``dram_wr`` (225 while only read hits are decided,
       as in release 1.1), and within 4 and 36 cycles in the cases given
       there.
   * - ``dram_cmd``, ``dram_wr``
     - A stream of writes to one line writes the line once for every 4
       writes, and also whenever its chain is set aside. At one write every
       two cycles this is one 64-byte write every 8 cycles (8 GB/s), where
       release 1.1 writes once for every 16 writes.
   * - ``dram_cmd``
     - A stream to one line with reads of other indices issues no further
       lookup read of its line, where release 1.1 reads the line again for
       each pass that such a read ends.
   * - ``dram_rd``
     - ``dram_rd_ready`` falls only while a chain is set aside and the
       chain on the register decides up to 16 requests, while a chain taken
       up again is decided ahead of queued lines, or while a read hit waits
       for room in the skid.
   * - ``host_req``
     - A stream to one line at one request every two cycles keeps 32 GB/s
       with reads of other indices among its requests. A chain set aside
       changes places with the chain on the register after 16 decisions
       when no line waits, so two long chains alternate without a DRAM
       read.

The fixed latencies are the same as in release 1.1. Without contention,
``host_req`` to ``dram_cmd`` takes at most 4 cycles and ``dram_rd`` to
``host_rsp`` at most 6. A write is counted from one cycle before its beat 1
and a read hit from one cycle before beat 1 of its line (DRAM-Cache
Controller: Ports and Registers, section 4.2).

Release 1.3
===========

Release 1.3 is ECO 2, built as a new layout of release 1.2's RTL with the
ECO 2 patch on release 1.1's outline. It changes the DRAM command unit,
which lets a held lookup read go after at most one write, the lookup
decision, which gives writes retried for a write-back line turns, and the
registers, which take no snapshot after a core reset for a request that
was up before it. The ports, the pins with their shapes, layers and order,
the registers and the neighbour rules of section 1 are those of release
1.1 and 1.2, and the sign-off configuration holds the pins and the outline
to release 1.1's layout. The views are written by ``make eco2-signoff``
into ``build/eco2/views``, under the same names. The timing model, the
netlist, the SPEF and the skew schedule of releases 1.1 and 1.2 must not
be used with release 1.3, because its layout is new.

The differences that the top level sees are these:

- The GDS and the LEF keep the outline, the pin shapes, their layers and
  their order, the blockages and the supply pins of release 1.1.
- The netlist holds 82,701 instances. The timing model keeps its 1990
  clock-to-output arcs, 939 hold and 941 setup arcs, and its arc values
  change.
- The SDC of each mode keeps release 1.2's limit of 160 ps on the
  transition at every output.
- The skew schedule keeps its one row, 38 ``u_lookup.request_*`` pins at
  -60 ps, with routed offsets of -60.4 to -59.0 ps at SS and -41.2 to
  -34.7 ps at FF. They count from a mean late arrival of 279.9 ps at SS and
  177.6 ps at FF.

The insertion delays of release 1.3, measured by its views as in the
table of section 2.4, are given below.

========= ======= ======== ============= ========== ============ =============
Clock     Corner  Flops    Earliest (ps) Mean (ps)  Latest (ps)  SRAMs (ps)
========= ======= ======== ============= ========== ============ =============
clk_core  SS      19,261   198.4         257.1      288.1        239.3 to 280.7
clk_core  TT      19,261   151.2         196.8      220.1        185.8 to 217.4
clk_core  FF      19,261   125.0         164.3      183.8        156.9 to 183.3
hclk      SS      410      256.5         275.1      293.6
hclk      TT      410      184.3         198.4      211.3
hclk      FF      410      143.4         155.5      165.4
========= ======= ======== ============= ========== ============ =============

The project's insertion check, with the derate and the driver of the
constraints, measures 326.7 ps at the latest clk_core flop against the
limit of 350 ps, and 304.1 ps on average over the unscheduled flops, which
spread over 47.2 ps at SS.

The outcomes at the ports that change are listed below. DRAM-Cache
Controller: Ports and Registers gives them in full (sections 3.5, 4.1 and
8.3).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Change in release 1.3
   * - ``dram_cmd``
     - A lookup read that waits behind queued writes is presented after the
       command already presented and at most one more write. In release
       1.2 a stream of write-backs holds it until the stream ends.
   * - ``host_req``, ``host_rsp``
     - A write retried twice for a write-back line waits for its turn,
       and every request is answered within the bound of the
       Specification, section 4.5, also while lines are short. While a
       write waits, the chain on the lookup stage queues its line only
       when it is set aside or its pass ends, so the completions of a long
       stream of writes to one line come later in that time.
   * - AHB slave
     - A SNAP write during which clk_core is reset ends with OKAY and the
       values copied before the reset, or with ERROR and the snapshot
       registers unchanged, for a reset pulse of any length.

The fixed latencies are those of releases 1.1 and 1.2.

Estimates and open items
========================

The figures and views above rest on the following estimates and open items.

- The SRAM models have one typical view, which is used at every corner
  with a derate of 10% early and late. No port arc of the timing model
  passes an SRAM, since every port path starts or ends at a flop. The SRAM
  paths inside the block keep 80.4 ps of setup slack at SS with that
  derate, against 27.8 ps for the block, so they set neither the model's
  minimum period nor any check at the ports. Their real SS delay may be
  well above the derated typical one.
- The SRAM power for IR drop is the 4 and 1.5 mW of the requirements, not a
  measured figure, and no run reports the drop with the SRAM power of the
  kit's Liberty.
- The timing model holds functional mode only. Shift mode is timed at the
  top with the netlist, the SPEF and ``dcc_shift.sdc``.
- The timing model leaves out exceptions written with ``-to``, which here are
  the clock-domain crossings between clk_core and hclk. The model can only
  be tighter for it.
- The asynchronous assertion of ``rst_core_n`` reaches the ready and valid
  outputs through the clear of the reset synchronizer, and the timing model
  has no arc for it.
