R50: release 1.5
================

R50 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from a clean clone of
commit f3f1257 on an empty build folder, 8 threads a flow stage. It rebuilt all four
configurations to GDS with their views, signed off each in a run of its own with the release
bars and ran the own scripts of each, in 2 hours and 0 minutes (wall clock)::

  make signoff: views PASS (86 s)
  make signoff: signoff-base PASS (1499 s)
  SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
  make signoff: eco-signoff PASS (1612 s)
  SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
  make signoff: own-checks-base PASS (25 s)
  make signoff: own-checks-eco PASS (32 s)
  make signoff: eco-count PASS (3 s)
  eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
  make signoff: eco-equiv PASS (14 s)
  make signoff: w64-layout PASS (111 s)
  make signoff: views-w64 PASS (40 s)
  make signoff: signoff-w64 PASS (1602 s)
  SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
  make signoff: own-checks-w64 PASS (32 s)
  make signoff: read-report-w64 PASS (2 s)
  make signoff: read-clock-report-w64 PASS (3 s)
  make signoff: w64_86-layout PASS (114 s)
  make signoff: views-w64_86 PASS (46 s)
  make signoff: signoff-w64_86 PASS (1674 s)
  SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
  make signoff: own-checks-w64_86 PASS (36 s)
  make signoff: read-report-w64_86 PASS (2 s)
  make signoff: read-clock-report-w64_86 PASS (3 s)
  make signoff: every step passed

Every own script passed in every configuration: scan shift through all nine chains, the
four-state reset, the floorplan check (46.97% for the block, 46.88% for the derivative, 46.90%
for the grade at first placement) and the clock report (10 of 10 targets each), the ECO count
and equivalence, and for the derivative and the grade the read report (384 of 384 reads at 1.5
ns or more) and the read clock report (12 of 12 read clock pins ahead of their earliest capture
flop at ss and at ff, no finding).

Files against release 1.4
-------------------------

md5 of the rebuilt files, first eight digits:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - configuration
     - synthesized netlist
     - final DEF, GDS
     - against release 1.4 (R45)
   * - block, base
     - 892e5f89
     - 58c0dad6, 321ae1d6
     - same bytes
   * - block, ECO revision
     - (the base's)
     - e1901528, 7670dfce
     - same bytes
   * - derivative, 79 MHz
     - a1e72a33
     - 50f5a548, 6a293178
     - same bytes
   * - 86 MHz grade
     - 6917a3db
     - 80506a7f, 86b5db7c
     - new; the same bytes as R49's layout

Every committed view of the four configurations matched its rebuild in its sign-off run
(``rebuilt``), and every record check passed against ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - base, 13.16 ns
     - eco, 12.66 ns
     - w64, 12.66 ns
     - w64_86, 11.63 ns
   * - setup slack at ss
     - +2.899 ns
     - +2.399 ns
     - +1.375 ns
     - +0.931 ns
   * - hold slack (ff)
     - +0.099 ns
     - +0.103 ns
     - +0.110 ns
     - +0.088 ns
   * - power on the workload (estimate)
     - 113.84 mW
     - 116.34 mW
     - 99.43 mW
     - 101.89 mW
   * - mutants, general and control
     - 86.7%, 95%
     - 86.7%, 95%
     - 93.3%, 85%
     - 93.3%, 85%

The block's and the derivative's figures are those of release 1.4. The grade's are those that
R49 recorded.

What this run leaves out
------------------------

- The sign-off runs do not check a read's hold after the macro's rising edge, for which the
  view has no arc (review H1). The grade's largest lead over a latest capture flop, 0.989 ns
  at ss in R48's read report, is inside the specification's 1.0 ns bound; the derivative's
  leads of up to 1.38 ns are not.
- Every SRAM figure rests on the typical-only view.
