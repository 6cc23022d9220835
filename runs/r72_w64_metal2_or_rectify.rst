R72: the second metal revision with OR rectifiers
=================================================

R72 is the layout under the rules of R71, built from a clean results folder. The spare flop is
``spare_50_dfrtp_1_0`` on ``clknet_leaf_69_clk_core`` (11 sinks, driver ``buf_8`` 133 um away,
the leaf of ``u_registers.status[0]``), with RESET_B on ``net9032``. The ORs of ``read_hold[1]``
and ``read_hold[3]`` went to clusters 49 and 48, 71 and 94 um from their registers, and three
weak decode nets got tap buffers. The ECO used 15 gates, the flop and 3 repeaters, and changed
40 nets. The route had 0 violations and no antenna fault, and the DEF comparison passed.
Sign-off's electrical, slack and frozen checks gave::

   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 1 changes
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 10 pins over; worst spare_48_or2_1_0/A 0.8382 ns (at most 0.75), _55261_/Y 0.8382 ns (at most 0.75)
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.66 setup_slack_ns=1.0991 hold_slack_ns=0.11546

One net is over, the old D of ``read_hold[3]``. Its driver, ``_55261_``, is an ``o21ai_0`` at
(636.6, 29.9) um, and its routed wire to the OR is 89.4 um, the Manhattan distance, so the route
is not the cause. No spare of any kind stands within 83 um of that gate (the nearest are the MUX,
O21AI and A21OI of cluster 49 at 83 to 85 um, all used by the first revision), and the closest
``buf_4`` is 104 um away. The gate's B1 net is routed on met4 and cannot be tapped. The fix of
R73 makes the OR at the gate's other inputs.

Not run: the whole sign-off and the own checks.
