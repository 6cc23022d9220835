R24: ECO round 2, the SRAM read margin at 79 MHz
=================================================

Round 1 reached 79 MHz without a change (R18), but the 79 MHz revision kept
its least certain path. The specification budgets an SRAM read at 3 ns
after the falling edge, 3.3 ns with the macro derate, while sign-off times
the read on the typical view's 0.44 ns arc. Against the budget the TX queue
read kept about 0.59 ns at 79 MHz (R17), and 1.63 ns of that path was wire
and buffers: the capture flops sat by port 0's pins, and port 1's data ran
around the macro. Round 2 (``eco/round_2.tcl``, the make stage after round
1) is there to give the budgeted reads their margin back. Its target is
1.5 ns against the budget on every read. The base is not touched.

R24 is ``make eco eco-equiv`` on commit 5a63fd1, on the routed database of
round 1, with 8 threads. The make of R25 ran the same round from a clean
clone and printed the same lines and the same read report.

What the round does
-------------------

* It finds every used ``dout`` pin of the seven macros and follows it
  through buffers and inverter pairs to the enable mux (``a22o``) and its
  capture flop, 352 captures in all. A read is called for when its flop is
  more than 50 um from its pin or its budgeted read is under 1.5 ns: 245 in
  41 groups, a group being one macro port on one leaf clock net.
* Before anything is changed it judges each group's move on placement
  estimates, as a change from the routed figures: clock pin slew of every
  sink on the touched leaves (150 ps at typical), port registers within
  0.3 ns of the mean, mean insertion delay at most 4.0 ns at slow, and hold
  at slow and fast. Six groups are ruled out there.
* It moves the allowed captures beside their pins, takes the repeaters off
  the shortened nets, and where the flop has to stay it moves the mux alone
  to the pin, so that the mux drives the route to the flop.
* The reads still under the target are repaired with the budgeted read in
  place of the macro's arc, raised by the target, so that only they fail.
  Setup repair may then size, buffer and unbuffer only the cells on those
  reads. A design repair mends the slews and loads that the longer flop and
  mux nets break.
* Only the moved, added and resized cells are legalized, and only their
  nets and the shortened read nets are routed again, with fill and metal
  fill laid before the pass is extracted. Placement estimates miss the
  detours of leaf wires around the macros, so each pass is judged on its
  routed, filled extraction; on a leaf that breaks the slew limit the group
  farthest from the leaf buffer is put back and the pass repeated.
* The clock tree keeps every cell, place and driver. Only the leaf wires to
  moved flops are routed again. Scan order and every other connection stay.

Lines from the round's log (``build/flow/logs/sky130hd/mallow_rtx/eco/round_2.log``)::

   eco round 2: ruled out u_tx_queue.g_macro\[0\].u_sram.u_macro dout1 clknet_leaf_38_clk_core: 9 moves,
     predicted clock pin slew 0.342 ns, ...: clock pin slew 0.342 ns at typical
   eco round 2: pass 1: clock pin slew 0.189 ns (typical, u_tx_queue.g_macro[2].captured[6]$_DFFE_PP_/CLK), ...
   eco round 2: pass 1: ruled out u_tx_queue.g_macro\[2\].u_sram.u_macro dout1 clknet_leaf_240_clk_core,
     flops up to 442 um from the leaf buffer
   eco round 2: pass 2: clock pin slew 0.147 ns (typical, u_rx_buffer.capture1[31]$_DFFE_PP_/CLK),
     mean insertion delay 3.346 ns (slow), port spread 0.258/0.084/0.164 ns (slow/fast/typical), ...
   eco round 2: 274 repeaters and diodes removed from shortened read nets
   eco instances PASS: 1018 of 49460 changed (2.06%, limit 4%): 338 added, 274 removed, 61 resized, 345 moved

The first passes of the round's development failed its own checks, which
is how the routed judgment came in: with the moves judged on estimates
alone the routed layout had a clock pin slew of 194 ps, and with the fill
left out of the pass 147 ps became 155 ps once the fill was laid.

Before and after
----------------

