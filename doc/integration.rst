Mallow-RTX integration notes
============================

Mallow-RTX is delivered as one hard block, ``mallow_rtx``, for sky130hd. It sits between the
TPS-TC on its west side and the PMS-TC framer and deframer, which the chip places in a notch at
the block's northeast corner. These notes list what the chip team needs to place, power, clock
and test it. The port behaviour is in the Mallow-RTX interface note, and the floorplan is
derived in the Mallow-RTX design specification.


Outline and pins
----------------

The block is an L. The die is its bounding box, 2583.82 um wide by 2771.68 um tall, and the notch
at the northeast corner is 1287.08 by 1381.76 um (from x = 1296.74 um and y = 1389.92 um to the
die's corner). The outline was fixed at RTL freeze with a transmit window of 48 and seven SRAM
macros, and both revisions share it; the LEF abstracts under ``views/`` give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - edge
     - interface
     - pins
   * - west
     - TPS-TC, transmit in the lower half and receive in the upper half
     - 22
   * - notch, south-facing edge
     - PMS-TC framer (with ``pms_tx_ready``) and both RRC directions
     - 63
   * - notch, west-facing edge
     - PMS-TC deframer
     - 11
   * - south
     - register port, scan, and the clocks and resets in the centre
     - 107

No pins lie on the north or east edges. Every port is registered, except ``tps_rx_ready``, which
passes up to twelve cells (2.7 ns at ss in R87) to the output unit's registers. Registers are not
all near their pins, and some reach them through buffers. The port slack below includes that
wire. The distance of each register from its pin was not measured in R87.

The notch belongs to the chip. The block has no rows, no grid and no wires in it, and its
abstract has no obstruction there. Most placers take the whole size of a macro as blocked, so
the chip must open the notch explicitly (for example with a placement region for the framer and
deframer). The framer and deframer should sit close to the notch's inner edges, because their
ports have 4.7 ns of the period on the chip side.


Port timing and loads
---------------------

The block was closed with the chip side using the following share of each period. Port delays
count from the mean arrival of the block's clock at its port registers. A neighbour on a divided
or derived clock must be given that clock, or its phase, at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - clock
     - chip side, in and out
     - load on block outputs
   * - TPS-TC
     - ``clk_core``
     - 6.3 ns
     - 40 fF
   * - PMS-TC framer, deframer, RRC
     - ``clk_core``
     - 4.7 ns
     - 15 fF
   * - register port
     - ``clk_reg``
     - 10 ns of 20 ns
     - 20 fF
   * - scan
     - both, in ``shift``
     - 10 ns of 40 ns
     - 15 fF

Inputs were timed as driven by a ``sky130_fd_sc_hd__buf_2``. A heavier load on an output needs a
buffer on the chip side. The block's constraints hold every net, the port nets included, to a
transition of 0.75 ns, and the chip's drivers of its inputs must meet that limit too.


Port slack at 76 and 79 MHz
---------------------------

Each interface keeps its external delay at both clock rates, and the block has what is left of the
period, less 0.4 ns of uncertainty, as the Mallow-RTX design specification derives under Timing
budgets. The table gives the worst setup slack of each interface at ss_100C_1v60 in ``func``,
which is what remains of the block's share. The base at 13.16 ns and the ECO revision at
12.66 ns were signed off in R87, and each figure was measured by ``flow/worst_paths.tcl``
(``make worst-paths``) on that run's sign-off, with its layout, extraction and libraries. The
base layout was not timed at 12.66 ns on sign-off's extraction in R87. Hold does not depend on the
period. It is given at ff_n40C_1v95, with a minimum external delay of 0, for the base and the ECO
revision (R87).

.. list-table::
   :header-rows: 1
   :widths: 24 12 11 13 10 10 10 10 10

   * - interface
     - clock
     - external delay
     - block share, 76 / 79 MHz
     - setup, base (R87)
     - setup, base at 12.66 ns
     - setup, ECO (R87)
     - hold, ff, base (R87)
     - hold, ff, ECO (R87)
   * - TPS-TC transmit in (``tps_tx_data``, ``tps_tx_valid``, ``tps_tx_sop``)
     - ``clk_core``
     - 6.3 ns
     - 6.46 / 5.96 ns
     - +4.141 ns
     - not measured in R87
     - +3.640 ns
     - +0.103 ns
     - +0.103 ns
   * - TPS-TC ``tps_tx_ready`` out
     - ``clk_core``
     - 6.3 ns
     - 6.46 / 5.96 ns
     - +3.894 ns
     - not measured in R87
     - +3.395 ns
     - +0.685 ns
     - +0.685 ns
   * - TPS-TC receive out (``tps_rx_data``, ``tps_rx_valid``, ``tps_rx_sop``)
     - ``clk_core``
     - 6.3 ns
     - 6.46 / 5.96 ns
     - +3.944 ns
     - not measured in R87
     - +3.442 ns
     - +0.578 ns
     - +0.579 ns
   * - TPS-TC ``tps_rx_ready`` in
     - ``clk_core``
     - 6.3 ns
     - 6.46 / 5.96 ns
     - +2.839 ns
     - not measured in R87
     - +2.341 ns
     - +0.140 ns
     - +0.139 ns
   * - PMS-TC framer in (``pms_tx_req``, ``pms_tx_sym``)
     - ``clk_core``
     - 4.7 ns
     - 8.06 / 7.56 ns
     - +6.187 ns
     - not measured in R87
     - +5.686 ns
     - +0.153 ns
     - +0.153 ns
   * - PMS-TC framer out (``pms_tx_ready``, ``pms_tx_data``, ``pms_tx_valid``, ``pms_tx_sod``)
     - ``clk_core``
     - 4.7 ns
     - 8.06 / 7.56 ns
     - +5.615 ns
     - not measured in R87
     - +5.116 ns
     - +0.376 ns
     - +0.376 ns
   * - PMS-TC deframer in (``pms_rx_*``)
     - ``clk_core``
     - 4.7 ns
     - 8.06 / 7.56 ns
     - +5.376 ns
     - not measured in R87
     - +4.872 ns
     - +0.148 ns
     - +0.147 ns
   * - RRC in (``rrc_rx_word``, ``rrc_rx_valid``)
     - ``clk_core``
     - 4.7 ns
     - 8.06 / 7.56 ns
     - +6.103 ns
     - not measured in R87
     - +5.602 ns
     - +0.186 ns
     - +0.186 ns
   * - RRC out (``rrc_tx_word``, ``rrc_tx_valid``)
     - ``clk_core``
     - 4.7 ns
     - 8.06 / 7.56 ns
     - +6.345 ns
     - not measured in R87
     - +5.846 ns
     - +0.288 ns
     - +0.288 ns
   * - register port in
     - ``clk_reg``
     - 10 ns of 20 ns
     - 9.6 / 9.6 ns
     - +7.716 ns
     - not measured in R87
     - +7.716 ns
     - +0.134 ns
     - +0.134 ns
   * - register port out
     - ``clk_reg``
     - 10 ns of 20 ns
     - 9.6 / 9.6 ns
     - +7.820 ns
     - not measured in R87
     - +7.820 ns
     - +0.291 ns
     - +0.291 ns

Every ``clk_core`` interface of the ECO revision has the base's slack less the 0.5 ns of the shorter
period, within 4 ps, and the register port does not move. Round 2 moves no flop but SRAM read
capture flops. The least slack is that of ``tps_rx_ready``, whose input passes up to twelve cells to
the output unit's byte count, with +2.34 ns at 79 MHz. The TPS-TC transmit inputs hold with the
least margin (+0.103 ns at ff), because their registers are clocked 0.12 ns after the register that
the port delays count from, under the derates at ff.

Power
-----

The block has one supply pair (VDD and VSS), and the SRAM macros are on the same rails. The grid
is on met4 (vertical) and met5 (horizontal), with 1.6 um straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layer
     - pitch
     - offsets from the block origin
   * - met4
     - 55.2 um
     - VDD at 13.8 um, VSS at 41.4 um
   * - met5
     - 54.4 um
     - VDD at 13.6 um, VSS at 40.8 um

The chip places the block's origin on its own strap grid (at a multiple of 55.2 um in x and 54.4
um in y from the strap origin), so that its straps run on into the block. The block is fed where
its straps reach the outer edges of the L. The met4 straps are fed on the south edge and on the
north edge west of the notch, and the met5 straps on the west edge and on the east edge below
the notch. The notch's inner edges carry no strap, and the chip powers the notch itself.

