R57: the derivative's release layout
====================================

R57 adds ``clkdlybuf4s50_2`` to the clock step's delay cells after R55, where RX buffer 3
``clk0`` fell back to level 5 and kept 1 ps of lead in sign-off's extraction. Behind it the pin
keeps level 7, estimated 0.532 to 0.549 ns ahead of its capture flops, under the 0.58 ns cap.
No other pin moved. The layout was signed off with ``--record``::

   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... power_mw=99.46 period_ns=12.66 setup_slack_ns=1.4873 hold_slack_ns=0.11234 ...

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - sign-off's extraction, 12.66 ns
     - release 1.5 (R50, R51)
     - R55
     - R57
   * - RX buffer 3 ``clk0``, leads at ss (earliest, latest)
     - 1.378, 1.672 ns
     - 0.001, 0.301 ns
     - 0.503, 0.799 ns
   * - RX buffer 3 ``clk0``, leads at ff
     - 0.504, 0.601 ns
     - 0.014, 0.112 ns
     - 0.178, 0.278 ns
   * - least lead over an earliest flop, ss / ff
     - 0.299 / 0.114 ns
     - 0.001 / 0.014 ns
     - 0.318 / 0.120 ns
   * - largest lead over a latest flop, ss / ff (bound 1.00 / 0.35)
     - 1.672 / 0.601 ns
     - 0.705 / 0.255 ns
     - 0.799 / 0.278 ns
   * - worst budgeted read, 384 of 384 at 1.5 ns or more
     - 2.104 ns
     - 1.752 ns (flow)
     - 1.965 ns (flow)
   * - setup, hold (sign-off)
     - +1.375, +0.110 ns
     - +1.525, +0.110 ns
     - +1.487, +0.112 ns
   * - power, IR drop VDD and VSS
     - 99.43 mW, 0.60%, 0.54%
     - 99.51 mW
     - 99.46 mW, 0.60%, 0.54%
   * - ``clk_core`` mean at ss, port registers from the mean, clock pin slew at tt
     - 3.426 ns (R43), 0.192 ns, 119 ps
     -
     - 3.277 ns, 0.124 ns, 139 ps

Every own check passed, the timing simulation included (12 read ports, each read 48 times or
more at ss and 66 at ff), and its bad case, the model with ``T_HOLD`` at 0.1 ns, failed at ss
with unknown ``pms_tx_data`` at 3,937.260 ns after a capture flop of RX buffer 0 port 1 had
taken an unknown value. The views and the layout picture were rebuilt. The worst read is on
the flow's extraction from the read report, as in earlier runs.
