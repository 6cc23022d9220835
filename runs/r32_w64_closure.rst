R32 to R36: closure of the derivative with the release bars
===========================================================

The lock now holds the derivative's outline as a goal on ``die_area_um2``
(8,120,500 to 8,121,500 um2). These runs judge the derivative with the
release bars and the goal, time each read SRAM clock pin against its capture
flops at ss and ff on sign-off's extraction, and fix what that showed in the
derivative's settings and its SRAM clock step. The block's settings are not
touched. Every layout was built with 8 layout threads.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - run
     - commit
     - what
   * - R32
     - c30b575 (outline goal), layout of R29
     - ``make VARIANT=w64 signoff-w64 SIGNOFF_ARGS=--release``, then ``make VARIANT=w64
       read-clock-report`` on its extraction
   * - R33
     - c30b575 and ``flow/w64.mk`` with a 400 ps lead at six levels
     - layout from the clock tree on, whole sign-off with the release bars (stopped during
       DRC and LVS, below), read clock report
   * - R34
     - repeaters in ``flow/post_clock_tree.tcl``
     - three trial layouts in a scratch build folder, each read on its clock tree log and the
       last on sign-off's extraction
   * - R35
     - 8e895b8 (views of 8df789e)
     - the layout of R34's last trial (same final DEF bytes) in ``build/w64``, whole sign-off
       with the release bars, read report, read clock report, worst paths, own scripts
   * - R36
     - 8df789e and later documents, build of R35
     - ``signoff run signoff/mallow_rtx_w64.toml --record``: the derivative's figures in
       ``runs/signoff.csv``

R32: release bars on the first pass
-----------------------------------

With the release bars and the outline goal, the first pass's layout passed
every check but the record of figures, which had all been recorded by R30::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults

Sign-off itself therefore showed nothing to burn down. The read clock report
(``flow/read_clock_report.tcl``, new in this release) reads the same
layout with sign-off's parasitics of R32, one corner per session, and
failed at both corners::

   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0 arrives 0.128 ns after its earliest capture flop
   read clock report: FAIL, 1 findings at the slow corner
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0 arrives 0.050 ns after its earliest capture flop
   read clock report: FAIL, 1 findings at the fast corner

The first pass's own read report had counted 12 of 12 pins no later than
their earliest capture flop, on the flow's extraction (3 ps of lead for this
pin). The SRAM clock step had hung this pin four levels above its capture
leaf (the limit then) with 228 ps of lead on placement estimates, and
sign-off's extraction took 356 ps of it: the pin's branch runs through upper
tree nets whose wires the estimates put short, and three of its 32 capture
flops sit on an early leaf (3.222 ns against a mean near 3.4 ns at ss).
Every other pin kept at least 38 ps at ss, and hold at the ports of the moved
pins was at least 0.120 ns at ff. This was the one class of finding: read
clock pins whose lead on estimates does not survive extraction.

R33: a larger lead on one buffer
--------------------------------

The lead was raised to 400 ps and the walk to six levels. At ss the pin then
led by 48 ps and at ff by 18 ps, and every pin passed both corners, but it
hung six levels up on a 1,434 um wire driven by one ``clkbuf_8``: 0.282 pF
and a 0.738 ns edge at ss, against the design's 0.75 ns limit, and on
estimates its lead had been 581 ps, so 533 ps were lost to the extraction.
The cause is the long wire on one buffer, whose slow edge the estimates
model badly. The whole sign-off of this layout had passed 27 checks when it
was stopped during DRC and LVS, because the next layout replaced it; it was
not signed off.

R34: repeaters
--------------

