R29 and R30: first full pass of the derivative at 12.66 ns
==========================================================

The derivative ``mallow_rtx_w64`` is the block at the planned window of 64
DTUs, with four TX queue macros and eight SRAMs, closed directly at 79 MHz.
R29 is its first pass from synthesis to GDS, the whole sign-off run in
``func`` and ``shift``, the own scripts and the SRAM read report. R30 is the
same sign-off run with ``--record``, which wrote the derivative's rows of
``runs/signoff.csv``.

Commands, all with 8 layout threads:

* ``make VARIANT=w64 final gds`` and ``make VARIANT=w64 place-global``; the
  layout is that of commit 992b66b, and a rebuild at 8c62362 gave the same
  final DEF bytes (7406af36...).
* ``make VARIANT=w64 signoff-w64`` (25 minutes, DRC 1,465 s).
* ``make VARIANT=w64 own-checks own-checks-bad``, ``make VARIANT=w64
  read-report`` and ``make worst-paths`` on the sign-off run.
* R30: ``signoff run signoff/mallow_rtx_w64.toml --record`` on the same
  build, with the committed views of 206a2d0 compared.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - stage
     - result
   * - synthesis at 12.66 ns
     - 40,663 instances (40,655 cells, 8 macros), 399,956 um2 of cells, 8 s
   * - floorplan
     - die 2751.72 x 2951.20 um, L core 6.057 mm2, 8,708 flops take their scan twin, 7 s
   * - global placement
     - 1,188 registers and muxes beside SRAM pins and 152 port registers placed ahead of it;
       utilization 46.88% over the L core; 8 s
   * - clock tree
     - 90 gates moved to their registers, 12 read SRAM clock pins moved onto their capture
       branch (3 or 4 levels above the leaf); every clock target met; 17 s
   * - global route
     - no overflow in the final congestion report; 3.75 m estimated; 12 s
   * - detailed route
     - 0 violations; 2.77 m of signal wire on met1 to met4; 6 s
   * - hold stage, fill, GDS
     - no port register under the hold margin; final setup slack +1.35 ns on the flow's
       extraction

Sign-off
--------

R29 ended::

   SIGNOFF FAIL mallow_rtx_w64 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mallow_rtx_w64: run once with --record, and commit it

Every check of the layout passed: slack (45 items), clocks, electrical,
routing, antenna, grid, ir, drc, lvs, gatesim, equiv, rtl, coverage and
mutants among them. The one failure was the record check, which needs the
design's figures in ``runs/signoff.csv``. R30 wrote them, with the
derivative's committed LEF and Liberty compared by ``rebuilt`` (25 minutes,
DRC 1,511 s)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, R29)
     - derivative
     - target
   * - setup slack, func, ss, 12.66 ns
     - +1.421 ns
     - >= 0
   * - hold slack, worst corner (ff)
     - +0.113 ns
     - >= 0
   * - clock pin slew at typical
     - 125 ps
     - 150 ps
   * - clock latency (mean, ss)
     - 3.318 ns
     - 4.0 ns (specification)
   * - static IR drop
     - 0.86% (15.5 mV), 131 mW, estimate
     - 3%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - lines and branches covered
     - 99.5%, 98.9%
     - 90%
   * - mutants caught, general and control
     - 90%, 95%
     - 26 of 30, 14 of 20
   * - throughput, transmit and receive
     - 1000 and 1000 bytes per kcycle
     - 1000
   * - synthesized cells
     - 40,655
     - at most 72,000

Worst paths at ss in ``func`` (``make worst-paths``)::

   clk_core     register to register          1.4210  u_rx_input.alloc_slot[0]$_DFF_PP0_/D  from  u_rx_input.port_sod$_DFF_PP0_/Q
   clk_core     SRAM read                     4.4766  u_rx_buffer.capture0[97]$_DFFE_PP_/D  from  u_rx_buffer.g_macro[3].u_sram.u_macro/dout0[1]
   clk_core     register to SRAM              9.1890  u_rx_buffer.g_macro[0].u_sram.u_macro/csb1  from  u_rx_buffer.g_macro[0].csb1$_DFF_PP1_/Q
   clk_core     tps_tx_* inputs               4.1838  u_tx_framer.port_valid$_DFF_PP0_/D  from  tps_tx_valid
   clk_core     tps_rx_* inputs               1.9784  u_rx_output.tps_rx_data[2]$_DFFE_PP0P_/D  from  tps_rx_ready
   clk_core     pms_rx_* inputs               5.7265  u_rx_input.port_data[5]$_DFF_P_/D  from  pms_rx_data[5]
   clk_core     rrc_* inputs                  5.7717  u_tx_window.rrc_valid_q$_DFF_PP0_/D  from  rrc_rx_valid
   clk_reg      reg_* inputs                  8.0510  u_reg_bridge.req_port$_DFF_PP0_/D  from  reg_req

and the worst hold path at ss::

   clk_core     all                           0.3374  u_rx_buffer.g_macro[3].u_sram.u_macro/addr0[8]  from  u_rx_buffer.g_macro[3].addr0[8]$_DFFE_PP_/Q

