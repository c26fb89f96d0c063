..
   ----------------------------------------------------------------------
   shift_mode.rst
   Runs 3 and 4, shift-mode faults at sign-off
   ----------------------------------------------------------------------

======================================
Runs 3 and 4: shift-mode faults
======================================

1. Failure
==========

The timing groups of sign-off on run 3 passed setup and hold in the
functional mode at SS, TT and FF (setup +14.1 ps at SS, hold +2.2 ps at FF)
and failed two items that the flow, which times the functional mode alone,
does not see:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   fail output_hold/shift/FF: -0.001717 ns (at least 0), u_regs.hrdata_q[27]$_SDFFE_PP0P_/QN
        to scan_out[15]; 1 of 995 endpoints miss

2. Diagnosis
============

With the muxes now beside the clock pins, ``scan_clk`` reached both muxes
without the buffer that repair had put on the longer net of run 1. Repair
leaves the port alone because the functional constraints hold it at 0.

Chain 15 ends on the hclk tree. In the shift mode its output is timed
against the mean arrival of all registers on scan_clk, most of them on the
clk_core tree, which at FF lies 66 ps after the hclk register that launches
the path (195.5 against 129.1 ps). In the functional mode the same port is
timed against the hclk mean, so the flow saw some 65 ps of hold slack.

3. Fixes
========

``flow/cts.tcl`` puts an x4 buffer on ``scan_clk`` beside the muxes. The
functional constraints give ``scan_out[15]`` a hold requirement of 80 ps
(``set_output_delay -min -80``), which covers the difference between the
two means with some margin, so that the flow's repair pads the path. The
sign-off port limit for scan ports asks for a ``-min`` of at most 0, which
this meets.

The skew schedule also chose its taps by the pin's own arrival from run 4
on: a tap whose driver met the target still put the pin 20 ps late once the
pin's wire and load were added.

4. Figures
==========

The table below compares the two runs. Sign-off was not run on run 4; the
full run on run 8 judged these items again.

======================================= ============== ==============
Figure                                  Run 3          Run 4
======================================= ============== ==============
port buffer on scan_clk                 none           BUFx4
scheduled arrivals against the mean     -109 to -27    -63 to -57
setup WNS at SS (ps)                    +10.6          +21.1
hold at FF (ps)                         +5.4           +6.1
======================================= ============== ==============

Run 9 replaced the hold requirement on ``scan_out[15]`` by balancing the
hclk tree to the clk_core tree, which also mended the AHB outputs and the
crossings in the shift mode (``signoff_run.rst``).
