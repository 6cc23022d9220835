R48: the 86 MHz grade's read closure
====================================

R48 follows R47. Each trial ran the grade's flow from the clock tree to the final layout (``make
VARIANT=w64_86 cts``, then ``final gds``, about a minute and a half), and was judged by the read
report on the final extraction and the clock report. Placement and synthesis are R47's.

The receive buffer's macro 0 port 1 cannot lead its capture flops (R47), so the flops are
clocked later instead: the clock step puts cells in front of them on each of their four leaf
nets, which moves only the 32 capture flops, and gives the read the cells' delay. Paths that
start at those flops lose the same time, and their hold at the data inputs is repaired as any
other.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - trial
     - what was seen
     - what followed
   * - ``clkbuf_2``, where the insertion put it
     - earliest capture 3.455 ns on estimates (lead 0.34 ns), but clock pin slew 215 ps at
       typical against 150 ps
     - a stronger or a delay cell
   * - ``clkdlybuf4s15_2``, where the insertion put it
     - lead 0.52 ns on estimates, slew 222 to 231 ps at typical, also with the cell placed at the
       centre of its flops
     - a buffer that keeps the edge fast
   * - ``clkbuf_4`` at the centre of its flops
     - global route one track over capacity at (1200.6, 1462.8) um, the tightest gcell of R47
     - cells beside the leaf's driver, where the old leaf net started
   * - ``clkbuf_4`` beside the leaf's driver
     - worst read 1.572 ns, 384 of 384; clock pin slew 150 ps at typical, exactly the limit
     - no margin on the slew
   * - ``clkbuf_8`` beside the leaf's driver
     - slew 139 ps, worst read 1.497 ns (383 of 384)
     - a delay cell in front of the buffer
   * - ``clkdlybuf4s15_1`` and ``clkbuf_8`` beside the leaf's driver
     - lead 0.70 ns on the final extraction, slew 139 ps, worst read 1.565 ns (receive buffer
       macro 3 ``dout0``), 384 of 384
     - kept (commit ed0b7d6)

Result on the final layout of the last trial, against R47:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - R47
     - R48
   * - worst budgeted read (read report)
     - 1.345 ns, 352 of 384
     - 1.565 ns, 384 of 384
   * - receive buffer macro 0 ``clk1``, lead over its earliest and latest capture flop (ss)
     - 0.158 and 0.179 ns
     - 0.698 and 0.786 ns
   * - largest lead over a latest capture flop (ss, rule under 1.0 ns)
     - 0.979 ns
     - 0.989 ns (receive buffer macro 2 ``clk1``)
   * - transmit pick loop
     - +1.844 ns
     - +1.893 ns
   * - flow's worst setup slack at ss
     - +0.95 ns
     - +0.88 ns
   * - clock report
     - 10 of 10, slew 138 ps
     - 10 of 10, slew 139 ps, mean 3.236 ns at ss

The capture flops' own clock arrival rises to 4.09 ns at ss, which is why the largest arrival in
the clock report is now 4.09 ns; the mean insertion delay, the target, is 3.236 ns. The largest
lead over a latest capture flop, 0.989 ns, is inside the 1.0 ns rule of the specification with
11 ps to spare; it belongs to a pin that the step did not touch.

The 79 MHz derivative and the block do not set the step's setting. Rebuilt after this change,
the derivative's synthesized netlist, final DEF and GDS were the same bytes as in release 1.4
(a1e72a33, 50f5a548, 6a293178), and so were the block's (892e5f89, 58c0dad6, 321ae1d6).
