R58: release 1.6
================

R58 is the release run: ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from a
clean clone of commit 5aba7c5 on an empty build folder, started at 01:13 UTC, and took 1 h 59 min. It rebuilt all
four configurations to GDS with their views, signed off each with the release bars and ran
every own script of each, the timing simulation at ss and ff included, one line a step.

.. code-block:: text

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   make signoff: every step passed

Own checks, one line each (summaries cut):

.. code-block:: text

   own-check timing-sim base: PASS at 13.16 ns, slow 11 read ports, each read 50 times or more; ...
   own-check timing-sim eco: PASS at 12.66 ns, slow 11 read ports, each read 59 times or more; ...
   own-check timing-sim w64: PASS at 12.66 ns, slow 12 read ports, each read 48 times or more; ...
   own-check timing-sim w64_86: PASS at 11.63 ns, slow 12 read ports, each read 64 times or more; ...
   read clock report: PASS, no findings at the slow corner   (w64, w64_86; base and eco report only)
   read clock report: PASS, no findings at the fast corner

The block's two revisions are the same bytes as in release 1.5 (R50), and the derivative and
the grade are those of their record runs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - file (md5, first 8 digits)
     - release 1.5 (R50)
     - R58
     - record run
   * - base synthesized netlist, final DEF, GDS
     - 892e5f89, 58c0dad6, 321ae1d6
     - 892e5f89, 58c0dad6, 321ae1d6
     -
   * - ECO revision final DEF, GDS
     - e1901528, 7670dfce
     - e1901528, 7670dfce
     -
   * - derivative synthesized netlist, final DEF, GDS
     - a1e72a33, 50f5a548, 6a293178
     - a1e72a33, 8e623997, 99c2f66a
     - R57, the same
   * - grade synthesized netlist, final DEF, GDS
     - 6917a3db, 80506a7f, 86b5db7c
     - 6917a3db, a585d0f5, 83d159fa
     - R54, the same

Every committed view matched its rebuild. The derivative's and the grade's netlists are
release 1.5's, and their layouts differ from release 1.5 from the clock step on (derivative)
and from the hold ECO on (grade), as intended.
