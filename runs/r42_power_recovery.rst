R42: recovery after the gating, and the port-register ECO
=========================================================

R42 starts from R41's last trial (99.44 mW, 1.375 ns of setup slack at ss)
and tries three steps on the largest groups that remain, each in a build of
its own, judged by sign-off limited to power, slack and clocks. After the
gating the logic is small: the clock tree draws 13.4 mW (leaves 7.8,
upper levels 5.3, 272 of the 577 upper cells drive one load), the flops
14.9 mW (their clock pins), combinational cells and data buffers 3.3 mW.
The target keeps 0.6 ns of setup slack at ss.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - step
     - power
     - setup at ss
     - verdict
   * - none (R41)
     - 99.441 mW
     - 1.375 ns
     -
   * - clock nets without non-default rules (``-apply_ndr none``)
     - 99.462 mW
     - 0.867 ns
     - no gain, slack lost: dropped
   * - ``repair_timing -recover_power 100`` at global route, 0.7 ns margin
     - 99.424 mW
     - 1.018 ns
     - 0.02 mW for 0.36 ns: dropped. The cells were already small, since the
       tree step no longer repairs setup
   * - tree skew limit 0.25 ns (from 0.15)
     - 98.143 mW
     - 1.252 ns
     - 1.3 mW less and clock targets met, but RX macro 2 ``clk1`` arrived
       0.200 ns after its earliest capture flop at ss and RX macro 0 ``clk1``
       led by only 30 ps: the read clock rule fails. Twelve levels in place of
       eight found no earlier branch. Dropped
   * - tree skew limit 0.20 ns
     - 99.441 mW
     - 1.375 ns
     - the same tree as at 0.15 ns, since the builder's routing reserve
       takes up either limit (CTS-0911)

The first two steps did not pay, and the third broke a rule that the
derivative must keep, so the recovery stops at the gating. The step worth a
later attempt is the looser tree with an SRAM clock step that reaches the
earlier branches of a shallower tree.

Port-register ECO
-----------------

One port register, ``u_rx_buffer.g_macro[1].addr1[6]`` beside the north
edge of the receive array, was clocked 0.301 ns after the mean at ss in the
clock report (target 0.3 ns). On the placement estimates after the tree it
was within 0.1 ns. It was not late until the routed wires, and every leaf
within 500 um of it was as late. The hold ECO stage of the derivative now
takes out the single-load buffer above such a register's leaf on the routed
database (``PORT_REGISTER_LATE_NS`` = 0.25 ns). Here it removed
``clkbuf_10_23__f_clk_core`` (``buf_4``, 0.318 ns):

::

  hold eco: port register u_rx_buffer.g_macro[1].addr1[6]$_DFFE_PP_/CLK 0.279 ns after the mean at slow, bypassing clkbuf_10_23__f_clk_core (sky130_fd_sc_hd__buf_4, 0.318 ns)
  [INFO DRT-0199]   Number of violations = 0.
    after     0.0280 ns after the mean  u_rx_buffer.g_macro[1].addr1[6]$_DFFE_PP_/CLK

The clock report then passes all ten targets (0.142 ns at ss), sign-off
limited to power, slack, clocks, parasitics, electrical and corners passes
(99.431 mW, 1.375 ns, 0.110 ns), the read report keeps 384 of 384 reads and
the read clock report passes at ss and ff. The block has no such setting,
and its files rebuild byte-identical.