The SRAM clock step now repeats the wire between the buffer beside the
branch's driver and the macro's own buffer with a ``clkbuf_8`` at least
every 400 um, on the line between them and moved out of any macro and out of
the notch (``SRAM_CLOCK_REPEATER_UM``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - what the clock tree log showed
     - change for the next
   * - repeaters, at most six levels
     - the repeated chains are slower on estimates; the RX macro 3 ``clk0`` pin arrives 90 ps
       after its earliest flop even at six levels, two others stop at 0.3 ns of lead
     - allow eight levels
   * - at most eight levels
     - RX macro 0 ``clk1`` walks to eight levels, 2 mm away with five repeaters, and arrives
       128 ps late; a higher branch farther away can arrive later
     - a pin short of the lead goes back to the level where it arrived earliest
   * - eight levels, earliest level kept
     - every pin leads by 0.36 to 1.04 ns on estimates
     - taken (R35)

On sign-off's extraction the last trial's pins lost at most 0.23 ns of their
estimated lead (RX macro 3 ``clk0``, seven levels, two repeaters), against
0.53 ns on one buffer in R33. The layout was then built in ``build/w64`` from
the committed settings and gave the same final DEF bytes.

R35: the closed layout
----------------------

Layout: synthesis and placement unchanged; 12 read clock pins moved 4 to 7
levels up with 0 to 2 repeaters each (5 repeaters in all); global route
without overflow, detailed route without violations; clock tree to GDS in
85 s. The sign-off run with the release bars (25 minutes, DRC 1,500 s)::

   PASS  drc          3 of 3 items passed, 1500 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 5016, recorded as 5012 (within 0.02)
   SIGNOFF FAIL mallow_rtx_w64 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check of the layout passed; the record check failed because the
figures moved with the layout (excepted endpoints 5,016 against 5,012, timed
endpoints 40,767 against 40,765). R36 recorded them in a run of its own, as
the ECO revision's figures were recorded in R26.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - R29 (R32)
     - R35
     - target
   * - setup slack, func, ss, 12.66 ns
     - +1.421 ns
     - +1.399 ns
     - >= 0
   * - hold slack, worst corner (ff)
     - +0.113 ns
     - +0.120 ns
     - >= 0
   * - clock pin slew at typical
     - 125 ps
     - 119 ps
     - 150 ps
   * - ``clk_core`` port registers from the mean, ss
     - 0.172 ns
     - 0.213 ns
     - 0.5 ns (sign-off), 0.3 ns (specification)
   * - mean ``clk_core`` insertion delay, ss
     - 3.318 ns
     - 3.314 ns
     - 4.0 ns
   * - worst slew, ss (an SRAM address pin)
     - 0.496 ns
     - 0.460 ns
     - 0.75 ns
   * - static IR drop, VDD
     - 0.86%
     - 0.86% (15.5 mV), 131.0 mW, estimate
     - 3%
   * - die area (goal)
     - 8,120,876 um2
     - 8,120,876 um2
     - 8,120,500 to 8,121,500 um2
   * - signal wire
     - 2.775 m
     - 2.774 m
     -
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

Read clock report on R35's extraction (``make VARIANT=w64
read-clock-report``; lead is the earliest capture flop's arrival minus the
pin's, hold and setup are the worst paths at the pin's port)::

   corner: slow
   read clock pins no later than their earliest capture flop: 12 of 12
   worst hold slack through a read clock pin's port: 0.841 ns at u_rx_buffer.g_macro[0].u_sram.u_macro/addr1[4]
   read clock report: PASS, no findings at the slow corner
   corner: fast
   read clock pins no later than their earliest capture flop: 12 of 12
   worst hold slack through a read clock pin's port: 0.275 ns at u_rx_buffer.g_macro[0].u_sram.u_macro/addr1[4]
   read clock report: PASS, no findings at the fast corner

