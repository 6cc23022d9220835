R16: whole sign-off of the base revision
========================================

R16 is the layout of the frozen RTL (TX_WINDOW = 48, 37,179 instances) with
the hold repair stage of R15, built by ``make signoff`` at commit 858be34. The
flow ran from a clean build folder up to routing at commit 580a5a4, and the
hold repair and final stages ran on that database when the stage was added;
a clean clone of 858be34 rebuilt the same final DEF (``make gds``, 69 s with
8 threads, identical content apart from the header). The sign-off run was
made with ``--record``, which wrote ``runs/signoff.csv``.

Result
------

The verdict line of the run::

   SIGNOFF PASS mallow_rtx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the report (``build/signoff``, not committed)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``record`` is not applicable in a run that writes the figures; the next whole
run compares against them.

=================================  ============================================
Figure                             R16
=================================  ============================================
Setup slack, ss_100C_1v60, func    +2.899 ns at 13.16 ns
Setup slack, ss_100C_1v60, shift   +17.122 ns at 40 ns
Hold slack, ff_n40C_1v95           +0.099 ns (func and shift)
Hold slack, ss_100C_1v60           +0.402 ns
Clock latency, skew, slew          3.32 ns at ss, 0.380 ns, 118 ps at tt
Port skew                          0.278 ns (limit 0.5 ns with macros)
Power on the workload              113.8 mW, of it 85.5 mW in the seven SRAMs
Static IR drop                     0.81% (14.7 mV), limit 3%
Coverage                           99.5% of lines, 98.9% of branches
Mutants                            26 of 30 general, 16 of 20 control
DRC, router markers, LVS           0, 0, passed (SRAMs as the kit's black boxes)
Cell area, placed cells            502,504 um2, 49,453 (with taps and fill)
Signal wire length                 2.58 m
=================================  ============================================

Sign-off reports utilisation over the core's bounding box (35.9%); the
specification's 46% is taken over the L-shaped core at the first placement,
which the floorplan check measures (46.97%).

What was not judged
-------------------

* The SRAM macros have a typical view only, so their timing carries a 10%
  derate and every figure that rests on them (the half-period read paths,
  macro power) is an estimate.
* ``frozen`` and ``rebuilt`` have nothing to judge until the ECO revision and
  committed views exist; ``levels`` and ``faults`` list nothing.
* The 79 MHz ECO revision has not been started.

Worst paths
-----------

The sign-off's ``setup.rpt`` lists the five worst paths of each path group,
which hides the interfaces behind the register-to-register paths. We broke
them out with ``flow/worst_paths.tcl`` (``make worst-paths
SIGNOFF_DIR=build/final-signoff``). It times the sign-off's own layout,
parasitics, libraries and SDC variables of each mode and corner with the
committed SDC, and it reproduces R16's worst setup and hold slack and mean
clock arrivals to 0.5 ps in all six sessions. The tables below are from its
output, ``build/worst_paths/final-signoff.txt`` (not committed). Registers are
named without their synthesis suffix, and distances are taken in x plus y.

.. list-table:: Setup at ss_100C_1v60, func, 13.16 ns (R16)
   :header-rows: 1
   :widths: 10 12 8 20 18 32

   * - group
     - paths
     - slack (ns)
     - endpoint
     - startpoint
     - limited by
   * - clk_core
     - register to register
     - +2.899
     - ``u_rx_release.reader_word[1]``
     - ``u_rx_release.sym_now[0]``
     - A ripple chain of seven full adders (6.0 ns) in the release unit and an 18-load select net, with the capture clock 0.36 ns ahead of the launch clock.
   * - clk_core
     - SRAM read, half period
     - +3.702
     - ``u_tx_queue.g_macro[0].captured[16]``
     - TX queue macro 0, ``dout1[16]``
     - The capture flop sits by port 0's pins on the macro's south edge, so port 1's data leave the north edge and run about 1.1 mm around the macro through four buffers and the port mux (1.63 ns).
   * - clk_core
     - register to SRAM
     - +10.693
     - TX queue macro 0, ``csb1``
     - ``u_tx_queue.g_macro[0].csb1``
     - Four gates and 1.56 ns to the chip select, against a whole period.
   * - clk_reg
     - register to register
     - +16.219
     - ``u_reg_bridge.reg_rdata[23]``
     - ``u_reg_bridge.request_flag``
     - The bridge's read-data select fans out to the read-data flops through three inverter stages, 2.7 ns of the 20 ns period.
   * - clk_core
     - ``tps_tx_*`` inputs
     - +4.447
     - ``u_tx_framer.port_valid``
     - ``tps_tx_valid``
     - The input register is placed 1.3 mm from its pin, behind three buffers (0.9 ns), and the 6.3 ns budget takes the rest.
   * - clk_core
     - ``tps_tx_ready``
     - +3.782
     - ``tps_tx_ready``
     - ``u_tx_framer.tps_tx_ready``
     - The register is placed 1.5 mm from its pin, and six buffers and inverters carry the net across (1.7 ns after clock to Q).
   * - clk_core
     - ``tps_rx_ready``
     - +3.312
     - ``u_rx_output.byte_used[2]``
     - ``tps_rx_ready``
     - The ready input feeds the output unit's byte count through about ten gate levels (2.2 ns).
   * - clk_core
     - ``tps_rx_*`` outputs
     - +4.253
     - ``tps_rx_data[1]``
     - ``u_rx_output.tps_rx_data[1]``
     - Three buffers over 0.55 mm to the west edge, 1.3 ns after clock to Q.
   * - clk_core
     - ``pms_tx_*`` inputs
     - +6.041
     - ``u_tx_output.request_q``
     - ``pms_tx_req``
     - The input buffer and an antenna buffer (1.0 ns) inside the 4.7 ns budget.
   * - clk_core
     - ``pms_tx_*`` outputs
     - +5.426
     - ``pms_tx_data[4]``
     - ``u_tx_output.pms_tx_data[4]``
     - The register sits 0.9 mm south of its pin on the notch edge, and five buffers and inverters take 1.8 ns after clock to Q.
   * - clk_core
     - ``pms_rx_*`` inputs
     - +5.781
     - ``u_rx_input.port_data[3]``
     - ``pms_rx_data[3]``
     - A hold delay cell (dlygate4sd3_1, 1.42 ns) in front of the register.
   * - clk_core
     - ``rrc_*`` inputs
     - +5.678
     - ``u_tx_window.rrc_word_q[22]``
     - ``rrc_rx_word[22]``
     - A hold delay cell of 1.38 ns at the input, as above.
   * - clk_core
     - ``rrc_*`` outputs
     - +6.552
     - ``rrc_tx_word[15]``
     - ``u_rx_release.rrc_tx_word[15]``
     - One output buffer (0.8 ns after clock to Q), and the 4.7 ns budget.
   * - clk_reg
     - ``reg_*`` inputs
     - +8.193
     - ``u_reg_bridge.address_port[4]``
     - ``reg_addr[6]``
     - One input buffer (0.85 ns) against the 10 ns budget.
   * - clk_reg
     - ``reg_*`` outputs
     - +7.576
     - ``reg_ack``
     - ``u_reg_bridge.reg_ack``
     - Four buffers over 0.6 mm to the south edge, 1.3 ns after clock to Q.
   * - path delay
     - clock crossings
     - +11.030
     - ``u_reg_bridge.reg_rdata[25]``
     - ``u_reg_bridge.read_hold[25]``
     - 1.47 ns of path against the one-period bound without clock latency.
   * - path delay
     - reset pins
     - +11.879
     - input A0 of mux ``_30168_``
     - ``rst_core_n``
     - Five buffers (1.28 ns) to the reset bypass of scan mode. Case analysis blocks that input in func, and the synchronizer's own reset pin has +12.262 ns.
   * - asynchronous
     - recovery
     - +6.079
     - ``u_rx_release.rx_idle``
     - ``u_core_reset_sync.sync``
     - The synchronized core reset reaches the core's registers through its bypass mux and 16 buffers (6.0 ns) from the synchronizer near the south edge.

No path is in the "gated clock" group. Hold at the fast and the slow corner,
func (the shift mode gives the same worst figures):

.. list-table:: Hold, func (R16)
   :header-rows: 1
   :widths: 10 10 8 22 18 32

   * - corner
     - group
     - slack (ns)
     - endpoint
     - startpoint
     - limited by
   * - ff_n40C_1v95
     - clk_core
     - +0.099
     - ``u_tx_queue.g_macro[2].captured[17]``, scan input
     - ``u_tx_queue.g_macro[2].captured[20]``
     - A scan hop from Q straight to the neighbour's scan input, with the capture clock 0.18 ns after the launch clock.
   * - ff_n40C_1v95
     - clk_core
     - +0.101
     - ``u_rx_input.port_data[2]``
     - ``pms_rx_data[2]``
     - The input counts from the mean clock arrival, and this register's clock comes 0.23 ns after it (the cause of R15).
   * - ff_n40C_1v95
     - clk_reg
     - +0.134
     - ``u_reg_bridge.wdata_port[1]``
     - ``reg_wdata[1]``
     - A zero minimum input delay against one input buffer (0.17 ns).
   * - ff_n40C_1v95
     - asynchronous
     - +0.158
     - ``u_reg_bridge.reg_rdata[7]``
     - ``u_reg_reset_sync.sync``
     - The register-port reset reaches the read-data flops through a mux and one buffer, 0.42 ns against a removal time of 0.20 ns.
   * - ss_100C_1v60
     - clk_core
     - +0.402
     - TX queue macro 1, ``addr0[7]``
     - ``u_tx_queue.g_macro[1].addr0[7]``
     - The address register drives the macro pin directly (0.65 ns from its clock), and the macro's clock pin is reached 0.49 ns after the register's.
   * - ss_100C_1v60
     - clk_reg
     - +0.522
     - ``u_reg_bridge.wdata_port[1]``
     - ``reg_wdata[1]``
     - As at the fast corner.
   * - ss_100C_1v60
     - asynchronous
     - +0.556
     - ``u_reg_bridge.reg_rdata[6]``
     - ``u_reg_reset_sync.sync``
     - As at the fast corner.

Three points of the tables disagree with what the design notes expect, and
none of them costs slack at 76 MHz:

* The TX queue's capture flops are not within 50 um of their ``dout`` pins.
  Measured to the nearer of the two ports' pins, 20, 31 and 32 of the 32
  flops of macros 0, 1 and 2 are farther, up to 0.48 mm.
* Port registers are not all near their pins. The registers of
  ``tps_tx_valid``, ``tps_tx_ready`` and ``pms_tx_data[4]`` are 1.3, 1.5 and
  0.9 mm away, and ``tps_rx_ready`` passes about ten gate levels, not one.
* The SRAM read rests on the typical view's 0.40 ns read arc (0.44 ns
  derated). With the specification's 3 ns budget in its place the SRAM read
  row would keep about 0.84 ns.
