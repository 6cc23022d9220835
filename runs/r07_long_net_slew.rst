R06 to R13: slew on long nets after extraction
==============================================

Sign-off holds every net to the design's 0.75 ns slew limit, and the SRAM
address and mask pins to it as well. From R06 on, a handful of long nets
passed the flow's estimates and failed after extraction::

   fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer2033/A 0.7851 ns (at most 0.75), rebuffer5057/A 0.7711 ns (at most 0.75)

Diagnosis
---------

The worst net ran 1.4 mm from an inv_16 near the transmit array to loads on
both sides of the receive array, 0.30 pF of wire. It was made by timing
repair at global route, after the flow's last design-rule repair, and the
antenna diodes added later loaded it further. The flow's own extraction read
0.39 ns at the driver, while sign-off read 0.77 ns at the far end. The
estimates take too little resistance along such a net.

Fix
---

Each step was judged with ``signoff run ... --only slack,electrical,clocks``.

* R07: repairs keep a slew margin (``SLEW_MARGIN``), and
  ``flow/post_global_route.tcl`` repairs the design rules once more after the
  antenna diodes. One pin stayed over.
* R09: a 700 um limit on unbuffered wire in that repair. It left two nets at
  0.785 ns, one of them from the scan input buffer.
* R10: a 30% margin and a 500 um limit passed electrical, but the buffers
  came after the last timing repair. A path in ``u_rs_correct`` picked up
  five of them and setup fell to 0.49 ns.
* R11: 700 um and a 30% margin, with timing repaired again after the buffers
  and then a full global route.
* R12, on a new placement: the scan chain end of chain 3 ran 516 um straight
  over a transmit SRAM on met4 to its output buffer. The flow's extraction
  read 0.33 ns at the driver, sign-off 0.78 ns, then 0.751 ns once the design
  rules were repaired again after the last timing repair. Sign-off takes the
  macro's met2 and met3 obstructions under the wire as metal, and the flow's
  extraction does not.
* R13: the flow holds every net to 0.6 ns, under the 0.75 ns of sign-off.

=====================  =======  =======  =======  =======  =======  =======  =======
Sign-off figure        R06      R07      R09      R10      R11      R12      R13
=====================  =======  =======  =======  =======  =======  =======  =======
Setup slack (ns)       2.324    2.584    1.428    0.493    2.619    2.853    2.697
Hold slack (ns)        0.081    0.045    0.084    0.050    0.079    0.108    0.114
Pins over the slew     4        0        2        0        0        2        0
=====================  =======  =======  =======  =======  =======  =======  =======

In R13 the worst slew at the slow corner is 0.437 ns, at an SRAM address pin.

R08 and R09 also changed the hold margin (0.1 to 0.15 ns) and the tree's slew
aim (0.2 to 0.17 ns, after 13 clock pins read 151 ps at typical against the
150 ps limit), so their setup figures move for those reasons too.

These runs used a copy of the SDC with ``set_max_transition 0.75
[current_design]``. The committed SDC does not have that line yet, and
sign-off's electrical check fails on the SRAM pins without it.
