R49: the 86 MHz grade's sign-off record
=======================================

R49 is ``signoff run signoff/mallow_rtx_w64_86.toml --record`` on the layout of R48 in
``build/w64_86``, with the grade's views committed (commit 8578e3e's views, unchanged by the
rename below). It was run twice.

The first run, on commit 8578e3e's layout, failed every check that reads the extraction:

::

  ERROR parasitics   0 of 1 items passed, 64 s
        error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef
        line 47561, syntax error
  SIGNOFF FAIL mallow_rtx_w64_86 (not signed off): 20 passed; failed: power, ir, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions

The clock step had named the delayed leaf nets after the macro, whose name holds escaped
brackets, and the extraction wrote them as ``g_macro\_0\_``, which the timer cannot read. R47's
layout had no such nets and its extraction read cleanly. The names now carry no brackets
(commit 085f6b9); the layout is otherwise the same, with the same read report (worst 1.565 ns)
and clock report, and the views rebuilt the same bytes. The figures that the failed run wrote
to ``runs/signoff.csv`` were taken back.

The second run, on commit 085f6b9's layout (29 minutes):

::

  figures: ... power_mw=101.89 period_ns=11.63 setup_slack_ns=0.93052 hold_slack_ns=0.087502
  SIGNOFF PASS mallow_rtx_w64_86: 30 passed; not applicable: frozen, levels, faults, record

Its figures are the grade's rows of ``runs/signoff.csv`` (commit f3f1257). On its extraction
the read clock report passed at both corners, 12 of 12 read clock pins ahead of their earliest
capture flop (leads 0.490 to 0.905 ns at ss, 0.173 to 0.339 ns at ff), with hold at their ports
of 0.586 and 0.224 ns or more, and ``make worst-paths`` agreed with sign-off's worst setup and
hold slack at every corner of both modes.

Worst path of each class
------------------------

Setup at ss in ``func``, ``make worst-paths`` on R43 (the 79 MHz derivative at 12.66 ns) and on
R49 (the grade at 11.63 ns); the pick loop and the budgeted read from the read report on the
flow's final extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - class
     - 79 MHz derivative (R43)
     - 86 MHz grade (R49)
   * - register to register
     - +1.375 ns, ``u_rs_correct.fix_read_pointer[1]`` to ``corr_byte[5]``
     - +0.931 ns, ``u_tx_output.request_q`` to ``u_tx_window.window_span[7]``
   * - receive input slot logic
     - +1.42 ns (R29), ``port_sod`` to ``alloc_slot``
     - +1.107 ns, ``port_sod`` to ``alloc_slot[0]``
   * - transmit pick loop
     - +1.92 ns (R29)
     - +1.893 ns
   * - TPS-TC port (``tps_rx_ready``)
     - +2.149 ns
     - +1.500 ns
   * - PMS-TC and RRC ports
     - +5.742 ns
     - +4.389 ns
   * - register port
     - +8.067 ns
     - +8.065 ns
   * - SRAM read on the view's arc
     - +4.962 ns
     - +4.397 ns
   * - SRAM read with the 3.3 ns budget (read report)
     - 2.104 ns
     - 1.565 ns, 384 of 384 at 1.5 ns or more
   * - register to SRAM
     - +9.167 ns
     - +8.308 ns
   * - clock crossings (one core period)
     - +10.601 ns
     - +9.342 ns
   * - hold, ff and ss
     - +0.110, +0.287 ns
     - +0.088, +0.511 ns

Register to register and the pick loop lost less than the 1.03 ns of the period, and the
receive input's slot logic, which the budget expected to bind at +0.39 ns, kept +1.107 ns. The
read lost 0.54 ns, close to the 0.515 ns of the half period. The RRC inputs lost 1.07 ns and the
PMS-TC inputs 1.35 ns, 0.32 ns more than the period; their worst endpoint moved from
``u_rx_input.port_sym`` to ``port_valid``, whose cause was not traced further, and they keep
4.39 ns of their 6.53 ns. ``tps_rx_ready`` lost 0.65 ns.

Power and IR
------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R43, 12.66 ns
     - R49, 11.63 ns
     - target
   * - total
     - 99.43 mW
     - 101.89 mW
     - <= 108 mW
   * - eight macros, with the 64 mW allowance
     - 67.58 mW
     - 67.89 mW
     -
   * - clock tree
     - 13.60 mW
     - 14.07 mW
     -
   * - sequential
     - 14.93 mW
     - 16.24 mW
     -
   * - combinational
     - 3.32 mW
     - 3.70 mW
     -
   * - static IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 0.61%, 0.55%
     - <= 3% per rail

The clock-driven share grew from 35.4 to 37.9 mW, 6.9%, against the 8.9% of the clock, and
the total stays 6.1 mW under the target. The cell area grew from 530,136 to 534,073 um2 (0.7%).

What this run leaves out
------------------------

- The own scripts ran on the same layout beside it: scan shift through all 9 chains, the
  four-state reset, the floorplan check (46.90% at first placement) and the clock report (10
  of 10) passed.
- The release bars were not applied here, since the command refuses ``--release`` together with
  ``--record``; the release run R50 applies them.
