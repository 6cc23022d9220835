R18: ECO round 1 at 79 MHz
==========================

Round 1 (``eco/round_1.tcl``, run by ``make eco``) is the only round of the
79 MHz revision. It reads the frozen routed base database
(``base/6_final.odb``), extracts it with the kit's maximum rules for the slow
corner and its minimum rules for the fast corner, reads the functional
constraints at 12.66 ns and lists the worst endpoints of every path group.
It changes cells only where its reports call for it: a setup endpoint under
0.1 ns at the slow corner (the spread we have seen between the flow's
extraction and sign-off's), a hold miss, or a slew, load or fanout violation.

Result
------

The frozen database already meets 79 MHz, so the round changed nothing::

   eco round 1, before: setup 2.307 ns (slow) 4.851 ns (fast), hold 0.413 ns (slow) 0.109 ns (fast),
     0 setup endpoints under 0.1 ns, 0 hold endpoints under 0.0 ns, 0 slew, load or fanout violators
   eco round 1: no endpoint under its margin and no electrical violation, so no cell is changed
   eco instances PASS: 0 of 49460 changed (0.00%, limit 4%): 0 added, 0 removed, 0 resized, 0 moved

.. list-table:: Worst setup endpoints at the slow corner, 12.66 ns, flow extraction
   :header-rows: 1
   :widths: 18 52 15 15

   * - group
     - endpoint
     - before
     - after
   * - ``clk_core``
     - ``u_tx_framer.u_rs_encoder.remainder[12][3]``
     - +2.307 ns
     - unchanged
   * - ``clk_core``
     - ``u_rx_release.reader_word[1]``
     - +2.343 ns
     - unchanged
   * - ``clk_reg``
     - ``reg_ack`` (output)
     - +7.465 ns
     - unchanged
   * - crossings (max delay)
     - ``u_reg_bridge.reg_rdata[25]``
     - +10.505 ns
     - unchanged
   * - recovery
     - ``u_rx_release.rx_idle``
     - +5.500 ns
     - unchanged

Hold was +0.109 ns at the fast corner (``u_tx_queue.g_macro[2].captured[17]``,
scan input) and +0.413 ns at the slow one. The sign-off's own timing of the
same database at 12.66 ns (R17) agrees: setup +2.399 ns, hold +0.099 ns.

The round's database is the revision's routed database. It goes through the
flow's final stage as the base's does, and its DEF and SPEF are
byte-identical to the base's. The equivalence check of its netlist against
the frozen RTL, with ``scan_en`` and ``scan_mode`` held at 0, passed
(``make eco-equiv``, exit 0 in 7 s). **Round 1 is the round that reached
79 MHz.**

The repair branch, tried
------------------------

The branch that changes cells did not run on the revision, so we tried it
once on a scratch copy at 10.3 ns, a period that no revision uses, to see it
work. It repaired 17 endpoints under the margin (worst -0.053 ns at
``remainder[12][3]``) by resizing and buffering 30 cells, legalized only
those cells, took the metal fill out, rerouted 74 nets incrementally with no
router violation and no antenna, and laid fill again outside the notch. The
worst endpoint came to +0.040 ns (``u_rx_release.reader_word[1]``), with 6
endpoints still under the 0.1 ns margin. The trial is not a revision and was
not signed off.

What was not run
----------------

No second round was needed. The sign-off of the revision is recorded with
the whole runs of both revisions.
