R68: the derivative's setup loss from R60 to R65
================================================

The derivative's worst setup slack at ss fell from +1.909 ns in R60 (commit 239617c, 48 clusters
on the 370 um grid) to +1.099 ns in R65 (commit f470cf7, release 1.7, with seven unit clusters
among the registers of the register bridge, the registers, the window tracker, the pick and the
release tracker). R68 traces that loss. R60 was rebuilt from its commit in a work tree of its
own and judged by sign-off's slack checks, and R65 (final DEF ``4bb8165d``) was read from its
release sign-off run. Both were timed in openroad sessions built from sign-off's own session
inputs, in ``func`` at ``ss_100C_1v60``. No layout, script or setting of the project was
changed.

The rebuild is R60. Its synthesized netlist is ``a1e72a33``, the same bytes as R65's, the spare
step printed the lines of R60's record (672 cells and 48 tie cells in 48 clusters, 24 moved off
their centre, farthest cell 369.5 um), and sign-off gave R60's figures, setup +1.9091 ns and
hold +0.10911 ns. R60's record gives no checksum of the final DEF, so the rebuilt DEF
(``1fdb2615``, GDS ``918b2f97``) was not compared by bytes.

Cause
-----

The worst path of R65 is the RRC window check of the window tracker. It starts at the Golay
decoder's ``out_info`` register, subtracts ``window_base`` from ``decoded_info[10:3]``
(``word_offset``, a chain of six full adders), compares the result with ``window_span`` and ends
at ``event_rrc_corrected`` through ``word_taken``. With the same start and end (``out_info[3]``)
it keeps +2.066 ns in R60 and +1.099 ns in R65, so it lost 0.968 ns. The clocks and the setup
time moved by less than 0.01 ns, and the data path is 0.971 ns slower. Of that, 0.926 ns lie on
stages 17 to 26, which carry the compare's result 435 um north, 580 um east to the ``o31a`` gate
beside the decoder at (1753, 1299) um and 1.5 mm back to the endpoint register at (1076, 505)
um.

