R88: release 1.10
=================

R88 rebuilt all six configurations from a clean clone of commit 8dfa198 on an empty build folder
beside the project (so that the lock is compared in every run) and signed each off with the
release bars, ``SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``. The steps are those of
``make signoff`` with the layouts that its prerequisites build in front (``place-global``,
``final``, ``gds``, ``eco``), run as two streams side by side, one line a step: the block's two
revisions and the grade in one, the derivative and its two metal revisions in the other. It took
2 h 50 min (16:57 to 19:48), and all 41 steps passed::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal2: 32 passed; not applicable: levels, faults

Each run passed its record check against ``runs/signoff.csv`` (R87 for the block and its ECO
revision, R85 for the other four) and its lock check. The block's DEF and GDS are the bytes that
R87 signed off, and the other four configurations' are those of release 1.9 (R78, R85, R86).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - configuration
     - setup at ss, hold at ff
     - power
     - DEF, GDS (md5, first 8)
   * - ``mallow_rtx``
     - +1.942 ns, +0.093 ns
     - 114.23 mW
     - 0e05b3de, 0509cf86
   * - ``mallow_rtx-eco``
     - +1.409 ns, +0.094 ns
     - 116.53 mW
     - d825daa9, e67d3c4e
   * - ``mallow_rtx_w64``
     - +2.124 ns, +0.090 ns
     - 98.10 mW
     - d9641e66, d2311c13
   * - ``mallow_rtx_w64_86``
     - +1.671 ns, +0.076 ns
     - 101.59 mW
     - d3139b65, 2c18c673
   * - ``mallow_rtx_w64-metal``
     - +2.123 ns, +0.090 ns
     - 98.11 mW
     - f33fdcfd, f11702cf
   * - ``mallow_rtx_w64-metal2``
     - +2.123 ns, +0.090 ns
     - 98.11 mW
     - afe48ea4, 313956c8

Every own check passed: scan shift, four-state reset, floorplan, clock tree and the timing
simulation at ss and ff on all six; the ECO count (79 of 50,099 instances, 0.16%, limit 4%) and
its equivalence. The ECO revision's read floor passed on sign-off's extraction::

   worst budgeted read slack: 1.600 ns (u_rx_buffer.g_macro\[2\].u_sram.u_macro/dout1[19])
   reads with budgeted slack of 1.5 ns or more: 352 of 352
   read floor PASS: worst budgeted read 1.600 ns against a floor of 1.020 ns (u_rx_buffer.g_macro\[2\].u_sram.u_macro/dout1[19])
   read floor PASS: 352 of 352 reads at 1.5 ns or more against at least 273

The read reports gave 384 of 384 reads at 1.5 ns on each of the four derivative configurations,
and the read clock reports 10 of 11 pins in the window at ss and ff on the block's two revisions
(reported only; RX buffer macro 2 ``clk1`` arrives after its earliest capture flop) and 12 of 12
on the other four. The metal checks passed with each bad case failing for its own reason: the
DEF comparisons (54,652 held nets and 51 changed, 54,683 and 50), the GDS comparisons of via3 to
met5, the table of spare implementations, the swapped miter of ``read_hold[3]`` and the second
revision's clock leaf report (its flop at 3.487 ns, 0.157 ns transition at ss).

CI's test command passed its 17 steps in 19 minutes on a fresh clone of 8dfa198 with an empty
home, beside this run.
