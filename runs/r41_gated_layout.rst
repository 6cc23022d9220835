R41: the derivative's layout with gated SRAM port clocks
=========================================================

R41 is the derivative's flow (``make VARIANT=w64 place-global final gds``, 8
threads) on the gated RTL, run several times while the flow was adapted, and
judged with sign-off limited to power, slack, clocks, parasitics,
electrical, corners and IR (``--only``, own output folders), the read report
and the read clock report on that extraction, and the clock report. The
whole flow takes about a minute, so each trial went to the end.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - trial
     - what was seen
     - what followed
   * - own buffer kept beside the pin, gate between it and the pin
     - clock tree 0.2 to 0.3 ns deeper than in R39, and TX queue macro 0
       ``clk1`` best at 3.492 ns against 3.481 ns at its earliest capture
       flop: the buffer and the gate in series cost 0.55 ns
     - the gate takes the buffer's place beside the pin
   * - gate as the pin's own cell
     - TX queue macro 2 ``clk1`` hung on an inverted branch, 8.70 ns at the
       pin: the clock parity took ``bufinv_16`` for a buffer
     - ``bufinv`` counts as an inverter in the SRAM clock step
   * - with the ``accessed`` registers of review finding G2
     - global placement put the release table into the strip east of the
       receive array (cell density 41 to 57% there against 12 to 35% in
       R39), two release gate enables missed setup by 0.30 ns after the
       tree, the repair resized 12,712 cells, and global routing ended one
       track over capacity at the array's southeast corner
     - each gate is placed beside its pin ahead of global placement
   * - gates placed ahead of global placement
     - placement back to R39's picture (0.2% of the die over 100% at global
       route), no setup miss after the tree, tree latency 3.22 to 3.29 ns;
       99.44 mW; clock report 0.301 ns for one port register against 0.3 ns
     - port-register ECO on the routed database (R42)

The last trial, before its ECO, read at sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - R39 (release 1.3)
     - R41
   * - power on the workload
     - 131.01 mW
     - 99.44 mW
   * - macros, internal (all port clock pins)
     - 34.90 mW
     - 3.43 mW
   * - setup slack at ss, hold slack at ff
     - 1.398 ns, 0.120 ns
     - 1.375 ns, 0.110 ns
   * - IR drop
     - 0.86%
     - 0.60%
   * - budgeted reads of 1.5 ns or more
     - 384 of 384
     - 384 of 384, worst 2.11 ns
   * - read clock pins ahead of their earliest capture flop, ss and ff
     - 12 of 12
     - 12 of 12
   * - SRAM gate delay to the pin, ss and ff
     -
     - 0.287 to 0.340 ns, 0.098 to 0.117 ns
   * - SRAM gate from its pin (centre to pin)
     -
     - 5.0 to 11.9 um

The macros' internal power fell by 90%, not the 95% of R40, because each
access now also passes the deselecting edge. The gates themselves read
0.04 mW in all.
