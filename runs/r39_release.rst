R39: release 1.3, all three configurations
==========================================

R39 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
on a clean clone of commit ee59c8a, standing beside the lock, on an empty
build folder, with 8 layout threads. It rebuilt the block's base and ECO
revision and the derivative ``mallow_rtx_w64`` to GDS with their views, ran
the sign-off of each with the release bars, the own scripts of each and the
derivative's read and read clock reports, one line a step. It took 5030 s
(84 minutes), of which the three sign-off runs took 1469, 1436 and 1489 s.
The local CI run of R38's note (466 s) ran beside it for its first eight
minutes.

The make's lines::

   make signoff: views PASS (84 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1469 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff PASS (1436 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   make signoff: own-checks-base PASS (21 s, log build/signoff/logs/own-checks-base.log)
   own-check scan-shift base: PASS 9 chains, 8046 flops (3 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (13 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (4 s)
   make signoff: own-checks-eco PASS (22 s, log build/signoff/logs/own-checks-eco.log)
   own-check scan-shift eco: PASS 9 chains, 8046 flops (3 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (14 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.193 ns at the slow corner (4 s)
   make signoff: eco-count PASS (2 s, log build/signoff/logs/eco-count.log)
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
   make signoff: eco-equiv PASS (11 s, log build/signoff/logs/eco-equiv.log)
   equiv: passed
   make signoff: w64-layout PASS (91 s, log build/signoff/logs/w64-layout.log)
   make signoff: views-w64 PASS (35 s, log build/signoff/logs/views-w64.log)
   make signoff: signoff-w64 PASS (1489 s, log build/signoff/logs/signoff-w64.log)
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   make signoff: own-checks-w64 PASS (29 s, log build/signoff/logs/own-checks-w64.log)
   own-check scan-shift w64: PASS 9 chains, 8708 flops (4 s)
   own-check reset-x w64: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan w64: PASS placed and final, utilization 46.88% at first placement (19 s)
   own-check clock-tree w64: PASS 10 targets met, clk_core mean 3.161 ns at the slow corner (5 s)
   make signoff: read-report-w64 PASS (1 s, log build/signoff/logs/read-report-w64.log)
   reads with budgeted slack of 1.5 ns or more: 384 of 384
   read clock pins no later than their earliest capture flop: 12 of 12, no later than the mean: 12 of 12
   make signoff: read-clock-report-w64 PASS (3 s, log build/signoff/logs/read-clock-report-w64.log)
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the slow corner
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the fast corner
   make signoff: every step passed

Each sign-off run ran the testbench of release 1.3, with the full-window
case in the retransmit run, in the bench, gate-level, coverage and mutants
checks. From the logs::

   mallow_rtx       PASS bench 16 of 16 items; retransmit: full window of 48 DTUs, the head stood in 48 slots over 51 steps and 4 fillings
                    PASS gatesim 24 of 24 items; PASS coverage 3 of 3 (lines 99.483 %, branches 98.87 %)
                    PASS mutants: all 90 % (27 of 30), control 95 % (19 of 20); survivors 7, 16, 18, 103
   mallow_rtx-eco   the same bench, coverage and mutant lines as mallow_rtx (the same RTL and draw)
   mallow_rtx_w64   PASS bench 16 of 16 items; retransmit: full window of 64 DTUs, the head stood in 64 slots over 71 steps and 8 fillings
                    PASS gatesim 24 of 24 items; PASS coverage 3 of 3 (lines 99.483 %, branches 98.87 %)
                    PASS mutants: all 93.333 % (28 of 30), control 95 % (19 of 20, 1 set aside); survivors 16, 19, 102
                    26,all,caught,"test=retransmit,seed=4","rtl/mrtx_tx_window.sv:248: u_tx_window.g_fanout[25].difference[6] stuck at 0 ...

The derivative's mutant 26 is caught in its whole sign-off run with the
release bars, and ``w64-mutant-26`` is no longer on ``signoff/pending``, so
the only pending row is the block's own ``eco-sram-read-budget``, unchanged
since release 1.1. The lock was compared in all three runs (two
limits files; the testbench is out of the lock for this release), and the
record check passed in each (17, 18 and 17 items): the figures that it reads
did not move, so no run of its own was needed.

The layouts unchanged from release 1.2
--------------------------------------

The release 1.2 reference is the build of R35, whose derivative files R37
found the same bytes, and, for the block, the undated hashes of R28 that R37
matched. The ECO revision is built from the base's synthesized netlist. R39's
files, by md5, and the views by a byte compare with the committed ones:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - release 1.2
     - R39
   * - ``base/1_2_yosys.v``
     - 892e5f89...
     - same bytes
   * - ``base/6_final.def``
     - 58c0dad6...
     - same bytes
   * - ``base/6_final.gds``
     - 321ae1d6...
     - same bytes
   * - ``eco/6_final.def``
     - e1901528...
     - same bytes
   * - ``eco/6_final.gds``
     - 7670dfce...
     - same bytes
   * - ``w64/1_2_yosys.v``
     - 44a7b17b...
     - same bytes
   * - ``w64/6_final.def``
     - 13bb13e7...
     - same bytes
   * - ``w64/6_final.gds``
     - 20892f4e...
     - same bytes
   * - LEF and the three Liberty views of each configuration
     - ``views/base``, ``views/eco``, ``views/w64``
     - same bytes, and each sign-off's ``rebuilt`` check passed

``git diff 4264096 ee59c8a`` touches no file under ``rtl/``, ``constraints/``,
``flow/``, ``tools/``, ``eco/``, ``views/``, no design JSON, no sign-off
configuration and no Makefile: only the testbench, the interface note, the
specification, the pending list, the README and the runs record.

.. list-table:: Sign-off figures of R39 (the same as R37's)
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
   * - mutants, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