Sign-off's power analysis of the final layouts, with the switching of the sign-off workload
(``workload`` test, seed 1, at the revision's period), gives 114.2 mW for the base at 76 MHz and
116.5 mW for the ECO revision at 79 MHz (both R87), about 63 and 65 mA per rail at 1.8 V. Of the
base's figure, the seven SRAM macros take 85.5 mW and the logic 28.7 mW (12.2 mW of it in the
clock tree). The plan's estimate had been 76 mW. The SRAM macros' power rests on their
typical-only view and is an estimate. The static drop is held to 3% per rail, counted from the
feed points, and sign-off found at most 0.82% in the base and 0.83% in the ECO revision (R87,
both on VDD at RX macro 3). Drops add across the hierarchy, so the chip's drop up to those
points must fit in the chip's own share of the supply budget.

Signals use met1 to met4 only. met5 over the block carries the grid alone.


Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - clock
     - period
     - use
   * - ``clk_core``
     - 13.16 ns base, 12.66 ns ECO
     - every port except the register port and scan
   * - ``clk_reg``
     - 20 ns
     - register port and scan chain 8
   * - both, ``shift`` mode
     - 40 ns
     - scan shift

``clk_core`` and ``clk_reg`` are asynchronous, and the block assumes no phase or frequency
relation between them. The only crossings are inside the register bridge. Each control flag
crosses through a two-flop synchronizer, and the held address, data and read data are used only
once the flag that qualifies them has crossed. The block's SDC bounds every crossing by one core
period, without clock latency, and has no hold check between the two clocks. Tools at the chip
level should treat the two clocks as asynchronous groups and keep those bounds.


Clock latency
-------------

The clock tree's cells, places and drivers are frozen with the layout. ECO round 2 routed the
leaf wires to its moved flops again, so the ECO revision's arrivals differ from the base's by a
few picoseconds (below the table). The table gives the arrival of the rising edge at the clock
pins of the base, counted from the block's clock port and taken midway between the early and the
late arrival under the 5% derates. Every figure was measured by ``flow/worst_paths.tcl`` (``make
worst-paths``) on the base's sign-off in R87, with the extracted parasitics and the libraries of
each corner, in the sign-off's own setup. The register means agree with sign-off's
``clock_arrival`` figures.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 12

   * - clock pins
     - corner
     - mean
     - min
     - max
     - spread
   * - ``clk_core``, 7,939 registers
     - ss_100C_1v60
     - 3.508 ns
     - 3.368 ns
     - 3.808 ns
     - 0.440 ns
   * -
     - tt_025C_1v80
     - 1.984 ns
     - 1.895 ns
     - 2.149 ns
     - 0.254 ns
   * -
     - ff_n40C_1v95
     - 1.340 ns
     - 1.287 ns
     - 1.441 ns
     - 0.154 ns
   * - ``clk_core``, SRAM ``clk0`` and ``clk1`` (14 pins)
     - ss_100C_1v60
     - 3.240 ns
     - 2.910 ns
     - 3.675 ns
     - 0.765 ns
   * -
     - tt_025C_1v80
     - 1.833 ns
     - 1.642 ns
     - 2.082 ns
     - 0.440 ns
   * -
     - ff_n40C_1v95
     - 1.230 ns
     - 1.098 ns
     - 1.389 ns
     - 0.292 ns
   * - ``clk_reg``, 85 registers
     - ss_100C_1v60
     - 0.833 ns
     - 0.829 ns
     - 0.842 ns
     - 0.013 ns
   * -
     - tt_025C_1v80
     - 0.479 ns
     - 0.474 ns
     - 0.483 ns
     - 0.009 ns
   * -
     - ff_n40C_1v95
     - 0.329 ns
     - 0.326 ns
     - 0.333 ns
     - 0.007 ns

In the ECO revision (R87, measured the same way on its sign-off) the ``clk_core`` registers' mean
is 3.509, 1.984 and 1.341 ns at ss, tt and ff, with a spread of 0.442, 0.254 and 0.154 ns, and
the SRAM clock pins' mean is 3.241, 1.834 and 1.230 ns. ``clk_reg`` is unchanged.

