R79: spare clusters for the metal patches on the new derivative
===============================================================

R78 left the first metal revision failing sign-off's slew check::

   FAIL  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 43 pins over; worst spare_34_xor2_1_0/A 0.9309 ns (at most 0.75),
       u_tx_window.g_group[1].g_entry[7].send_time[1]$_DFFE_PP_/SCD 0.9308 ns (at most 0.75)

All 43 pins lie on the Q nets of the seven window count registers ``live_count[0:6]``
(0.80 to 0.93 ns), which the patch taps for ``live_count == 64``. The registers stand at (1497,
984) um, and the nearest cluster with room for the part was cluster 34, 224 um away. An
``sdfrtp_1`` Q with its own loads reaches only about 160 um more at ss (finding K1 of the
design review), and the layout has no buffered copy or strong decode of the count to tap
instead: its ``live_count`` decode ends in two ``or4_1`` gates of drive 1 beside the registers.
The window tracker's two unit clusters stand at the k-means centroids of its 2,407 registers,
252 um and more from the count. The live tail of the mended RTL added registers to the window
tracker and moved those centroids, so no spare is near the count any more. No metal-only mapping
can mend this on the R78 layout, and the second revision, which builds on the first, fails with
it. Its own patch had also left six weak taps without a tap buffer (R77).

Each trial below laid the derivative out again in a scratch build from the R78 sources with one
change to the spare clusters, made both metal revisions on it, and ran sign-off's electrical and
slack checks on each revision (``signoff run ... --only electrical,slack``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - spare clusters added
     - first revision
     - second revision
   * - 1
     - one at the centroid of the count registers (1503, 985) um
     - part at 5 to 15 um from its inputs, 5 repeaters; electrical and slack PASS (+2.046 ns,
       hold +0.105 ns)
     - six weak taps unbuffered as in R77; 42 pins over at ss, worst 1.938 ns
   * - 2
     - the same, and a third cluster at the register bridge
     - 20 gates, 5 repeaters, 51 nets; electrical and slack PASS (+2.124 ns, hold +0.091 ns)
     - every weak tap buffered, 20 gates, the flop and 4 repeaters, 46 nets; 8 pins over at ss,
       all on ``u_reg_bridge.access_wdata[3]``, worst 1.235 ns
   * - 3
     - the count cluster, and the bridge's registers split into two k-means groups of two
       clusters each
     - 20 gates, 5 repeaters, 50 nets (not checked further)
     - six weak taps unbuffered again

In trial 2 the last failure is a register tap: ``access_wdata[3]`` (an ``sdfxtp_1`` at (889,
345) um) feeds the flag part's NAND in cluster 49 at (710, 103) um, 421 um away, beyond a
register's reach. The bridge's registers spread over 730 um, and every bridge cluster stands at
their one centroid. Trial 3 put clusters at two centroids, but the mapping then split its parts
differently and lost the tap buffers again.

We take trial 2's clusters (``SPARE_UNIT_CLUSTERS`` in the derivative's settings, with a
wildcard unit for the count registers), since they let the first revision sign off and give the
bridge spares for later patches. The derivative goes from 770 to 798 spares in 57 clusters. The
second revision stays open: its mapping needs a rule for a register tap beyond its reach, such
as anchoring the gate that reads it at the register's nearest cluster, which was not written or
tried here.