The placement did not change. After the clock tree stage (``4_cts.odb``) the two layouts are the
same cell for cell but for the 105 cells of the unit clusters, which took free sites only, and
every cell that the two paths share stands within 11 um of its R60 place in the final layouts.
No spare took a site that the path's cells needed, and no cell of the path was moved apart. The
nearest unit clusters are cluster 54 (release tracker), 41 um from the inverter
``rebuffer2626``, and cluster 52 (the window tracker's second group), 52 um from the inverter
``rebuffer192`` beside the adder. The cell area in 60 um windows round the path's cells is the
same within one point in both layouts, and round clusters 52 and 54 it is three points higher in
R65, which are the spares themselves. The route guides round the two clusters and along the
path's east-west nets hold the same number of nets on each layer within 5%.

The loss is made in the global route stage. That stage was replayed from each layout's own
``4_cts.odb`` with the path's slack and cells read after each step, and both replays wrote the
build's database again (sha1 ``64e609a9`` and ``8aa4494b``). On the same placement, the first
global route laid the 1.5 mm net from ``rebuffer7507`` to the endpoint mostly on met3 and met4
in R60 and wholly on met1 and met2 in R65 (a 580 um run of met1 and a 607 um run of met2), which
have 5.7 times the resistance per um in the flow's layer values. The repairs that follow then
sized and buffered the path otherwise. After the long-wire buffering of
``flow/post_global_route.tcl`` the path stood at +0.769 ns in R60 and +1.234 ns in R65 on the
flow's estimates. The timing repair after it resized 114 cells in R60 and took the path to
+2.161 ns. In R65 it resized 20 cells off the path and left the path at +1.234 ns. The final
routes keep that pattern. In R65, 1,348 um of the path's 3,596 um lie on met1 and met2, against
492 of 3,717 um in R60, and 15 of the 26 cells are weaker and none stronger (``out_info[3]`` an
``sdfxtp_2`` for an ``sdfxtp_4``, ``rebuffer7507`` an ``inv_6`` for a ``clkinv_8``, the last two
hops a ``buf_4`` and a ``buf_6`` for two ``buf_12``).

What is shown is that the unit clusters are the only difference in the stage's input, and that
the path's slack changed through the router's layer choice and the repair's sizing, not through
its placement. It is not shown that the clusters' places matter. With one unit cluster at a time
taken out of R65's ``4_cts.odb``, the replayed stage left the path between +0.92 and +2.08 ns on
the flow's estimates, and a cluster 808 um from the path moved it as much as one 41 um from it.
With all seven taken out the replay gives R60's figures exactly, and with one grid cluster taken
out of R60 it gives +2.01 ns. Without cluster 48, 50, 52 or 54 the first global route laid the
long net on met3 and met4 again, and the variant without cluster 50 still ended at +0.92 ns, so
the layer of that one net is not the whole of it. We therefore read the loss as the flow's
sensitivity to any small change of its input, and the numbers support no distance from a
critical path or a dense region. It is likely, though not shown, that the path is exposed by its
own placement, which is the same in both layouts. Its 26 stages carry about 3.6 mm of wire
between the decoder at x = 1747 um, the window check at x = 1180 um and the endpoint at (1076,
505) um, and the layers of its five long nets then decide its slack.

Worst path of each class
------------------------

Setup at ss in ``func`` on sign-off's extraction, from a session on sign-off's own inputs that
gives sign-off's worst slack on both layouts. The RRC decoder class holds every path from a
register of ``u_tx_window.u_golay_decoder``, and the pick loop the paths through the search
gates behind ``u_tx_pick.eligible``, as the read report takes them. SRAM reads are timed on the
view's arc.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - class
     - R60
     - R65
   * - worst of the layout
     - +1.909 ns, ``u_rx_input.port_valid`` to ``u_rx_input.alloc_slot[0]``
     - +1.099 ns, ``u_golay_decoder.out_info[3]`` to ``u_tx_window.event_rrc_corrected``
       (``alloc_slot[0]`` +1.903 ns)
   * - RRC decoder
     - +1.939 ns, ``u_golay_decoder.out_info[3]`` to ``u_tx_window.request_range[53]``
     - +1.099 ns, ``u_golay_decoder.out_info[3]`` to ``u_tx_window.event_rrc_corrected``
       (``request_range[53]`` +1.991 ns)
   * - RRC window check to ``event_rrc_corrected``
     - +2.045 ns from ``out_info[4]``, +2.066 ns from ``out_info[3]``
     - +1.099 ns from ``out_info[3]``
   * - pick loop
     - +2.045 ns, ``u_tx_window.valid[5]`` to ``u_tx_output.slot[3]``
     - +1.826 ns, ``u_tx_window.valid[9]`` to ``u_tx_output.slot[4]``
   * - SRAM reads
     - +4.844 ns, RX macro 3 ``dout0[3]`` to ``u_rx_buffer.capture0[99]``
     - +4.844 ns, the same
   * - input ports
     - +1.955 ns, ``tps_rx_ready`` to ``u_rx_output.tps_rx_data[2]``
     - +2.142 ns, the same
   * - output ports
     - +4.453 ns, ``u_tx_framer.tps_tx_ready`` to ``tps_tx_ready``
     - +4.449 ns, the same
   * - register bridge
     - +3.302 ns, ``u_reg_bridge.access_address[10]`` to ``u_reg_bridge.read_hold[23]``
     - +3.287 ns, the same

Only the RRC classes lost more than 0.25 ns. The pick loop lost 0.22 ns and ``tps_rx_ready``
gained 0.19 ns, and neither was traced.

The RRC window check, stage by stage
------------------------------------

From ``out_info[3]`` to ``event_rrc_corrected`` in both layouts, each figure as R60 / R65 (cells
without their ``sky130_fd_sc_hd__`` prefix; load is the net's capacitance, slew and delay are at
the cell's output). Where the repair left another buffer on a stage, both names are given. The
endpoint is ``event_rrc_corrected`` (``sdfrtp_1``) at (1076.2, 504.6) um in both.

.. list-table::
   :header-rows: 1
   :widths: 5 19 15 7 12 12 12 18

   * - stage
     - instance
     - cell
     - fanout
     - load, fF
     - slew, ns
     - delay, ns
     - place, um
   * - 1
     - ``u_golay_decoder.out_info[3]``
     - sdfxtp_4 / sdfxtp_2
     - 2
     - 34.3 / 26.3
     - 0.115 / 0.129
     - 0.813 / 0.753
     - (1747.1, 1268.9) / (1746.6, 1268.9)
   * - 2
     - ``rebuffer2617``
     - inv_12 / inv_8
     - 1
     - 78.8 / 65.8
     - 0.146 / 0.167
     - 0.185 / 0.199
     - (1685.2, 1268.9) / (1684.3, 1268.9)
   * - 3
     - ``rebuffer2626``
     - inv_12 / inv_8
     - 1
     - 84.6 / 70.0
     - 0.082 / 0.095
     - 0.138 / 0.162
     - (1444.2, 1260.7) / (1438.7, 1266.2)
   * - 4
     - ``rebuffer9428``
     - clkinv_16 / inv_12
     - 7
     - 120.3 / 107.4
     - 0.128 / 0.191
     - 0.155 / 0.210
     - (1199.2, 1268.9) / (1196.7, 1268.9)
   * - 5
     - ``_61059_``
     - nand2_4 / nand2_2
     - 2
     - 7.6 / 7.3
     - 0.063 / 0.095
     - 0.121 / 0.170
     - (1198.1, 877.2)
   * - 6
     - ``_61060_``
     - fa_2
     - 1
     - 5.9 / 5.8
     - 0.128 / 0.128
     - 0.727 / 0.740
     - (1197.8, 874.5)
   * - 7
     - ``_61061_``
     - fa_2
     - 1
     - 5.5 / 5.5
     - 0.127 / 0.126
     - 0.751 / 0.751
     - (1196.0, 871.8)
   * - 8
     - ``_61062_``
     - fa_2
     - 1
     - 6.3 / 6.2
     - 0.130 / 0.130
     - 0.757 / 0.756
     - (1187.7, 871.8)
   * - 9
     - ``_61063_``
     - fa_2
     - 1
     - 5.6 / 5.6
     - 0.127 / 0.127
     - 0.753 / 0.753
     - (1186.8, 869.0)
   * - 10
     - ``_61064_``
     - fa_2
     - 1
     - 5.8 / 6.1
     - 0.127 / 0.129
     - 0.753 / 0.755
     - (1183.1, 866.3)
   * - 11
     - ``_61066_``
     - fa_2
     - 1
     - 4.8 / 4.9
     - 0.103 / 0.104
     - 1.116 / 1.117
     - (1173.0, 866.3)
   * - 12
     - ``_61070_``
     - inv_2
     - 2
     - 10.4 / 10.3
     - 0.055 / 0.054
     - 0.097 / 0.097
     - (1177.8, 866.3)
   * - 13
     - ``remap14070``
     - a21oi_2
     - 1
     - 3.0 / 3.0
     - 0.131 / 0.132
     - 0.182 / 0.182
     - (1181.0, 863.6)
   * - 14
     - ``_61084_``
     - nand2_1
     - 1
     - 6.0 / 5.9
     - 0.128 / 0.126
     - 0.168 / 0.166
     - (1185.7, 863.6)
   * - 15
     - ``remap15605``
     - o221ai_2
     - 1
     - 3.1 / 3.1
     - 0.228 / 0.227
     - 0.120 / 0.118
     - (1181.7, 860.9)
   * - 16
     - ``remap15250``
     - a21o_2 / a21o_1
     - 1
     - 9.5 / 4.8
     - 0.100 / 0.089
     - 0.348 / 0.301
     - (1177.8, 863.6) / (1178.1, 863.6)
   * - 17
     - ``rebuffer12896``
     - inv_4 / inv_2
     - 2
     - 37.2 / 22.7
     - 0.089 / 0.101
     - 0.124 / 0.131
     - (1175.1, 863.6) / (1176.0, 863.6)
   * - 18
     - ``rebuffer192``
     - clkinv_8 / clkinv_2
     - 2
     - 47.9 / 30.2
     - 0.091 / 0.172
     - 0.126 / 0.187
     - (1170.9, 860.9) / (1170.2, 863.6)
   * - 19
     - ``rebuffer12883``
     - inv_8 / inv_2
     - 1
     - 64.1 / 25.4
     - 0.079 / 0.118
     - 0.114 / 0.183
     - (1174.6, 937.0) / (1173.2, 937.0)
   * - 20
     - ``max_length17087 / max_length17081``
     - buf_12 / buf_2
     - 1
     - 44.3 / 28.1
     - 0.069 / 0.143
     - 0.268 / 0.368
     - (1177.1, 1298.8) / (1174.8, 1119.3)
   * - 21
     - ``load_slew17119 / max_length17082``
     - buf_12 / buf_6
     - 1
     - 75.2 / 103.8
     - 0.088 / 0.176
     - 0.287 / 0.370
     - (1368.0, 1296.1) / (1175.5, 1298.8)
   * - 22
     - ``remap15668``
     - o31a_4 / o31a_2
     - 1
     - 19.6 / 13.2
     - 0.125 / 0.138
     - 0.265 / 0.345
     - (1754.4, 1298.8) / (1753.1, 1298.8)
   * - 23
     - ``rebuffer7507``
     - clkinv_8 / inv_6
     - 1
     - 93.2 / 90.0
     - 0.168 / 0.284
     - 0.193 / 0.276
     - (1753.8, 1301.5) / (1752.4, 1301.5)
   * - 24
     - ``max_length17095 / max_length17090``
     - buf_12 / buf_4
     - 1
     - 81.1 / 80.8
     - 0.160 / 0.359
     - 0.323 / 0.581
     - (1307.3, 1315.1) / (1283.9, 1304.2)
   * - 25
     - ``max_length17096 / load_slew16656``
     - buf_12 / buf_6
     - 1
     - 94.6 / 91.2
     - 0.182 / 0.291
     - 0.329 / 0.495
     - (1082.4, 1035.0) / (1079.8, 1037.7)
   * - 26
     - ``rebuffer7506``
     - inv_2
     - 1
     - 2.0 / 2.1
     - 0.039 / 0.054
     - 0.102 / 0.120
     - (1079.8, 507.3)

The nets of the path over 100 um in the final DEFs, with the route's length on each layer:

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - stage
     - driver
     - R60: length, layers (um)
     - R65: length, layers (um)
   * - 2
     - ``rebuffer2617``
     - 262: met1 29, met2 19, met3 212, met4 3
     - 247: met1 106, met2 3, met3 138
   * - 3
     - ``rebuffer2626``
     - 248: met3 240, met4 7
     - 240: met2 2, met3 238
   * - 4
     - ``rebuffer9428``
     - 450: met1 26, met2 32, met3 27, met4 365
     - 447: met1 10, met2 4, met3 41, met4 391
   * - 18
     - ``rebuffer192``
     - 114: met1 2, met2 27, met3 33, met4 52
     - 108: met1 6, met2 76, met3 25
   * - 19
     - ``rebuffer12883``
     - 370: met2 2, met3 4, met4 364
     - 183: met1 1, met2 182
   * - 20
     - ``max_length17087 / max_length17081``
     - 199: met1 68, met2 11, met3 120
     - 180: met2 179
   * - 21
     - ``load_slew17119 / max_length17082``
     - 401: met2 9, met3 391
     - 578: met1 105, met3 473
   * - 23
     - ``rebuffer7507``
     - 483: met1 41, met2 19, met3 415, met4 7
     - 475: met1 472, met2 3
   * - 24
     - ``max_length17095 / max_length17090``
     - 512: met1 10, met2 2, met3 220, met4 279
     - 472: met1 59, met2 1, met3 146, met4 266
   * - 25
     - ``max_length17096 / load_slew16656``
     - 543: met2 54, met3 7, met4 481
     - 533: met2 3, met4 529

The global route stage, replayed, with the path's slack on the flow's estimates at the end of
the stage. Clusters 48 and 49 are the register bridge's, 50 the registers', 51 and 52 the window
tracker's, 53 the pick's and 54 the release tracker's. The distance is from the cluster taken
out, or the nearest one, to the nearest cell of the path.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - layout replayed
     - distance to the path
     - RRC window check
     - worst of the layout
   * - R60
     -
     - +2.152 ns
     - +1.812 ns
   * - R60 without one grid cluster (0, 1, 8 or 9)
     -
     - +2.010 ns
     - +1.738 ns
   * - R65
     - 41 um (54)
     - +1.285 ns
     - +1.285 ns
   * - R65 without cluster 48
     - 808 um
     - +1.918 ns
     - +1.560 ns
   * - R65 without cluster 49
     - 807 um
     - +1.877 ns
     - +1.598 ns
   * - R65 without cluster 50
     - 566 um
     - +0.922 ns
     - +0.815 ns
   * - R65 without cluster 51
     - 390 um
     - +1.980 ns
     - +1.289 ns
   * - R65 without cluster 52
     - 52 um
     - +1.876 ns
     - +1.571 ns
   * - R65 without cluster 53
     - 267 um
     - +2.077 ns
     - +1.710 ns
   * - R65 without cluster 54
     - 41 um
     - +1.927 ns
     - +1.737 ns
   * - R65 without 52 and 54
     -
     - +1.541 ns
     - +1.379 ns
   * - R65 with 52 and 54 alone
     -
     - +1.805 ns
     - +1.606 ns
   * - R65 without all seven
     -
     - +2.152 ns
     - +1.812 ns

Report lines
------------

Sign-off on the rebuilt R60 and the R65 release run's setup report at ss::

   PASS  slack        45 of 45 items passed, 155 s
   figures: period_ns=12.66 setup_slack_ns=1.9091 hold_slack_ns=0.10911
   Startpoint: u_tx_window.u_golay_decoder.out_info[3]$_DFF_P_
   Endpoint: u_tx_window.event_rrc_corrected$_DFF_PP0_
        1   80.7500    0.3594    0.5814   13.2478 ^ max_length17090/X (sky130_fd_sc_hd__buf_4)
        1   91.1562    0.2914    0.4954   13.7432 ^ load_slew16656/X (sky130_fd_sc_hd__buf_6)
                                           1.0985   slack (MET)

The last timing repair of the global route stage, R60 and then R65 (``5_1_grt.log``)::

           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.354 |       -0.4 |      1 | scan_out[7]
       final |       0 |     114 |        0 |      0 |    10 |    +0.0% |    1.830 |        0.0 |      0 | u_rx_input.alloc_slot\[0\]$_DFF_PP0_/D
   [INFO RSZ-0051] Resized 114 instances: 112 up, 0 up match, 2 down, 0 VT

           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.552 |       -0.6 |      1 | scan_out[7]
       final |       0 |      20 |        0 |      0 |     0 |    +0.0% |    1.234 |        0.0 |      0 | u_tx_window.event_rrc_corrected$_DFF_PP0_/D
   [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT

The first global route of the stage, the same net on the same placement, as the replay's hook
read its guides (length of the runs longer than one gcell, um)::

   R60 net7507: met1 34, met2 379, met3 642, met4 414
   R65 net7507: met1 676, met2 794

What was run
------------

.. code-block:: text

   git -C /work/main worktree add /var/cache/mallow_build/r60 239617c
   make VARIANT=w64 FLOW_THREADS=4 NUM_CORES=4 place-global final gds      # in the work tree
   signoff run signoff/mallow_rtx_w64.toml --only slack -j 4 --out build/signoff/r60_slack
   make -j3 worst-paths SIGNOFF_DIR=/var/cache/mallow_build/r60_build/signoff/r60_slack
   make -j3 worst-paths SIGNOFF_DIR=/work/main/build/signoff/mallow_rtx_w64

The Makefile hands ``NUM_CORES=$(FLOW_THREADS)`` to every stage, so the thread count was set
through ``FLOW_THREADS``. The sign-off out folders are
``/var/cache/mallow_build/r60_build/signoff/r60_slack`` (R60) and
``/work/main/build/signoff/mallow_rtx_w64`` (R65, the release run, read only). The class table
and the stage tables come from an openroad session of our own that takes the libraries, layout,
parasitics and constraints from each run's ``timing/func/ss_100C_1v60/sta.tcl``, as
``flow/worst_paths.tcl`` does. Cells and places were read from ``4_cts.odb``, ``5_1_grt.odb``
and ``6_final.odb`` of both builds, wire lengths from the final DEFs and guides from
``route.guide``. The replays ran the stock flow's ``do-5_1_grt`` in folders of their own, on
copies of each build's ``4_cts.odb`` (with clusters taken out where the table says), with a hook
that sources ``flow/global_route.tcl`` and reports after each repair, placement and route step
(``replay/run_case.sh NAME r60|r65 "CLUSTERS"``, 23 replays of about 15 s each). The two
worst-paths calls ran in the work tree, which writes their tables under the R60 build folder.
The sessions, the replay hook and their outputs, without the replayed databases, are kept in
``/var/cache/mallow_build/r60_build/trace``.

What was not checked
--------------------

* The rebuilt R60 was judged by sign-off's slack checks alone. Its DEF could not be compared by
  bytes, because R60's record gives no checksum.
* ``make worst-paths`` stopped on R60's run at its agreement step, because a slack-only run
  writes no clock arrival figures, so its tables were not made for R60. On R65 it agreed with
  sign-off at ss (setup +1.0985, hold +0.2974 ns, both mean arrivals). Our own session gave
  sign-off's worst setup slack on both layouts.
* The replays' figures are the flow's global route estimates at the end of the stage. No variant
  was taken to detailed route, extracted or signed off. On the two real layouts the estimate
  was 0.086 ns (R60) and 0.186 ns (R65) above sign-off's slack.
* Why the first global route of R65 put the net on met1 and met2 was not traced further. The
  gcell edge capacities along it were not read, only the guides' net counts.
* Only setup at ss in ``func`` was compared. Hold, the other corners and ``shift`` were not.
* The SRAM figures rest on the typical-only view and are estimates.
