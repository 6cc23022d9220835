R47: the 86 MHz grade's first layout
====================================

R47 is the derivative's settings at 11.63 ns from synthesis on (``make VARIANT=w64_86
global-route``, then ``final gds``, 8 threads), before any change for the grade, on commit
050a099's flow. It was judged at placement and after the tree (timing report by unit, read
report on placement estimates with ``make VARIANT=w64_86 read-report-stage``), at global route
(congestion), and on the final layout by the read report and by a whole sign-off run of the
grade's configuration on a copy of that layout (``signoff run signoff/mallow_rtx_w64_86.toml -D
flow=<copy>``, its own output folder), with ``make worst-paths`` on that run.

Size
----

Synthesis at 11.63 ns gave 40,480 instances (40,472 cells and 8 macros), 173 fewer than at
12.66 ns, and 400,255 um2 of standard cells (399,956 at 12.66 ns). Synthesis estimated the
clock met with 0.05 ns to spare. The own floorplan check found 46.90% utilization over the L
core at the first placement (46.88% for the derivative), so the derivative's outline holds.

Worst path of each class
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - class
     - placement (estimates, ideal clocks)
     - after the tree (estimates)
     - final, sign-off extraction (ss)
   * - register to register
     - +0.380 ns, ``u_rs_correct.corr_byte[1]``
     - +1.233 ns after repair
     - +0.999 ns, ``u_rx_input.port_valid`` to ``alloc_slot[0]``
   * - transmit pick loop
     - +1.399 ns (``u_tx_pick.eligible[3]``)
     - +1.164 ns
     - +1.844 ns (read report, flow extraction)
   * - ports
     - +1.507 ns (``u_rx_output.tps_rx_data[0]``)
     - not measured
     - +1.457 ns, ``tps_rx_ready`` input; PMS-TC +4.436 ns, RRC +4.702 ns
   * - SRAM read, budgeted
     - not meaningful without a tree
     - 1.306 ns, 352 of 384 at 1.5 ns or more
     - 1.345 ns, 352 of 384 (read report)
   * - register to SRAM
     - not measured
     - not measured
     - +8.300 ns (``u_tx_queue.g_macro[1]`` ``csb1``)

All 32 reads under 1.5 ns are those of the receive buffer's macro 0 port 1. Its clock pin led
its earliest capture flop by only 0.17 ns on estimates and 0.16 ns on the final extraction,
where every other read pin led by 0.49 ns or more. The SRAM clock step's log shows why:

::

  clk1 on level 1, 1 repeaters, 3.877 ns
  clk1 on level 3, 1 repeaters, 3.376 ns
  clk1 on level 4, 3 repeaters, 3.567 ns
  clk1 on level 5, 2 repeaters, 3.117 ns
  clk1 on level 6, 3 repeaters, 3.317 ns
  clk1 on level 8, 6 repeaters, 3.703 ns
  against 3.288 ns at the earliest capture flop

The port's capture flops stand beside its ``dout1`` pins, over 400 um from the ``clk1`` pin, so
every level of their branch brings at least one repeater and the wire, and no level reaches the
0.40 ns lead. No other clock net within 800 um of the pin's gate arrived early enough to serve
(a trial search over them found none and was dropped).

Global route and the tree
-------------------------

Global route ended without overflow. The tightest area was (1200.6, 1462.8) to (1228.2, 1490.4)
um at 114% of what detailed routing can fill, the mouth between the receive array and the
transmit array below the notch, with 0.2% of the die above 100%, as in the derivative. The
clock report of the final layout met all ten targets: mean insertion delay 3.234 ns at ss, port
registers within 0.214 ns of the mean, clock pin slew 138 ps at typical.

Sign-off of the first layout
----------------------------

::

  figures: ... power_mw=101.84 period_ns=11.63 setup_slack_ns=0.9987 hold_slack_ns=0.083179
  SIGNOFF FAIL mallow_rtx_w64_86 (not signed off): 29 passed; failed: rebuilt, record;
  not applicable: frozen, levels, faults

Every check of the layout passed, among them setup at ss (+0.999 ns), hold (+0.083 ns), power
(101.84 mW, under the 108 mW target), IR, clocks, DRC, LVS and antenna. ``rebuilt`` failed for
want of committed views and ``record`` for want of recorded figures, as for any first run.
The mutant draw gave the derivative's result: 28 of 30 general mutants (survivors 16 and 19)
and 17 of 20 control mutants (survivors 102, 104 and 106).

What followed
-------------

Only the read of one macro port missed its target. Register to register kept +0.999 ns, more
than the +0.39 ns that the budget expected, so the receive input's slot logic needed no
placement change, and no repair setting was changed. The read was mended in the clock step
(run R48).
