R75: release 1.8
================

R75 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from a clean clone of
commit e01b3c2 on an empty build folder, in a folder beside the project's checkout so that
sign-off found the lock. It rebuilt all six configurations to GDS with their views, judged each
with the release bars and ran the own scripts of each, one line a step, in 3 h 12 min. Nothing
in the clone changed during the run. CI ran beside it on another clone of the same commit
(17 steps passed, 773 s)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal2: 32 passed; not applicable: levels, faults
   make signoff: every step passed

The lock was compared in each sign-off. The metal revisions' checks printed::

   compare PASS: 53016 held nets, 56 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   compare PASS: 53016 held nets, 56 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   metal-compare-bad: failed as expected: compare FAIL: 48326 held nets, 56 changed nets with 5 shapes on via3,met4,via4,met5, held fill: met4 408097, met5 191206,
   held layers: all the same
   metal-held-layers-bad: failed as expected: met3.fill    34/28                      665155 differ (may change)
   metal-implementations-bad: failed as expected: implementations FAIL: 23 spare implementations of 10 functions checked, 2 wrong
   compare PASS: 53053 held nets, 44 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   compare PASS: 53053 held nets, 44 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   metal-compare-bad: failed as expected: compare FAIL: 48333 held nets, 44 changed nets with 3 shapes on via3,met4,via4,met5, held fill: met4 408097, met5 191206,
   held layers: all the same
   metal-held-layers-bad: failed as expected: met3.fill    34/28                      665052 differ (may change)
   metal-rises-bad: failed as expected: the swapped miter of read_hold[1]$_DFFE_PP_: is not proved
   leaf clknet_leaf_69_clk_core at ff_n40C_1v95, driver clkbuf_leaf_69_clk_core/X
   sink spare_50_dfrtp_1_0/CLK                           arrival 1.3985 ns transition 0.0891 ns
   leaf clknet_leaf_69_clk_core at ss_100C_1v60, driver clkbuf_leaf_69_clk_core/X
   sink spare_50_dfrtp_1_0/CLK                           arrival 3.6565 ns transition 0.2000 ns
   leaf clknet_leaf_69_clk_core at tt_025C_1v80, driver clkbuf_leaf_69_clk_core/X
   sink spare_50_dfrtp_1_0/CLK                           arrival 2.0688 ns transition 0.1238 ns

Bytes against release 1.7 (R67) and R74:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - configuration
     - synthesized netlist
     - final DEF
     - GDS
   * - block base, as release 1.7
     - 892e5f89
     - 58c0dad6
     - 321ae1d6
   * - ECO revision, as release 1.7
     -
     - e1901528
     - 7670dfce
   * - derivative, as release 1.7
     - a1e72a33
     - 4bb8165d
     - 4049b10e
   * - 86 MHz grade, as release 1.7
     - 6917a3db
     - a585d0f5
     - 83d159fa
   * - first metal revision, as release 1.7
     - 94c61980
     - 9000852d
     - 76053a0c
   * - second metal revision, as R74
     - 1c9bd04d
     - 74f408c4
     - 46d197b6

