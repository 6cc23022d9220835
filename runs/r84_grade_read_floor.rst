R84: the grade's read target
============================

In R78 the grade kept 368 of 384 budgeted reads at 1.5 ns, 1.448 ns at worst on 16 reads of TX
queue macro 2 port 1 (1.565 ns in release 1.8). The 16 reads end on the pin's earliest capture
leaf: the pin led that leaf by 0.307 ns on the final extraction and by 0.377 ns on the hold ECO's
routed extraction before fill, against 0.51 ns at the tree stage. The pin hangs 354 um from its
branch on one ``clkbuf_8``. A read keeps about 0.74 ns of each ns of lead, so 1.5 ns needs a
lead of about 0.38 ns on the final extraction.

The grade takes the derivative's floor of R82 with a value of its own, set from the reads: 0.38 ns
and the 0.056 to 0.07 ns that fill took from the lead after the hold ECO.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - floor
     - lines swapped for ``buf_12``
     - result
   * - 0.45 ns
     - TX queue macro 2 port 1, RX buffer macros 2 and 3 port 0
     - the TX pin reached 0.441 ns, under the floor, and the hold ECO stopped on its own check
   * - 0.43 ns
     - TX queue macro 2 port 1, RX buffer macro 2 port 0
     - the TX pin leads by 0.385 ns on the final extraction; 384 of 384 reads keep 1.5 ns, 1.506
       ns at worst (``dout1[12]`` of the same macro)

On sign-off's parasitics of the 0.43 ns layout (``--only parasitics``) the read clock report keeps
every pin in the window, 12 of 12 at ss and at ff. The largest lead over the latest capture flop is
0.877 ns at ss and 0.340 ns at ff (RX buffer macro 2 port 0) against 1.0 and 0.35 ns, so the swap
of that line used most of the ff margin. The worst read keeps 6 ps over the target. R85 signs the
grade off.
