R82: the derivative's late read clock pin
=========================================

In R80 TX queue macro 1 ``clk1`` arrived 1 ps after its earliest capture flop at ss in sign-off's
extraction, and the read clock report failed at ss (11 of 12 pins). The pin hangs on level 8 of
its capture branch, the top that its flops share, 2.0 mm from its gate through a ``clkbuf_8``
driver and four ``clkbuf_8`` repeaters of 0.34 to 0.41 ns each at ss. The tree stage estimated a
lead of 0.243 ns over the earliest flop; the flow's routed extraction gave -0.027 ns and sign-off's
-0.001 ns. The long repeated line is what the placement estimates foretell worst: the pin came
out 0.41 ns later than estimated, its flops 0.17 to 0.24 ns.

Each trial laid the derivative out in the project's build folder from the R80 sources with one
change, and was read on the flow's extraction and, where it got that far, on sign-off's
parasitics (``signoff run ... --only parasitics``) with the read clock report.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - trial
     - result
   * - 1: ``SRAM_CLOCK_LEVELS`` 10
     - The tree stage stopped with an error at level 10 of the RX buffer's macro 1 port 1: level
       9 is the root's net, 8 repeaters away. No higher level exists for the TX pin either.
   * - 2: capture delay at the tree stage (``SRAM_CAPTURE_DELAY_CELL`` ``clkbuf_8``, as the
       grade has it)
     - Three pins short of the 0.4 ns estimated lead had their capture leaves delayed (the TX
       pin and RX buffer macros 0 and 1 port 1). Sign-off's extraction: 12 of 12 pins in the
       window at ss and ff, the TX pin 0.268 ns ahead at ss, the largest lead over the latest
       flop 0.869 ns at ss and 0.312 ns at ff; 384 of 384 reads at 1.5 ns (1.935 ns worst).
       The whole derivative was laid out again, and on that layout the second metal revision's
       upstream rectification fell back to pins A1 and A2 of each old D driver (the net at B1
       now had met4 wire), which took two more gates and four more repeaters, left three taps
       without a buffer and one short that the router gave up (eco2_p2_b_cover__3_ against
       spare_49_low on met1). Not kept.
   * - 3: the hold ECO swaps the ``clkbuf_8`` of a late pin's line for ``buf_12``
       (``SRAM_READ_LEAD_MIN_SLOW_NS`` 0.10 ns)
     - Kept. Only the TX pin was under the floor; its five cells were swapped, moved by the
       legalizer and their nets routed again. Flow's routed extraction before and after::

          before  0.025 to 0.101 ns at ss, 0.045 to 0.069 ns at ff  u_tx_queue.g_macro\[1\].u_sram.u_macro/clk1
          after   0.588 to 0.662 ns at ss, 0.273 to 0.297 ns at ff  u_tx_queue.g_macro\[1\].u_sram.u_macro/clk1

       The other eleven pins moved by 4 ps at most; worst setup +2.078 ns and hold
       +0.125 ns on the flow's extraction. Both metal revisions map as on R80 (the second
       revision's patch is the same text).

The rule inherits to the grade, where no pin was under 0.10 ns; R84 sets the grade's own floor.
The block's layout and its ECO revision did not change (DEF and GDS the same bytes as R78:
c23c7b60/c7778c9c and 02ba8878/4a8dc825), nor did the grade before R84 (e86d555d/3cf1189e).
R85 signs the derivative off.
