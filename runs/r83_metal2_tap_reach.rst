R83: tap buffers for the second metal revision
==============================================

R79 left the second metal revision failing sign-off's slew check on the present derivative: its
patch reads ``u_reg_bridge.access_wdata[3]``, an ``sdfxtp_1`` at (889, 345) um, from a NAND in
cluster 49, 421 um away, and that register's Q reached 1.235 ns at ss on 8 pins against 0.75 ns.
The mapping gave tap buffers only to gates of drive 1, beyond 79 um. A register of drive 1
reaches about 160 um with its own loads at ss (finding K1), and an ``and2_2`` about 390 um with no
other load (its rise table at 0.75 ns, 93 fF, over 0.232 fF/um).

Each trial rebuilt the second revision on the R80 derivative in the second checkout and ran
``signoff run eco/mallow_rtx_w64-metal2.toml --only electrical,slack``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - setting
     - mapping
     - electrical and slack
   * - register reach 160 um
     - ``access_wdata[3]`` through spare_51_buf_4_1, 118 um from the register; 20 gates, the
       flop, 4 repeaters, 48 nets
     - FAIL, 8 pins over at ss: ``spare_49_mux2_1_0/S`` 0.7513 ns on ``_01544_``, an
       ``and2_2`` output tapped 367 um away
   * - and a drive-2 reach of 200 um
     - ``_01544_`` also through spare_16_buf_4_0, 182 um from its driver; 20 gates, the flop,
       4 repeaters, 50 nets
     - PASS, 19 of 19 and 45 of 45 items (setup +2.124 ns, hold +0.091 ns)

The drive-2 reach is about half of the and2_2's 390 um, the rest being left to the loads that such
a net already has; it took a buffer for ``_01544_`` alone. The first revision sets no tap buffers
and maps as in R80 (20 gates, 5 repeaters, 51 nets). On the derivative of R82 the second
revision's patch and mapping are the same as here, and the DEF comparison passed (54,683 held
nets, 50 changed nets with no shape on via3 to met5). R85 signs it off.
