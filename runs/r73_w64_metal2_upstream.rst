R73: the OR at the old D driver's inputs
========================================

R73 makes the OR of ``read_hold[3]`` at the inputs of its old D driver, ``_55261_``
(``o21ai_0``, Y = NOT((A1 OR A2) AND B1)). B1 at 0 would force Y to 1, but its net has met4
wire, so the set {A1, A2} is taken: each is ANDed with NOT Delta, and Y becomes D_old OR Delta
while the gate keeps its 3 um net to the register. The inverter and the two ANDs form one group.
The first run put the inverter on cluster 48's MUX, which the second AND needed, and the AND went
338 um away. Fitting and taking the functions with the fewest spares first put the ANDs on the
AND2 and the MUX of cluster 48 and the inverter on its A21OI with ties, which the implementations
table gained (checked against the Liberty, 23 implementations of 10 functions). The first
revision's patched DEF and spare report come out the same bytes under the changed ECO script.

The ECO used 17 gates, the flop and 4 repeaters, and changed 44 nets. Sign-off gave::

   PASS  frozen       11 of 11 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 15 pins over; worst spare_8_nand2_1_0/A 0.8069 ns (at most 0.75), _33338_/B 0.8069 ns (at most 0.75)
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.66 setup_slack_ns=1.0992 hold_slack_ns=0.11546

``_55261_`` is no longer over. Two other nets are: ``net9697`` (``buf_1``, 0.807 ns) and
``_01383_`` (``nand2b_1``, 0.773 ns), decode nets of the bridge tapped by the REVISION decode's
gates in cluster 8, 198 um away. They had no tap buffer because the repeaters on the two AND
outputs (89 and 101 um to ``_55261_``) had taken two of the bridge's four buffers first. Those
outputs come from cells with an output stage of their own (``and2_1`` and ``mux2_1``), which
reach further than the 79 um of a single-stage ``a21oi_1``: a ``buf_1`` reached 198 um with its
existing load at 0.807 ns here. R74 gives such cells a reach of 120 um.

Not run: the whole sign-off and the own checks.
