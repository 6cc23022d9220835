R87: the block's read captures at their pins
============================================

Release 1.9's base layout (R76) left TX queue macro 0's 32 read capture flops up to 589 um from
their ``dout1`` pins, and the ECO revision's round 2 could not bring them back without breaking
the frozen tree's 150 ps limit on leaf clock slews. The ECO revision's worst budgeted read fell
below the 1.02 ns that release 1.8 had kept on sign-off's timing. R87 lays the block's base out
again with its read captures and read clock pins placed as in the derivative, makes the ECO
revision from it with the same rounds, and signs both off with ``--record``.

Read floor
----------

``make read-report-eco`` (new, a step of ``make signoff``) runs the read report on the ECO
revision's final database with sign-off's slow extraction and fails below a worst budgeted read
of 1.02 ns or below 273 of 352 reads at 1.5 ns, the figures of release 1.8. On release 1.9's
layout (the bytes of R78 and R86, with sign-off's parasitics of that layout) it failed::

   worst budgeted read slack: 0.855 ns (u_tx_queue.g_macro\[0\].u_sram.u_macro/dout1[12])
   reads with budgeted slack of 1.5 ns or more: 264 of 352
   capture flops beyond 50 um of their pin: 115 of 352
   read floor FAIL: worst budgeted read 0.855 ns against a floor of 1.020 ns (u_tx_queue.g_macro\[0\].u_sram.u_macro/dout1[12])
   read floor FAIL: 264 of 352 reads at 1.5 ns or more against at least 273
   Error: read_report.tcl, 361 read report: below the floor on worst budgeted read and reads at the target

On the layout of this run, with the parasitics of its record sign-off, it passed::

   worst budgeted read slack: 1.600 ns (u_rx_buffer.g_macro\[2\].u_sram.u_macro/dout1[19])
   reads with budgeted slack of 1.5 ns or more: 352 of 352
   capture flops beyond 50 um of their pin: 0 of 352
   read floor PASS: worst budgeted read 1.600 ns against a floor of 1.020 ns (u_rx_buffer.g_macro\[2\].u_sram.u_macro/dout1[19])
   read floor PASS: 352 of 352 reads at 1.5 ns or more against at least 273

Trials
------

Each trial laid the block's base out from the release 1.9 sources with the changes named, in a
checkout and build folder of its own, ran the ECO rounds on it and read the reports on the flow's
extraction. Figures at 79 MHz are after round 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - 1: every macro's read captures followed through their enable muxes
       (``MACRO_REGISTER_ENABLE_MUX`` 1, as in the derivative)
     - 1,074 registers and muxes placed beside the pins. Global routing ended 766 tracks over on
       391 gcell edges, 66 of them short of tracks, all at x 400 to 900 um, y 1,900 to 2,050 um,
       where the channel between the receive rows crosses the channel between the receive
       columns (Berlekamp and capture nets). Stopped there.
   * - 2: the TX queue's captures only (the setting takes macro name patterns)
     - Routed with the base's one-track overflow. At 76 MHz TX queue macros 0 to 2 kept 1.973,
       1.940 and 1.725 ns, RX buffer macro 0 port 1 1.190 ns (32 captures beyond 50 um). Round
       2 stopped on three pins of an enable net of muxes moved alone to their pins, 0.77 ns
       against the 0.75 ns slew limit on the filled extraction only; the routed repair extracts
       without the fill. With the new repair on the filled extraction (70 cells, 132 nets routed
       again) the round passed: worst 1.279 ns (RX buffer macro 0 port 1, 24 captures held by
       the tree), 574 instances changed. Its sign-offs (release bars) failed only the port
       buffer item: timing-driven global placement had taken out the input buffer of
       ``tps_rx_ready``. They were stopped before DRC.
   * - 3: the TX queue and RX buffer macros 0 and 2, whose port 1 faces the core's west edge
     - Routed. At 79 MHz worst 1.356 ns (RX buffer macro 1 port 1, 32 captures held by four
       frozen leaves), every other port 1.58 ns or more, 226 instances changed.
   * - 4: the TX queue and RX buffer macros 0 to 2
     - Routed. At 76 MHz 351 of 352 reads at 1.5 ns (1.436 ns, RX buffer macro 3 ``dout0``,
       the 21 captures of macro 3 beyond 50 um). Round 2 moved those 21; worst 1.507 ns (TX queue
       macro 2) and 352 of 352 at 1.5 ns on the flow's extraction, 73 instances changed. Record
       sign-offs: SIGNOFF PASS for both revisions (setup +2.207 and +1.706 ns, hold +0.097 ns at
       ff). On sign-off's extraction the worst read was 1.489 ns (TX queue macro 2 ``dout1[1]``)
       and 337 of 352 reads kept 1.5 ns; that pin led its flops by 0.110 ns at ss. The record was
       not kept.
   * - 5: trial 4 with a read margin of 0.1 ns in round 2 (reads called for and repaired below
       1.6 ns)
     - The round called 91 captures in 17 groups, already within 22 um of their pins, and moved
       them to its own places beside the pins; TX queue macro 2 fell to 1.479 ns and RX buffer
       macro 1 port 1 to 1.549 ns, 213 instances changed. Not kept.
   * - 6: trial 4 with each read SRAM clock pin on its capture branch, with the derivative's
       settings
     - Kept. Every pin but RX buffer macro 2 ``clk1`` (0.06 ns) was estimated 0.43 to 0.56 ns
       ahead of its earliest flop at the tree stage. At 76 MHz 352 of 352 reads at 1.5 ns
       (1.894 ns); at 79 MHz worst 1.676 ns on the flow's extraction (RX buffer macro 2
       ``dout1``), every other port 2.0 ns or more; round 2 moved the 21 captures of macro 3,
       79 instances changed (15 added, 16 removed, 6 resized, 42 moved).

