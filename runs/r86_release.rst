R86: release 1.9
================

R86 rebuilt all six configurations from a clean clone of commit 1100396 on an empty build folder
beside the project (so that the lock is compared in every run) and signed each off with the
release bars, ``SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``. The steps are those of
``make signoff`` with the layouts that its prerequisites build in front (``place-global``,
``final``, ``gds``, ``eco``), run as two streams side by side, one line a step: the block's two
revisions and the grade in one, the derivative and its two metal revisions in the other. It took
2 h 28 min (11:29 to 13:57), and all 40 steps passed::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal2: 32 passed; not applicable: levels, faults

Each run passed its record check against ``runs/signoff.csv`` (R78 for the block and its ECO
revision, R85 for the other four) and its lock check. The DEF and GDS of every configuration are
the same bytes as those that R78 and R85 signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - configuration
     - setup at ss, hold at ff
     - power
     - DEF, GDS (md5, first 8)
   * - ``mallow_rtx``
     - +2.379 ns, +0.087 ns
     - 113.43 mW
     - c23c7b60, c7778c9c
   * - ``mallow_rtx-eco``
     - +1.871 ns, +0.088 ns
     - 115.88 mW
     - 02ba8878, 4a8dc825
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
simulation at ss and ff on all six; the ECO count (945 of 49,948 instances, 1.89%, limit 4%) and
its equivalence; the read reports (384 of 384 reads at 1.5 ns on each of the four derivative
configurations) and the read clock reports (the block's two revisions reported only; 12 of 12 pins
in the window at ss and ff on the other four). The metal checks passed with each bad case failing
for its own reason: the DEF comparisons (54,652 held nets and 51 changed, 54,683 and 50), the GDS
comparisons of via3 to met5, the table of spare implementations, the swapped miter of
``read_hold[3]`` and the second revision's clock leaf report (its flop at 3.487 ns, 0.157 ns
transition at ss).

The stream of the block's revisions first ran ``views`` before the layouts were built, because
the list of steps had left out the prerequisites of ``make signoff``, and that step failed (no GDS
for the base revision). The stream was stopped during its next step and started again with the
layout steps in front; the other stream ran on. CI's test command passed its 17 steps in 16 minutes
on a fresh clone of 1100396 with an empty home, beside this run.
