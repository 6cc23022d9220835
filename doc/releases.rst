Release notes
=============

Each release below is a commit that a release run rebuilt from a clean clone
and judged with the sign-off command. The newest release comes first, and the
README gives the release in progress.

Release 1.10
------------

All six configurations are **signed off** with the release bars, the lock
compared in each. Release 1.10 lays the block's base out again with the
read captures of the TX queue and of RX buffer macros 0 to 2 beside their
pins and each read SRAM clock pin on its capture flops' branch, and makes
the 79 MHz ECO revision from it with the same rounds; round 2 also repairs
limits that only the filled extraction shows broken. Every read of the ECO
revision keeps the 1.5 ns target against the read budget (1.600 ns at worst
on sign-off's extraction, 352 of 352), which closes the pending row
``eco-sram-read-budget``, and ``make read-report-eco`` holds that revision to
the read figures of release 1.8 (R87). The RTL is release 1.9's, and so
are the layouts of the derivative, its grade and both metal revisions, byte
for byte. Record
sign-off: R87 (block, ECO revision) and R85 (derivative, both metal
revisions, grade). Release run R88 rebuilt all six from a clean clone of
8dfa198 in 2 h 50 min, each SIGNOFF PASS with the record and lock compared
and every own check passing (``runs/r88_release.rst``). The README lists what
stays open. Release 1.10 is commit 8dfa198; the commits after it change
only documents, run records and the README.

Release 1.9
-----------

All six configurations are **signed off** with the release bars, the lock
compared in each. Release 1.9 mends four faults of the RTL that every
configuration shared (a DTU timestamp taken late, a slot reserve one short,
an RRC range and a pick that lagged behind the live tail), each with a
testbench case, and corrects the interface note. All six were laid out again
from the mended RTL (R76, R77). The derivative takes two more spare clusters
(R79), its hold ECO brings a late read clock pin into the read window (R82),
the grade's brings its reads to the 1.5 ns target (R84), and the second
metal revision buffers its far register and drive-2 taps (R83). The tail
case catches the block's mutant 32 (R81). Record sign-off: R78 (block, ECO
revision) and R85 (derivative, both metal revisions, grade). Release run R86
rebuilt all six from a clean clone of 1100396 in 2 h 28 min, each SIGNOFF
PASS with the record and lock compared and every own check passing
(``runs/r86_release.rst``); their DEFs and GDS are the bytes that R78 and R85
signed off. The README lists what stays open.
Release 1.9 is commit 1100396; the commits after it change only documents,
run records and the README.

Release 1.8
-----------

All six configurations are **signed off** with the release bars, the lock
compared in each: the block's base and ECO revisions, the derivative, its
86 MHz grade and the derivative's two metal revisions. Release 1.8 adds the
second metal revision ``mallow_rtx_w64-metal2`` (STATUS bit 3 on a spare flop
and the REVISION word), made from the first metal revision's layout in met1
to met3 alone (runs R69 to R74, review L1 to L18), and traces the
derivative's setup loss of release 1.7 (R68). Release run R75 rebuilt all six
from a clean clone of e01b3c2 in 3 h 12 min (``runs/r75_release.rst``), and the other
five configurations are the same bytes as in release 1.7. Release 1.8 is
commit e01b3c2.

Release 1.7
-----------

All five configurations are **signed off** with the release bars.

Release 1.7 lays the derivative out again with 770 spare cells in 55
clusters, 48 on a 370 um grid and 7 among the registers of the units most
likely to change, put into free sites after the clock tree so that the tree
is release 1.6's. On that layout the metal revision adds STATUS bit 2: the
patched RTL is synthesized again, its one changed register is found by a
register-by-register comparison, and the difference is built on 23 spare
gates and 5 spare buffers, reconnected and routed on met1 to met3 with every
other wire held. No cell moved, and via3 to met5 are the derivative's, shape
for shape (``doc/spec.rst``, sections Spare cells and Metal revision; review
K1 to K22 in ``doc/design_review.rst``). The block's two revisions and the
86 MHz grade take no spare cells: their netlists, DEFs and GDS are the same
bytes as in release 1.6. Release run R67 (``make signoff
SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from a clean clone of
f470cf7, 2 h 21 min, ``runs/r67_release.rst``) signed off all five
configurations with every own script passing. Its derivative failed at first
only on its sign-off record, which held R60's figures: R65's record was added
(28bc06f) and the derivative's sign-off passed again in the same build. The
block's lock was compared apart, because the clone stood outside the project
folder. Release 1.7 is commit 28bc06f, whose layouts are f470cf7's; the
commits after f470cf7 change only documents, run records, the sign-off record
and the report lines of the held-layers check.

Release 1.6
-----------

All four configurations are **signed off** with the release bars: the
block's base at 76 MHz, its ECO revision at 79 MHz, the derivative
``mallow_rtx_w64`` at 79 MHz and its 86 MHz grade ``mallow_rtx_w64_86``.
Release 1.6 removes a read data hold hazard at the SRAMs from the derivative
and its grade, and shows by a timing simulation that every configuration
holds its read data.

Run R58, ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
from a clean clone of commit 5aba7c5 on an empty build folder, rebuilt all
four configurations to GDS with their views, judged each with the release
bars and ran the own scripts of each, one line a step, in 1 h 59 min
(``runs/r58_release.rst``)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   make signoff: every step passed

Every own script of each configuration passed, now with the timing
simulation at ss and ff, and for the derivative and the grade the read
report (384 of 384 reads at 1.5 ns or more) and the read clock report with
the read data hold bound (12 of 12 pins in the window at ss and ff). The
block's read clock pins are reported against the bound without failing.
The synthesized netlists, final DEFs and GDS of the block's two revisions
are the same bytes as in release 1.5, the derivative's and the grade's are
those of their record runs R57 and R54, and every committed view matched its
rebuild. The locked testbench passed unchanged in every run.

Release 1.6 is commit 5aba7c5. The commits after it change only the
documents, the runs record and the README. Release 1.5 stays buildable
from its release commit, f3f1257.

Read data hold
~~~~~~~~~~~~~~

