R19: clean sign-off of the base revision under the final limits
===============================================================

R19 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
97afa52, on a build folder that started empty, with the locked limits that
now hold the frozen outline (die_area_um2 between 7,161,000 and 7,162,000).
The flow rebuilt the base from synthesis to GDS, built the hand-off views of
both revisions, and ran the sign-off command on the base with the release
bars, then the project's own checks. The whole make took 23 minutes, of
which the sign-off run took 1,105 s (DRC 18 minutes).

Verdict::

   make signoff: views PASS (68 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1105 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   own-check scan-shift base: PASS 9 chains, 8046 flops (4 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (12 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (4 s)

Lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  slack        45 of 45 items passed, 185 s
   PASS  gatesim      24 of 24 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 288 s
   PASS  ir           2 of 2 items passed, 325 s
   PASS  lvs          10 of 10 items passed, 671 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The same make then ran the ECO revision's sign-off with ``--release
--record``, which the command refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the
ECO revision was recorded and released in runs of their own (R20 and R21).

Against R16
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R16 (858be34)
     - R19 (97afa52)
   * - setup slack, func, ss
     - +2.899 ns
     - +2.899 ns
   * - hold slack, ff
     - +0.099 ns
     - +0.099 ns
   * - power, IR drop
     - 113.8 mW, 0.81%
     - 113.8 mW, 0.81%
   * - mutants caught
     - 26 of 30, 16 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.5%, 98.9%
     - 99.5%, 98.9%
   * - die_area_um2 (new goal)
     - not judged
     - 7,161,522
   * - committed views (rebuilt)
     - none
     - 4 of 4 equal

The layout differs from R16 only in metal fill, which no longer stands in
the notch, and every recorded figure lies within the record's 2%, so the
figures were not written again. The mutant figures, which the record does
not hold, rose with the tests added for the R16 survivors. The four
survivors left (7, 16, 18 and 103) are those that the specification shows
cannot change an output at TX_WINDOW = 48.

Notes of the run that say what was not judged: density rules were not
checked; paths through the SRAM macros rest on their typical-only view and
are estimates, as are the macro power and the IR drop; ``shift`` was not
searched for crossings; the reset crossing in ``shift`` is listed and not
verified.
