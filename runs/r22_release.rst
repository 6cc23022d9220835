R22: release 1.0, both revisions with the pending rows
======================================================

R22 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=`` from a fresh
clone of commit e2bec4f, on a build folder that started empty: the base is
judged with the release bars, and the ECO revision without them, since its
two tool rows in ``signoff/pending`` (R21) are open items, which a release
run does not accept. The make took 50 minutes; the two sign-off runs took
1,195 s and 1,453 s. At the same time the ECO revision was judged with
``--release`` once more, in the checkout of R21 with the same pending rows.

Verdict of the make::

   make signoff: views PASS (66 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1195 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff PASS (1453 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF OPEN mallow_rtx-eco (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults
   make signoff: own-checks-base PASS (28 s, log build/signoff/logs/own-checks-base.log)
   own-check scan-shift base: PASS 9 chains, 8046 flops (5 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (16 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (6 s)
   make signoff: own-checks-eco PASS (24 s, log build/signoff/logs/own-checks-eco.log)
   own-check scan-shift eco: PASS 9 chains, 8046 flops (4 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (14 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (5 s)
   make signoff: eco-count PASS (2 s, log build/signoff/logs/eco-count.log)
   eco instances PASS: 0 of 49460 changed (0.00%, limit 4%): 0 added, 0 removed, 0 resized, 0 moved
   make signoff: eco-equiv PASS (12 s, log build/signoff/logs/eco-equiv.log)
   equiv: passed
   make signoff: every step passed

The ECO revision with the release bars::

   SIGNOFF FAIL mallow_rtx-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

Both failures are the two open rows, which the report prints beside them;
every other check passed. Both revisions' record checks compared 17 of 17
figures with ``runs/signoff.csv`` within 2%, and every figure equals R21's
(base setup +2.899 ns, ECO setup +2.399 ns at 12.66 ns, hold +0.099 ns,
power 113.8 and 116.1 mW, IR drop 0.81% and 0.83%).

What this run signs off: the base revision (SIGNOFF PASS with the release
bars) and every own script of both revisions. The ECO revision meets every
target that sign-off measures, but stays SIGNOFF OPEN on the two tool rows
until the frozen check can compare a layout that an ECO left unchanged.