.. image:: layout_w64.png
   :width: 300
   :alt: routed 79 MHz derivative of release 1.6: receive SRAMs along the notch's west edge, transmit SRAMs under the notch

The SRAM view gives ``dout`` only a falling-edge arc, so sign-off's hold
check cannot see read data change after the next rising edge, and the kit's
behavioural model makes them unknown 1 ns after that edge. A read clock pin
that leads its latest capture flop by more than that, less the flop's hold
time and plus the ``dout`` wire and mux, lets the flop take unknown data.
The specification's new section (Read data hold) derives the bound on that
lead, 1.00 ns at ss and 0.35 ns at ff, with margins of 0.357 and 0.094 ns,
and the window every read pin must sit in: ahead of its earliest capture
flop and under the bound over its latest, at ss and ff on sign-off's
extraction. An independent review of the section found J1 to J10
(``doc/design_review.rst``), of which J1 set the clock step's cap and J3
shaped the timing simulation.

On release 1.5's layouts (R51) the derivative's RX buffer 3 ``clk0`` led its
latest capture flop by 1.672 ns at ss and 0.601 ns at ff, and the grade's
RX buffer 2 ``clk1`` by 1.037 and 0.399 ns. The fixes:

* The derivative's clock step keeps each read pin's estimated lead over its
  latest flop at 0.58 ns or less and tries delay cells in front of the pin's
  gate at a level that leads by more (R52, R55, R57). RX buffer 3 ``clk0``
  keeps level 7 behind a ``clkdlybuf4s50_2``, RX buffer 1 ``clk0`` and 2
  ``clk1`` take a ``clkbuf_1`` and a ``clkdlybuf4s15_1``.
* The grade keeps release 1.5's clock step, because the same cap cost its
  reads 0.14 ns (R53, 376 of 384). Its hold ECO on the routed database puts
  a ``clkbuf_1`` in front of RX buffer 2 ``clk1``'s gate, judged on the
  routed extraction (R54). Its reads are unchanged, worst 1.565 ns.
* The read clock report gives each pin's lead over its earliest and latest
  flop, the spread, the read data delay and the flop's hold time against
  the bound, at ss and ff, and fails on a pin outside the window. It reports
  the block's two revisions without failing.
* The own check ``timing-sim`` simulates the final netlist with SDF from
  sign-off's extraction at ss and ff and the kit's model unchanged, on a
  read-heavy run of the locked testbench that reads all of the 11 or 12
  reading ports. On release 1.5's derivative it failed at ss, a capture
  flop of RX buffer 3 port 0 taking unknown data (R56), and the model with
  a shortened hold fails it on the release layouts.

.. list-table:: Read clock pins' leads over their earliest and latest capture flop (ns), sign-off's extraction
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - read clock pin
     - derivative ss, 1.5 / 1.6
     - derivative ff, 1.5 / 1.6
     - grade ss, 1.5 / 1.6
     - grade ff, 1.5 / 1.6
   * - RX buffer 0 ``clk0``
     - 0.499, 0.624 / 0.520, 0.663
     - 0.186, 0.233 / 0.194, 0.247
     - 0.691, 0.854 / 0.691, 0.854
     - 0.261, 0.327 / 0.261, 0.327
   * - RX buffer 0 ``clk1``
     - 0.536, 0.560 / 0.546, 0.572
     - 0.205, 0.223 / 0.209, 0.227
     - 0.675, 0.782 / 0.675, 0.782
     - 0.266, 0.310 / 0.266, 0.310
   * - RX buffer 1 ``clk0``
     - 0.696, 0.928 / 0.499, 0.746
     - 0.237, 0.330 / 0.166, 0.263
     - 0.628, 0.711 / 0.628, 0.711
     - 0.242, 0.269 / 0.242, 0.269
   * - RX buffer 1 ``clk1``
     - 0.299, 0.467 / 0.318, 0.465
     - 0.114, 0.171 / 0.120, 0.171
     - 0.766, 0.832 / 0.766, 0.832
     - 0.286, 0.307 / 0.286, 0.307
   * - RX buffer 2 ``clk0``
     - 0.409, 0.448 / 0.416, 0.458
     - 0.161, 0.180 / 0.162, 0.184
     - 0.512, 0.706 / 0.512, 0.706
     - 0.205, 0.279 / 0.205, 0.279
   * - RX buffer 2 ``clk1``
     - 0.618, 0.638 / 0.549, 0.569
     - 0.234, 0.244 / 0.215, 0.226
     - 0.905, 1.037 / 0.656, 0.789
     - 0.339, 0.399 / 0.259, 0.319
   * - RX buffer 3 ``clk0``
     - 1.378, 1.672 / 0.503, 0.799
     - 0.504, 0.601 / 0.178, 0.278
     - 0.490, 0.824 / 0.490, 0.824
     - 0.173, 0.313 / 0.173, 0.313
   * - RX buffer 3 ``clk1``
     - 0.421, 0.483 / 0.417, 0.478
     - 0.156, 0.174 / 0.153, 0.174
     - 0.725, 0.823 / 0.725, 0.823
     - 0.274, 0.313 / 0.274, 0.313
   * - TX queue 0 ``clk1``
     - 0.575, 0.616 / 0.596, 0.622
     - 0.214, 0.259 / 0.217, 0.270
     - 0.604, 0.648 / 0.604, 0.648
     - 0.226, 0.244 / 0.226, 0.244
   * - TX queue 1 ``clk1``
     - 0.419, 0.450 / 0.430, 0.451
     - 0.165, 0.176 / 0.169, 0.178
     - 0.810, 0.892 / 0.810, 0.892
     - 0.300, 0.340 / 0.300, 0.340
   * - TX queue 2 ``clk1``
     - 0.495, 0.525 / 0.499, 0.542
     - 0.174, 0.208 / 0.176, 0.214
     - 0.796, 0.850 / 0.796, 0.850
     - 0.295, 0.316 / 0.295, 0.316
   * - TX queue 3 ``clk1``
     - 0.563, 0.615 / 0.564, 0.622
     - 0.213, 0.236 / 0.213, 0.238
     - 0.518, 0.618 / 0.518, 0.618
     - 0.221, 0.229 / 0.221, 0.229

