R59: the derivative with its first spare cells
==============================================

R59 lays the derivative out again with the spare cells of the reviewed draft of the
specification (section Spare cells): twelve spares and a tie cell in each cluster, one of every
function, two ``dfrtp_1`` and one ``buf_2``, at a pitch of 370 um. ``flow/spare_cells.tcl``
puts them into free sites of the legalized rows after the clock tree and its repair, so no
placed cell moves and the tree is the one of R57.

Two earlier tries were stopped before sign-off. With the spares placed after global placement,
and then after detailed placement, the tree was built again around them and the TX queue's
macro 0 ``clk1`` lost its lead (it arrived 0.131 ns after its earliest capture flop and its
reads fell to 352 of 384 at 1.5 ns). Placed after the tree, every spare layout so far left one
gcell edge at the south-east corner of receive macro 3 one met2 track over its capacity less
the 10% reserve, with tracks still free. The derivative may now take one such track
(``GRT_RESERVE_TRACKS_MAX = 1``). R59 needed none::

   [INFO FLW-0941] spare cells: 576 cells and 48 tie cells in 48 clusters at a pitch of 370 um, 24 moved off their centre
   [INFO FLW-0944] spare cells: farthest cell 369.5 um from its nearest cluster (output478)
   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... power_mw=99.454 period_ns=12.66 setup_slack_ns=1.8754 hold_slack_ns=0.11793 ...

The read clock report on sign-off's extraction kept all 12 pins in the read data hold window
(largest lead over a latest flop 0.774 ns at ss and 0.267 ns at ff). The floorplan check
failed on the 96 spare flops, which have no scan twin. It now counts spare flops with a tied
clock apart. The review of the sections then asked for a second NAND, NOR and buffer in each
cluster (findings K2, K3, K5), so R59's layout was not kept.
