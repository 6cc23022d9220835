R80: record sign-off of the derivative with its new spare clusters
==================================================================

R80 signs off the derivative laid out with the spare clusters of R79 (trial 2: a cluster at the
window count registers and a third at the register bridge) and its first metal revision, at
commit c53f0cd, with ``--record``. It ran in a second checkout of the project beside the first,
with a build folder of its own, so that the block's and the grade's R78 builds stayed as they
were; the two sign-offs ran side by side. The views of both were rebuilt and committed before
the runs, and the rebuilt check compared them::

   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mallow_rtx_w64-metal: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative
     - first metal revision
   * - setup slack at ss, hold slack at ff
     - +2.124 ns, +0.091 ns
     - +2.124 ns, +0.091 ns
   * - power on the workload, static IR drop
     - 98.07 mW, 0.60%
     - 98.08 mW, 0.60%
   * - synthesized cells
     - 41,566 and 8 macros, 798 spares on the layout
     - 43,077; no cell changed on the layout
   * - mutants, general and control
     - 28 / 30, 17 / 20
     - 28 / 30, 17 / 20

The spare change is a new layout (specification, Spare cells), so its worst setup slack is
compared with R78's: +2.108 ns there and +2.124 ns here, both on the derivative's worst path
class; the flow's clock report gives a mean insertion of 3.115 ns at ss (3.119 ns in R76). The
first revision's DEF comparison held 54,652 nets with none of its 51 changed nets on via3 to
met5 and the held fill the same.

The own checks of both passed: scan shift (9 chains, 8,686 flops), four-state reset, floorplan,
clock tree (10 targets met), timing simulation at ss and ff, and the read report, with every one
of the 384 reads keeping 1.5 ns or more with the budget in place of the arc (1.818 ns at worst,
TX queue macro 1 ``dout1[7]``). The read clock report failed at ss::

   read clock pins no later than their earliest capture flop: 11 of 12
   read clock report: FAIL, 1 findings at the slow corner

TX queue macro 1 ``clk1`` arrives 1 ps after its earliest capture flop at ss (lead -0.001 ns
over the earliest flop, 0.121 ns over the latest), against the target of a lead of 0 or more;
R78's layout had the same pin 2 ps late. At ff all 12 pins lead, and every lead is under the
bound (0.743 ns at worst against 1.000 ns). No fix was tried here.

The first revision's metal checks passed: the DEF comparison, the GDS comparison of via3 to met5
(all the same) and the table of spare implementations, each with its bad case failing for its
own reason (the comparison against the grade's layout found 1,972,768 differences, the GDS one
differs on met3 fill, the swapped table has 2 wrong implementations). Their first run in the
second checkout, where the grade had not been built, "failed as expected" on the grade's missing
DEF, which proves nothing; the grade was built there (the same flow as R76) and the checks were
run again.

Not run: the second metal revision's sign-off (R79 found its slew failure), and the release
bars.
