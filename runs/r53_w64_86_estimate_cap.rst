R53: the grade under the clock step's cap on placement estimates
================================================================

R53 tried on the 86 MHz grade the rule that the derivative takes in its clock step: a read pin
leads its latest capture flop by at most a cap on placement estimates, and a level that leads by
more is tried behind a delay cell in front of the pin's gate. The trial used the cap of its
time, 0.77 ns (the bound of 1.0 ns less 0.23 ns, before review J1 set 0.58 ns), on a copy of
release 1.5's grade from the clock step on, with every other setting of the grade's.

Three pins took a ``clkbuf_1`` in front of their gates: RX buffer 2 ``clk1``, 3 ``clk0`` and 3
``clk1``, each about 0.19 ns later. The reads paid for it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (final layout, the flow's extraction)
     - release 1.5 (R49)
     - R53
   * - worst budgeted read
     - 1.565 ns, 384 of 384
     - 1.422 ns, 376 of 384
   * - RX buffer 3 ``clk0``, lead over earliest and latest capture flop at ss
     - 0.49 and 0.82 ns
     - 0.381 and 0.650 ns

The worst read is RX buffer 3 ``dout0[3]``, whose flop is the earliest of a port with a
0.27 ns spread. A cap tight enough for the latest flop leaves the earliest too little lead at
11.63 ns, and the estimates do not show the spread. The grade's clock step was therefore left
as it is, and the pin that breaks the bound is mended on the routed database (R54). The trial
was not signed off.
