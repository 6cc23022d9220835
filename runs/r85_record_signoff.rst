R85: record sign-off of the derivative, its metal revisions and the grade
=========================================================================

R85 signs off, with ``--record`` and the lock compared, the four configurations whose layouts
changed in R82 to R84: the derivative with the faster line of TX queue macro 1 port 1, its first
metal revision, its second metal revision with the new tap buffers, and the grade with the
swapped lines of TX queue macro 2 port 1 and RX buffer macro 2 port 0. The block and its ECO
revision keep R78's layouts (the same bytes) and R78's sign-off. The views were rebuilt and
committed before the runs, at commit d757425; the commits after it up to 1100396 add only the
recorded figures, run records and documents. Two sign-offs ran side by side::

   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mallow_rtx_w64-metal: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS mallow_rtx_w64-metal2: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS mallow_rtx_w64_86: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - derivative
     - first metal revision
     - second metal revision
     - grade
   * - setup slack at ss, hold slack at ff
     - +2.124 ns, +0.090 ns
     - +2.123 ns, +0.090 ns
     - +2.123 ns, +0.090 ns
     - +1.671 ns, +0.076 ns
   * - power on the workload
     - 98.10 mW
     - 98.11 mW
     - 98.11 mW
     - 101.59 mW
   * - static IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 0.60%, 0.54%
     - 0.60%, 0.54%
     - 0.63%, 0.57%
   * - mutants, general and control
     - 28 / 30, 17 / 20
     - 28 / 30, 17 / 20
     - 28 / 30, 17 / 20
     - 28 / 30, 17 / 20
   * - budgeted reads at 1.5 ns (flow's extraction)
     - 384 of 384, 1.906 ns worst
     - 384 of 384, 1.906 ns worst
     - 384 of 384, 1.906 ns worst
     - 384 of 384, 1.506 ns worst
   * - read pins in the window at ss and ff (sign-off's extraction)
     - 12 and 12 of 12
     - 12 and 12 of 12
     - 12 and 12 of 12
     - 12 and 12 of 12

Against R80 the derivative's setup slack is the same (+2.124 ns, the same worst path class) and
its hold slack 1 ps less; the grade's setup slack is 15 ps more and its hold slack 17 ps less than
in R78 (+1.656 and +0.093 ns). The derivative's read pins lead their earliest capture flop by
0.347 to 0.663 ns at ss and 0.146 to 0.283 ns at ff, and their latest by at most 0.751 and
0.312 ns (TX queue macro 1 port 1), with hold at the macros' inputs 0.600 ns or more at ss and
0.210 ns at ff. The grade's lead its earliest flop by 0.388 to 0.776 ns at ss and 0.145 to
0.299 ns at ff, and their latest by at most 0.877 and 0.340 ns (RX buffer macro 2 port 0),
against the bounds of 1.00 and 0.35 ns.

The own checks passed on all four: scan shift (9 chains, 8,686 flops), four-state reset,
floorplan, clock tree (10 targets met; mean insertion 3.125 ns at ss for the derivative and its
revisions, 3.059 ns for the grade), timing simulation at ss and ff, and the read and read clock
reports. The metal checks passed with their bad cases failing for their own reasons: the first
revision's DEF comparison (54,652 held nets, 51 changed nets with no shape on via3 to met5), the
GDS comparison of via3 to met5 (all the same) and the table of spare implementations; the
second revision's DEF comparison (54,683 held nets, 50 changed nets), GDS comparison and the
swapped miter of ``read_hold[3]``, which is not proved. The spare flop of the second revision
sits on ``clknet_leaf_51_clk_core`` with its clock at 3.487 ns and a 0.157 ns transition at ss
(1.975 ns and 0.097 ns at tt)::

   sink spare_50_dfrtp_1_0/CLK                           arrival 3.4867 ns transition 0.1566 ns

Not run here: the release bars (run R86).