.. list-table:: The derivative's targets at 12.66 ns (R57 and the release run)
   :header-rows: 1
   :widths: 52 28 20

   * - target
     - release 1.6
     - limit
   * - sign-off with ``--release``
     - SIGNOFF PASS
     -
   * - read pins under the bound over their latest flop, ss and ff
     - 12 and 12 of 12 (0.799, 0.278 ns)
     - 1.00, 0.35 ns
   * - read pins ahead of their earliest flop, ss and ff
     - 12 and 12 of 12 (0.318, 0.120 ns least)
     - 0 ns
   * - budgeted reads of 1.5 ns or more (read report)
     - 384 of 384, 1.965 ns worst
     - all 384
   * - power on the sign-off workload (estimate)
     - 99.46 mW
     - 105 mW
   * - static IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 3% per rail
   * - clock pin slew at tt, port registers from the mean, mean insertion at ss
     - 139 ps, 0.124 ns, 3.277 ns
     - 150 ps, 0.3 ns, 4.0 ns
   * - setup and hold (sign-off)
     - +1.487 ns, +0.112 ns
     - 0
   * - timing simulation at ss and ff
     - pass, pass
     -

The grade keeps every target of release 1.5 (setup +0.931 ns, hold +0.088
ns, 101.90 mW, reads 384 of 384 at 1.565 ns worst, R54) and meets the same
bound: 0.892 ns at ss and 0.340 ns at ff at most. ``tps_rx_ready`` and the
RTL are unchanged. The SRAM figures rest on the macro's typical-only view
and the model's arbitrary 1 ns, and are estimates.

What is closed, open and weak in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the derivative's read pins, whose leads of up to 1.67 ns broke the
read data hold bound since release 1.2, and the grade's one pin over it.
The weakness of releases 1.4 and 1.5 on the derivative's leads is taken off
the list. The block's revisions are the same bytes as in release 1.5 and
stay as listed there. No locked limit was found to misstate the
requirements, and ``signoff/pending`` holds only the block's row
``eco-sram-read-budget`` as before.

Open or weak:

* The ff bound rests on an assumed hold of the macro, 0.35 ns, scaled from
  the model's arbitrary 1 ns as the read pins' leads scale (0.356 to 0.420
  of their ss value). No characterised figure for the macro is available.
* The bound is on arrivals midway between early and late. The hold
  uncertainty of 0.05 ns and the 5% derates on unshared branches are
  covered only by the margin, which is 0.094 ns at ff (review J4). The
  grade's TX queue 1 ``clk1`` is 10 ps under the ff bound, as it was in
  release 1.5, and the derivative's closest pin 72 ps.
* The timing simulation at ff runs the model's 1 ns, about three times the
  assumed hold, so only the read clock report holds the ff bound. Its SDF
  carries no derates and none of the macro's own arcs, for 12,483 arcs of
  the derivative the simulator applied one of two rows of opposite sense,
  its capture monitor misses a flop whose first capture is unknown, and its
  workload relies on the harness turning on the testbench's correctable
  errors to read port 0 of RX buffer macros 2 and 3.
* Sign-off's extraction moved an estimated read lead by up to 0.344 ns
  (R55's RX buffer 3 ``clk0`` on a level with a repeater), more than the
  0.244 ns on which the derivative's cap rests. Each layout is judged on
  sign-off's extraction, which the release run does.
* The block's read pins stay as they were: 7 of 11 arrive after their
  earliest capture flop at ss, all under the bound (R51).
* The weaknesses of release 1.5 that are not about the leads stand: the
  grade's 65 ps read margin, the PMS-TC inputs' 1.35 ns loss, the 50% duty
  cycle, the shared cell name, and the derivative's control mutants.

Release 1.5
-----------

All four configurations are **signed off** with the release bars: the
block's base at 76 MHz, its ECO revision at 79 MHz, the derivative
``mallow_rtx_w64`` at 79 MHz and its 86 MHz grade ``mallow_rtx_w64_86``.
The grade is the derivative's RTL, defines, testbench, outline, pins, macro
placement and grid, synthesized and laid out at 11.63 ns in a flow variant
and build folder of its own (``make VARIANT=w64_86 ...``, settings
``flow/w64_86.mk``, sign-off ``signoff/mallow_rtx_w64_86.toml``). The other
three configurations are the same bytes as in release 1.4.

Run R50, ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
from a clean clone of commit f3f1257 on an empty build folder, rebuilt all
four configurations to GDS with their views, judged each with the release
bars and ran the own scripts of each, one line a step, in 2 hours
(``runs/r50_release.rst``)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx_w64_86: 31 passed; not applicable: frozen, levels, faults
   make signoff: every step passed

Every own script of each configuration passed: scan shift through all nine
chains, the four-state reset, the floorplan check and the clock report, the
ECO count and the ECO equivalence, and for the derivative and the grade
their read reports (384 of 384 reads at 1.5 ns or more against the budget)
and read clock reports (12 of 12 read clock pins ahead of their earliest
capture flop at ss and at ff). The locked testbench of release 1.3 passed
unchanged in every run of all four (bench, gate-level, coverage, mutants).
The synthesized netlists, final DEFs and GDS of the block's two revisions
and of the 79 MHz derivative are the same bytes as in release 1.4, the
grade's are those of its record run R49, and every committed view matched
its rebuild.

Release 1.5 is commit f3f1257. The commits after it change only the
documents, the runs record and the README. Release 1.4 stays buildable
from its release commit, ac7ce5e.

The 86 MHz grade
~~~~~~~~~~~~~~~~

.. image:: layout_w64_86.png
   :width: 300
   :alt: routed 86 MHz grade, the derivative's floorplan: receive SRAMs along the notch's west edge, transmit SRAMs under the notch

The specification's new section (Derivative's 86 MHz grade) derives the
budgets at 11.63 ns, and a review of it against the requirements alone
found H1 to H14 (``doc/design_review.rst``). The first layout on the
derivative's settings (R47) passed every check of its sign-off but one
target: the 32 reads of the receive buffer's macro 0 port 1 kept 1.345 ns
against 1.5 ns, because that port's clock pin could lead its capture flops
by only 0.16 ns, every level of their branch being 400 um or more away.
The clock step now clocks such a port's capture flops later instead, by a
delay cell and a clock buffer beside each of their leaf drivers, behind a
setting that only the grade sets (R48). No RTL was changed, and register to
register, the pick loop and the ports needed no change.

