R37: release 1.2, all three configurations
==========================================

R37 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
on a clean clone of commit 4264096 on an empty build folder, with 8 layout
threads. It rebuilt the block's base and ECO revision and the derivative
``mallow_rtx_w64`` to GDS with their views, ran the sign-off of each with
the release bars, the own scripts of each and the derivative's read and
read clock reports, one line a step. It took 90 minutes, of which the three
sign-off runs took 24, 26 and 29 minutes (DRC most of each).

The make's lines::

   make signoff: views PASS (84 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1448 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff PASS (1564 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   make signoff: own-checks-base PASS (24 s, log build/signoff/logs/own-checks-base.log)
   own-check scan-shift base: PASS 9 chains, 8046 flops (4 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (15 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (4 s)
   make signoff: own-checks-eco PASS (23 s, log build/signoff/logs/own-checks-eco.log)
   own-check scan-shift eco: PASS 9 chains, 8046 flops (3 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (15 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.193 ns at the slow corner (4 s)
   make signoff: eco-count PASS (2 s, log build/signoff/logs/eco-count.log)
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
   make signoff: eco-equiv PASS (10 s, log build/signoff/logs/eco-equiv.log)
   equiv: passed
   make signoff: w64-layout PASS (99 s, log build/signoff/logs/w64-layout.log)
   make signoff: views-w64 PASS (39 s, log build/signoff/logs/views-w64.log)
   make signoff: signoff-w64 PASS (1724 s, log build/signoff/logs/signoff-w64.log)
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   make signoff: own-checks-w64 PASS (27 s, log build/signoff/logs/own-checks-w64.log)
   own-check scan-shift w64: PASS 9 chains, 8708 flops (4 s)
   own-check reset-x w64: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan w64: PASS placed and final, utilization 46.88% at first placement (16 s)
   own-check clock-tree w64: PASS 10 targets met, clk_core mean 3.161 ns at the slow corner (5 s)
   make signoff: read-report-w64 PASS (2 s, log build/signoff/logs/read-report-w64.log)
   reads with budgeted slack of 1.5 ns or more: 384 of 384
   read clock pins no later than their earliest capture flop: 12 of 12, no later than the mean: 12 of 12
   make signoff: read-clock-report-w64 PASS (3 s, log build/signoff/logs/read-clock-report-w64.log)
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the slow corner
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the fast corner
   make signoff: every step passed

The derivative's run, from its log::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults

The lock was compared in all three runs (the clone stood beside the lock),
the derivative's outline goal passed (die_area_um2 = 8,120,876), and its
record check matched the figures that R36 recorded, so no run of its own
was needed after this one.

.. list-table:: Sign-off figures of R37
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - base (13.16 ns)
     - eco (12.66 ns)
     - w64 (12.66 ns)
   * - setup slack, ss
     - +2.899 ns
     - +2.399 ns
     - +1.398 ns
   * - hold slack, ff
     - +0.099 ns
     - +0.103 ns
     - +0.120 ns
   * - power in the workload, estimate
     - 113.8 mW
     - 116.3 mW
     - 131.0 mW
   * - die area
     - 7,161,522 um2
     - 7,161,522 um2
     - 8,120,876 um2
   * - signal wire
     - 2.576 m
     - 2.680 m
     - 2.774 m

The block unchanged from release 1.1
------------------------------------

The block's files of R37 against those of release 1.1 (the reference build
of 1fa2f06 in R28, whose GDS files were the same bytes but for their dates;
the GDS writer has written no dates since, so R28's undated hashes are the
reference):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - release 1.1 (R28)
     - R37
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
     - 321ae1d6...
     - same bytes
   * - eco ``6_final.gds``
     - 7670dfce...
     - same bytes
   * - LEF and the three Liberty views of each revision
     - ``views/base``, ``views/eco``
     - same bytes, and sign-off's ``rebuilt`` check passed

The committed views of both revisions and the locked testbench (``tb/``)
have no change since release 1.1 (``git diff 1734843`` on them is empty),
and sign-off's lock check passed in each run. The RTL's only change since
1.1 is the window's define, whose default keeps 48, and the synthesized
netlist is the same bytes. The scripts that the derivative changed
(``flow/post_clock_tree.tcl`` among them) run their new parts only under the
derivative's settings.

The derivative's layout of R37 is the same final DEF and GDS bytes as R35's,
and its built LEF and Liberty are those committed under ``views/w64``.