Reads at ss_100C_1v60 in func at 12.66 ns, with the flow's extraction
(the kit's maximum rules), from ``round_2_reads.rpt``. "Liberty" is the
slack on the view's arc, "budgeted" the slack with 3.3 ns in place of the
arc, and "far" the capture flops more than 50 um from their pin; each
figure is the worst of the port's 32 reads.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 14 13 13

   * - macro port
     - Liberty before
     - Liberty after
     - budgeted before
     - budgeted after
     - far before (farthest)
     - far after (farthest)
   * - RX 0 ``dout0``
     - 4.079
     - 4.526
     - 1.254
     - 1.680
     - 23 (234 um)
     - 0 (49 um)
   * - RX 0 ``dout1``
     - 3.897
     - 4.232
     - 1.035
     - 1.379
     - 28 (388 um)
     - 1 (285 um)
   * - RX 1 ``dout0``
     - 4.367
     - 4.368
     - 1.505
     - 1.506
     - 5 (79 um)
     - 0 (48 um)
   * - RX 1 ``dout1``
     - 3.923
     - 4.214
     - 1.088
     - 1.349
     - 32 (496 um)
     - 17 (496 um)
   * - RX 2 ``dout0``
     - 4.588
     - 4.601
     - 1.774
     - 1.759
     - 8 (76 um)
     - 0 (47 um)
   * - RX 2 ``dout1``
     - 4.013
     - 4.278
     - 1.207
     - 1.415
     - 15 (181 um)
     - 0 (43 um)
   * - RX 3 ``dout0``
     - 4.286
     - 4.533
     - 1.437
     - 1.687
     - 5 (92 um)
     - 0 (43 um)
   * - RX 3 ``dout1``
     - 4.113
     - 4.268
     - 1.309
     - 1.411
     - 32 (293 um)
     - 7 (272 um)
   * - TX 0 ``dout1``
     - 3.228
     - 3.986
     - 0.371
     - 1.122
     - 32 (639 um)
     - 32 (639 um)
   * - TX 1 ``dout1``
     - 4.300
     - 4.403
     - 1.451
     - 1.538
     - 31 (238 um)
     - 9 (221 um)
   * - TX 2 ``dout1``
     - 3.665
     - 3.808
     - 0.898
     - 0.954
     - 32 (488 um)
     - 32 (488 um)

Of the 352 reads, 189 kept 1.5 ns against the budget before and 273 after;
243 flops were beyond 50 um before and 98 after. The sign-off's own timing
of the revision (``make worst-paths`` on a sign-off run of the timing and
frozen groups, R24) puts the worst SRAM read at +3.870 ns on the view's arc
(TX macro 2, ``dout1[1]``, arc 0.447 ns), that is 1.02 ns against the
budget, where R17 had +3.452 ns and about 0.59 ns.

.. list-table:: The revision as a whole
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (round 1)
     - after (round 2)
   * - setup WNS, TNS at slow, flow extraction
     - +2.307 ns, 0
     - +2.259 ns, 0
   * - setup at ss, sign-off (R17, R24)
     - +2.399 ns
     - +2.399 ns (``u_rx_release.reader_word[1]``, untouched)
   * - hold at slow and fast, flow extraction
     - +0.413 ns, +0.109 ns
     - +0.415 ns, +0.116 ns
   * - hold, sign-off (R17, R24)
     - +0.099 ns (ff)
     - +0.103 ns (ff)
   * - clock pin slew at typical, worst on the touched leaves (slow extraction)
     - 125 ps
     - 147 ps
   * - clock pin slew at typical, sign-off
     - 118 ps
     - 132 ps
   * - mean insertion delay at slow, round's figure
     - 3.342 ns
     - 3.346 ns
   * - port registers from the mean at slow, round's figure
     - 0.260 ns
     - 0.258 ns
   * - instances changed over both rounds, own count
     - 0
     - 1,018: 338 added, 274 removed, 61 resized, 345 moved
   * - instances changed, sign-off's frozen figures
     - not measured (tool row)
     - 1,060: 325 added, 274 removed, 61 resized, 400 moved
   * - slew, load or fanout violators
     - 0
     - 0

Cause of the remaining misses
-----------------------------

Three different means were tried on the reads under the target, and all
three run in the round: moving the capture beside its pin, repairing the
read path on the budgeted arc, and moving the mux alone to the pin where the
flop must stay. What is left is held by the frozen clock tree.

* TX macro 0 (all 32), TX macro 2 (all 32), and parts of TX macro 1 (9),
  RX macro 1 ``dout1`` (17), RX macro 3 ``dout1`` (7) and RX macro 0
  ``dout1`` (1) cannot move. Their leaf buffers stand by the old places, and
  a move would run the leaf wire round the macro: the estimates gave
  188 to 342 ps for TX macro 0 and 151 ps for one leaf of TX macro 2, and
  the routed pass gave 184 to 189 ps for the others, against the 150 ps limit.
  Their reads keep 0.95 to 1.41 ns against the budget on the flow's
  extraction, limited by the remaining 0.2 to 0.6 mm of route.
* Where the flop does sit by its pin the read can still fall short, as on
  RX macro 2 ``dout1[0]`` (1.415 ns with the flop 14 um away). The macro's
  clock pin arrives at 3.646 ns (late) and the flop's at 3.147 ns (early),
  and the two branches share little of the tree, so the 5% derates leave
  only 0.07 ns of reconvergence credit. About 0.5 ns of the half period goes
  to that difference, which only a new tree could change.

The miss stands as the own row ``eco-sram-read-budget`` in
``signoff/pending`` with the sign-off figure of 1.02 ns.

What was not checked
--------------------

* The budgeted figures are the round's own arithmetic on the flow's
  extraction. Sign-off judges the Liberty arc only; its figure for the
  worst read is quoted above, not a per-port table.
* The read figures rest on the SRAM's typical-only view and are estimates.
* The pass judgment reads typical slews with the slow corner's extraction,
  as the clock report does, which is pessimistic against sign-off's typical
  extraction (147 ps against 132 ps).
* The round does not judge the chip's clock skew to the block; the
  insertion delays by corner in the integration notes are those of R24.
