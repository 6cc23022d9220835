R25 to R27: release 1.1, both revisions with ECO round 2
========================================================

R25 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
dd2b8cf on a build folder that started empty. It rebuilt the base and the
ECO revision (rounds 1 and 2) to GDS with their views and judged both with
the release bars. The make took 52 minutes; the two sign-off runs took
1,303 s and 1,339 s.

Verdict of the make::

   make signoff: views PASS (87 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1303 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL mallow_rtx-eco (not signed off): 31 passed; failed: record; not applicable: levels, faults
   own-check scan-shift eco: PASS 9 chains, 8046 flops (5 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (0 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (17 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.193 ns at the slow corner (4 s)
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
   equiv: passed
   make signoff: FAILED: eco-signoff

The base signs off as in release 1.0, with the same figures, and every own
script of both revisions passes. Of the ECO revision every check passed
but ``record``::

   PASS  frozen       6 of 6 items passed, 355 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_changed_instances
           fail wire_length_um: 2.68e+06, recorded as 2.576e+06 (within 5.15e+04)

Round 2 changed the layout, so its figures were no longer those of R20:
the signal wire grew by 4%, mostly on the scan and output nets of the
moved flops, and the instance goal now has a figure to record. The frozen
check compared a changed layout for the first time and passed, so the two
tool rows of release 1.0 were removed before this run.

R26 is ``signoff run eco/mallow_rtx-eco.toml -D flow=build/flow --record``
on the build of R25, which wrote the ECO revision's rows of
``runs/signoff.csv``::

   SIGNOFF PASS mallow_rtx-eco: 31 passed; not applicable: levels, faults, record

R27 is ``make eco-signoff ECO_SIGNOFF_ARGS=--release`` on the same build,
checked out at commit f1a6b0a with the new rows; make rebuilt nothing, and
the run took 28 minutes (DRC 1,664 s)::

   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults

Figures of the ECO revision (R25)
---------------------------------

=====================================  ===========================  ===========================
figure                                 release 1.0 (R21, R22)       release 1.1 (R25)
=====================================  ===========================  ===========================
setup slack, ss                        +2.399 ns                    +2.399 ns
hold slack, ff                         +0.099 ns                    +0.103 ns
worst SRAM read on the view's arc      +3.452 ns (R17)              +3.870 ns
worst SRAM read against the budget     about 0.59 ns                1.02 ns
clock pin slew, tt                     118 ps                       132 ps
clock latency, mean at ss              3.323 ns                     3.327 ns
port skew                              0.278 ns                     0.274 ns
power, workload at 12.66 ns            116.1 mW                     116.3 mW
static IR drop                         0.83%                        0.83%
cell area                              502,504 um2                  503,928 um2
signal wire                            2.58 m                       2.68 m
instances changed (frozen check)       not measured                 1,060 of 1,978 allowed
=====================================  ===========================  ===========================

Both revisions are signed off with the release bars, the base by R25 and
the ECO revision by R27. After f1a6b0a one comment of ``eco/round_2.tcl``
changed; ``make eco`` ran the round again and wrote a final DEF
byte-identical to that of R25.

What was not run
----------------

* The hand-off views of the ECO revision were rebuilt and compared with the
  committed ones by the ``rebuilt`` check (4 of 4 passed); the base's views
  did not change.
* ``make model`` (the protocol models) is outside CI and was not run; the
  RTL is unchanged since release 1.0.