The full tables of R35 (``build/w64/reports/.../sram_read_clocks_slow.rpt``
and ``_fast.rpt``): arrival of the rising edge at the pin and at its
earliest capture flop, midway between early and late, in ns, on sign-off's
extraction of R35 (OpenRCX with the kit's max rules at ss and min rules at
ff), each corner in a session of its own with that corner's libraries::

   ss_100C_1v60
   Parasitics build/signoff/mallow_rtx_w64/parasitics/ss_100C_1v60.spef (sign-off extraction, the kit's max rules)
   clock pin                                          reads     pin earliest    lead  hold in setup in hold out
   u_rx_buffer.g_macro\[0\].u_sram.u_macro/clk0          32   2.455    3.464   1.009    1.541    9.651    5.842
   u_rx_buffer.g_macro\[0\].u_sram.u_macro/clk1          32   3.089    3.450   0.361    0.841    9.201    6.365
   u_rx_buffer.g_macro\[1\].u_sram.u_macro/clk0          32   2.777    3.488   0.712    1.212    9.849    6.030
   u_rx_buffer.g_macro\[1\].u_sram.u_macro/clk1          32   2.980    3.469   0.489    1.052    9.511    6.067
   u_rx_buffer.g_macro\[2\].u_sram.u_macro/clk0          32   2.386    3.348   0.962    1.346    9.476    5.707
   u_rx_buffer.g_macro\[2\].u_sram.u_macro/clk1          32   2.503    3.579   1.076    1.555    8.608    5.728
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0          32   2.727    3.220   0.493    0.927   10.082    6.067
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk1          32   3.049    3.506   0.457    0.931   10.152    6.191
   u_tx_queue.g_macro\[0\].u_sram.u_macro/clk1           32   2.909    3.264   0.355    0.948    9.826    6.029
   u_tx_queue.g_macro\[1\].u_sram.u_macro/clk1           32   2.926    3.524   0.598    1.205    9.588    6.154
   u_tx_queue.g_macro\[2\].u_sram.u_macro/clk1           32   2.750    3.252   0.503    1.136    9.202    6.325
   u_tx_queue.g_macro\[3\].u_sram.u_macro/clk1           32   3.001    3.455   0.454    0.978    9.687    6.317

   ff_n40C_1v95
   Parasitics build/signoff/mallow_rtx_w64/parasitics/ff_n40C_1v95.spef (sign-off extraction, the kit's min rules)
   clock pin                                          reads     pin earliest    lead  hold in setup in hold out
   u_rx_buffer.g_macro\[0\].u_sram.u_macro/clk0          32   0.948    1.305   0.357    0.533   11.340    6.327
   u_rx_buffer.g_macro\[0\].u_sram.u_macro/clk1          32   1.181    1.329   0.149    0.275   11.232    6.504
   u_rx_buffer.g_macro\[1\].u_sram.u_macro/clk0          32   1.068    1.322   0.253    0.417   11.395    6.392
   u_rx_buffer.g_macro\[1\].u_sram.u_macro/clk1          32   1.142    1.306   0.164    0.352   11.349    6.398
   u_rx_buffer.g_macro\[2\].u_sram.u_macro/clk0          32   0.925    1.272   0.346    0.461   11.290    6.253
   u_rx_buffer.g_macro\[2\].u_sram.u_macro/clk1          32   0.970    1.369   0.399    0.542   11.018    6.268
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0          32   1.051    1.214   0.163    0.300   11.484    6.403
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk1          32   1.167    1.333   0.167    0.314   11.524    6.452
   u_tx_queue.g_macro\[0\].u_sram.u_macro/clk1           32   1.112    1.239   0.128    0.307   11.396    6.401
   u_tx_queue.g_macro\[1\].u_sram.u_macro/clk1           32   1.123    1.342   0.219    0.428   11.256    6.438
   u_tx_queue.g_macro\[2\].u_sram.u_macro/clk1           32   1.046    1.232   0.186    0.397   11.215    6.495
   u_tx_queue.g_macro\[3\].u_sram.u_macro/clk1           32   1.139    1.302   0.163    0.350   11.370    6.501

.. list-table:: Read SRAM clock pins, lead on their earliest capture flop (ns), sign-off extraction
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clock pin
     - ss, R32
     - ss, R35
     - ff, R32
     - ff, R35
   * - RX macro 0 ``clk0``
     - 0.038
     - 1.009
     - 0.020
     - 0.357
   * - RX macro 0 ``clk1``
     - 0.263
     - 0.361
     - 0.105
     - 0.149
   * - RX macro 1 ``clk0``
     - 0.133
     - 0.712
     - 0.048
     - 0.253
   * - RX macro 1 ``clk1``
     - 0.178
     - 0.489
     - 0.063
     - 0.164
   * - RX macro 2 ``clk0``
     - 0.140
     - 0.962
     - 0.056
     - 0.346
   * - RX macro 2 ``clk1``
     - 0.217
     - 1.076
     - 0.087
     - 0.399
   * - RX macro 3 ``clk0``
     - **-0.128**
     - 0.493
     - **-0.050**
     - 0.163
   * - RX macro 3 ``clk1``
     - 0.286
     - 0.457
     - 0.104
     - 0.167
   * - TX macro 0 ``clk1``
     - 0.336
     - 0.355
     - 0.104
     - 0.128
   * - TX macro 1 ``clk1``
     - 0.441
     - 0.598
     - 0.162
     - 0.219
   * - TX macro 2 ``clk1``
     - 0.193
     - 0.503
     - 0.078
     - 0.186
   * - TX macro 3 ``clk1``
     - 0.293
     - 0.454
     - 0.111
     - 0.163

The larger leads cost the macro inputs setup time (worst 8.61 ns at ss on RX
macro 2 ``clk1``) and the read data hold time (worst 5.71 ns), both far from
their limits, and give the hold checks at the macro inputs more room (worst
0.275 ns at ff, from 0.120 ns). The macro clock pins now arrive 2.39 to 3.57
ns at ss, up to 0.93 ns before the register mean; no port path runs through
them.

SRAM read report on the flow's final extraction (``make VARIANT=w64
read-report``)::

   reads: 384
   worst read slack on the macro's arc: 4.934 ns (u_tx_queue.g_macro\[0\].u_sram.u_macro/dout1[23])
   worst budgeted read slack: 2.069 ns (u_tx_queue.g_macro\[0\].u_sram.u_macro/dout1[23])
   reads with budgeted slack of 1.5 ns or more: 384 of 384
   capture flops beyond 50 um of their pin: 0 of 384
   largest distance: 25.0 um (u_tx_queue.g_macro\[2\].u_sram.u_macro/dout1[0])
   read clock pins no later than their earliest capture flop: 12 of 12, no later than the mean: 12 of 12
   worst through the pick unit: 1.904 ns, u_tx_window.valid[0]$_DFF_PP0_/Q to u_tx_pick.eligible[39]$_DFF_PP0_/D

The worst budgeted read rose from 1.753 ns (R29) to 2.069 ns. These read
figures rest on the typical-only SRAM view and are estimates.

Mutants at 64
-------------

R30, R32 and R35 drew the same 50 mutants from the derivative's elaboration
(their mutant tables agree in number, draw and change) and caught 27 of 30
general and 19 of 20 control mutants; 1, 4, 8 and 28 are equivalent and 104
is set aside. The survivors 16, 19, 26 and 102 are the block's survivors 16,
18, 7 and 103. The specification's verification section (Mutants, The
derivative's draw) shows that 16, 19 and 102, all in the receive side,
cannot change an output at 64, and that 26 can: with all 64 entries live,
a NACK word with SID tail - 1 reads as a run that reaches the head. The
locked testbench has no such case, so 26 stands in ``signoff/pending`` as
``w64-mutant-26`` with its figure and the case that would catch it. That
finding was made by reading the RTL and was not simulated.

The tps_rx_ready cone
---------------------

``make worst-paths`` on R35, setup at ss in ``func``::

   paths from the port: 15 endpoints in 5 register groups, worst slack 1.9129 ns to u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   gates on them: 40, at most 9 on one path

   startpoints through these gates                   paths     slack  worst endpoint
   tps_rx_ready                                         56    1.9129  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   u_rx_release.rx_run$_DFF_PP0_                        69    4.7852  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   u_rx_output.byte_used[*]$_DFF_PP0_                  194    7.5075  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   u_rx_output.unpack_valid$_DFFE_PP0P_                  6    7.8714  u_rx_output.byte_used[2]$_DFF_PP0_/D
   u_rx_output.tps_rx_valid$_DFFE_PP0P_                 56    8.0327  u_rx_output.tps_rx_data[0]$_DFFE_PP0P_/D
   u_rx_output.byte_read_pointer[*]$_DFF_PP0_           58    8.9598  u_rx_output.tps_rx_data[0]$_DFFE_PP0P_/D
   u_rx_output.byte_entry[*][*]$_DFFE_PP_               16    9.7963  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   u_rx_output.tps_rx_data[*]$_DFFE_PP0P_                4   10.0084  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D
   u_rx_output.sop_entry[*]$_DFFE_PP_                    2   10.0452  u_rx_output.tps_rx_sop$_DFFE_PP0P_/D

The port's gates end in the receive output unit's data, start-of-packet,
valid, byte-count and byte-pointer registers. They are shared by the release
unit's ``rx_run`` (the receive enable, +4.79 ns) and by the output unit's own
byte and entry registers (+7.5 ns and more), so no other path near its limit
runs through the cone, and the port keeps +1.91 ns of its 5.96 ns budget (R29:
+1.98 ns). The report shows no risk to the budget, and the RTL is frozen, so
this stays a listed weakness.

Own scripts
-----------

``make own-checks-w64`` and ``make VARIANT=w64 own-checks-bad`` on R35's
final database::

   own-check scan-shift w64: PASS 9 chains, 8708 flops (5 s)
   own-check reset-x w64: PASS no control output unknown after both resets on the final netlist (2 s)
   own-check floorplan w64: PASS placed and final, utilization 46.88% at first placement (18 s)
   own-check clock-tree w64: PASS 10 targets met, clk_core mean 3.161 ns at the slow corner (6 s)
   own-check-bad scan-shift w64: PASS the netlist with chain 3 broken failed on that chain alone (5 s)
   own-check-bad reset-x w64: PASS the netlist with the reset of cfg_tx_enable tied off failed, cycle 20: tps_tx_ready is unknown (3 s)
   own-check-bad floorplan w64: PASS 11 cases failed for their own fault and the clean one passed as a final layout (3 s)
   own-check-bad clock-tree w64: PASS tighter limits (...) failed: 4 of 10 targets missed (4 s)

The own clock report times the tree on the flow's extraction, so its mean
(3.161 ns) is below sign-off's (3.314 ns). The read clock report's bad input
was the first pass's layout (R32), on which it failed at both corners.

Equivalence
-----------

``make VARIANT=w64 equiv equiv-bad`` proves the derivative's placed netlist
against the RTL elaborated with the define of its design description
(``MRTX_TX_WINDOW=64``), and the flipped-gate copy fails with a difference at
``pms_tx_ready``; CI now runs both. R35's sign-off ``equiv`` check passed
too (6 of 6 items).

R36: the figures recorded
-------------------------

``signoff run signoff/mallow_rtx_w64.toml --record`` on the build of R35,
with the views of 8df789e compared (29 minutes, DRC 1,645 s)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record

The rows that changed in ``runs/signoff.csv``: cell area 534,862 to 536,058
um2, excepted endpoints 5,012 to 5,016, timed endpoints 40,765 to 40,767,
hold slack 0.1127 to 0.1204 ns, setup slack 1.4210 to 1.3985 ns, power
130.96 to 131.02 mW and signal wire 2.7749 to 2.7736 m.
