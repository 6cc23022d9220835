R56: timing simulation of release 1.5's layouts
===============================================

R56 ran the new own check ``timing-sim`` on the four layouts of the release run R50, with SDF
written from R50's sign-off extraction at ss (maximum delays) and ff (minimum), each
configuration at its own period. The workload is the locked testbench's ``reorder`` test with
the harness's correctable errors at 500 per mille. Each corner took 58 to 99 s on two threads.

The derivative fails at ss, on the pin that the read clock report puts 1.672 ns ahead of its
latest capture flop (R51). This is the input on which the check is seen to fail::

   TIMING SIM FAIL: TIMING FAIL: 384557.871 ns: capture flop u_rx_buffer.capture0[96]$_DFFE_PP_
     took an unknown value (and 3 more)

A probe in the simulation measured that pin 1.396 ns ahead of ``capture0[96]``, in line with the
timer, so the wire into the macro's clock pin was annotated. The unknown data then reached
``tps_rx_data`` at cycle 32,126, and the testbench failed on wrong bytes. The correction path
wrote unknown bytes back into macro 3, and 974 timing-check violations followed at its
capture flops.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - layout (R50)
     - period
     - ss
     - ff
     - reads, annotation
   * - block base
     - 13.16 ns
     - pass
     - pass
     - 11 read ports, each read 29 times or more; 52,151 cells of 52,151 matched
   * - block ECO revision
     - 12.66 ns
     - pass
     - pass
     - 11 read ports, 59 times or more
   * - derivative
     - 12.66 ns
     - **fail**
     - pass
     - 12 read ports, 66 times or more at ff; 120,870 IOPATH, 134,805 INTERCONNECT and
       130,227 TIMINGCHECK rows applied at ss, none unresolved
   * - 86 MHz grade
     - 11.63 ns
     - pass
     - pass
     - 12 read ports, 41 times or more

The grade passes at ss with its RX buffer 2 ``clk1`` 1.037 ns ahead of its latest flop, over
the specification's bound but under the model's own limit of about 1.36 ns, as the
specification says the ss simulation must. At ff every layout passes, because the model's
1 ns is about three times the hold that the specification assumes there. The only other
violations were at the first stages of the two register-port synchronizers, between
``clk_reg`` and ``clk_core``.

The bad case, the kit's model copied outside the repository with ``T_HOLD`` at 0.1 ns, failed
on the grade at ss with unknown ``pms_tx_data`` (3,640.190 ns). On the block, whose read pins do
not lead, a short ``T_HOLD`` alone failed nothing, and the block's copy also holds its read data
unknown until 8 ns after the falling edge, on which the base failed at its first capture
(``u_rx_buffer.capture1[27]``, 6,603.760 ns).

Not covered: the SDF carries no derates and none of the macro's own arcs, for 12,483 arcs the
simulator applied one of two rows of opposite sense, the capture monitor misses a flop whose
first capture is unknown (the output checks cover it), and the workload depends on the
harness's errors to read port 0 of RX buffer macros 2 and 3.