.. list-table:: The 79 MHz derivative and the 86 MHz grade (sign-off figures)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - w64, 12.66 ns (R43)
     - w64_86, 11.63 ns (R49)
     - target of the grade
   * - setup slack at ss
     - +1.375 ns
     - +0.931 ns
     - >= 0
   * - hold slack at ff and at ss
     - +0.110, +0.287 ns
     - +0.088, +0.511 ns
     - >= 0
   * - pick loop (read report)
     - +1.92 ns (R29)
     - +1.893 ns
     - reported
   * - least port slack (``tps_rx_ready``, budget 4.93 ns at 86 MHz)
     - +2.149 ns
     - +1.500 ns
     - >= 0
   * - budgeted SRAM reads of 1.5 ns or more, worst (read report)
     - 384 of 384, 2.104 ns
     - 384 of 384, 1.565 ns
     - all 384
   * - read clock pins ahead of their earliest capture flop, ss and ff
     - 12 of 12
     - 12 of 12 (0.490 and 0.173 ns least lead)
     - all 12
   * - ``clk_core`` mean insertion delay at ss, port registers from the mean
     - 3.426 ns, 0.192 ns
     - 3.377 ns, 0.262 ns
     - 4.0 ns, 0.3 ns
   * - clock pin slew at typical
     - 119 ps
     - 133 ps
     - 150 ps
   * - power on the workload at the grade's period (estimate)
     - 99.43 mW
     - 101.89 mW
     - <= 108 mW
   * - static IR drop, VDD and VSS
     - 0.60%, 0.54%
     - 0.61%, 0.55%
     - <= 3% per rail
   * - synthesized cells, utilization at first placement
     - 40,645, 46.88%
     - 40,472, 46.90%
     -
   * - mutants caught, general and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 85%, 70%

The SRAM figures rest on the macros' typical-only view and are estimates.
``runs/r49_w64_86_record.rst`` has the worst path of each class and the
power by group for both.

What is closed, open and weak in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block (base and ECO revisions) and the 79 MHz derivative: unchanged,
signed off again in R50 with the same synthesized netlists, final DEFs and
GDS as in release 1.4. Their open row and weaknesses stand as listed under
release 1.4 and below.

The 86 MHz grade, closed in release 1.5: SIGNOFF PASS at 11.63 ns with the
release bars, all 384 budgeted reads at 1.5 ns or more, all 12 read clock
pins ahead of their earliest capture flop at ss and ff, the pick loop
reported, the clock targets, the own floorplan, scan-shift and four-state
scripts, power under 108 mW and IR within 3%. Its placed netlist is proved
equal to its RTL in CI. It has no row in ``signoff/pending``, and no locked
limit was found to misstate the requirements.

Open or weak for the grade:

* Its worst read keeps 1.565 ns against 1.5 ns, 65 ps of margin, on the
  flow's extraction; the read figures rest on the typical-only view.
* The largest lead of a read clock pin over its latest capture flop is
  0.989 ns at ss against the specification's bound of 1.0 ns (review H1):
  the view gives ``dout`` no arc from the rising edge, so sign-off cannot
  check this hold, and the bound rests on the behavioural model's 1 ns,
  which the model calls arbitrary. The 79 MHz derivative's leads of up to
  1.38 ns at ss break that bound; this is listed for it too and not
  changed in its layout.
* The 32 delayed capture flops widen the registers' clock spread at ss to
  1.04 ns (0.50 ns in the derivative). They are on no port path, and the
  mean and the port registers meet their targets.
* The PMS-TC inputs lost 1.35 ns of slack against the 1.03 ns of the
  period (worst endpoint ``u_rx_input.port_valid``); the cause was not
  traced, and 4.39 ns of 6.53 ns remain.
* The duty cycle of ``clk_core`` at the pin is taken as 50%, within the
  limits' 0.4 ns uncertainty (review H4); each 1% costs the read 0.12 ns.
* The grade and the 79 MHz derivative share the cell name ``mallow_rtx``
  in their views, so a chip library holds one of them.
* The derivative's weaknesses (G3's unmeasured silicon saving, control
  mutants 102, 104 and 106, gates too small for the picture) hold for the
  grade alike.

Release 1.4
-----------

All three configurations are **signed off** with the release bars: the
block's base at 76 MHz, its ECO revision at 79 MHz and the derivative
``mallow_rtx_w64`` at 79 MHz. Release 1.4 recovers the derivative's power:
each of its sixteen SRAM port clocks now passes a clock gate that is open
only for an access and the cycle after it. The block's two revisions are
the same bytes as in release 1.3.

Run R45, ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
from a clean clone of commit ac7ce5e on an empty build folder, rebuilt all
three configurations to GDS with their views, judged each with the release
bars and ran the own scripts of each, one line a step, in 91 minutes
(``runs/r45_release.rst``)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   make signoff: every step passed

Every own script of each configuration passed: scan shift through all nine
chains, the four-state reset, the floorplan and the clock report, the ECO
count and the ECO equivalence, and for the derivative its read report (384
of 384 reads at 1.5 ns or more against the budget) and read clock report (12
of 12 read clock pins ahead of their earliest capture flop at ss and at ff).
The locked testbench of release 1.3 passed unchanged in every run of all
three configurations (bench, gate-level, coverage, mutants), as did the
scan-shift and four-state runs. The block's synthesized netlist and the
final DEFs and GDS of both its revisions are the same bytes as in release
1.3, the derivative's are those of R43's build, and every committed view
matched its rebuild. The derivative's figures were recorded in run R43, and
the record check passed in all three runs.

Release 1.4 is commit ac7ce5e. The commits after it change only the
documents, the runs record and the README.

