================================
Nokoue-DCC DRAM-Cache Controller
================================

The DRAM-cache controller (level ``dcc``) connects the CXL.mem transaction
layer of the memory expander to its DDR5 controller. The DRAM is a
direct-mapped, write-back cache of the NVM media. The block runs at 1.0 GHz
on ASAP7.

The documents of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Document
     - Content
   * - DRAM-Cache Controller: Specification
     - design, units, pipeline, ordering rules, memories, clocks and resets,
       timing budgets, floorplan, size, derived margins and protocol
       verification
   * - DRAM-Cache Controller: Ports and Registers
     - every port and register, channel rules, outcomes where requests
       meet, line format and ECC, reset behaviour at each port
   * - DRAM-Cache Controller: Integration Notes
     - neighbour rules, clocks and resets to supply, pins and layers, port
       timing, power and hand-off views
   * - DRAM-Cache Controller: Design Review
     - failing cases found before design work, by the protocol models and
       by the testbench, their fixes and the tests that cover them
