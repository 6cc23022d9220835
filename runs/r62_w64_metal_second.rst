R62: the metal revision with the tap rules
==========================================

R62 runs the metal revision again on R60's layout with the fixes of R61: taps only at drivers
of drive 2 or more and on nets without met4 or met5 wire, and the checked table of spare
implementations. Under the tap rules no decode net of the layout qualifies, so the STATUS
address terms (15 inputs, 17 gates) were built anew. The first mapping stopped with no spare
buffer left (``FLW-0962``), because its gates spread over four clusters, one gate at a time.
The ECO now places each group whole on the nearest cluster that can take it, and a part larger
than a cluster is split into halves of its inputs where that is exact::

   metal patch: part  of 17 gates split into the AND of 8 and 7 inputs
   metal patch: u_reg_bridge.read_hold[2]$_DFFE_PP_: 26 gates (and2_1 2, inv_1 4, nand2_1 7, nor2_1 12)
   [INFO FLW-0965] metal eco: 26 gates and 8 repeaters on spares, 66 nets to route
   compare PASS: 52996 held nets, 66 changed nets with 0 shapes on via3,met4,via4,met5, held fill: met4 418941, met5 191206, 0 differences

The route ended with 0 violations and a clean antenna check. Sign-off with ``--record`` failed
on one check::

   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 45 pins over; worst spare_0_nor2_1_0/A 1.506 ns (at most 0.75), _33338_/B 1.506 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer9697/X 82.16 fF (at most 81.49)
   SIGNOFF FAIL mallow_rtx_w64-metal (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

Every other check passed, the frozen table with its base layers and held layers, equivalence
with the resynthesized netlist, the RTL check, the bench with the window-full case, gate
simulation, mutants, coverage, slack at every corner, power, IR drop, DRC and LVS among them.

The 45 pins are the loads of the address registers' outputs and of three buffers behind them,
which now also drive wire to the clusters of the address terms, 300 to 500 um away at
(930, 190) and (190, 190) um. The nearest grid cluster to the register bridge stands 200 um
from its registers, and the XOR and the gate that joins the parts had taken it first. This is
finding K1: a tapped register keeps its driver, which reaches about 160 um more. The derivative
therefore gets clusters of its own at the centroid of the registers of each unit most likely
to change (run R63).
