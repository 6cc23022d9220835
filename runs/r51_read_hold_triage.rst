R51: read data hold on release 1.5's layouts
============================================

R51 ran the read clock report on sign-off's extraction of the four layouts of the release run
R50, each corner in a session of its own, with the bound of the specification's read data hold
section (1.00 ns at ss, 0.35 ns at ff). The report now gives each read pin's lead over its
latest capture flop beside the earliest, the spread between them, the least delay from a
``dout`` pin of the port to its flop's data pin and that flop's library hold time. The layouts
were read in place, and no layout was changed.

.. code-block:: text

   make -k VARIANT=w64 FLOW_BUILD=<R50>/w64 read-clock-report READ_CLOCK_PARASITICS=<R50>/signoff/mallow_rtx_w64/parasitics
   make -k FLOW_BUILD=<R50>/flow FLOW_VARIANT=eco read-clock-report READ_REPORT_PERIOD=12.66 \
     READ_CLOCK_PARASITICS=<R50>/signoff/mallow_rtx-eco/parasitics

Two pins are outside the window, one in each speed grade of the derivative. The block's
revisions stay under the bound, and most of their pins arrive after their earliest flop, which
is the known state of the block's reads.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - configuration
     - pins ahead of earliest flop, ss / ff
     - pins under the bound, ss / ff
     - largest lead over latest flop, ss / ff (ns)
     - widest spread, ss (ns)
   * - derivative (79 MHz)
     - 12 / 12 of 12
     - 11 / 11 of 12
     - 1.672 / 0.601 (RX buffer 3 ``clk0``)
     - 0.294 (RX buffer 3 ``clk0``)
   * - grade (86 MHz)
     - 12 / 12 of 12
     - 11 / 11 of 12
     - 1.037 / 0.399 (RX buffer 2 ``clk1``)
     - 0.334 (RX buffer 3 ``clk0``)
   * - block base (76 MHz), reported only
     - 4 / 5 of 11
     - 11 / 11 of 11
     - 0.254 / 0.128
     - 0.272 (RX buffer 2 ``clk0``)
   * - block ECO revision (79 MHz), reported only
     - 4 / 5 of 11
     - 11 / 11 of 11
     - 0.310 / 0.141
     - 0.329 (RX buffer 2 ``clk0``)

The least read data delay was 0.208 ns at ss and 0.056 ns at ff in every configuration, and the
largest capture-flop hold time -0.144 to -0.150 ns at ss and -0.038 ns at ff. The specification
takes these as the margin of its bound. Every pin's leads, spreads and verdicts at both corners
are in its table of release 1.5 (Read data hold).

Causes:

- The derivative's RX buffer 3 ``clk0`` took level 7 of its capture branch, where the placement
  estimates put it 1.442 ns ahead of its earliest flop. Level 6 was 0.002 ns ahead and level 5
  0.345 ns. The clock step had no upper bound on the lead.
- The grade's RX buffer 2 ``clk1`` was estimated at 0.759 ns ahead of its earliest flop and
  0.797 ns ahead of its latest. Sign-off's extraction put the flops 0.35 to 0.43 ns later and the
  pin 0.19 ns later, and the lead over the latest flop grew by 0.240 ns. The derivative's RX
  buffer 1 ``clk0`` grew by 0.244 ns the same way (0.684 to 0.928 ns), and stayed under the
  bound.

Sign-off's extraction moves the spread far more than placement estimates foretell: the
estimated spread of a port was 0.005 to 0.1 ns, the extracted one up to 0.33 ns.