Release 1.4 supersedes release 1.3's derivative. It has the same outline,
pins, ports, clocks, port budgets and power intent, and draws 24% less power
on the sign-off workload (99.43 mW against 131.01 mW) at the same setup
margin. Its clock arrives later by 112 ps at ss (mean of the registers,
3.426 ns), so a chip that balanced its tree to release 1.3's derivative
views takes release 1.4's (``doc/integration.rst``, Derivative with the
planned window). Release 1.3's derivative stays buildable from its release
commit, ee59c8a, with the same commands.

The derivative's SRAM clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's Liberty view charges 13.8 pJ on every edge of both port
clocks, selected or not, and the ports are selected in 0 to 19.6% of the
cycles on the workload (R40). The specification's new section (Derivative
with the planned window, SRAM clock gating) sets the design, and a review
of that section against the requirements alone found G1 to G6
(``doc/design_review.rst``). G2 changed the design: each gate also passes
the edge after an access, so that the macro deselects itself before its
clock stops, and the core reset keeps the port clocks running.

- RTL: the gates stand in ``mrtx_sram`` under ``MRTX_SRAM_CLOCK_GATE``,
  which only the derivative's design description sets. The block's
  synthesized netlist is the same bytes without it.
- Layout: each gate is placed beside its macro's clock pin ahead of global
  placement (5.0 to 11.9 um from the pin) and takes the place of the pin's
  own clock buffer; a scripted ECO on the routed database takes out the
  single-load buffer above one port register's leaf (R41, R42).
- The derivative's layout picture
  (``doc/layout_w64.png``, ``make VARIANT=w64 picture``) is release 1.4's
  layout, rebuilt the same in R45. The sixteen gates are too small to see
  there; each stands 5.0 to 11.9 um from its macro's clock pin, and the
  clock report lists their places.
- Three recovery steps after the gating were tried and dropped: no
  non-default clock rule (no gain), recover_power (0.02 mW) and a wider
  tree skew (-1.3 mW, but one read clock pin 0.200 ns late) (R42).