The port delays count from the register means. Sign-off's clock check in R87 finds the 108
``clk_core`` registers on port paths within 0.300, 0.161 and 0.090 ns of them at ss, tt and ff in
the base, and within 0.301, 0.162 and 0.091 ns in the ECO revision, and the 57 ``clk_reg`` ones
within 8 ps. A chip-level tree that balances the block's clock port as a plain sink must therefore
allow for the mean insertion delay of each corner, so that the neighbours' registers are clocked
together with the block's own.

The eleven SRAM clock pins that read (``clk0`` and ``clk1`` of the RX buffer macros, ``clk1`` of the
TX queue macros) hang on their capture flops' branch of the tree, so that each arrives before the
earliest of its capture flops, and the SRAM pins' mean is 0.27 ns before the register mean at ss. On
sign-off's extraction (R87) ten of the eleven do so at ss and at ff in both revisions, leading their
earliest capture flop by 0.385 to 0.582 ns at ss and 0.152 to 0.234 ns at ff. RX buffer macro 2
``clk1`` arrives 0.117 ns after its earliest capture flop at ss and 0.034 ns after it at ff. Each
pin leads its latest capture flop by no more than 0.628 ns at ss and 0.250 ns at ff in the base and
0.634 and 0.257 ns in the ECO revision (RX buffer macro 3 ``clk0``), under the read data hold bounds
of 1.0 and 0.35 ns. Hold at those macros' input pins is 0.299 ns or more at ss and 0.093 ns or more
at ff in the base, and 0.301 and 0.094 ns in the ECO revision. The SRAMs are inside the block and no
port path runs through them, so this changes nothing at the ports, in the views' clock arrivals or
for the chip's tree. The three port 0 pins of the TX queue only write.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so the chip need not time the release. Each
reset must last at least 8 ``clk_reg`` periods (160 ns), with both clocks running, and they can
be released in either order.

After a core reset both directions are disabled, and the TPS-TC and framer ports take nothing
until software sets CONTROL. A register-port reset alone leaves the core, its configuration and
its traffic as they were. The outcome of each reset during traffic and during a register access
is specified in the interface note.


Software and the TPS-TC
-----------------------

Three points of the interface note concern the chip's software and its TPS-TC, because the block
cannot guard against them:

- TX_ENABLE must stay cleared for at least 2 x DELAY_BOUND + 2 symbols before it is set again
  (Enabling and disabling).
- Clearing RX_ENABLE while the far end keeps sending can deliver DTUs twice (Enabling and
  disabling).
- The TPS-TC must not hold ``tps_rx_ready`` at 0 for longer than the limit given under TPS-TC
  receive output.

A change of DTU size needs both directions disabled and idle, and the far end must change its
size at the same time.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - 1 during shift, 0 in functional mode and during capture
   * - ``scan_mode``
     - 1 for the whole test. It deselects every SRAM and bypasses the reset synchronizers, so the
       resets act straight from their pins.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains on ``clk_core``
   * - ``scan_in[8]``, ``scan_out[8]``
     - one chain on ``clk_reg``

In functional use ``scan_en`` and ``scan_mode`` must be held at 0. The chains are stitched by
location after placement, and their order and lengths come with the netlist of each revision.
The clock gates take ``scan_en`` as their test enable, and all flops shift in ``shift`` mode.
The SRAM arrays are not covered by scan and the block has no memory self-test.

In the second metal revision of the derivative, ``mallow_rtx_w64-metal2``, the spare flop
``spare_50_dfrtp_1_0`` (run R85) holds STATUS bit 3 (``window_full_seen``) and has no scan twin,
so it is on no chain. Its D cone (the first revision's ``live_count == 64`` net, the STATUS
write decode and six spare gates) is observed only through that flop, and ``read_hold[3]``
captures a value that depends on it, so both are to be masked or set by a functional sequence in
the scan patterns, which are made again for that revision. The 56 other spare flops are held in
reset with their clock tied.


SRAM timing
-----------

The sky130 SRAM macros come with a typical Liberty view only, and give read data after the falling
edge of the clock, so the read path has half a period. Sign-off applies a 10% derate to the macros,
and every figure that rests on them is an estimate. That covers the half-period read margin, the
macro pins' hold, the macro power and the block's power figure. Sign-off times the read with the
view's read arc, derated, and finds +4.72 ns at 76 MHz on the base's worst read (RX buffer macro 2,
``dout1[19]``, 0.43 ns on the arc, R87). The macro's behavioural model gives read data 3 ns after
the falling edge. With that figure derated in place of the arc, 1.85 ns would be left on that read.
On the flow's extraction the base's worst read keeps 1.894 ns against the budget (RX buffer macro 3,
``dout0[31]``, whose capture flop stands 149 um from its pin), and all 352 reads keep 1.5 ns (R87).
The base layout was not timed at 79 MHz on sign-off's extraction in R87. In the ECO revision the
worst read is +4.47 ns, 1.60 ns against the budget (RX buffer macro 2, ``dout1[19]``, R87, under
Revisions). The same view serves the ss and ff corners, so the SRAM arcs do not scale with the
corner. The block's Liberty views at the slow and fast corners contain no macro arc at a port,
because every port is registered.


Hand-off views
--------------

Each revision is handed off as the views below, made from its routed database. ``make views-base``
and ``make views-eco`` build one revision each into ``build/views/base`` or ``build/views/eco``, and
``make views`` builds both. The abstract and the three timing models are also committed under
``views/base`` and ``views/eco``. ``make views-commit`` (or ``views-commit-base``,
``views-commit-eco``) copies them there from the build, and the sign-off run compares the
committed copies with the build. The LEF, Liberty, netlist and SDC files begin with a comment that
names their generator and the revision.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - view
     - file
     - content
   * - GDS
     - ``mallow_rtx.gds``
     - the final layout, with the standard cells and the SRAM macros merged in
   * - LEF
     - ``mallow_rtx.lef``
     - abstract with the bounding box as its size, the signal pins on met2 and met3 at the outer
       and notch edges, VDD and VSS on the met4 and met5 straps, and each layer's obstruction
       grown from the block's own shapes
   * - Liberty
     - ``mallow_rtx_ss_100C_1v60.lib``, ``mallow_rtx_tt_025C_1v80.lib``,
       ``mallow_rtx_ff_n40C_1v95.lib``
     - timing model of functional mode at each corner; each library has the name of its file, so
       that a chip can load all three
   * - netlist
     - ``mallow_rtx.v``, ``mallow_rtx.pg.v``
     - final netlist with the scan chains stitched, without tap and fill cells; the second has
       every instance and its supply connections, for LVS
   * - SPEF
     - ``mallow_rtx_max.spef``, ``mallow_rtx_nom.spef``, ``mallow_rtx_min.spef``
     - parasitics extracted with the kit's calibrated maximum, nominal and minimum rules, for the
       ss, tt and ff corners
   * - SDC
     - ``mallow_rtx_func_base.sdc``, ``mallow_rtx_shift_base.sdc`` (``_eco`` for the ECO)
     - the block's constraints in each mode, with the revision's period and with the port delays'
       reference registers resolved on its layout

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - revision
     - ``clk_core``
     - routed database and views
   * - base
     - 13.16 ns
     - ``build/flow/results/sky130hd/mallow_rtx/base/6_final.odb``, views in ``build/views/base``
       and ``views/base``
   * - ECO
     - 12.66 ns
     - ``build/flow/results/sky130hd/mallow_rtx/eco/6_final.odb``, views in ``build/views/eco`` and
       ``views/eco``

