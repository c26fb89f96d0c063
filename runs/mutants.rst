..
   ----------------------------------------------------------------------
   mutants.rst
   Surviving mutants of the frozen RTL and their tests
   ----------------------------------------------------------------------

=====================================
Surviving mutants of the frozen RTL
=====================================

1. Survivors of run 15
======================

The sign-off command draws 30 mutants over all modules and 20 in control
logic. On the frozen RTL of runs 11 to 15 the testbench caught 27 and 19,
and four survived. One of them, which holds the MSHR unit's clock enable
on, changes the idle power that the specification targets, so it is not an
equivalent mutant and now has a test. The other three change no value that
any port or register can show.

2. MSHR unit clock enable
=========================

The mutant sets bit 17 of ``entry_valid`` to 1 in the unit's clock
enable:

.. code-block:: text

   rtl/dcc_mshr.sv:448: u_mshr.entry_valid[17] stuck at 1 in 'entry_valid != '0',
     in the logic of u_mshr.clock_enable

The unit gate then stays open and the unit's flops are clocked in every
cycle, but every register behind it also has its own enable, so no output
changes. The specification's clock-gating rule asks for each unit gate to
close when the unit has no work, and the idle-power target rests on that.

The test is a second top, ``dcc_mshr_gate_tb``, which runs the testbench's
workload unchanged. A check bound to every unit gate cell
(``dcc_mshr_gate_check``) picks out the MSHR unit's gate by its instance
name and fails when its enable is high during the last 384 cycles of the
workload's idle window, which start 16 cycles after the last transfer has
drained. The run also fails if the check saw fewer than 100 such cycles,
so it cannot pass by missing the window. The check reaches inside the
design and is not a run of the main testbench, so it is listed in
``signoff/dcc.toml`` as an extra bench. It runs on the RTL for coverage and
mutants and is not part of gate-level simulation. At a release the
command counts only the main testbench, which gives 27 of 30 and 19 of 20,
still within the bars of 26 and 14.

The mutant check was run with ``--only coverage,mutants`` and its own
output folder on the frozen RTL with the check in place. The mutant is
caught, and with no mutant every run passes:

.. code-block:: text

   1,all,caught,dcc_mshr_gate_tb.test=workload,"rtl/dcc_mshr.sv:448: u_mshr.entry_valid[17] stuck at 1 ..."
   [14805000] %Error: dcc_mshr_gate_check.sv:31: Assertion failed in
     dcc_mshr_gate_tb.u_bench.dut.u_cg_mshr.u_icg.u_mshr_gate_check:
     MSHR unit clock gate open in the idle window
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 454 s
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the extra bench the command catches 28 of 30 and 19 of 20. The main
testbench's figures are unchanged, since the idle window is still 400
cycles long.

3. Remaining survivors
======================

The table below lists the three survivors that stay, each with the line
that it changes and the reason why no run can tell it apart at the ports
or in the registers.

============================ ====================================================== ==============================================================
RTL line                     change                                                 reason
============================ ====================================================== ==============================================================
rtl/dcc_regs.sv:182          ``increment[counter] != '0`` stuck at 1 in the         With a zero increment the counter loads its own value plus
                             counter's enable                                       zero, so every counter holds the same value in every cycle.
rtl/dcc_mshr.sv:297          ``reader_read_last`` loses its reset                   It is loaded at every target read that the reader issues and
                                                                                    read only in the next cycle, with ``reader_read`` set, so its
                                                                                    reset value is never read.
rtl/dcc_dram_cmd.sv:109      ``install_valid && !install_started`` stuck at 1 in    ``install_clear`` is set only after a cycle with a valid
                             ``install_eligible``                                   install that has not started, and it clears in the cycle after
                                                                                    the install starts, so it already implies the removed term.
============================ ====================================================== ==============================================================

The command's proof that a mutant changes no output did not finish on
these three within its time, so they count as survivors and not as
equivalent. The reasons above were found by reading the RTL and were not
proved.
