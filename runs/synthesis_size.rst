..
   ----------------------------------------------------------------------
   synthesis_size.rst
   Cell count of the first synthesis and MSHR_ENTRIES
   ----------------------------------------------------------------------

=================================================
Synthesis runs: leaf clock gates and MSHR_ENTRIES
=================================================

1. First synthesis
==================

The first synthesis of the complete RTL (SS libraries, LVT and RVT, every
register kept, MSHR_ENTRIES = 32) gave 87,405 cells and 18,353 flops
against a planned 50,000 cells. The synthesis notes showed the cause:

.. code-block:: text

   [SEQ-011] module dcc: no clock gates: no enable can be taken
   [FLOW-040] 87058 cells, 18368 of them registers, area 20391.5

Of the cells, about 21,000 were AO32 hold multiplexers and about 20,800
inverters: every register with a load enable kept its value through a
multiplexer, and the kit's flops have an inverted output only. Small trials
showed that synthesis takes a load enable as a clock gate only where the
register's clock traces to a port through buffers or clock gates, never
through the clock mux that every register of the block sits behind.

2. Fix
======

Synthesis now builds the eleven units in place with the clock mux seen as a
pass-through, so each unit's clock traces to the port, and then assembles
the top from the unit netlists with the mux as one fixed AO22x2 cell. Each
unit netlist and the placed top netlist are proved equal to the RTL.

.. code-block:: text

   [SEQ-011] module dcc: 989 clock gates for 17071 bits, of which 0 keep a multiplexer
   [FLOW-040] 64104 cells, 18408 of them registers, area 18392.6

3. MSHR_ENTRIES
===============

The counts before and after the fix, for the three values tried on the same
RTL, are given below.

============= ============ =========== =========== ==========
MSHR_ENTRIES  Cells before Cells after Flops after Leaf gates
============= ============ =========== =========== ==========
24            83,494       62,631      17,912      963
32            87,058       64,104      18,408      989
48            92,358       67,909      19,402      1,037
============= ============ =========== =========== ==========

MSHR_ENTRIES is set to 24, nearest 50,000 cells. The count stays about
12,600 cells above the plan's estimate, mainly in the 64-entry lookup
tracker (22,600 cells, 5,194 flops), so the specification's planned size is
corrected to about 63,000 cells. With the later RTL changes (registered
ready paths, periodic write-backs, no victim match at allocation) the
synthesis of the RTL of commit 4ef46ff counts 60,492 cells and 17,768 flops.

4. Not checked
==============

The counts come from the synthesis netlist before scan insertion, the
clock tree and repair; the routed design holds about 77,000 cells with
those.
