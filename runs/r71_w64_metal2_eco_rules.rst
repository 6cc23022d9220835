R71: rules of the second metal revision's ECO
=============================================

R71 is a series of ECO runs on the patch of R70, each stopped at the ECO or the route, that
added the rules of the specification's section Second metal revision, Mapping. No layout of R71
was signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what failed
     - rule added
   * - old D of ``read_hold[3]`` 339 um to an XOR (R70)
     - OR rectification where a SAT proof shows that the old D implies the new one, anchored at
       the register; both points of this patch are proved, and the bad case with the two sides
       swapped fails (``proof did fail``)
   * - a ``nor2_1`` decode tapped 255 um away (R70)
     - a spare ``buf_4`` within 79 um of a weak logic driver, farthest tap first
   * - the bridge's four buffers taken by register taps
     - registers keep their taps (K1); only logic gates of drive 0 or 1 get a tap buffer
   * - the flop in cluster 50 with its cone in clusters 8 and 16, its output over 270 um
     - the flop's cone and the gates that read it anchored at the flop, and their groups placed
       first
   * - rectifier groups pulled to cluster 50 with their parts
     - rectifiers stay in groups of their own, at their register
   * - ``[ERROR DRT-0073] No access point for spare_48_nand2_1_1/Y``
     - the spare left out by name: the first revision's wiring in its cluster shuts in its output

One of the runs was started while an earlier one of the same target was still running. The
earlier run's DEF comparison then failed on 90 shapes of ``spare_16_low``, a net that the later
run did not touch. The two final DEFs were the same for that net, and the comparison passed when
run alone. Every layout after that was built from a clean results folder, one run at a time.