A revision can be built from another results folder with ``VIEWS_RESULTS_base=DIR`` or
``VIEWS_RESULTS_eco=DIR``. Building the views never starts a stage of the layout flow.

Each timing model is written in a session that loads only its own corner's libraries and
parasitics. The model is timed from a copy of the functional constraints without the input
driving cell, because the writer counts that cell's delay into every arc. The SRAM macros have a
typical view only, which serves every corner, as in sign-off. Note the following about the models:

- Setup, hold and the minimum period include the constraints' 5% derate (10% on the SRAMs), while
  the clock-to-output arcs and the clock-tree latencies do not.
- The writer leaves out exceptions with ``-to`` or ``-through``, so the bound of one core period on
  crossings between ``clk_core`` and ``clk_reg`` and their waived hold checks are not in the model.
  The chip keeps them by treating the two clocks as asynchronous.
- The views' SPEF and models come from the layout flow's extractor with the kit's rules, not from
  sign-off's extraction. On the base layout the maximum-rule SPEF of ``build/views/base`` holds
  497.8 pF of net capacitance against 451.2 pF in sign-off's extraction at ss in R87 (10.3% more),
  and the minimum-rule SPEF 390.9 pF against 373.9 pF at ff (4.6% more). The slow model is
  therefore a little pessimistic. At the fast corner the extra load slows the clock-to-output
  arcs, so hold at the chip read from the fast model can be a few picoseconds more optimistic
  than sign-off's own timing.
- The period is not part of the model. The two revisions' models differ only where their layouts
  differ.

The SDC of ``shift`` runs both clocks at 40 ns in either revision. The hand-off SDC is written with
all three corners loaded, so the reference register of each port group is the one nearest the mean
clock arrival at every corner. Its driving cells and SRAM derates name no library, so that it can
be read at each corner on its own.


Revisions
---------

Two revisions ship, because the customer qualifies the faster system clock later.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - revision
     - ``clk_core``
     - notes
   * - base
     - 76 MHz (13.16 ns)
     - signed off first, from the frozen RTL
   * - ECO
     - 79 MHz (12.66 ns)
     - the base with ECO rounds that only resize, buffer and move cells

The two share the RTL function, the outline, the pins, the macro placement, the grid and the
clock tree, so the LEF has the same outline and pins and the chip can take either without
changing its floorplan. At most 4% of the instances of the base may be added or changed in the
ECO revision. Every other target, hold included, is the same for both.

The base layout already meets every target at 12.66 ns on the flow's extraction (+1.160 ns of setup
at ss, run R87), so ECO round 1 found no endpoint under its margin and changed no instance; it is
the round that reached 79 MHz. Round 2 (run R87) gives the SRAM reads of the 79 MHz revision margin
against the specification's read budget. In both revisions the read capture flops and their enable
muxes of the TX queue macros and of RX buffer macros 0 to 2 are placed beside their ``dout`` pins
before global placement, and each read SRAM clock pin hangs on its capture flops' branch of the tree
(Clock latency, above). The captures of RX buffer macro 3 are left to the placer, and in the base 21
of them lie more than 50 um from their pins. Round 2 moved those 21 to their pins in one pass, took
16 repeaters and diodes off the shortened read nets and repaired the 12 slew, load and fanout
violators that the routed extraction showed. By its own count it changed 79 of the base's 50,099
instances (15 added, 16 removed, 6 resized and 42 moved), and sign-off counts the same 79 (R87),
against the bound of 1,978. The outline, pins, macros, grid and every clock tree cell and driver are
the base's, and only the leaf wires to the moved flops were routed again, so the ECO revision's
views are its own and differ from the base's in the timing of those paths.

.. list-table:: Worst budgeted SRAM read of each macro port at 79 MHz, ss_100C_1v60 (run R87)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - macro port
     - on the view's arc, flow extraction
     - against the budget, flow extraction
     - against the budget, sign-off's extraction
     - captures beyond 50 um
   * - RX buffer macros 0 to 3, ``dout0``
     - +4.938 to +5.199 ns
     - 2.081 to 2.334 ns
     - 2.020 to 2.322 ns
     - 0
   * - RX buffer macros 0 to 3, ``dout1``
     - +4.541 to +5.090 ns
     - 1.676 to 2.225 ns
     - 1.600 to 2.197 ns
     - 0
   * - TX queue macro 0, ``dout1``
     - +5.008 ns
     - 2.145 ns
     - 2.128 ns
     - 0
   * - TX queue macro 1, ``dout1``
     - +5.123 ns
     - 2.257 ns
     - 2.230 ns
     - 0
   * - TX queue macro 2, ``dout1``
     - +5.031 ns
     - 2.173 ns
     - 2.125 ns
     - 0

"Against the budget" puts the specification's derated 3.3 ns in place of the view's read arc. The
flow's figures are taken after round 2. On them the worst read is RX buffer macro 2 ``dout1``,
and no capture flop stands more than 50 um from its pin (46.0 um at most). Sign-off's own
extraction of the revision (R87) gives the worst read +4.466 ns on the arc, 1.600 ns against the
budget (RX buffer macro 2, ``dout1[19]``), and 352 of the 352 reads keep the target of 1.5 ns on
both extractions. The read figures rest on the typical-only view and are estimates.


