R52: the derivative with a cap on the read lead
===============================================

R52 is the derivative's first layout with the clock step's cap on a read pin's lead over its
latest capture flop, at 0.75 ns on placement estimates (the bound of 1.0 ns less the 0.25 ns
that sign-off's extraction had added to an estimated lead), with the delay cells ``clkbuf_1``,
``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` to try in front of a pin's gate.
Synthesis and placement are release 1.5's (netlist a1e72a33).

Only RX buffer 3 ``clk0`` moved. Its level 7 led by 1.442 to 1.459 ns on the estimates, each
delay cell was tried there, and ``clkdlybuf4s50_1`` brought it to 0.590 to 0.607 ns. The first
layout named the delay cell and its output net alike, which the sign-off's netlist reader
refused (gatesim and every check that reads the netlist). The net was renamed and the layout
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sign-off's extraction
     - release 1.5 (R51)
     - R52
   * - RX buffer 3 ``clk0``, leads at ss (earliest, latest)
     - 1.378, 1.672 ns
     - 0.565, 0.831 ns
   * - RX buffer 3 ``clk0``, leads at ff
     - 0.504, 0.601 ns
     - 0.183, 0.271 ns
   * - largest lead over a latest flop, ss / ff
     - 1.672 / 0.601 ns
     - 0.946 / 0.338 ns (RX buffer 1 ``clk0``)
   * - pins in the window at ss and ff
     - 11 of 12
     - 12 of 12
   * - worst setup slack (sign-off)
     - 1.375 ns
     - 1.669 ns
   * - power
     - 99.43 mW
     - 99.43 mW

Sign-off passed every check but the record, whose setup figure had moved from release 1.5's
(30 passed). The layout was not kept. RX buffer 1 ``clk0`` kept its level and its estimate of
0.684 ns, and the extraction put it at 0.946 ns, 0.262 ns more and 12 ps under the ff bound.
The independent review of the specification (J1) showed that the cap must also hold the ff
bound, and the cap became 0.58 ns (R55).
