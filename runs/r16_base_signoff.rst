R16: whole sign-off of the base revision
========================================

R16 is the layout of the frozen RTL (TX_WINDOW = 48, 37,179 instances) with
the hold repair stage of R15, built by ``make signoff`` at commit 858be34. The
flow ran from a clean build folder up to routing at commit 580a5a4, and the
hold repair and final stages ran on that database when the stage was added;
a clean clone of 858be34 rebuilt the same final DEF (``make gds``, 69 s with
8 threads, identical content apart from the header). The sign-off run was
made with ``--record``, which wrote ``runs/signoff.csv``.

Result
------

The verdict line of the run::

   SIGNOFF PASS mallow_rtx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the report (``build/signoff``, not committed)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``record`` is not applicable in a run that writes the figures; the next whole
run compares against them.

=================================  ============================================
Figure                             R16
=================================  ============================================
Setup slack, ss_100C_1v60, func    +2.899 ns at 13.16 ns
Setup slack, ss_100C_1v60, shift   +17.122 ns at 40 ns
Hold slack, ff_n40C_1v95           +0.099 ns (func and shift)
Hold slack, ss_100C_1v60           +0.402 ns
Clock latency, skew, slew          3.32 ns at ss, 0.380 ns, 118 ps at tt
Port skew                          0.278 ns (limit 0.5 ns with macros)
Power on the workload              113.8 mW, of it 85.5 mW in the seven SRAMs
Static IR drop                     0.81% (14.7 mV), limit 3%
Coverage                           99.5% of lines, 98.9% of branches
Mutants                            26 of 30 general, 16 of 20 control
DRC, router markers, LVS           0, 0, passed (SRAMs as the kit's black boxes)
Cell area, placed cells            502,504 um2, 49,453 (with taps and fill)
Signal wire length                 2.58 m
=================================  ============================================

Sign-off reports utilisation over the core's bounding box (35.9%); the
specification's 46% is taken over the L-shaped core at the first placement,
which the floorplan check measures (46.97%).

What was not judged
-------------------

* The SRAM macros have a typical view only, so their timing carries a 10%
  derate and every figure that rests on them (the half-period read paths,
  macro power) is an estimate.
* ``frozen`` and ``rebuilt`` have nothing to judge until the ECO revision and
  committed views exist; ``levels`` and ``faults`` list nothing.
* The 79 MHz ECO revision has not been started.
