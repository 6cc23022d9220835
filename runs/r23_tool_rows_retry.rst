R23: the ECO revision's tool rows tried again
==============================================

R23 is a whole sign-off run of the ECO revision, ``signoff run
eco/mallow_rtx-eco.toml -D flow=build/flow`` with its own output folder, on
the build of R22 (a clean clone of commit e2bec4f; the commits after it
change only the README and the runs record). The sign-off command was the
same version as in R21 and R22, 1.6d. The run tried the two rows of
``signoff/pending`` again: the frozen check and the goal on instances added
or changed. It took 24 minutes (DRC 1,439 s).

Both stop as before::

   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        5 of 6 items passed, 0 s
           error eco_changed_instances: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN mallow_rtx-eco (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults

Every other check passed, with R22's figures: setup +2.399 ns at 12.66 ns
(func, ss), hold +0.099 ns, power 116.1 mW, 37,617 timed endpoints; lock and
rebuilt (the committed views of the revision) passed too.

The ECO's final DEF is still byte-identical to the base's routed DEF, since
round 1 changes no instance (R18), and the frozen check still takes that for
a configuration naming the final layout as its own start. The two rows stay
open as tool rows; the own ECO instance count (0 of 49,460 changed), the
floorplan check against the base and the equivalence check of the ECO
netlist with the frozen RTL stand in, as in R22.