The derivative and its grade laid out with the changed scripts are the bytes of release 1.9
(DEF and GDS d9641e66/d2311c13 and d3139b65/2c18c673), since they set every changed figure as
before.

Record sign-off
---------------

The layout of trial 6 (DEF and GDS md5, first 8: base 0e05b3de and 0509cf86, ECO revision
d825daa9 and e67d3c4e) was signed off with ``--record``, each run with the lock compared::

   SIGNOFF PASS mallow_rtx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mallow_rtx-eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, 76 MHz
     - ECO revision, 79 MHz
   * - setup at ss, hold at ff
     - +1.942 ns, +0.093 ns
     - +1.409 ns, +0.094 ns
   * - power, IR drop
     - 114.23 mW, 0.82%
     - 116.53 mW, 0.83%
   * - clock pin slew at tt, port registers from the mean and mean insertion at ss (own report)
     - 130 ps, 0.194 ns, 3.333 ns
     - 130 ps, 0.194 ns, 3.334 ns
   * - budgeted reads at 1.5 ns or more, flow's extraction
     - 352 of 352, 1.894 ns worst
     - 352 of 352, 1.676 ns worst
   * - budgeted reads at 1.5 ns or more, sign-off's extraction
     - not run
     - 352 of 352, 1.600 ns worst
   * - read clock pins in the read data hold window at ss and ff (reported only)
     - 10 and 10 of 11
     - 10 and 10 of 11
   * - instances changed by the ECO
     - 
     - 79 of 50,099 (own count), 79 in sign-off's frozen figures, limit 1,978

The pin outside the window is RX buffer macro 2 ``clk1``, 0.117 ns after its earliest capture
flop at ss and 0.034 ns at ff on sign-off's extraction. Every lead over the latest flop stays
under the bounds (0.628 and 0.250 ns at most in the base). The ECO revision's reads on the
flow's extraction, from round 2's report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro port
     - before round 2
     - after round 2
     - sign-off's extraction
   * - RX buffer macro 0 ``dout0``, ``dout1``
     - 2.082, 2.103 ns
     - 2.081, 2.103 ns
     - 2.020, 2.157 ns
   * - RX buffer macro 1 ``dout0``, ``dout1``
     - 2.334, 2.225 ns
     - 2.334, 2.225 ns
     - 2.322, 2.197 ns
   * - RX buffer macro 2 ``dout0``, ``dout1``
     - 2.094, 1.675 ns
     - 2.096, 1.676 ns
     - 2.079, 1.600 ns
   * - RX buffer macro 3 ``dout0``, ``dout1``
     - 1.629, 2.055 ns (21 beyond 50 um)
     - 2.243, 2.101 ns
     - 2.256, 2.100 ns
   * - TX queue macros 0, 1, 2 ``dout1``
     - 2.145, 2.257, 2.173 ns
     - 2.145, 2.257, 2.173 ns
     - 2.128, 2.230, 2.125 ns

What was not done
-----------------

* The setup slack of both revisions fell (R78 to R87: +2.379 to +1.942 ns and +1.871 to
  +1.409 ns). The worst path at ss is now register to register inside the RS correction unit
  (``u_rs_correct.fix_read_pointer[0]`` to ``corr_byte[3]``, ``make worst-paths`` on the record
  runs); why the new placement lengthened it was not traced.
* RX buffer macro 3's captures were not tried alone with macros 0 to 2 left to the placer, nor
  were channel widths changed to make room for all four.
* The port buffer that trial 2 lost is not checked by the flow itself.
