R54: the grade's read pin trimmed on the routed database
========================================================

R54 is the second attempt at the grade's read data hold, after the cap on placement estimates
cost its reads (R53). The grade keeps release 1.5's clock step, and its hold ECO, which already
works on the routed database with the flow's extraction, measures every read pin's leads at ss
and ff. A pin that leads its latest capture flop by more than 0.915 ns at ss or 0.342 ns at ff
gets a delay cell in front of its clock gate. These limits are the bounds (1.00 and 0.35 ns)
less the most that sign-off's extraction added to a lead of the flow's extraction on R50's
grade: 0.085 ns at ss (RX buffer 0 ``clk0``) and 0.008 ns at ff. Each cell is judged after it
is routed and extracted, and the next cell of the list replaces it while the pin is still
over. The step stops with an error if a pin falls under 0.40 ns ahead of its earliest flop.

A first version timed the cell beside the unrouted gate, on estimates. It took a
``clkdlybuf4s15_1``, whose routed delay came out 0.08 ns longer at ss, and the pin fell to
0.430 ns ahead of its earliest flop and the worst read to 1.514 ns. The cells are now judged
routed. The first sign-off run of the result then failed every check that reads the netlist,
because the cell and its output net had the same name, and the net was renamed.

Only RX buffer 2 ``clk1`` was over. A ``clkbuf_1`` beside its gate brought it under:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RX buffer 2 ``clk1``, leads over earliest and latest flop
     - ss
     - ff
   * - before, the hold ECO's routed extraction
     - 0.857, 1.000 ns
     - 0.353, 0.417 ns
   * - after, the hold ECO's routed extraction
     - 0.599, 0.741 ns
     - 0.266, 0.330 ns
   * - after, the final stage's extraction
     - 0.600, 0.708 ns
     - 0.264, 0.318 ns

The other eleven pins did not move. On the flow's extraction the worst read stayed at
1.565 ns (RX buffer 3 ``dout0[3]``), 384 of 384 at 1.5 ns or more, the worst setup slack at
0.88 ns, and the clock report passed (clock pin slew 139 ps at typical, port registers 0.204
ns from the mean, mean insertion 3.236 ns at ss). The rest of the layout is release 1.5's to
the byte up to the hold ECO: rebuilding it from the clock step gave the same clock tree
database as R50.

Sign-off with ``--record`` on the result: SIGNOFF PASS mallow_rtx_w64_86, 30 passed, setup
+0.931 ns at ss, hold +0.088 ns, 101.90 mW (101.89 mW in R49), and every own check passed,
the timing simulation at both corners included. On sign-off's extraction RX buffer 2 ``clk1``
leads its flops by 0.656 and 0.789 ns at ss and by 0.259 and 0.319 ns at ff. All twelve pins
are in the window, and the closest to the bound is TX queue 1 ``clk1`` at 0.892 ns at ss and
0.340 ns at ff, 10 ps under, as in release 1.5. The views and the layout picture were
rebuilt. The hold ECO changed the views' timing arcs by about 10 ps (a constraint of the ss
view fell from 1.433 to 1.423 ns).