Derivative with the planned window
----------------------------------

``mallow_rtx_w64`` has the block's ports, registers, interfaces and behaviour, with a transmit
window of 64 DTUs and eight SRAM macros (four in the TX queue), and runs ``clk_core`` at 79 MHz
(12.66 ns). It is closed directly at that clock, without an ECO, and is signed off on its own
(``signoff/mallow_rtx_w64.toml``). It is larger than the block and needs a place of its own on
the chip. The derivative gates each SRAM port clock on its access (Gated SRAM clocks, below),
which sets its power and its clock arrivals but not its outline, pins, ports or power intent.
Unless a figure below says otherwise, it is from the derivative's sign-off run R85 (``--record``,
the layout of run R82) or from ``make worst-paths`` on that run. The outline and pin tables match
the views of that layout.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - block
     - derivative
   * - die (bounding box)
     - 2583.82 x 2771.68 um
     - 2751.72 x 2951.20 um (8,120,876 um2)
   * - notch at the northeast, to the die corner
     - from (1296.74, 1389.92), 1287.08 x 1381.76 um
     - from (1380.92, 1479.68), 1370.80 x 1471.52 um
   * - core (rows), inside the die
     - 5.52 um in from the west and east, 5.44 um from the south and north
     - the same
   * - L-shaped core
     - 5.339 mm2
     - 6.057 mm2
   * - SRAM macros
     - 4 RX at R90 in the northwest arm, 3 TX at R0 under the notch
     - 4 RX at R90 along the notch's west edge, 4 TX at R0 (2 x 2) under the notch

As in the block, the notch belongs to the chip: the abstract has no rows, grid, wires or
obstruction there, and the chip must open it explicitly for its framer and deframer.

Pins
~~~~

Every pin is on the same edge and in the same order as in the block's pin table (203 pins), with
each group centred on its edge or half edge as the block's are. The coordinates below are the
pin centres in ``views/w64/mallow_rtx.lef``, from the die's lower left corner; met3 on the west
edge and the notch's west-facing edge, met2 on the south edge and the notch's south-facing edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - edge
     - group
     - pins
     - span
   * - west (x = 0)
     - TPS-TC transmit ``tps_tx_*``
     - 11
     - y = 672.18 to 808.18 um (block 627.30 to 763.30)
   * -
     - TPS-TC receive ``tps_rx_*``
     - 11
     - y = 2143.02 to 2278.34 um (block 2008.38 to 2143.70)
   * - notch, south-facing (y = 1479.68)
     - PMS-TC framer ``pms_tx_*``
     - 13
     - x = 1778.13 to 1888.99 um (block 1652.09 to 1762.95)
   * -
     - RRC receive, then RRC transmit
     - 25 + 25
     - x = 1898.19 to 2118.53 um and 2127.73 to 2348.53 um
   * - notch, west-facing (x = 1380.92)
     - PMS-TC deframer ``pms_rx_*``
     - 11
     - y = 2166.82 to 2258.62 um (block 2032.18 to 2123.98)
   * - south (y = 0)
     - register port ``reg_*``
     - 83
     - x = 382.03 to 1136.43 um
   * -
     - scan
     - 20
     - x = 1145.63 to 1320.89 um
   * -
     - clocks and resets
     - 4
     - x = 1348.49 to 1403.69 um

So against the block the notch's south-facing group moves 126 um east and 90 um north, its
west-facing group 84 um east and 135 um north, and the TPS-TC transmit and receive groups 45 um
and 135 um north. Every port is registered but ``tps_rx_ready`` (below), and the port registers
stand 20 um inside the outline across from their pins.

Clock latency
~~~~~~~~~~~~~

Rising edge of ``clk_core`` and ``clk_reg`` at the clock pins, counted from the block's clock
ports, midway between the early and the late arrival under the 5% derates, on sign-off's
extraction (``make worst-paths`` on R85, whose means agree with sign-off's ``clock_arrival``
figures).

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 12

   * - clock pins
     - corner
     - mean
     - min
     - max
     - spread
   * - ``clk_core``, 8,601 registers
     - ss_100C_1v60
     - 3.282 ns
     - 3.200 ns
     - 3.597 ns
     - 0.397 ns
   * -
     - tt_025C_1v80
     - 1.839 ns
     - 1.774 ns
     - 2.024 ns
     - 0.250 ns
   * -
     - ff_n40C_1v95
     - 1.231 ns
     - 1.186 ns
     - 1.350 ns
     - 0.163 ns
   * - ``clk_core``, SRAM ``clk0`` and ``clk1`` (16 pins, after their gates)
     - ss_100C_1v60
     - 3.003 ns
     - 2.712 ns
     - 3.547 ns
     - 0.836 ns
   * -
     - tt_025C_1v80
     - 1.680 ns
     - 1.497 ns
     - 1.998 ns
     - 0.501 ns
   * -
     - ff_n40C_1v95
     - 1.121 ns
     - 0.993 ns
     - 1.327 ns
     - 0.335 ns
   * - ``clk_reg``, 85 registers
     - ss_100C_1v60
     - 1.437 ns
     - 1.434 ns
     - 1.441 ns
     - 0.007 ns
   * -
     - tt_025C_1v80
     - 0.800 ns
     - 0.797 ns
     - 0.805 ns
     - 0.007 ns
   * -
     - ff_n40C_1v95
     - 0.538 ns
     - 0.536 ns
     - 0.542 ns
     - 0.006 ns

The ``clk_core`` registers include the 16 ``accessed`` registers of the gates. A chip that
balanced its tree to earlier views of the derivative must do so again from these.

The port delays count from the register means, as in the block. The ``clk_core`` port registers
lie within 0.173, 0.104 and 0.066 ns of the mean at ss, tt and ff (sign-off's clock check in
R85, 108 registers). Sign-off's limit is 0.5 ns and the specification's 0.3 ns. The ``clk_reg``
ones lie within 3 ps. A chip-level tree that balances the block's clock port as a plain sink
must allow for each corner's mean, as for the block.

