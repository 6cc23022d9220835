R76: first layouts of the mended RTL
====================================

R76 takes the block, the derivative and the 86 MHz grade through the flow with the four RTL
mends (DTU timestamp from the first byte's cycle, the slot reserve of 59, the live tail of the
RRC range and of the new-DTU pick) and the interface note's corrections, on the settings of
release 1.8. Each flow run took two to three minutes at 8 threads, so every trial went to the
final layout.

Synthesis grew by 6% on the block and 2% on the derivative. Most of it is the window tracker's
live tail: the expiry search with its SID mux over the window, the encoder of the oldest unsent
entry and the copy of the range bounds taken from a word's own SID.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - synthesized cells and macros
     - release 1.8
     - R76
     - change
   * - block (window 48)
     - 37,172 and 7
     - 39,390 and 7
     - +2,218
   * - derivative (window 64, spares)
     - 40,645 and 8
     - 41,566 and 8
     - +921
   * - 86 MHz grade
     - 40,472 and 8
     - 41,510 and 8
     - +1,038

Three things failed on the way.

1. Before the timestamp mend was merged, the block's global route left 2 tracks in the met1 and
   met2 reserves at the east end of the Forney unit, where every such gcell edge still had free
   tracks. The block allows none (``GRT_RESERVE_TRACKS_MAX = 0``), so the stage stopped. With
   the timestamp mend in, the next netlist routed without overflow, and no setting was changed
   for it. The block's routing margin there is thin, and a later netlist can meet it again.

2. The clock tree builder fell back to the ``clkbuf`` family alone on the block and on the
   grade. It says so (sign-off wants the ways from a clock to its registers alike) and puts the
   cost at 17% and 36% of the tree's latency. The mean insertion at ss rose to 4.205 ns on the
   block and 4.818 ns on the grade against the 4.0 ns target, and the grade's clock pin slew at
   tt reached 154 ps against 150. The derivative's tree did not fall back. Naming only the
   ``buf`` family (sizes 4 to 16) stopped the fallback but left the latency at 3.9 to 4.5 ns,
   since the builder then had no inverters. Naming the buffers and inverters in full (``buf``,
   ``clkbuf``, ``clkinv`` and ``inv``, flow settings ``CTS_BUFFERS``) kept the mixed tree::

      block       CTS-0901 Latency 2610.3 - 2740.0 ps, skew 129.7 ps
      grade       CTS-0901 Latency 2933.6 - 3014.9 ps, skew 81.3 ps
      derivative  CTS-0901 Latency 3008.8 - 3156.0 ps, skew 147.2 ps

   The flow's clock report then met every target:

   .. list-table::
      :header-rows: 1
      :widths: 25 25 25 25

      * - clk_core at ss
        - mean insertion
        - port registers from the mean
        - clock pin slew at tt
      * - block, fallback
        - 4.205 ns
        - 0.375 ns
        - 122 ps
      * - block, buffers named
        - 2.702 ns
        - 0.168 ns
        - 122 ps
      * - grade, fallback
        - 4.818 ns
        - 0.219 ns
        - 154 ps
      * - grade, buffers named
        - 3.058 ns
        - 0.113 ns
        - 137 ps
      * - derivative, buffers named
        - 3.119 ns
        - 0.173 ns
        - 140 ps

3. A first sign-off of the three layouts (a trial, beside two other sign-offs and a bench run)
   failed the bench and the runs behind it (coverage, mutants, gate-level) on the retransmit
   run at seed 4, where the timestamp check and the tail case had been written apart: the
   check's first-byte records were not dropped for DTUs that the tail case retires unsent, and
   the case started its packets while a request was still open. The testbench was mended
   (commit cb6f7c7); the RTL was not changed. Under that load the grid check took 40 minutes and
   one gate-level run timed out at 20 minutes; alone, the gate-level group took 192 s on the
   mended bench.

On the flow's final timing report the worst setup slack was +2.43 ns on the block, +2.11 ns on
the derivative and +1.42 ns on the grade, all three clock reports passed, and each final route
was clean. Not run here: the ECO revision and the metal revisions (R77), and the record
sign-offs (R78).