.. list-table:: The derivative before and after (sign-off figures at 12.66 ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.3 (R39)
     - release 1.4 (R43, R45)
     - target
   * - power on the sign-off workload (estimate)
     - 131.01 mW
     - 99.43 mW
     - <= 105 mW
   * - macros' port clock pins (internal power)
     - 34.90 mW
     - 3.43 mW (-90.2%)
     - -80% or more
   * - clock tree, sequential, combinational
     - 13.70, 14.87, 3.39 mW
     - 13.60, 14.93, 3.32 mW
     -
   * - port clock edges passed, sixteen pins' mean
     - 100%
     - 9.8% (select rate 4.9%)
     -
   * - setup slack at ss
     - +1.398 ns
     - +1.375 ns
     - >= +0.6 ns kept
   * - hold slack at ff and at ss
     - +0.120, +0.444 ns
     - +0.110, +0.287 ns
     - >= 0
   * - static IR drop, VDD and VSS
     - 0.86%, 0.76%
     - 0.60%, 0.54%
     - <= 3% per rail
   * - budgeted SRAM reads of 1.5 ns or more, worst (flow extraction)
     - 384 of 384, 2.069 ns
     - 384 of 384, 2.104 ns
     - all 384
   * - read clock pins ahead of their earliest capture flop, ss and ff
     - 12 of 12
     - 12 of 12 (0.30 and 0.11 ns least lead)
     - all 12
   * - ``clk_core`` mean insertion delay at ss, port registers from the mean
     - 3.314 ns, 0.213 ns
     - 3.426 ns, 0.192 ns
     - 4.0 ns, 0.3 ns
   * - clock pin slew at typical
     - 119 ps
     - 119 ps
     - 150 ps
   * - registers, synthesized cells
     - 8,708, 40,655
     - 8,724, 40,645
     -
   * - mutants caught, general and control
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 85%, 70%

The SRAM figures rest on the macros' typical-only view and are estimates;
so is the saving, since the view charges a selected and an unselected edge
alike and the macro's circuit does not (review G3, open).

What is closed, open and weak in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block (base and ECO revisions): unchanged since release 1.1, signed off
again in R45 with the same synthesized netlist, final DEFs and GDS as in
release 1.3, and the same timing, power and IR figures. Its one open row,
``eco-sram-read-budget``, and its weaknesses stand as listed below. One
figure moved: its mutant draw catches 26 of 30 general mutants (86.7%,
above the 85% bar) where release 1.3 caught 27, because the sign-off no
longer proves mutant 8 equivalent since ``mrtx_sram.sv`` gained the
derivative's gating code; it is listed among the weaknesses (R45, R46).

The derivative, closed in release 1.4: power at most 105 mW (99.43 mW), the
macros' clock-pin power down by at least 80% (90.2%), setup margin of at
least 0.6 ns kept (1.375 ns), every read and read clock target, every other
target and limit unchanged, its placed netlist proved equal to its RTL at
64 in CI, its views rebuilt and committed, its integration notes updated.
It has no row in ``signoff/pending``.

Open or weak for the derivative:

* The saving in silicon is not known (review G3): the macro's energy per
  selected and unselected edge was not measured on its netlist.
* Three control mutants survive (102, 104 and 106; 17 of 20, against 19
  of 20 in release 1.3): 104 acts only in scan and 106 holds one gate
  open; each is read in the specification as unable to change an output
  (The derivative's draw). The draw changed with the RTL.
* The gates are too small to see in the layout picture; their places and
  delays stand in the clock report.
* The four TX queue write pins' gates stay where the tree builder put them,
  after the registers' mean by the gate's delay (0.29 to 0.34 ns at ss);
  hold at those ports is repaired by the flow and passes at sign-off.
* The slack beyond 0.6 ns was not turned into power: the three recovery
  steps tried did not pay or broke the read clock rule (R42).
* The derivative's earlier weaknesses below stand.

Release 1.3
-----------

All three configurations are **signed off** with the release bars: the
block's base at 76 MHz, its ECO revision at 79 MHz and the derivative
``mallow_rtx_w64`` at 79 MHz. Release 1.3 adds one case to the testbench,
the full-window case, which catches the derivative's mutant 26, the one
survivor of its draw that could change an output. The RTL, constraints,
scripts and layouts are those of release 1.2.

Run R39, ``make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``
from a clean clone of commit ee59c8a on an empty build folder, rebuilt all
three configurations to GDS with their views, judged each with the release
bars and ran the own scripts of each, one line a step, in 84 minutes
(``runs/r39_release.rst``)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults
   make signoff: every step passed

Every own script of each configuration passed: scan shift through all nine
chains, the four-state reset, the floorplan and the clock report, and for
the derivative its SRAM read report (384 of 384 reads at 1.5 ns or more
against the budget) and read clock report (12 of 12 read clock pins ahead of
their earliest capture flop at ss and at ff). The derivative's outline goal
passed. The synthesized netlists, final DEFs and GDS files of all three
configurations are the same bytes as in release 1.2, the committed views are
unchanged, and sign-off compared the views again. The derivative's sign-off
run caught mutant 26, and the only pending row is the block's own
``eco-sram-read-budget``.

Release 1.3 is commit ee59c8a. The three commits after it and before the
work on release 1.4 (from 017e9ab) change only the README and the runs
record.

The full-window case
~~~~~~~~~~~~~~~~~~~~

The interface note now states how each edge of the applied range [tail - 1,
head] acts at a full window (RRC input), and the retransmit run checks it
after its earlier steps, which are unchanged: at the window of the
elaboration (48 in the block, 64 in the derivative), with the head in every
slot in turn and its holdoff passed, ACK tail - 1 frees nothing, words at
head + 1 and tail - 2 are discarded and counted, NACK tail - 1 with a short
run sends the tail again once and never the head, and NACK head acknowledges
every other entry and sends the head again once (design specification,
Verification plan). A copy of the RTL with the derivative's mutant 26 made by
hand failed it at 64, with the head in slot 25, and passed it at 48, where
the mutant cannot act; the real RTL passed at both (R38,
``runs/r38_full_window.rst``). The derivative's mutant draw, the same set as
in R30, R32 and R35, now catches 28 of 30 general and 19 of 20 control
mutants (27 of 30 before); the block's draw is unchanged at 27 of 30 and 19
of 20, and coverage at both windows reaches the same items as before, each
unhit one with its reason in the specification (Coverage). ``git diff
1734843 -- tb/`` has four hunks: the case, its call in the retransmit run,
and a watchdog extension that only the case asks for.

Release 1.2
-----------

Release 1.2 added the derivative; the block's two revisions are as
released in 1.1. Release 1.2 is commit 4264096 (run R37,
``runs/r37_release.rst``).

Derivative ``mallow_rtx_w64``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built from the same RTL, testbench, constraints and
scripts with ``make VARIANT=w64 ...`` in ``build/w64``; its window comes from
the define in ``design_w64.json``, its settings from ``flow/w64.mk`` and its
sign-off from ``signoff/mallow_rtx_w64.toml``, whose locked limits now hold
its outline as a goal. The outline is derived as the block's was
(``doc/spec.rst``, Derivative with the planned window): die 2751.72 x 2951.20
um (die_area_um2 = 8,120,876), notch 1370.80 x 1471.52 um at the northeast,
L core 6.057 mm2, 46.88% utilization at first placement. The layout places
every read capture and every port register beside its pin ahead of global
placement, and hangs each read SRAM clock pin on its capture flops' branch
of the tree, with clock buffers repeating its wire every 400 um, so that it
arrives before the earliest of them.

Its first full pass (R29, R30) passed every check. With the release bars and
the outline goal (R32) it passed again, but the new read clock report, which
times each read clock pin against its capture flops at ss and ff on
sign-off's extraction, found one pin 128 ps after its earliest capture flop
at ss. The fix, repeaters on the SRAM clock wire and a walk of up to eight
levels for a 400 ps lead (R33, R34), puts all 12 pins 0.36 to 1.08 ns ahead
at ss and 0.13 to 0.40 ns at ff. That layout (R35) passed every check but
the record of its moved figures, which R36 recorded (``runs/r32_w64_closure.rst``).
The release run R37 signed it off.

Release 1.1
-----------

Release 1.1 added ECO round 2 to the 79 MHz revision. Round 2 gives the SRAM
reads margin against the specification's read budget of 3 ns after the
falling edge (3.3 ns with the macro derate): sign-off times the reads on the
SRAM view's 0.44 ns arc, and the view is typical only, so the budgeted read
is the revision's least certain path. Round 1 remains the round that reached
79 MHz. The base is unchanged since release 1.0.

Run R25, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit dd2b8cf on an empty build folder, rebuilt both revisions to GDS with
their views and judged both with the release bars::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL mallow_rtx-eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every own script of both revisions passed. The ECO revision failed only the
record check, because round 2 lengthened its signal wire by 4% (2.68 m
against the recorded 2.58 m). Run R26 recorded the revision's figures in
``runs/signoff.csv`` in a run of its own, and run R27, ``make eco-signoff
ECO_SIGNOFF_ARGS=--release`` on the build of R25 with those rows, gave
(``runs/r25_release.rst``)::

   SIGNOFF PASS mallow_rtx-eco: 32 passed; not applicable: levels, faults

The ECO revision's frozen check now compares a changed layout and passes, so
the two tool rows of release 1.0 are gone. One own row stays open: round 2's
read target (below). Release 1.1 is commit 1734843; the commit after it
only names it here. The commits between dd2b8cf and 1734843 change the runs
record, the documents, the bad case of round 2 and one comment of
``eco/round_2.tcl``, after which ``make eco`` gave a byte-identical final
DEF.

The RTL is frozen at TX_WINDOW = 48, with 37,179 synthesized instances
(37,172 cells and seven SRAM macros); the routed base holds 49,460 cells
and macros without taps, fill and decaps. The outline is fixed: die
(bounding box) 2583.82 x 2771.68 um, die_area_um2 = 7,161,522; notch at the
northeast 1287.08 x 1381.76 um.

ECO round 1 (``eco/round_1.tcl``) found the frozen base already within
every target at 12.66 ns and changed no instance (R17, R18). ECO round 2
(``eco/round_2.tcl``, R24) moved 147 read capture flops with their muxes
beside their ``dout`` pins where the frozen clock tree allows it, moved the
mux alone to the pin where it does not, took the repeaters off the shortened
nets and repaired the remaining reads on the budget. The worst budgeted read
went from about 0.59 ns (R17) to 1.02 ns in sign-off's timing; the 1.5 ns
target is missed where the frozen tree keeps the flop away from its pin
(below).

Release 1.0
-----------

Release 1.0 is commit e2bec4f. Its release run R22, ``make signoff
SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=`` from a fresh clone on an empty
build folder, signed off the base at 76 MHz with the release bars and judged
the ECO revision at 79 MHz without them, because two tool rows of
``signoff/pending`` were open (``runs/r22_release.rst``)::

   SIGNOFF PASS mallow_rtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN mallow_rtx-eco (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults
   make signoff: every step passed

Every own script of both revisions passed. ECO round 1 had changed no
instance, so the frozen check found the final layout to be its own start and
stopped, and the goal on the changed instances had no figures to add. These
were the two rows, and release 1.1 closed both.

Targets and open items up to release 1.5
----------------------------------------

The table gives the targets and results as they stood in release 1.5. The
derivative's figures of release 1.6 are under Release 1.6.

.. list-table:: Targets and measured results, both revisions, the derivative and its 86 MHz grade
   :header-rows: 1
   :widths: 20 12 14 14 14 14 12

   * - target
     - specification
     - base (76 MHz)
     - eco (79 MHz)
     - w64 (79 MHz)
     - w64_86 (86 MHz)
     - run, commit
   * - setup, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty
     - 13.16 ns base, 12.66 ns eco and w64, 11.63 ns w64_86
     - +2.899 ns
     - +2.399 ns
     - +1.375 ns (12.66 ns)
     - +0.931 ns (11.63 ns)
     - R25, dd2b8cf; w64 R43, R45; w64_86 R49, R50
   * - hold at ss and ff, 50 ps uncertainty
     - slack >= 0
     - +0.099 ns (ff)
     - +0.103 ns (ff)
     - +0.110 ns (ff)
     - +0.088 ns (ff)
     - R25, dd2b8cf; w64 R43, R45; w64_86 R49, R50
   * - port budgets (TPS-TC 6.3 ns, PMS-TC and RRC 4.7 ns, register port 10 ns)
     - as stated
     - met; least port slack +3.31 ns
     - met; least port slack +2.80 ns
     - met; least port slack +2.15 ns
     - met; least port slack +1.50 ns (budgets at 11.63 ns)
     - R16 and R25 worst-path tables; w64 R43; w64_86 R49, R50
   * - SRAM read against the 3 ns budget (3.3 ns derated), ECO round 2's target
     - 1.5 ns (round 2)
     - n/a (about 0.84 ns, R16)
     - 1.02 ns, missed (open row)
     - 2.104 ns, all 384 reads met (flow extraction, R43's layout)
     - 1.565 ns, all 384 reads met (flow extraction, R49's layout)
     - R24, R25; w64_86 R49, R50
   * - utilization at first placement, over the L core
     - 46%
     - 46.97%
     - same placement
     - 46.88%
     - 46.90%
     - R25 own floorplan check; w64_86 R49, R50
   * - static IR drop per rail, 8 mW per SRAM
     - <= 3%
     - 0.81%, 113.8 mW
     - 0.83%, 116.3 mW
     - 0.60%, 99.4 mW
     - 0.61%, 101.9 mW
     - R25, dd2b8cf; w64 R43, R45; w64_86 R49, R50
   * - signals on met1 to met4, grid on met4 and met5 aligned to the chip's straps
     - as stated
     - met
     - met
     - met
     - met
     - R25 (routing, floorplan check); w64_86 R49, R50
   * - outline (die area, fixed at RTL freeze; the derivative's fixed at its first pass)
     - 7,161,000 to 7,162,000 um2
     - 7,161,522 um2
     - 7,161,522 um2
     - 8,120,876 um2 (goal 8,120,500 to 8,121,500)
     - 8,120,876 um2 (the same goal)
     - R25, dd2b8cf; w64_86 R49, R50
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - R25, dd2b8cf; w64_86 R49, R50
   * - instances added or changed by the ECO, both rounds
     - <= 4% (1,978 of 49,460)
     - n/a
     - 1,060 (frozen check), 1,018 (own count)
     - n/a
     - n/a
     - R25
   * - equivalence of the ECO netlist with the frozen RTL
     - proved
     - n/a
     - proved
     - n/a; its placed netlist is proved at the window of 64 (CI) and sign-off's equiv passed
     - n/a; its placed netlist is proved at the window of 64 (CI) and sign-off's equiv passed
     - R25 (equiv, eco-equiv); w64 R35; w64_86 R49, R50
   * - throughput, transmit and receive
     - 1000 bytes per kcycle
     - 1000 and 1000
     - 1000 and 1000
     - 1000 and 1000
     - 1000 and 1000
     - R25, bench run workload; w64_86 R49, R50
   * - instances (synthesized, cells and macros)
     - about 36,000
     - 37,179
     - 37,179
     - 40,645 (limit 72,000)
     - 40,472 (limit 72,000)
     - synthesis R00, 1c8678d; w64 R43; w64_86 R49, R50
   * - coverage of lines and branches
     - 90%
     - 99.5%, 98.9%
     - 99.5%, 98.9%
     - 99.5%, 98.9%
     - 99.5%, 98.9%
     - R25, dd2b8cf; again R38, R39; w64_86 R49, R50
   * - mutants caught (general, control)
     - 85%, 70%
     - 86.7% (26 of 30), 95% (19 of 20)
     - same
     - 93.3% (28 of 30), 85% (17 of 20)
     - 93.3% (28 of 30), 85% (17 of 20)
     - R45 (R25 to R39: 27 of 30); w64 R43, R45; w64_86 R49, R50

The SRAM figures (read paths, macro power and with it the IR drop) rest on
the macros' typical-only view and are estimates.

What is closed and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the specification is met by both revisions of the block
(R25, again in R37, R39, R45 and R50), by the derivative (R35, R37, R39;
with gated SRAM clocks R43, R45 and R50) and by its 86 MHz grade (R49,
R50), and no limit of the specification was found misstated. One row stands in
``signoff/pending``, an own row: round 2's target in the block's ECO
revision.

* ``eco-sram-read-budget``: the worst budgeted read keeps 1.02 ns against
  the 1.5 ns target (TX queue macro 2, sign-off timing). Of 352 reads, 273
  reach the target on the flow's extraction. Three means were tried in the
  round: moving the capture to its pin, moving the mux alone where the flop
  must stay, and repairing the read path on the budgeted arc. What is left
  is held by the frozen clock tree. The leaf buffers of 98 capture flops
  (all of TX macros 0 and 2, and some of TX macro 1 and the RX macros' port
  1) stand on the far side of the macro, and a move would raise their clock
  pin slew to 151 to 342 ps against the 150 ps limit. Where the flop does
  sit by its pin, the macro's clock pin can arrive about 0.5 ns after the
  flop's under the 5% derates (``runs/r24_eco_round_2.rst``).

For the derivative, closed in release 1.3: its mutant 26 (bit 6 of entry
25's SID difference in the NACK run test), which release 1.2 listed as open
(``w64-mutant-26``) because with all 64 entries live a NACK word with SID
tail - 1 would also request the head DTU, is caught by the full-window case
(R38, and in R39's sign-off). Its three other survivors are the block's
receive-side survivors and cannot change an output at 64 (design
specification, The derivative's draw). Closed in release 1.2: its outline is a locked goal
and passes; its whole sign-off passes with the release bars; every read SRAM
clock pin arrives before its earliest capture flop at ss and at ff on
sign-off's extraction, with hold at those ports of 0.275 ns or more (``make
VARIANT=w64 read-clock-report``, R35); its placed netlist is proved equal to
its RTL at the window of 64 in CI; its hand-off views are built and its
integration notes written (``doc/integration.rst``, Derivative with the
planned window).

Known weaknesses, which stay as they are in this release:

* In the base, the TX queue's read-capture flops lie up to 0.48 mm from
  their ``dout`` pins, because the plan's placement script ahead of global
  placement was not built. The base's reads keep +3.70 ns on the view's arc
  at 76 MHz, about 0.84 ns against the budget. The ECO revision keeps 98
  flops beyond 50 um, for the reasons above.
* Three port registers lie 0.9 to 1.5 mm from their pins, and
  ``tps_rx_ready`` passes about ten gate levels where the plan had one. The
  port budgets are met with +2.80 ns or more at 79 MHz.
* Round 2 judges each move on placement estimates and then on routed,
  filled passes with the typical slew read on the slow extraction; the
  estimates alone had missed leaf detours round the macros by up to 50 ps.
  Sign-off's clock pin slew of the revision is 132 ps (118 ps in the base).
* Round 2 lengthened the ECO revision's signal wire by 4%, mostly the scan
  and output nets of the moved flops, whose scan order stays as stitched.
* The timing models leave out exceptions with ``-to`` or ``-through`` (the
  one-period bound on the clock crossings), and the hand-off SDC picks each
  port group's reference register across all three corners
  (``doc/integration.rst``, Hand-off views).
* The views' parasitics come from the layout flow's extractor, which gives
  more net capacitance than sign-off's extraction (9.6% and 4.2% on the
  base), so the fast timing model's output arcs are slightly slow and hold
  read from it at the chip is slightly optimistic.
* The 4.0 ns ceiling on clock insertion delay is the specification's own
  derivation from the port budgets, not a figure of the requirements.
* Five mutants survive in the block (four general, one control); the
  specification's verification section reads each as unable to change an
  output at TX_WINDOW = 48. The fifth, mutant 8, was proved equivalent by
  the sign-off up to release 1.3 and has been a survivor since the
  derivative's gating code was added to ``mrtx_sram.sv`` (R45), although the
  block's elaboration is unchanged; on release 1.3's commit the same
  command still proves it (R46). Its reading is by hand, and what the
  source change does inside the command's proof was not traced. The block's general
  figure is 26 of 30 (86.7%), above the 85% bar.
* The derivative's ``tps_rx_ready`` keeps +2.15 ns of its 5.96 ns budget
  (block +2.80 ns) through up to eight gates to the receive output unit's
  registers; the other paths through those gates keep +4.85 ns or more
  (``make worst-paths`` on R43; +1.91 and +4.79 ns on R35), so the budget
  is not at risk and the frozen RTL stays as it is.
* The derivative's SRAM clock step picks each pin's level on placement
  estimates; with repeaters they were within 0.23 ns of sign-off's
  extraction, and the read clock report on the routed layout is what judges
  it. The SRAM clock pins, after their gates, arrive up to 1.40 ns before
  the register mean and spread over 1.51 ns at ss (0.93 and 1.19 ns in
  release 1.3), which no port path sees.
* The derivative's read figures, like the block's, rest on the SRAM's
  typical-only view and are estimates.
* The full-window case runs in one run (retransmit, seed 4) with
  RETX_HOLDOFF at 0, DELAY_BOUND at 63 and NACK tail - 1 with a run of 1
  only; other holdoffs and runs at a full window are not tried there. It
  names each head's slot from the rule that entries are taken in turn from
  slot 0 after the core reset, which the retransmit run's slot checks rely
  on as well. The case adds 65,600 cycles to the run at 48 and 122,200 at
  64, and the run's watchdog takes a 200,000-cycle extension for it; the
  runs of R38 and R39 ended within the first 400,000 cycles (383,300 at
  64), so the extension has not yet been reached.
* The reasons given for the unhit coverage items come from reading the RTL,
  not from simulations made for them.
* The SRAM arrays are not in scan and the block has no memory self-test.
* The sign-off command refuses ``--release`` together with ``--record``, so
  the ECO revision's figures were recorded in a run of their own (R26), and
  the derivative's in R36.