The twelve SRAM clock pins that read are hung, through their gates, on their capture flops' branch
of the tree, up to eight levels above the leaf, with clock buffers repeating the wire at least
every 400 um, so that each arrives before its earliest capture flop. The 2.0 mm line to TX queue
macro 1 ``clk1`` runs through five ``buf_12`` in place of ``clkbuf_8`` (run R82). On sign-off's
extraction all twelve pins lead their earliest capture flop, by 0.347 to 0.663 ns at ss and 0.146
to 0.283 ns at ff. Each leads its latest capture flop by no more than 0.751 ns at ss and 0.312 ns
at ff (TX queue macro 1 ``clk1``), under the read data hold bounds of 1.00 and 0.35 ns. Hold at
those macros' input pins is 0.600 ns or more at ss and 0.210 ns or more at ff (``make VARIANT=w64
read-clock-report`` on R85's extraction). That is why the SRAM pins arrive up to 0.57 ns before the
register mean at ss. The SRAMs are inside the block and no port path runs through them, so this
changes nothing at the ports, in the views' clock arrivals or for the chip's tree. The four port 0
pins of the TX queue only write and stay on their own gate where the tree builder put it, from 5 ps
before to 0.27 ns after the register mean at ss. All 384 budgeted reads keep the 1.5 ns target,
with 1.906 ns at worst on the flow's extraction.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

Each of the sixteen SRAM port clocks passes a ``sky130_fd_sc_hd__sdlclkp_4`` inside the block
(``mrtx_clock_gate`` in ``mrtx_sram``), enabled in a cycle in which that port's chip select is
asserted and in the cycle after it. The macro therefore samples every access and then an
inactive chip select before its clock stops low. The specification gives the design (Derivative
with the planned window, SRAM clock gating), and the design review its findings (G1 to G6).

- Nothing changes at the block's edge: the ports, pins, clocks, port constraints and the views'
  interface do not depend on the gates, and no port path passes a gate.
- Each gate stands 5.0 to 12.1 um from its macro's clock pin (centre to pin) and adds 0.307 to
  0.367 ns at ss and 0.105 to 0.117 ns at ff on the flow's extraction of the layout that R85 signed
  off (the clock report of ``make VARIANT=w64 final``,
  ``build/w64/reports/sky130hd/mallow_rtx/w64/6_clock.rpt``, lists every gate). The gates are
  too small to be seen in the layout picture.
- The core reset keeps every port clock running while it is asserted: both chip selects and both
  ``accessed`` registers are set by it. The register-port reset alone touches neither.
- The gates' test enable is tied low. In ``shift`` and in capture, ``scan_mode`` holds every chip
  select inactive, so no macro makes an access under test; the 16 ``accessed`` registers are in
  the scan chains.
- A chip-level power tool that reads the macros' typical-only view charges each gated pin only
  for the edges that pass. The view charges the same energy to a selected and an unselected
  edge, which the macro's circuit does not do, so the saving in silicon is not known (design
  review G3).

Power
~~~~~

The grid is the block's rules on the larger outline: one supply pair (VDD and VSS) with the
SRAMs on the same rails, 1.6 um straps on met4 at a 55.2 um pitch (VDD 13.8 um, VSS 41.4 um
from the origin) and on met5 at 54.4 um (VDD 13.6 um, VSS 40.8 um). The chip places the
block's origin on its own strap grid as for the block. The block is fed where its straps meet
the outer edges of the L: met4 on the south edge and on the north edge west of the notch, met5
on the west edge and on the east edge below the notch; the feed points are listed in
``signoff/mallow_rtx_w64.sources.toml`` (``make VARIANT=w64 power-sources``), and the notch's
inner edges carry none.

Sign-off's power analysis with the workload at 12.66 ns (``workload`` test, seed 1, at the
typical corner) gives the figures below (R85). The eight macros' allowance of 8 mW each is the
limits' figure for the array, which the view does not model.

.. list-table::
   :header-rows: 1
   :widths: 46 18

   * - figure
     - R85
   * - total
     - 98.10 mW
   * - eight macros, internal (port clock pins)
     - 3.43 mW
   * - eight macros, allowance
     - 64.00 mW
   * - eight macros, leakage and switching
     - 0.15 mW
   * - clock tree, with the 16 SRAM gates
     - 12.34 mW
   * - sequential
     - 14.77 mW
   * - combinational
     - 3.41 mW
   * - current on each rail at 1.8 V
     - 54.5 mA
   * - static drop from the feed points, VDD
     - 0.60% (10.8 mV)
   * - static drop from the feed points, VSS
     - 0.54% (9.7 mV)

The drop is worst at RX macro 3 on both rails, against 3%. The rail current is the total power
over the supply voltage. The grid analysis found at most 3.3 mA in one segment of VDD and 3.7 mA
of VSS. The SRAM power rests on the macros' typical-only view, so every figure here is an
estimate, and the gated macros' saving in silicon is not known (Gated SRAM clocks). The chip's
own drop up to the feed points adds to these.

The chip's power intent sees no change. The derivative keeps one supply pair (VDD and VSS) with
the SRAMs on the same rails, no power domain, switch, isolation or retention, and the same
supply pins, grid and feed points as release 1.3. The gates are standard cells on the block's
rails and gate only clocks inside the block.

What differs for the chip's floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is 168 um wider and 180 um taller, and the notch 84 um wider and 90 um taller, so
  the derivative needs its own site; the block's LEF and the derivative's are not
  interchangeable.
- Every pin group moves as above, so the nets to the TPS-TC, the framer and deframer and the
  register and scan ports need their own routes.
- ``clk_core`` must be 79 MHz from the start: there is no 76 MHz revision of the derivative.
- The mean insertion delay at ss is 3.282 ns (R85), 227 ps before the block's ECO revision
  (3.509 ns, R87), and at tt and ff 1.839 and 1.231 ns (R85). The chip's tree allows for it as
  for the block.
- Power is 98.1 mW (R85) against 116.5 mW for the block's ECO revision (R87), both estimates.
  The derivative gates its SRAM port clocks and the block does not.
- Scan has the block's nine chains and ports. The chains are longer (8,686 flops, 1,069 to 1,076
  on each ``clk_core`` chain and 85 on the ``clk_reg`` chain as stitched in the layout that R85
  signed off, against 988 to 993 on the block's, as stitched in R87).

The hand-off set is ``make VARIANT=w64 views`` (or ``make views-w64``): GDS, LEF abstract,
Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each corner written in a session of its
own), the final netlist with and without supply pins, SPEF at the maximum, nominal and minimum
extraction and the SDC of each mode at 12.66 ns, under ``build/views/w64``; the LEF and Liberty
are committed under ``views/w64`` and compared by the derivative's sign-off. The views' notes
under Hand-off views apply to the derivative too.

