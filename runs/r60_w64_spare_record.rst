R60: the derivative's layout with spare cells
=============================================

R60 is R59 with the mix that the review led to: in each cluster two ``nand2_1``, two
``nor2_1``, one ``inv_1``, two ``buf_4``, one each of ``and2_1``, ``or2_1``, ``mux2_1``,
``xor2_1``, ``a21oi_1`` and ``o21ai_1``, one ``dfrtp_1`` and the tie cell. The tree is R57's,
and global route needed no track of the reserve::

   [INFO FLW-0941] spare cells: 672 cells and 48 tie cells in 48 clusters at a pitch of 370 um, 24 moved off their centre
   [INFO FLW-0944] spare cells: farthest cell 369.5 um from its nearest cluster (output478)
   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=5.351e+05 power_mw=99.465 period_ns=12.66 setup_slack_ns=1.9091 hold_slack_ns=0.10911 ...

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - derivative at 12.66 ns
     - R57 (release 1.6)
     - R59
     - R60
   * - spares and tie cells
     - none
     - 576 and 48
     - 672 and 48
   * - sign-off, setup and hold slack
     - PASS, +1.487, +0.112 ns
     - PASS, +1.875, +0.118 ns
     - PASS, +1.909, +0.109 ns
   * - power on the workload (at most 105 mW)
     - 99.46 mW
     - 99.45 mW
     - 99.46 mW
   * - cell area
     - 529,932 um2
     - not kept
     - 535,103 um2
   * - budgeted reads at 1.5 ns or more, worst (flow's extraction)
     - 384 of 384, 1.965 ns
     - 384 of 384
     - 384 of 384, 1.949 ns
   * - read pins in the window, largest lead over a latest flop (ss / ff)
     - 12 of 12, 0.799 / 0.278 ns
     - 12 of 12, 0.774 / 0.267 ns
     - 12 of 12, 0.789 / 0.270 ns
   * - static IR drop (at most 3%)
     - 0.60%
     -
     - 0.60%
   * - clock: pin slew at tt, port offset at ss, mean insertion at ss
     - 139 ps, 0.124 ns, 3.277 ns
     -
     - 140 ps, 0.153 ns, 3.280 ns

The cell area grew by 5,171 um2 over R57: 5,045 um2 of spare and tie cells, and 126 um2 more of
buffers from the hold and port repairs, which saw slightly other routes. The spares' leakage is under 0.01 mW at tt, and the power moved by 0.005 mW. Every
own check passed: scan shift through 9 chains of 8,724 flops, the four-state reset, the
floorplan at placement and final with the 48 spare flops counted apart, the clock tree's 10
targets and the timing simulation at ss and ff.

The block's two revisions and the 86 MHz grade were built again with the changed scripts: their
synthesized netlists, final DEFs and GDS are the same bytes as in release 1.6 (block 892e5f89,
58c0dad6, 321ae1d6, ECO revision e1901528, 7670dfce, grade 6917a3db, a585d0f5, 83d159fa).
