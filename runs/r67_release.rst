R67: release 1.7
================

R67 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from a clean clone of
commit f470cf7 on an empty build folder. It rebuilt all five configurations to GDS with their
views, judged each with the release bars and ran the own scripts of each, one line a step, in
2 h 21 min::

   SIGNOFF PASS mallow_rtx: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 31 passed; not applicable: lock, levels, faults
   SIGNOFF FAIL mallow_rtx_w64 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64-metal: 32 passed; not applicable: levels, faults

Every other step passed: the own checks of all five configurations (scan shift, four-state
reset, floorplan, clock tree, timing simulation at ss and ff), the ECO count and equivalence,
the read reports (384 of 384 reads at 1.5 ns or more for the derivative and the metal revision)
and the read clock reports (12 of 12 pins in the window), and the metal revision's checks::

   compare PASS: 53016 held nets, 56 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   held layers: all the same
   metal-compare-bad: failed as expected
   metal-held-layers-bad: failed as expected
   metal-implementations-bad: failed as expected: implementations FAIL: 21 spare implementations of 10 functions checked, 2 wrong

Two things went wrong and were mended without rebuilding:

- The clone stood outside the project's folder, so sign-off found no lock for the first two
  configurations and counted it as not applicable. The lock was then made reachable for the
  rest of the run, and the first two were compared in the same clone afterwards
  (``--only lock``: 3 of 3 and 2 of 2 items passed; ``signoff lock``: LOCK PASS).
- The derivative's sign-off failed only on its record: ``runs/signoff.csv`` held R60's figures,
  and R65's layout has setup +1.099 ns against the recorded +1.909 ns. R65's derivative was
  signed off with ``--record`` (SIGNOFF PASS, 30 passed) on a build whose netlist, DEF and GDS
  are the same bytes as R67's, the record was committed (28bc06f) and pulled into the clone
  before the metal revision's sign-off, and the derivative's sign-off was run again there with
  the release bars::

     SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults

The commits that the clone took in change only documents, run records, the sign-off record and
the report lines of the held-layers check.

Bytes against release 1.6 (R58) and R65:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - configuration
     - synthesized netlist
     - final DEF
     - GDS
   * - block base, as release 1.6
     - 892e5f89
     - 58c0dad6
     - 321ae1d6
   * - ECO revision, as release 1.6
     -
     - e1901528
     - 7670dfce
   * - 86 MHz grade, as release 1.6
     - 6917a3db
     - a585d0f5
     - 83d159fa
   * - derivative, as R65
     - a1e72a33
     - 4bb8165d
     - 4049b10e
   * - metal revision, as R65
     - 94c61980
     - 9000852d
     - 76053a0c
