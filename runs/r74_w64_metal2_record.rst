R74: the second metal revision signed off
=========================================

R74 gives the cells of R73 with an output stage of their own (``and2``, ``or2``, ``mux2`` and
buffers) a reach of 120 um, so the two ANDs at ``_55261_`` (89 and 101 um) need no repeater and
the bridge's four ``buf_4`` go to the four farthest weak taps: the first revision's STATUS
decode (255 um), ``_01373_`` (203 um), ``net9697`` (198 um) and ``_01383_`` (197 um). The
``_01391_`` (196 um) and ``_23354_`` (``inv_1``, 103 um) taps stay direct, with a warning, and
sign-off found both within the limits. The layout was built again from the patch after the
review (R69 updated), with the same bytes: synthesized netlist ``1c9bd04d``, final DEF
``74f408c4``, GDS ``46d197b6``.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - function
     - spares
     - where
   * - ``window_full_seen``
     - ``spare_50_dfrtp_1_0``
     - cluster 50 (u_registers), CLK on ``clknet_leaf_69_clk_core``, RESET_B on ``net9032``
   * - its cone
     - OR2, NOR2 x2, NAND2, XOR2 and MUX2 as inverters (cluster 50)
     - ``live_count == 64`` from the first revision's ``eco_p0_delta_a``, and the flag AND NOT
       (STATUS decode AND ``access_write`` AND ``access_wdata[3]``)
   * - ``read_hold[1]`` (REVISION)
     - NOR2, NAND2 x2, A21OI, INV (cluster 8), OR2 rectifier (cluster 49)
     - AND of five decode nets of the layout
   * - ``read_hold[3]`` (bit 3)
     - NAND2, INV (cluster 50); A21OI as inverter, AND2 and MUX2 as ANDs (cluster 48)
     - OR made at ``_55261_`` A1 and A2
   * - repeaters and tap buffers
     - ``buf_4`` in clusters 8, 50, 48 x2 and 49 x2
     - two repeaters, four tap buffers

The ECO used 17 gates, the flop and 6 buffers, 24 of the 741 spares that the first revision left free. 44 nets were
routed (sign-off counts 45 nets rerouted, the ECO's list and the clock leaf's new shape
included), with 0 routing violations and no antenna fault.

The nets routed again, from the ECO's list: the patch's own nets, the tie nets of the clusters
used, the clock leaf, the reset net and the tapped nets of the layout::

   _01373_ _01383_ _01391_ _23336_ _23354_ clknet_leaf_69_clk_core eco2_flop_0 eco2_p0_delta_w
   eco2_p0_delta_w_repeat_0 eco2_p0_w_cover__0_ eco2_p0_w_cover__1_ eco2_p0_w_cover__2_
   eco2_p0_w_cover__3_ eco2_p1_delta_w eco2_p1_delta_w_repeat_1 eco2_p1_not_delta
   eco2_p1_w_cover__0_ eco2_p2_b_cover__0_ eco2_p2_b_cover__1_ eco2_p2_b_cover__2_
   eco2_p2_b_cover__3_ eco2_p2_delta eco2_p2_delta_b eco2_rectify_0 eco2_rectify_1
   eco2_rectify_2 eco2_tap_0 eco2_tap_1 eco2_tap_2 eco2_tap_3 eco_p0_delta_a_repeat_4
   eco_p0_delta_b net519 net520 net9032 net9697 spare_48_high spare_48_low spare_49_low
   spare_50_high spare_50_low spare_8_low u_reg_bridge.access_wdata\[3\]
   u_reg_bridge.access_write

Sign-off
--------

``signoff run eco/mallow_rtx_w64-metal2.toml --record`` gave::

   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS mallow_rtx_w64-metal2: 31 passed; not applicable: levels, faults, record

with setup +1.099 ns at ss, hold +0.115 ns at ff, 99.47 mW, IR drop 0.60%, clock pin slew 124 ps
at tt, no cell added, removed, resized or moved. The equivalence check proved every register's
next state against the netlist resynthesized from both patches, the spare flop paired by
behaviour with ``window_full_seen``. The check prints no pairing list, and its list of points
not proved is empty. Sign-off's gate-level bench ran the register run, which holds the
window-full-seen case, on the final netlist.

An earlier start of this sign-off was stopped after four minutes and run again: the key files of
the flow had been edited, so the metal checks started beside it built the layout again, with the
same bytes, while the sign-off read it.

Clock leaf
----------

``make VARIANT=w64 METAL_REVISION=w64_metal2 metal-leaf-report`` on the sessions of this run and
of the first revision's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - leaf ``clknet_leaf_69_clk_core`` (``buf_8``)
     - ss
     - tt
     - ff
   * - load before, after
     - 51.6, 75.7 fF
     - 50.2, 72.8 fF
     - 48.7, 68.9 fF
   * - driver transition before, after
     - 0.143, 0.200 ns
     - 0.089, 0.124 ns
     - 0.066, 0.089 ns
   * - arrival shift of the 11 other sinks
     - +43 to +44 ps
     - +26 ps
     - +17 ps
   * - hold slack at the flop's D
     - 1.231 ns
     - 0.593 ns
     - 0.359 ns
   * - hold slack at ``read_hold[1]``, ``read_hold[3]`` before, after
     - 1.299, 1.091; 1.886, 1.736 ns
     - 0.611, 0.535; 0.927, 0.794 ns
     - 0.356, 0.331; 0.546, 0.456 ns

The leaf's other sinks are ``u_registers.status[0]``, ``event_pulse[1]``, ``access_write`` and
``access_wdata[0..7]`` of the bridge, none a port register. Their worst hold slack at ff fell by
16 ps (``event_pulse[1]``, 0.199 to 0.183 ns). The own clock tree check passed its 10 targets,
with a mean insertion delay of 3.283 ns at ss.

Masks
-----

The GDS XOR against the first revision and against the derivative both find via3, met4, via4,
met5, their pins and fill the same. Against the first revision mcon (167 shapes), met1 (1,188),
via (192), met2 (1,623), via2 (235) and met3 (876) differ, with met2 and met3 fill; against the
derivative mcon (932), met1 (3,786), via (734), met2 (3,566), via2 (416) and met3 (1,552),
with met2 and met3 fill. Li1 and met1 fill are the same in both. The DEF comparison held 53,053
nets and 44 changed nets with no shape on a held layer.

Own scripts
-----------

All passed: scan shift (9 chains, 8,724 flops), four-state reset, floorplan (54 tied spare flops
and ``spare_50_dfrtp_1_0`` on a leaf counted apart), clock tree, timing simulation at 12.66 ns
at ss and ff on the patched bench, 384 of 384 budgeted reads (worst 1.961 ns), 12 of 12 read pins
in the window at ss and ff, and the metal checks with their bad cases (DEF comparison, held
layers, the OR proof swapped).