Derivative's 86 MHz grade
-------------------------

``mallow_rtx_w64_86`` is the derivative at 86 MHz (``clk_core`` at 11.63 ns): the same RTL,
ports, registers, behaviour, outline, pins, macro placement, grid and feed points, laid out
again from synthesis at that period and signed off on its own
(``signoff/mallow_rtx_w64_86.toml``). A chip takes either the 79 MHz derivative or this grade:
both views carry the cell name ``mallow_rtx`` and the same footprint, so only one of them can
stand in a chip's library. The grade is signed off at 11.63 ns only. Its layout was not signed
off at 12.66 ns, and a chip that runs it at 79 MHz relies on no sign-off of ours.

Unless a figure below says otherwise, it is from the grade's sign-off run R85 (``--record``, the
layout of run R84) or from ``make worst-paths`` on that run, on sign-off's extraction.

Port timing
~~~~~~~~~~~

The external delays are those of the derivative, held at 11.63 ns: 6.3 ns for the TPS-TC, 4.7
ns for the PMS-TC framer and deframer and the RRC ports, and 10 ns for the register port on its
own 20 ns clock. The chip's neighbours must meet them at 86 MHz. Least setup slack at ss in
``func``, against the derivative (both R85):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - budget at 11.63 ns
     - 79 MHz derivative
     - 86 MHz grade
   * - TPS-TC inputs (``tps_rx_ready``)
     - 4.93 ns
     - +2.124 ns
     - +1.671 ns
   * - TPS-TC outputs
     - 4.93 ns
     - +4.475 ns
     - +3.377 ns
   * - PMS-TC inputs and outputs
     - 6.53 ns
     - +5.560 ns
     - +4.706 ns
   * - RRC inputs and outputs
     - 6.53 ns
     - +5.815 ns
     - +4.840 ns
   * - register port
     - 9.6 ns
     - +8.032 ns
     - +8.107 ns

Hold at the ports is +0.39 ns or more at ss, and the grade's worst hold is +0.076 ns at ff.

Clock latency
~~~~~~~~~~~~~

Rising edge at the clock pins, counted from the block's clock ports, midway between the early
and the late arrival under the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 12

   * - clock pins
     - corner
     - mean
     - min
     - max
     - spread
   * - ``clk_core``, 8,601 registers
     - ss_100C_1v60
     - 3.177 ns
     - 3.064 ns
     - 4.025 ns
     - 0.961 ns
   * -
     - tt_025C_1v80
     - 1.777 ns
     - 1.688 ns
     - 2.245 ns
     - 0.556 ns
   * -
     - ff_n40C_1v95
     - 1.190 ns
     - 1.125 ns
     - 1.488 ns
     - 0.364 ns
   * - ``clk_core``, SRAM ``clk0`` and ``clk1`` (16 pins, after their gates)
     - ss_100C_1v60
     - 2.924 ns
     - 2.461 ns
     - 3.473 ns
     - 1.012 ns
   * -
     - tt_025C_1v80
     - 1.637 ns
     - 1.380 ns
     - 1.956 ns
     - 0.576 ns
   * -
     - ff_n40C_1v95
     - 1.089 ns
     - 0.927 ns
     - 1.293 ns
     - 0.366 ns
   * - ``clk_reg``, 85 registers
     - ss_100C_1v60
     - 0.866 ns
     - 0.861 ns
     - 0.872 ns
     - 0.010 ns
   * -
     - tt_025C_1v80
     - 0.495 ns
     - 0.489 ns
     - 0.499 ns
     - 0.010 ns
   * -
     - ff_n40C_1v95
     - 0.336 ns
     - 0.331 ns
     - 0.340 ns
     - 0.009 ns

The ``clk_core`` register mean is 105 ps earlier than the 79 MHz derivative's at ss (3.282 ns),
62 ps at tt and 42 ps at ff, and ``clk_reg`` is 571 ps earlier at ss. A chip balances its tree to
the grade's own figures. The registers' spread is wider because the 32 capture flops of the
receive buffer's macro 0 port 1 are clocked about 0.5 ns late on purpose, behind a delay cell
and a clock buffer, to give that port's reads their time (specification, Derivative's 86 MHz
grade). They are inside the block and on no port path. Sign-off's clock check finds the
``clk_core`` port registers within 0.188, 0.112 and 0.071 ns of the mean at ss, tt and ff (107
registers), the ``clk_reg`` ones within 5 ps, and the clock pin slew at most 123 ps at tt.

The lines of TX queue macro 2 ``clk1`` and RX buffer macro 2 ``clk0`` use ``buf_12`` in place of
``clkbuf_8`` (run R84). The twelve read SRAM clock pins lead their earliest capture flop by 0.388 to
0.776 ns at ss and 0.145 to 0.299 ns at ff, and their latest by 0.538 to 0.877 ns at ss and 0.209
to 0.340 ns at ff, under the read data hold bounds of 1.00 and 0.35 ns. RX buffer macro 2
``clk0`` has the largest lead over its latest flop at both corners, 10 ps under the bound at ff.
Hold at those macros' input pins is 0.292 ns or more at ss and 0.126 ns or more at ff (``make
VARIANT=w64_86 read-clock-report`` on R85's extraction). All 384 budgeted reads keep the 1.5 ns
target, with 1.506 ns at worst (TX queue macro 2 ``dout1[12]``) on the flow's extraction.

Power
~~~~~

Sign-off's power analysis with the workload at 11.63 ns (``workload`` test, seed 1, typical
corner), against the 79 MHz derivative, both in R85. The macros' figure holds the limits'
allowance of 8 mW each, which does not follow the clock.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - 79 MHz (R85)
     - 86 MHz (R85)
     - change
   * - total
     - 98.10 mW
     - 101.59 mW
     - +3.5%
   * - eight macros, with the 64 mW allowance
     - 67.58 mW
     - 67.89 mW
     - +0.31 mW
   * - clock tree, with the 16 SRAM gates
     - 12.34 mW
     - 13.72 mW
     - +11.2%
   * - sequential
     - 14.77 mW
     - 16.12 mW
     - +9.1%
   * - combinational
     - 3.41 mW
     - 3.86 mW
     - +13.2%
   * - current on each rail at 1.8 V
     - 54.5 mA
     - 56.4 mA
     -
   * - static drop from the feed points, VDD
     - 0.60% (10.8 mV)
     - 0.63% (11.3 mV)
     -
   * - static drop from the feed points, VSS
     - 0.54% (9.7 mV)
     - 0.57% (10.2 mV)
     -

