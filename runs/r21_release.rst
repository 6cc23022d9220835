R21: release run of both revisions
==================================

R21 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
3088845, on a build folder that started empty. The make rebuilt the base from
synthesis to GDS, ran ECO round 1 on the routed base database and took its
result to GDS, built the hand-off views of both revisions, ran the sign-off
command on each revision with the release bars, and then the project's own
scripts. It took 48 minutes, of which the two sign-off runs took 1,208 s and
1,266 s (DRC about 20 minutes each).

Verdict::

   make signoff: views PASS (58 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1208 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff FAIL (1266 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF FAIL mallow_rtx-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults
   make signoff: own-checks-base PASS (21 s, log build/signoff/logs/own-checks-base.log)
   own-check scan-shift base: PASS 9 chains, 8046 flops (3 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (13 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (4 s)
   make signoff: own-checks-eco PASS (21 s, log build/signoff/logs/own-checks-eco.log)
   own-check scan-shift eco: PASS 9 chains, 8046 flops (3 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (0 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (14 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (4 s)
   make signoff: eco-count PASS (1 s, log build/signoff/logs/eco-count.log)
   eco instances PASS: 0 of 49460 changed (0.00%, limit 4%): 0 added, 0 removed, 0 resized, 0 moved
   make signoff: eco-equiv PASS (12 s, log build/signoff/logs/eco-equiv.log)
   equiv: passed
   make signoff: FAILED: eco-signoff

The base
--------

Every check passed, the record compared 17 of 17 figures with
``runs/signoff.csv`` and the release bars held. The figures equal R19's:
setup +2.899 ns (func, ss), hold +0.099 ns (ff), port skew 0.278 ns, power
113.8 mW (SRAM macros 85.5 mW, clock 11.5 mW), IR drop 0.81%, coverage 99.5%
of lines and 98.9% of branches, mutants 90% and 95%, die area 7,161,522 um2,
no DRC violation.

The ECO revision
----------------

Every check of function, timing, layout and decks passed, as did lock,
rebuilt (the committed views of the revision) and record (17 of 17 within
the record of R20). Setup at 12.66 ns is +2.399 ns, hold +0.099 ns, power
116.1 mW, IR drop 0.83%. Two checks stopped::

   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself
   ERROR goals        5 of 6 items passed, 0 s
           error eco_changed_instances: this run measured no figure cells_added; ...

Round 1 changed no instance (R18), so the ECO's final DEF is byte-identical
to the base's routed DEF that the [frozen] table names as its start. The
frozen check takes that for a configuration that names the final layout as
its own start, and stops without comparing; the goal on the changed
instances then has none of the figures it adds. The start cannot be given
as the routed database itself: the sign-off's timer refuses the layout
tool's database (``incompatible database schema revision 0.139 > 0.129``,
seen in a trial run of the frozen check alone). Adding a change that no
report calls for, to make the two files differ, is not an option.

Both items stand in ``signoff/pending`` as tool rows. What the frozen check
would hold is covered by the project's own scripts of the same run: the
instance count compares every instance of the two final DEFs by name,
master and place (0 of 49,460 changed), the floorplan check compares the
ECO's pins, pin order, outline and macros with the base's, and the
equivalence check proves the ECO netlist equal to the frozen RTL with scan
held off. With the rows in place the revision's verdict is SIGNOFF OPEN,
which a release run does not accept, so the ECO revision is not signed off
by the sign-off command; R22 repeats the whole make with the rows.

Views
-----

Both revisions' views were built (58 s) and the committed LEF and Liberty
files of each passed ``rebuilt``. On the base, the views' maximum-rule SPEF
holds 508.8 pF of net capacitance against sign-off's 464.3 pF at ss (9.6%
more), and the minimum-rule SPEF 399.3 pF against 383.1 pF at ff (4.2% more),
summed over every net of each file.
