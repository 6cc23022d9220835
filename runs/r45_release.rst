R45: release 1.4, all three configurations
==========================================

R45 is ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
on a clean clone of commit ac7ce5e, standing beside the lock, on an empty
build folder, with 8 layout threads. It rebuilt the block's base and ECO
revision and the derivative ``mallow_rtx_w64`` to GDS with their views, ran
the sign-off of each with the release bars, the own scripts of each and the
derivative's read and read clock reports, one line a step. It took 5455 s
(91 minutes), of which the three sign-off runs took 1413, 1631 and 1699 s.
A local CI run on a fresh clone of 202effd (464 s) ran beside it for its
first eight minutes.

The make's lines::

   make signoff: views PASS (92 s, log build/signoff/logs/views.log)
   make signoff: signoff-base PASS (1413 s, log build/signoff/logs/signoff-base.log)
   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   make signoff: eco-signoff PASS (1631 s, log build/signoff/logs/eco-signoff.log)
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   make signoff: own-checks-base PASS (34 s, log build/signoff/logs/own-checks-base.log)
   own-check scan-shift base: PASS 9 chains, 8046 flops (5 s)
   own-check reset-x base: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan base: PASS placed and final, utilization 46.97% at first placement (22 s)
   own-check clock-tree base: PASS 10 targets met, clk_core mean 3.190 ns at the slow corner (6 s)
   make signoff: own-checks-eco PASS (32 s, log build/signoff/logs/own-checks-eco.log)
   own-check scan-shift eco: PASS 9 chains, 8046 flops (5 s)
   own-check reset-x eco: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan eco: PASS final, macros and pins as in the base (20 s)
   own-check clock-tree eco: PASS 10 targets met, clk_core mean 3.193 ns at the slow corner (6 s)
   make signoff: eco-count PASS (2 s, log build/signoff/logs/eco-count.log)
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved
   make signoff: eco-equiv PASS (15 s, log build/signoff/logs/eco-equiv.log)
   equiv: passed
   make signoff: w64-layout PASS (133 s, log build/signoff/logs/w64-layout.log)
   make signoff: views-w64 PASS (51 s, log build/signoff/logs/views-w64.log)
   make signoff: signoff-w64 PASS (1699 s, log build/signoff/logs/signoff-w64.log)
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   make signoff: own-checks-w64 PASS (27 s, log build/signoff/logs/own-checks-w64.log)
   own-check scan-shift w64: PASS 9 chains, 8724 flops (5 s)
   own-check reset-x w64: PASS no control output unknown after both resets on the final netlist (1 s)
   own-check floorplan w64: PASS placed and final, utilization 46.88% at first placement (16 s)
   own-check clock-tree w64: PASS 10 targets met, clk_core mean 3.270 ns at the slow corner (5 s)
   make signoff: read-report-w64 PASS (2 s, log build/signoff/logs/read-report-w64.log)
   reads with budgeted slack of 1.5 ns or more: 384 of 384
   read clock pins no later than their earliest capture flop: 12 of 12, no later than the mean: 12 of 12
   make signoff: read-clock-report-w64 PASS (2 s, log build/signoff/logs/read-clock-report-w64.log)
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the slow corner
   read clock pins no later than their earliest capture flop: 12 of 12
   read clock report: PASS, no findings at the fast corner
   make signoff: every step passed

Each sign-off run ran the testbench of release 1.3, unchanged and locked
(the lock check passed in each), in the bench, gate-level, coverage and
mutants checks. From the logs::

   mallow_rtx       PASS bench 16 of 16 items; PASS gatesim 24 of 24 items;
                    PASS coverage 3 of 3 (lines 99.483 %, branches 98.87 %)
                    PASS mutants: all 86.667 % (26 of 30, 3 others proved equivalent),
                    control 95 % (19 of 20); survivors 7, 8, 16, 18, 103
   mallow_rtx-eco   the same bench, coverage and mutant lines as mallow_rtx (the same RTL and draw)
   mallow_rtx_w64   PASS bench 16 of 16 items; PASS gatesim 24 of 24 items;
                    PASS coverage 3 of 3 (lines 99.486 %, branches 98.874 %)
                    PASS mutants: all 93.333 % (28 of 30, 3 others proved equivalent, 1 set aside),
                    control 85 % (17 of 20); survivors 16, 19, 102, 104, 106