The worst port path is still ``tps_rx_ready``, with its gate levels inside
the 5.96 ns budget (+1.98 ns, against +2.80 ns in the block's ECO revision).

SRAM reads and the pick loop
----------------------------

``make VARIANT=w64 read-report`` on the final database and the flow's final
extraction::

   reads: 384
   worst read slack on the macro's arc: 4.615 ns (u_rx_buffer.g_macro\[3\].u_sram.u_macro/dout0[1])
   worst budgeted read slack: 1.753 ns (u_rx_buffer.g_macro\[3\].u_sram.u_macro/dout0[1])
   reads with budgeted slack of 1.5 ns or more: 384 of 384
   capture flops beyond 50 um of their pin: 0 of 384
   largest distance: 25.0 um (u_tx_queue.g_macro\[2\].u_sram.u_macro/dout1[0])
   read clock pins no later than their earliest capture flop: 12 of 12, no later than the mean: 12 of 12
   worst through the pick unit: 1.919 ns, u_tx_window.valid[0]$_DFF_PP0_/Q to u_tx_pick.eligible[38]$_DFF_PP0_/D
   worst from the registered eligible vector: 2.160 ns, u_tx_pick.eligible[1]$_DFF_PP0_/Q to u_tx_output.slot[1]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM read at 79 MHz
     - block, ECO revision (R24, R25)
     - derivative (R29)
   * - captures beyond 50 um of their pin
     - 98 of 352
     - 0 of 384
   * - largest distance
     - 639 um
     - 25 um
   * - worst budgeted read (flow extraction)
     - 1.014 ns
     - 1.753 ns
   * - reads at 1.5 ns or more
     - 267 of 352
     - 384 of 384
   * - read clock pins no later than their earliest capture flop
     - 4 of 11
     - 12 of 12

These read figures rest on the typical-only SRAM view and are estimates.
The pick loop over 64 entries keeps +1.92 ns at ss.

Trials of the SRAM clock step
-----------------------------

Five layouts before R29 decided how the read clock pins are moved. Each
was judged on the own clock report of the final layout and on the read
report, and each change came from what the report showed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - trial
     - what the reports showed
     - change for the next
   * - clock buffer beside the macro, input moved to the capture leaf's parent
     - macro pins 0.07 to 0.36 ns after the earliest capture flop at the tree stage; the
       buffer's delay equals the leaf's
     - walk one level up at a time until the pin leads
   * - same, two levels up (wires of 100 to 764 um on the branch)
     - a port register 0.316 ns from the mean (limit 0.3): the long wire slowed the branch
     - drive the wire from a ``clkbuf_16`` beside the branch's driver
   * - ``clkbuf_16`` beside the branch driving the whole wire
     - clock pin slew 0.177 ns at typical (limit 0.150) on the longest wires
     - keep the pin's own buffer beside the macro and drive the wire from a second buffer
   * - two buffers, ``clkbuf_16`` at the branch
     - port register 0.313 ns from the mean: the ``clkbuf_16``'s input loaded a ``clkbuf_1``
       branch
     - ``clkbuf_8`` (half the input load)
   * - ``clkbuf_8``, lead 50 ps on estimates
     - every target met, but three port 0 pins 13 to 105 ps after their earliest flop once
       routed
     - lead of 150 ps, up to four levels (R29)

Own scripts
-----------

::

   own-check scan-shift w64: PASS 9 chains, 8708 flops
   own-check reset-x w64: PASS no control output unknown after both resets on the final netlist
   own-check floorplan w64: PASS placed and final, utilization 46.88% at first placement
   own-check clock-tree w64: PASS 10 targets met, clk_core mean 3.165 ns at the slow corner
   own-check-bad scan-shift w64: PASS the netlist with chain 3 broken failed on that chain alone
   own-check-bad reset-x w64: PASS the netlist with the reset of cfg_tx_enable tied off failed, cycle 20: tps_tx_ready is unknown
   own-check-bad floorplan w64: PASS 11 cases failed for their own fault and the clean one passed as a final layout
   own-check-bad clock-tree w64: PASS tighter limits (CLOCK_LATENCY_LIMIT=3.0 CLOCK_SLEW_LIMIT=0.100 CLOCK_OFFSET_LIMIT=0.1 CLOCK_OFFSET_SHARE=0.01) failed: 4 of 10 targets missed

What was not checked
--------------------

* The derivative's outline is not in its locked limits yet, so no check
  holds its die area; the own floorplan check holds it to its settings.
* No run used the release bars; the derivative is not signed off or
  released in this pass.
* The SRAM clock step judges the lead at ss on placement estimates only.
  Hold at ff after the move is left to sign-off, which passed (+0.113 ns).
* The read report's figures come from the flow's extraction, not
  sign-off's; sign-off's worst SRAM read on the arc was +4.477 ns.
* No ECO or equivalence check beyond sign-off's own ``equiv`` was run on
  the derivative's final netlist.
