..
   ----------------------------------------------------------------------
   output_delay.rst
   Output delays against the mean-arrival reference pin, run 15
   ----------------------------------------------------------------------

=======================================================
Run 15: output delays against the reference pin
=======================================================

1. Warning
==========

The tree stage of run 15 reads the functional constraints again once the
tree is built, and the layout tool then prints one warning for each group
of output ports:

.. code-block:: text

   [WARNING STA-3438] set_output_delay: -min lies over -max; both count as given,
     which may flatter slacks, at host_req_ready and 276 more.
   [WARNING STA-3438] ... at dram_cmd_addr[0] and 320 more.
   [WARNING STA-3438] ... at media_rd_ready and 346 more.
   [WARNING STA-3438] ... at ahb_hrdata[0] and 33 more.
   [WARNING STA-3438] ... at scan_out[0] and 14 more.
   [WARNING STA-3438] ... at scan_out[15] and 0 more.

No other stage prints it, since the later stages start from constraints
that already hold the reference pin. The sign-off timer reads the same
file with no warning. The constraints and the layout were not changed,
because nothing that sign-off passes rests on the flattered slacks, as
shown below.

2. When it is printed
=====================

The lines were found one at a time on the routed database of run 15, in
the layout tool, with the placed constraints read first as the flow reads
them:

- The warning comes at the first timing update after a port's ``-max``
  line with the reference pin, while the port still holds the ``-min`` of
  the placed constraints, which has no reference pin. Each
  ``at_mean_arrival`` call of the next line makes that update.
- In that state the hold check of ``host_req_ready`` is required at 8.0 ps,
  the bare uncertainty, in place of 203.9 ps with the reference pin (on
  placement estimates). This is the flattered slack. The next line of the
  file replaces the old ``-min``, and the state ends there.
- Read fresh, with no placed constraints, or with the reference computed
  once before both lines, the file gives no warning.
- After the whole file, the written constraints hold ``-min 0`` and
  ``-max`` 400, 450, 500 or 2000 ps with the reference pin on every output.
  A setup and a hold path to one port of each group, twelve in all, gave
  the same reports, line for line, as after a fresh read.

Nothing in the flow times the design between the two lines, so no repair
acted on the flattered state.

3. What the timers compare
==========================

The reference pin's clock arrival has an early and a late value because of
the 5% derates. With run 15's extraction, the ``clk_core`` reference lies
at 264.8 and 313.3 ps at SS and at 168.6 and 195.9 ps at FF, and the
``hclk`` reference at 273.7 and 321.1 ps at SS. The two timers take
opposite values at an output port:

- The sign-off timer takes the late arrival for the setup check and the
  early one for the hold check, with no reconvergence credit. An output
  therefore gains up to the full spread, 48.5 ps at SS and 27.3 ps at FF,
  over a reference held at one arrival. At an input it takes the early
  arrival to launch the hold path (the input external delay of
  ``dram_rd_data[71]`` starts at 168.6 ps at FF), which is the pessimistic
  side, so inputs are not flattered.
- The layout tool takes the early arrival for setup and the late one for
  hold, and then credits the clock path that the reference shares with the
  launching register (15.5 ps at SS on ``host_req_ready``, 9.1 ps at FF on
  ``media_req_id[2]``).

The capture side of ``media_req_id[2]``, hold at FF, in each timer:

.. code-block:: text

   layout tool   196.4 ^ u_fill.covered[18]$_SDFF_PP0_/CLK
                   8.0   clock uncertainty
                  -9.1   clock reconvergence pessimism
                 195.3   data required time    225.9 arrival    30.6 slack
   sign-off      168.6 ^ u_victim.entry_line[29][15]$_DFFE_PP_/CLK
                   8.0   clock uncertainty
                   0.0   clock reconvergence pessimism
                 176.6   data required time    225.9 arrival    49.3 slack

The table below gives, for each group of output ports, the port with the
lowest slack in sign-off's timer, timed both ways. Setup is at SS and hold
at FF, in the functional mode, in ps. Both timers read the sign-off
command's extraction of run 15 (its SS and FF parasitics). The layout tool
read the placed constraints first, as in the flow.

=================== ================== ============ ============ ==================== ============ ============
group               setup port         layout tool  sign-off     hold port            layout tool  sign-off
=================== ================== ============ ============ ==================== ============ ============
host                host_rsp_valid     +76.3        +103.8       host_rsp_data[136]   +51.7        +67.2
DRAM controller     dram_rd_ready      +116.3       +143.8       dram_wr_data[272]    +35.5        +54.2
media controller    media_req_valid    +72.6        +100.2       media_req_id[2]      +30.6        +49.3
AHB                 ahb_hrdata[21]     +496.5       +542.6       ahb_hrdata[7]        +55.1        +79.3
scan, clk_core      scan_out[9]        +120.9       +153.5       scan_out[0]          +40.9        +59.5
scan, hclk          scan_out[15]       +4102.2      +4114.3      scan_out[15]         +94.7        +101.8
=================== ================== ============ ============ ==================== ============ ============

4. Effect on sign-off
=====================

Every output port keeps a positive slack in the layout tool's pessimistic
reading, the lowest being +72.6 ps for setup and +30.6 ps for hold, so no
output check that sign-off passes depends on the late and early choice. In
shift mode the lowest output slacks in sign-off's timer are +5,592.6 ps for
setup (``ahb_hrdata[21]``, SS) and +79.3 ps for hold (``ahb_hrdata[7]``,
FF). The sign-off figures of run 15 are on other paths: setup +36.6 ps from
register to register (``u_regs.counter_q[191]``) and hold +8.6 and +6.9 ps
on inputs into ``u_lookup.decode_beat[71]``, where the reference is taken
on the pessimistic side.

Integrators should note that an output's budget, as the sign-off timer
checks it, counts from the reference register's late clock arrival for
setup and its early arrival for hold.

5. Not done
===========

The constraints still compute the reference again for every line, so the
warning stays in the layout logs. Computing it once per clock before the
port lines would remove it. That change does not move any slack, and it
was left for the next change of the layout, so that release 1.1 keeps the
layout of run 15. The layout tool's and the sign-off timer's treatment of
the reference pin was read from their reports, not from their sources.
