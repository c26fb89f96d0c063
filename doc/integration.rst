==========================================
DRAM-Cache Controller: Integration Notes
==========================================

.. sectnum::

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
     - Each read request is returned once, as two consecutive beats with its
       ``media_req_id``. Returns of different requests may come in any
       order.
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
     - 200 MHz, asynchronous to clk_core.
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

The clk_core insertion delay inside the block is at most 350 ps at SS, so
that the top level can balance it with both neighbours. Scheduled offsets
move some sinks earlier and are listed in the skew schedule, which is one of
the hand-off views. The two resets are independent, and either can be
asserted alone at any time.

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

The block routes its signals on M1 to M7. Its supply pins are the M7 straps
of its grid, and M8 and M9 are left free for the top level, which connects
its grid to those straps. The top level routes no signal over the block
below M8.

Port timing
===========

The port delays below are those of the block's constraints, taken against
the mean clock arrival at the port registers. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 10 fF.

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

Power and IR drop
=================

The static IR drop of the block is limited to 3% on VDD and on VSS, measured
from its M7 supply pins. The drop of the top level's M8 and M9 grid adds to
it and must be budgeted by the top level. The analysis charges each
fakeram7_64x256 4 mW and each fakeram7_128x64 1.5 mW at 1 GHz, as the
requirements give it. The IR run also reports the drop with the SRAM power
of the kit's Liberty to show the margin.

Idle power with clk_core running and no traffic is at most 15% of full load.
The clock gates that achieve it need no control from the top level.

Hand-off views
==============

The Makefile builds the views below from the final routed database.

============== ========================================================
View           Content
============== ========================================================
GDS            merged layout of the block with its macros
LEF            abstract with pins, obstructions and M7 supply pins
Liberty        timing model of the block at the sign-off corners
netlist        final netlist with scan chains stitched
SPEF           extracted parasitics of the final routing
SDC            constraints for func and for shift
skew schedule  every scheduled clock offset with its reason
============== ========================================================