The derivative's draw and verdicts are those of R43. The block's draw is
not quite R39's: mutant 8, proved equivalent in R39, is a survivor here,
so the draw ends at mutant 32 and R39's mutant 33 (caught) is not drawn.
The block's general figure is 26 of 30 (86.7%) against 27 of 30 (90%) in
release 1.3, above the 85% bar. The specification reads mutant 8 as unable
to change an output (Verification plan, Mutants) and gives what is known of
the cause; see also below.

The derivative's figures were recorded in R43 (``--record``, runs/signoff.csv);
the record check passed in all three runs, so no figure moved from what was
recorded.

The block's files
-----------------

The block's two revisions must be the same bytes as in release 1.3. R45's
files, by md5, and the views by a byte compare with the committed ones:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - release 1.3 (R39)
     - R45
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
   * - LEF and the three Liberty views of ``views/base`` and ``views/eco``
     - committed in release 1.0 and 1.1
     - same bytes, and each sign-off's ``rebuilt`` check passed

The block's ECO count (1,018 of 49,460, 2.06%) and ``eco-equiv`` are as in
release 1.3.

The derivative's own files
--------------------------

The derivative was rebuilt from the same commit's sources as R43's layout,
and its files are compared with that build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - R43's build (commit d8e1e67)
     - R45
   * - ``w64/1_2_yosys.v``
     - a1e72a33...
     - same bytes
   * - ``w64/6_final.def``
     - 50f5a548...
     - same bytes
   * - ``w64/6_final.gds``
     - 6a293178...
     - same bytes
   * - LEF and the three Liberty views of ``views/w64``
     - committed in d8e1e67
     - same bytes, and the sign-off's ``rebuilt`` check passed

Release 1.3's derivative files (44a7b17b..., 13bb13e7..., 20892f4e...),
which R39 built from commit ee59c8a, are superseded by these.

Before and after: the derivative
--------------------------------

Release 1.3's figures are those of its release run R39, release 1.4's those
of R43, whose layout R45 rebuilt (above) and judged again. Power is at the
typical corner on the sign-off workload (``workload`` test, seed 1, at
12.66 ns), with sign-off's extraction; the SRAM view is typical-only, so
every macro figure is an estimate.

