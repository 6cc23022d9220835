R01 and R02: first routes of the placed design
==============================================

R01 took the RTL snapshot at TX_WINDOW = 64 from placement through detailed
routing with the stock tree and stock routing settings. It routed, but not
clean, and its global route ended with overflow.

What the reports showed
-----------------------

The global router warned that every pin on the south and west edges lay
outside the die. The final congestion report of the first full route left 9
tracks over capacity, all in gcells at the east face of the receive array
(x = 1193.7 to 1207.5 um). Detailed routing stopped with two met4 spacing
markers between port 0 pins of the receive SRAMs and VSS, at x = 1199.8 um,
and the router's own check listed 50 more met4 spacing markers between
supply straps and the notch obstruction, which it leaves out of its count.
The tool's own messages for these are kept with the tool notes.

Diagnosis
---------

* The floorplan placed each edge pin centred on the die edge, so half of it
  lay outside the die.
* The receive macros stand at R90 and get no macro grid, so nothing cut the
  core grid back around them. A VSS met4 strap ran 0.34 um beside the east
  face, where the port 0 met4 pins are, and pdngen broke it into pieces
  between the pins. The router had a sliver of track left to reach them,
  which is where both the overflow and the two markers were.
* The 50 uncounted markers were the ends of the met4 straps below the notch,
  0.3 um from the notch obstruction. Sign-off counts them.

Fix
---

* Pins are placed half their depth inside the die, and the floorplan check
  fails on any pin that reaches outside it.
* ``flow/post_grid.tcl`` removes supply straps and supply pin shapes inside
  the row halo of each R90 macro, and stops every met4 and met5 strap 1 um
  short of the notch obstruction.
* The receive columns are stepped by whole sites so that their east edges lie
  0.3 to 1.2 um past a 6.9 um gcell line, as the top edges already did.
* The overflow that remained at the array corners went with a placement
  density of 0.45 and global-route adjustments of 0.2, 0.1, 0.05 and 0 on
  met1 to met4, with a full global route after the repairs (R07).

=====================  ===========  ===========
Figure                 R01          R02
=====================  ===========  ===========
Pins outside the die   205          0
Global route overflow  9            0
Router markers         2            0
Uncounted markers      50           0
=====================  ===========  ===========

Timing was not judged on these runs beyond the flow's estimate after the tree.
