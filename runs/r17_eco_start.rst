R17: the frozen base at 79 MHz
==============================

R17 is the starting point of the timing ECO. The sign-off's timing groups
(parasitics, electrical, corners, slack, constrained, clocks, sdc and
exceptions) were run with the ECO's configuration on the frozen base layout,
the final DEF of R16, so clk_core runs at 12.66 ns in func while clk_reg stays
at 20 ns and shift at 40 ns. The layout that sign-off exported is
byte-identical to R16's. The run wrote ``build/so_eco_start`` and its log
``build/so_eco_start.log`` (neither committed)::

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        45 of 45 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  sdc          21 of 21 items passed, 216 s
   figures: period_ns=12.66 setup_slack_ns=2.3988 hold_slack_ns=0.098637 timed_endpoints=37617 exceptions=10 excepted_endpoints=4612 max_delays_ns=52.66
   SIGNOFF PARTIAL mallow_rtx-eco (not signed off): 8 passed; not run: lock, design, bench, ...

Every check that ran passed. The groups by path, the hold endpoints and the
electrical worst cases below come from ``flow/worst_paths.tcl`` (``make
worst-paths SIGNOFF_DIR=build/so_eco_start``, output
``build/worst_paths/so_eco_start.txt``), which reproduces the run's worst
setup and hold slack and mean clock arrivals in all six sessions.

Margins by mode and corner
--------------------------

The figures are the run's ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in ns, against R16 at 13.16 ns.

==============  =============  =============  =============  =============
Mode, corner    Setup R16      Setup R17      Hold R16       Hold R17
==============  =============  =============  =============  =============
func, ss        +2.899         +2.399         +0.402         +0.402
func, tt        +4.766         +4.359         +0.175         +0.175
func, ff        +5.155         +4.905         +0.099         +0.099
shift, ss       +17.122        +17.122        +0.402         +0.402
shift, tt       +18.186        +18.186        +0.175         +0.175
shift, ff       +18.575        +18.575        +0.099         +0.099
==============  =============  =============  =============  =============

Shift is timed at 40 ns in both revisions, and hold does not depend on the
period, so only the setup of func moves. At tt and ff the worst path of R16
is the SRAM read of the TX queue, which has half a period and loses 0.25 ns.
At tt in R17 the ``tps_rx_ready`` input takes over with +4.359 ns.

Setup by group at ss_100C_1v60, func
------------------------------------

=================================  ========  ========  ========================================
Group, paths                       R16       R17       Worst endpoint in R17
=================================  ========  ========  ========================================
clk_core, register to register     +2.899    +2.399    ``u_rx_release.reader_word[1]``
clk_core, SRAM read (half period)  +3.702    +3.452    ``u_tx_queue.g_macro[0].captured[16]``
clk_core, register to SRAM         +10.693   +10.193   TX queue macro 0, ``csb1``
clk_reg, register to register      +16.219   +16.219   ``u_reg_bridge.reg_rdata[23]``
``tps_tx_*`` inputs                +4.447    +3.947    ``u_tx_framer.port_valid``
``tps_tx_ready``                   +3.782    +3.282    ``tps_tx_ready``
``tps_rx_ready``                   +3.312    +2.812    ``u_rx_output.byte_used[2]``
``tps_rx_*`` outputs               +4.253    +3.753    ``tps_rx_data[1]``
``pms_tx_*`` inputs                +6.041    +5.541    ``u_tx_output.request_q``
``pms_tx_*`` outputs               +5.426    +4.926    ``pms_tx_data[4]``
``pms_rx_*`` inputs                +5.781    +5.281    ``u_rx_input.port_data[3]``
``rrc_*`` inputs                   +5.678    +5.178    ``u_tx_window.rrc_word_q[22]``
``rrc_*`` outputs                  +6.552    +6.052    ``rrc_tx_word[15]``
``reg_*`` inputs                   +8.193    +8.193    ``u_reg_bridge.address_port[4]``
``reg_*`` outputs                  +7.576    +7.576    ``reg_ack``
path delay, clock crossings        +11.030   +10.530   ``u_reg_bridge.reg_rdata[25]``
path delay, reset pins             +11.879   +11.379   input A0 of mux ``_30168_``
asynchronous, recovery             +6.079    +5.579    ``u_rx_release.rx_idle``
=================================  ========  ========  ========================================

Every endpoint is the same as in R16, and the causes are those listed under
Worst paths in the record of R16. Each clk_core check over a whole period
loses exactly the 0.5 ns of the shorter period. The crossing and reset bounds
are one core period, so they lose 0.5 ns too. The SRAM read has half a period
and loses 0.25 ns, and the clk_reg paths, the register port among them, do
not move. No group lost more than 0.5 ns.

Hold and electrical limits
--------------------------

Hold is the same as in R16 at every endpoint: +0.099 ns at ff_n40C_1v95 (a
scan hop in the TX queue's capture flops, then ``pms_rx_data[2]`` at
+0.101 ns) and +0.402 ns at ss_100C_1v60 (a TX queue address pin).

The electrical limits do not depend on the period either, and func and shift
give the same worst cases:

============================  =====================================  ===========  ===========  ========
Check at ss_100C_1v60         Pin                                    Limit        Worst        Margin
============================  =====================================  ===========  ===========  ========
Slew, cell pins               ``u_rx_buffer.g_macro[1].din0[28]``,   0.75 ns      0.466 ns     0.284 ns
                              scan input
Slew, listed SRAM pins        TX queue macro 1, ``addr1[8]``         0.75 ns      0.527 ns     0.223 ns
Capacitance                   RX buffer macro 3, ``dout1[9]``        27.56 fF     20.73 fF     6.83 fF
Fanout                        RX buffer macro 0, ``dout0[13]``       4            2            2
============================  =====================================  ===========  ===========  ========

The sign-off's ``max_slew.rpt`` heads its list with ``addr1[8]`` at
0.527 ns against the SRAM view's own 0.04 ns, which no cell of the kit meets.
The configuration lists those pins, which are held to the SDC's 0.75 ns
instead. At tt_025C_1v80 and ff_n40C_1v95 every worst case is smaller (slew
0.324 and 0.226 ns on the same SRAM pin, capacitance 18.58 and 17.23 fF).

Conclusion
----------

The frozen base database already meets every timing target at 12.66 ns. Its
worst setup slack is +2.399 ns at ss_100C_1v60 in func, every port keeps at
least +2.812 ns within the specification's budgets, hold keeps +0.099 ns, and
no electrical limit moved. The ECO therefore has no timing path to mend, and
whatever its rounds change must keep these margins.

What was not judged
-------------------

* The run covered the timing groups only. Among others, the ``goals``
  (period and the ECO's 4% instance limit), ``frozen``, ``drc``, ``lvs`` and
  ``equiv`` checks were not run.
* The SRAM read rests on the typical view's 0.40 ns read arc (0.44 ns with
  the derate). With the specification's 3 ns budget in its place the SRAM
  read would keep about 0.59 ns at 79 MHz, still positive but no longer the
  comfortable margin that the table shows.
