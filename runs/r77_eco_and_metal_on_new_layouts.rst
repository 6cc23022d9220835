R77: the ECO revision and the metal revisions on the new layouts
================================================================

The 79 MHz revision of the block and the derivative's two metal revisions start from the
routed layouts of R76 and are made by the same scripts as in release 1.8. Each script stopped
once on something that the new layouts have and the old ones did not.

ECO revision
------------

Round 2, which moves SRAM read capture flops and their enable muxes beside the macro pins,
stopped at once::

   eco round 2: no capture flop behind u_rx_buffer.g_macro[2].u_sram.u_macro/dout1[20]

The repair had closed that capture flop's hold loop through ``inv_1`` and ``clkinv_2``, and the
round counted only ``buf``, ``inv`` and ``clkbuf`` as repeaters. It now uses the read capture
step's list, which also holds the clock inverters and the delay cells.

The second try routed every pass but left 13 pins over the slew limit on the routed extraction
(0.76 to 0.83 ns against 0.75 ns), all on moved ``rx_buffer`` capture flops of macro 0 port 1
and their hold muxes, whose wires go round the macro. The placement estimates behind the
round's electrical repair had them inside the 30% margin. The round now repairs limits that the
routed extraction shows broken on that extraction and routes again, before its final checks::

   eco round 2: 13 slew, load or fanout violators on the routed extraction, repaired on it
   eco round 2: after: setup 1.701 ns (slow) 4.822 ns (fast), TNS 0.000 ns, hold 0.449 ns (slow)
     0.124 ns (fast), 0 setup endpoints under 0.1 ns, 0 hold endpoints under 0.0 ns,
     0 slew, load or fanout violators
   eco instances PASS: 945 of 49948 changed (1.89%, limit 4%): 299 added, 260 removed,
     83 resized, 303 moved

First metal revision
--------------------

The patch is the same in kind as before: ``read_hold[2]`` takes the AND of ``live_count == 64``
(7 count registers, 8 gates) and the STATUS strobe and address part (15 inputs, 10 gates, two
of them decode nets of the layout). The window count registers now stand at (1497, 984) um and
the bridge at (708, 94) um, and the count part went to cluster 34, the nearest to its inputs
(224 um). The macros had moved that cluster to (1671, 1042) and its neighbours toward the bridge
499 um and more away, so the step that took each next repeater nearest the load found none
within 450 um that was nearer::

   metal eco: no repeater brings eco_p0_delta_a nearer its load, 1910.1 um away at (704.0, 96.6)

The repeaters are now planned as a chain over the free ``buf_4`` spares with the fewest hops and
then the shortest length, within the same reaches (79 um from the gate, 450 um a hop, 450 um to
the load). The chain leaves the straight way for one hop and then runs through seven repeaters
to the bridge.

The next run routed but failed its own DEF comparison::

   changed net net542 had a shape on met4,via3: ROUTED met3 ( 764980 210460 ) M3M4_PR
   compare FAIL: 54672 held nets, 54 changed nets with 3 shapes on via3,met4,via4,met5

``net542`` is a buffered copy of a bridge register's output, which the ECO took as the tap
nearest its spare. A tapped net is routed again whole on met1 to met3, and this one had met4
wire. The patch builder already refused such nets; the ECO's own choice among a register's
buffered copies now passes over any copy wired on via3 or above, and fails where none is left.
The revision then came out with 20 gates and 7 repeaters on spares, 54 changed nets, and::

   compare PASS: 54672 held nets, 54 changed nets with 0 shapes on via3,met4,via4,met5,
     held fill: met4 402019, met5 191206, 0 differences

Second metal revision
---------------------

The same held-wire rule first stopped the second revision on its own new net, the spare flop's
output, which has no driver before the ECO connects it. A net of the patch is now tapped as
itself. The mapping took ``spare_49_dfrtp_1_0`` for ``window_full_seen``, on leaf
``clknet_leaf_51_clk_core`` (12 sinks, its driver 14.6 um away) and reset net ``net10213``, and
rectified ``read_hold[1]`` and ``read_hold[3]`` by ORs made at the inputs of their old D drivers,
as in release 1.8. The first revision's repeated ``live_count == 64`` net served again.

Release 1.8 left ``spare_48_nand2_1_1`` out by name because the router had found no access to
its output under the first revision's wiring (R71). On the new layout the revision routed with
no spare left out, so that setting was removed::

   metal eco: 22 gates, 1 flops and 8 repeaters on spares, 54 nets to route
   compare PASS: 54706 held nets, 54 changed nets with 0 shapes on via3,met4,via4,met5,
     held fill: met4 402019, met5 191206, 0 differences

The bridge clusters' buffers went to repeaters, so six weak taps stayed without a tap buffer,
the longest 528.5 um from its driver (``_23634_``), then 323.3, 267.7, 265.5, 256.7 and
172.9 um. The ECO warned for each, and sign-off's slew and capacitance checks judge them (R78).

Not run here: sign-off and the own checks, which R78 ran.
