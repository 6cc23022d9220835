R63 to R65: clusters for the units
==================================

R63 adds clusters of their own to the units most likely to change, at the centroid of each
unit's registers: two for the register bridge and the window tracker, one each for the
registers, the pick and the release tracker, 98 spares in all. The derivative's layout kept its
reads (384 of 384, worst 1.965 ns on the flow's extraction), but its port registers moved to
0.278 ns from the mean clock arrival at ss, near the 0.3 ns limit.

R64 is the metal revision on R63's layout. The bridge's terms went to its own clusters, 50 to
70 um from their anchor, and the address part could take one layout net again. Sign-off's
electrical and slack checks alone (``--only electrical,slack``) then failed on 7 pins::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 7 pins over; worst spare_26_nor2_1_1/B 0.7891 ns (at most 0.75), _63151_/B 0.789 ns (at most 0.75)

They are the window count registers' loads: the count compare sat in grid cluster 26, 207 um
from the count registers, because the window tracker's 2,477 registers put both of its
clusters at their centroid, 350 um away.

R65 splits each unit's registers into groups by k-means and puts the clusters at the groups'
centroids. The window tracker gets one cluster at each of two groups, at (817.6, 644.2) and
(1162.7, 806.2) um, the second 117 um from the count registers::

   [INFO FLW-0941] spare cells: 770 cells and 55 tie cells in 55 clusters, 48 at a pitch of 370 um (24 moved off their centre) and 7 for units
   metal patch: u_reg_bridge.read_hold[2]$_DFFE_PP_: 23 gates (and2_1 1, inv_1 6, nand2_1 6, nor2_1 9)
   [INFO FLW-0965] metal eco: 23 gates and 5 repeaters on spares, 56 nets to route
   compare PASS: 53016 held nets, 56 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 416210, met5 191206, 0 differences
   figures: period_ns=12.66 setup_slack_ns=1.0991 hold_slack_ns=0.11546

The electrical and slack checks passed on R65's metal revision. The derivative's R65 layout
keeps 384 of 384 reads (worst 1.961 ns on the flow's extraction), and its port registers are
0.147 ns from the mean arrival at ss. Both were then judged whole by the release run.

R65's metal revision was then signed off whole with ``--record``::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: ... synth_cells=42092 ... power_mw=99.462 period_ns=12.66 setup_slack_ns=1.0991 hold_slack_ns=0.11546 ... eco_changed_instances=0
   SIGNOFF PASS mallow_rtx_w64-metal: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - at 12.66 ns, sign-off's extraction
     - derivative, R65 layout
     - metal revision, R65
   * - setup, hold
     - see the release run
     - +1.099, +0.115 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (57 nets rerouted)
   * - power, IR drop
     -
     - 99.46 mW, 0.60%
   * - reads at 1.5 ns or more, worst (flow's extraction)
     - 384 of 384, 1.961 ns
     - 384 of 384, 1.961 ns
   * - read pins in the window, largest lead over a latest flop (ss / ff)
     -
     - 12 of 12, 0.786 / 0.272 ns

Every own check passed on the metal revision: scan shift through 9 chains of 8,724 flops, the
four-state reset, the floorplan against the derivative, the clock tree's 10 targets (mean
3.283 ns at ss) and the timing simulation at ss and ff on the patched bench. The DEF comparison
held all 53,016 other nets and the fill on met4 and met5, and the GDS XOR found no difference
on via3, met4, via4 and met5, their pins and fill; both failed on the grade's layout as their
bad case. The spares used and the nets changed are listed below. A report line added after the release commit lists the
layers that differ from the derivative's GDS: mcon (531 shapes), met1 (2,377), via (458), met2
(1,993), via2 (213) and met3 (801), with the fill on met2 (8,040) and met3 (1,880). Li1 and the
met1 fill are unchanged.

The ECO's spare report, in full::

   Spare cells of the metal revision, places in um
   gate                   spare                      cell                          x        y
   rectify_0              spare_49_xor2_1_0          sky130_fd_sc_hd__xor2_1    692.1     61.2
   p0_delta               spare_49_and2_1_0          sky130_fd_sc_hd__and2_1    691.1     69.4
   p0_delta_a             spare_52_nor2_1_0          sky130_fd_sc_hd__nor2_1   1163.6    803.8
   p0_a__01_              spare_52_nand2_1_0         sky130_fd_sc_hd__nand2_1   1161.7    806.5
   p0_a__00_              spare_52_nor2_1_1          sky130_fd_sc_hd__nor2_1   1160.3    806.5
   p0_a__06_              spare_52_inv_1_0           sky130_fd_sc_hd__inv_1   1165.9    809.2
   p0_a__05_              spare_52_nand2_1_1         sky130_fd_sc_hd__nand2_1   1165.4    806.5
   p0_a__04_              spare_52_o21ai_1_0         sky130_fd_sc_hd__o21ai_1   1158.7    806.5
   p0_a__03_              spare_52_xor2_1_0          sky130_fd_sc_hd__xor2_1   1166.8    803.8
   p0_a__02_              spare_52_a21oi_1_0         sky130_fd_sc_hd__a21oi_1   1159.7    809.2
   p0_delta_b             spare_49_nor2_1_0          sky130_fd_sc_hd__nor2_1    694.4     61.2
   p0_b_cover__11_        spare_49_nand2_1_0         sky130_fd_sc_hd__nand2_1    697.1     58.5
   p0_b_cover__10_        spare_49_nor2_1_1          sky130_fd_sc_hd__nor2_1    703.1     74.8
   p0_b_cover__09_        spare_49_nand2_1_1         sky130_fd_sc_hd__nand2_1    694.8     72.1
   p0_b_cover__08_        spare_49_inv_1_0           sky130_fd_sc_hd__inv_1    705.9     72.1
   p0_b_cover__07_        spare_49_o21ai_1_0         sky130_fd_sc_hd__o21ai_1    694.6     58.5
   p0_b_cover__06_        spare_49_mux2_1_0          sky130_fd_sc_hd__mux2_1    697.6     55.8
   p0_b_cover__05_        spare_49_a21oi_1_0         sky130_fd_sc_hd__a21oi_1    690.0     63.9
   p0_b_cover__03_        spare_48_nor2_1_0          sky130_fd_sc_hd__nor2_1    698.5     63.9
   p0_b_cover__02_        spare_48_nand2_1_0         sky130_fd_sc_hd__nand2_1    700.4     69.4
   p0_b_cover__00_        spare_48_inv_1_0           sky130_fd_sc_hd__inv_1    697.6     69.4
   p0_b_cover__01_        spare_48_xor2_1_0          sky130_fd_sc_hd__xor2_1    693.9     69.4
   p0_b_cover__04_        spare_48_nor2_1_1          sky130_fd_sc_hd__nor2_1    701.7     69.4
   p0_delta_a repeater    spare_52_buf_4_0           sky130_fd_sc_hd__buf_4   1167.5    806.5
   p0_delta_a repeater    spare_53_buf_4_0           sky130_fd_sc_hd__buf_4    976.6    678.6
   p0_delta_a repeater    spare_51_buf_4_0           sky130_fd_sc_hd__buf_4    818.3    648.7
   p0_delta_a repeater    spare_9_buf_4_0            sky130_fd_sc_hd__buf_4    565.3    561.7
   p0_delta_a repeater    spare_8_buf_4_0            sky130_fd_sc_hd__buf_4    565.3    191.8
   
   23 gates, 5 repeaters, 56 nets to route

The ECO's 56 changed nets follow. Sign-off's frozen check counts 57 rerouted nets, and the one more
was not traced::

   _23353_ eco_p0_a__00_ eco_p0_a__01_ eco_p0_a__02_ eco_p0_a__03_ eco_p0_a__04_ eco_p0_a__05_ 
   eco_p0_a__06_ eco_p0_b_cover__00_ eco_p0_b_cover__01_ eco_p0_b_cover__02_ eco_p0_b_cover__03_ 
   eco_p0_b_cover__04_ eco_p0_b_cover__05_ eco_p0_b_cover__06_ eco_p0_b_cover__07_ 
   eco_p0_b_cover__08_ eco_p0_b_cover__09_ eco_p0_b_cover__10_ eco_p0_b_cover__11_ eco_p0_delta 
   eco_p0_delta_a eco_p0_delta_a_repeat_0 eco_p0_delta_a_repeat_1 eco_p0_delta_a_repeat_2 
   eco_p0_delta_a_repeat_3 eco_p0_delta_a_repeat_4 eco_p0_delta_b eco_rectify_0 net4032 net523 
   spare_48_high spare_48_low spare_49_high spare_49_low spare_51_low spare_52_high spare_52_low 
   spare_53_low spare_8_low spare_9_low u_reg_bridge.access_address\[10\] 
   u_reg_bridge.access_address\[11\] u_reg_bridge.access_address\[12\] 
   u_reg_bridge.access_address\[13\] u_reg_bridge.access_address\[2\] 
   u_reg_bridge.access_address\[3\] u_reg_bridge.access_address\[8\] 
   u_reg_bridge.access_address\[9\] u_tx_window.live_count\[0\] u_tx_window.live_count\[1\] 
   u_tx_window.live_count\[2\] u_tx_window.live_count\[3\] u_tx_window.live_count\[4\] 
   u_tx_window.live_count\[5\] u_tx_window.live_count\[6\] 