.. list-table:: Power by group
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - R39 (1.3)
     - R43 (1.4)
     - change
   * - eight macros, internal (port clock pins)
     - 34.90 mW
     - 3.43 mW
     - -90.2% (target -80%)
   * - eight macros, leakage and switching
     - 0.15 mW
     - 0.15 mW
     -
   * - eight macros, allowance (8 mW a macro, the limits')
     - 64.00 mW
     - 64.00 mW
     -
   * - clock tree, with the 16 SRAM gates in 1.4
     - 13.70 mW
     - 13.60 mW
     - -0.10 mW
   * - sequential
     - 14.87 mW
     - 14.93 mW
     - +0.06 mW (16 ``accessed`` registers)
   * - combinational
     - 3.39 mW
     - 3.32 mW
     - -0.07 mW
   * - total
     - 131.01 mW
     - 99.43 mW
     - -24.1% (target 105 mW)
   * - by kind: internal, switching, leakage
     - 55.73, 11.14, 0.14 mW
     - 24.69, 10.60, 0.14 mW
     -

.. list-table:: Select rate and port clock edges of each macro port (R43's workload activity)
   :header-rows: 1
   :widths: 30 10 16 22 22

   * - macro
     - port
     - select rate
     - clock edges passed (1.3: all)
     - pin power, 1.3 and 1.4
   * - RX buffer 0
     - 0
     - 19.61%
     - 39.47%
     - 2.18, 0.861 mW
   * - RX buffer 0
     - 1
     - 16.64%
     - 31.17%
     - 2.18, 0.680 mW
   * - RX buffer 1, 2, 3
     - 0, 1
     - 0
     - 0.27% each
     - 2.18, 0.006 mW each
   * - TX queue 0, 1, 2
     - 0, 1
     - 6.92% each
     - 14.10% each
     - 2.18, 0.307 mW each
   * - TX queue 3
     - 0, 1
     - 0
     - 0.27% each
     - 2.18, 0.006 mW each
   * - all sixteen pins
     -
     - 4.9% mean
     - 9.8% mean
     - 34.90, 3.43 mW

The select rates are the same as R40 read from R39: the gating changes no
access. A gate passes the edges of an access and of the cycle after it,
so a port with isolated accesses passes twice its select rate, and fewer
where accesses follow each other (RX buffer 0). The ports that the workload
never selects pass 0.27% of the edges: the core reset keeps the port clocks
running while it is asserted, at the start of the run (design review G2).
The pin power is the view's 13.8 pJ an edge at the edge rate that sign-off's
activity gives for the gate's output, and adds up to sign-off's figure.

.. list-table:: Main timing and layout figures (sign-off at 12.66 ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R39 (1.3)
     - R43 and R45 (1.4)
     - target
   * - setup slack, ss
     - +1.398 ns
     - +1.375 ns
     - >= 0; +0.6 ns kept
   * - hold slack, ff and ss
     - +0.120, +0.444 ns
     - +0.110, +0.287 ns
     - >= 0
   * - ``clk_core`` mean insertion delay, ss, tt, ff
     - 3.314, 1.861, 1.257 ns
     - 3.426, 1.919, 1.288 ns
     - 4.0 ns at ss
   * - ``clk_core`` port registers from the mean, ss
     - 0.213 ns
     - 0.192 ns
     - 0.3 ns (0.5 ns sign-off)
   * - clock pin slew at typical
     - 119 ps
     - 119 ps
     - 150 ps
   * - budgeted SRAM reads of 1.5 ns or more (flow extraction)
     - 384 of 384, worst 2.069 ns (R35)
     - 384 of 384, worst 2.104 ns
     - all
   * - read clock pins ahead of their earliest capture flop, ss and ff
     - 12 of 12, least lead 0.36 and 0.13 ns (R35)
     - 12 of 12, least lead 0.30 and 0.11 ns
     - all
   * - static IR drop, VDD and VSS
     - 0.86%, 0.76%
     - 0.60%, 0.54%
     - 3% per rail
   * - cell area, registers, synthesized cells
     - 536,058 um2, 8,708, 40,655
     - 530,136 um2, 8,724, 40,645
     -
   * - signal wire
     - 2.774 m
     - 2.734 m
     -
   * - mutants caught, general and control
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 85%, 70%

.. list-table:: Sign-off figures of R45, all three configurations
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - base (13.16 ns)
     - eco (12.66 ns)
     - w64 (12.66 ns)
   * - setup slack, ss
     - +2.899 ns
     - +2.399 ns
     - +1.375 ns
   * - hold slack, ff
     - +0.099 ns
     - +0.103 ns
     - +0.110 ns
   * - power on the workload, estimate
     - 113.8 mW
     - 116.3 mW
     - 99.4 mW
   * - static IR drop
     - 0.815%
     - 0.829%
     - 0.601%
   * - mutants, general and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 28 of 30, 17 of 20

The block's timing, power and IR figures are release 1.3's to the last
digit shown; only its mutant figure moved (above).

The block's mutant 8
--------------------

The sign-off replaces a mutant that a proof shows changes no output, and
counts one still undecided after about a minute as a survivor. In R39
mutant 8 of the block (bit 2 of the RX output unit's word count stuck at 0
in its empty test) was proved equivalent. In R45, in both block runs, it is
a survivor, as it is in the function step of the local CI run on 202effd.
The block's elaborated design did not change (its synthesized netlist is
the same bytes), but ``mrtx_sram.sv`` did: the gating stands there under a
define that the block does not set, and the wrapper has a new reset input
that the block leaves unused. R46 (below) ran the same mutant check on
release 1.3's commit with the same sign-off command on this machine, and
mutant 8 was proved equivalent there again, so the change follows the RTL
text of ``mrtx_sram.sv``, not the command or the machine. What the text
changes inside the command's proof was not traced. The specification reads
the mutant as unable to change an output (Verification plan, Mutants): the
count is 4 only while ``unpack_valid`` is set, which masks the empty test.
The testbench is locked for this release, and no test can catch a mutant
that changes no output, so it stays listed as a survivor.

R46: the block's mutant check on release 1.3's commit
-----------------------------------------------------

R46 is ``signoff run signoff/mallow_rtx.toml --only
lock,design,bench,coverage,mutants`` with its own output folder, on a clean
clone of commit ee59c8a (release 1.3), after R45::

   PASS  mutants      2 of 2 items passed, 164 s
   mutants.csv: 8,all,equivalent

Its survivors are 7, 16, 18 and 103, as in R39, and it caught 27 of 30
general and 19 of 20 control mutants.

Not run in R45
--------------

The SRAM macros' energy per selected and unselected edge (design review
G3) was not measured. No circuit simulation of the macro was run.
