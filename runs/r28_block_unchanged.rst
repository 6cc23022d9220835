R28: the block rebuilt after the derivative's changes
=====================================================

The derivative ``mallow_rtx_w64`` shares the block's RTL and scripts. The
top now takes its window from a define, the placement, clock tree and GDS
scripts gained steps that only the derivative's settings switch on, and
the make and sign-off files learned the flow variant. The block and its
two revisions had to stay exactly as released.

Reference and rebuild
---------------------

The reference is ``make final gds eco views`` on commit 1fa2f06 (release
1.1 and its README line), on an empty build folder of this machine. R28 is
the same make on a clean clone of commit 8c62362, which holds every change
of the derivative's flow, on an empty build folder. It took 6 minutes at 8
threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - 1fa2f06
     - 8c62362 (R28)
   * - base ``1_2_yosys.v``
     - 892e5f89...
     - same bytes
   * - base ``6_final.def``
     - 58c0dad6...
     - same bytes
   * - eco ``6_final.def``
     - e1901528...
     - same bytes
   * - base ``6_final.gds``
     - b2a334f6... (dated)
     - 321ae1d6..., same bytes but for the dates
   * - eco ``6_final.gds``
     - 7d08e914... (dated)
     - 7670dfce..., same bytes but for the dates
   * - committed LEF and Liberty of both revisions
     - equal to ``build/views``
     - equal to ``build/views``

The GDS writer used to stamp the build time into the library and every
cell, so no two builds of one layout had the same bytes: a second build of
1fa2f06 differed from the first in 1,612 bytes, all of them dates. Commit
5c446ec streams without the stamps. Against the dated reference, the new
streams were compared twice: KLayout's ``strmcmp`` found no difference in
either revision, and with the date fields of every BGNLIB and BGNSTR record
zeroed the two files of each revision are the same bytes. Two streams of
one merged layout with the new writer have the same bytes (321ae1d6 both
times).

What was not run
----------------

R28 rebuilt the layouts and views and compared files. The own checks of
both revisions and their bad cases were run on the block's build before
and after the own-check and view changes, and printed the same summary
lines.

R31: sign-off of both revisions
-------------------------------

R31 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
on a clean clone of commit f24c75f, which holds every change of the
derivative, on an empty build folder. It rebuilt both revisions to GDS with
their views and judged each with the release bars; it took 52 minutes::

   make signoff: signoff-base PASS (1320 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff PASS (1382 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (14 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.193 ns at the slow corner (4 s)
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
   equiv: passed
   make signoff: every step passed

Both revisions pass as in release 1.1 (R25 and R27), and every own script
of both passed.
