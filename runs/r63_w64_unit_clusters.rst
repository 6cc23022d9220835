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
