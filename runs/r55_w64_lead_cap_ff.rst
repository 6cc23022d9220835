R55: the derivative with the cap derived from the ff bound
==========================================================

R55 follows review J1: the clock step's cap on a read pin's estimated lead over its latest
capture flop became 0.58 ns, so that a pin at the cap stays under 0.35 ns at ff with the ff
lead up to 0.42 of the ss one and 0.244 ns added by the extraction. Synthesis and placement
are release 1.5's.

Three pins moved against release 1.5. RX buffer 1 ``clk0`` kept level 6 behind a ``clkbuf_1``
(estimated 0.486 to 0.501 ns ahead), RX buffer 2 ``clk1`` level 6 behind a ``clkdlybuf4s15_1``
(0.485 to 0.502 ns), and RX buffer 3 ``clk0`` fell back to level 5 (0.345 to 0.362 ns), because
its level 7 behind ``clkdlybuf4s50_1`` was estimated at 0.607 ns, over the cap.

On sign-off's extraction every pin is inside the window at both corners, but RX buffer 3
``clk0`` lost 0.344 ns of its estimated lead and arrives only 1 ps ahead of its earliest flop:

.. code-block:: text

   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0   32  3.415  3.416  3.716  0.001  0.301  (ss)
   u_rx_buffer.g_macro\[3\].u_sram.u_macro/clk0   32  1.251  1.265  1.363  0.014  0.112  (ff)
   read clock pins no later than their earliest capture flop: 12 of 12      (ss and ff)
   largest lead over the latest capture flop: 0.705 ns (RX buffer 1 clk0)   (ss)
   largest lead over the latest capture flop: 0.255 ns (TX queue 0 clk1)    (ff)

The timing simulation passed at ss and ff (12 read ports, each read 48 times or more). The
level 5 branch has a repeater on its wire, whose delay the estimates put short, as in R33. A
lead of 1 ps is no margin, so the step was given a delay cell between ``clkdlybuf4s50_1`` and
the next level's jump, ``clkdlybuf4s50_2`` (0.07 ns slower at ss), which lets the pin keep
level 7 under the cap (R57). The layout was signed off with ``--record`` for its figures and
then replaced by R57.