The drop is worst at RX macro 3 on both rails, against 3%. The figures rest on the macros'
typical-only view and are estimates. The grade's power intent is the derivative's: one supply
pair (VDD and VSS), the SRAMs on the same rails, no domain, switch, isolation or retention, and
the feed points of ``signoff/mallow_rtx_w64.sources.toml``, which ``make VARIANT=w64_86
power-sources`` gives again for the grade's layout.

Views
~~~~~

``make views-w64_86`` builds the grade's hand-off set under ``build/views/w64_86``: GDS, LEF
abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each corner in a session of
its own), the final netlist with and without supply pins, SPEF at the three extractions and
the SDC of each mode at 11.63 ns. The LEF and Liberty are committed under ``views/w64_86`` and
compared by the grade's sign-off. A chip that uses the grade takes these views, and the
derivative's under ``views/w64`` only for the 79 MHz derivative. The LEF of the grade has the
derivative's outline and pins, so a chip floorplan made for the derivative holds, but its
Liberty arcs and clock arrivals are the grade's own.

Derivative's metal revision
---------------------------

``mallow_rtx_w64-metal`` is the 79 MHz derivative with STATUS bit 2, TX_WINDOW_FULL (interface
note, section Window full), made on the derivative's spare cells in met1 to met3 alone and
signed off on its own (``eco/mallow_rtx_w64-metal.toml``). Only that bit differs for a chip:

- Pins, pin order, outline, macro placement, grid, feed points and power intent are the
  derivative's. Every cell and fill cell stands where it stands in the derivative, and via3,
  met4, via4 and met5 hold the same shapes, so a chip floorplan and a top-level route made for
  the derivative hold.
- The register map differs only in STATUS bit 2. Software that ignores bit 2 sees the
  derivative. The ID register is the same, so software cannot read which of the two it runs on.
- The clock tree is the derivative's, and the mean arrivals of both clocks stay within 4 ps of
  the derivative's at every corner (R85). The patch adds one path from the window count
  registers to the STATUS read capture, timed at 12.66 ns like every core path.
- Its timing model is its own and was not compared arc by arc with the derivative's. Every port
  is held to its budget in the revision's sign-off, as in the derivative's. The revision's worst
  setup slack at ss is +2.123 ns, on the same path as the derivative's (``tps_rx_ready`` into
  the output unit's ``tps_rx_data[7]``), and its worst hold slack +0.090 ns at ff (both R85).
  Every path into the STATUS read capture (``u_reg_bridge.read_hold[2]``), the patch's new one
  included, has +3.131 ns or more at ss (R85).

``make VARIANT=w64 views-w64_metal`` builds the revision's hand-off set under
``build/views/w64_metal``, as for the derivative: GDS, LEF abstract, Liberty at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the final netlist with and without supply pins, SPEF at the three
extractions and the SDC of each mode. The LEF and Liberty are committed under
``views/w64_metal`` and compared by the revision's sign-off. Its views carry the cell name
``mallow_rtx`` and the derivative's footprint, so a chip takes either the derivative or its
metal revision.


Derivative's second metal revision
----------------------------------

``mallow_rtx_w64-metal2`` is the first metal revision with STATUS bit 3, TX_WINDOW_FULL_SEEN, and
the REVISION word at 0x001C reading 2 (interface note, sections Window full seen and Revision),
made from the first revision's final layout in met1 to met3 alone, with a sign-off configuration
of its own (``eco/mallow_rtx_w64-metal2.toml``). It is signed off on the present layout of the
derivative (R85), and the figures below are from that run.

For a chip it differs from the first revision as follows:

- STATUS bit 3 is sticky and cleared by a write of 8 to STATUS. Once the window has been full,
  STATUS reads 0xB at rest instead of 3, so software tests idle on bits 0 and 1 alone, or clears
  bit 3 first. A DTU_SIZE write is taken when bits 0 and 1 read 1, whatever bit 3 reads.
- REVISION reads 2. It reads 0 in every other configuration, so software can tell this revision
  from the others, but not the derivative, its 86 MHz grade and the first revision from each
  other.
- Pins, pin order, outline, macro placement, grid, feed points and power intent are the first
  revision's, and so the derivative's. Every cell stands where it stands there, and via3, met4,
  via4 and met5 hold the same shapes.
- The clock tree has one more sink. The spare flop that holds bit 3 (``spare_50_dfrtp_1_0``)
  joins the leaf ``clknet_leaf_51_clk_core`` of the core clock tree, a ``buf_6`` that drives 12
  registers in the first revision. On sign-off's extraction at ss the leaf's load rises from 40.6
  to 45.3 fF and its transition from 0.143 to 0.157 ns, and its sinks arrive 13 ps later, at
  3.487 ns. At ff they arrive 5 ps later, at 1.320 ns (``make metal2-leaf-report``). The
  ``clk_core`` means stay within 1 ps of the first revision's at every corner, and the ``clk_reg``
  means are 8, 5 and 3 ps later at ss, tt and ff. The tree is held to the clock targets in the
  revision's sign-off.
- Its worst setup slack at ss is +2.123 ns, on the derivative's path, and its worst hold slack
  +0.090 ns at ff. The read captures that the patch feeds, ``u_reg_bridge.read_hold[1]``
  (REVISION) and ``read_hold[3]`` (bit 3), keep +2.505 and +3.168 ns of setup slack at ss.
- The spare flop has no scan twin and is off the scan chains, so bit 3 and its cone are not
  scan-testable, and the scan patterns change at ``read_hold[1]`` and ``read_hold[3]``. The chains,
  their ports and their length are otherwise the first revision's.

``make VARIANT=w64 views-w64_metal2`` builds the hand-off set under ``build/views/w64_metal2``:
GDS, LEF abstract, Liberty at the three corners, the final netlist, SPEF and the SDC of each
mode. The LEF and Liberty are committed under ``views/w64_metal2`` and compared by the
revision's sign-off. The views carry the cell name ``mallow_rtx`` and the derivative's footprint.
