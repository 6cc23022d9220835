R40: where the derivative's power goes
======================================

R40 is a reading of release 1.3's derivative as sign-off measured it in the
release run R39 (commit ee59c8a, ``mallow_rtx_w64``). Nothing was built or
run again. We read three files of that run's sign-off folder:

- ``report.json``, the power figures and their groups,
- ``power/instances.tsv``, the power of every instance,
- ``activity/activity.tcl``, the toggle rate and the share of time at 1 of
  every pin, from the gate-level simulation of the final netlist on the
  sign-off workload (``+test=workload +seed=1 +period_ns=12.66``, 93.7 us).

The figures are at the typical corner with sign-off's extraction. The
SRAM's Liberty view is typical-only, so every macro figure below is an
estimate.

Power by group
--------------

Sign-off splits the 131.0 mW two ways. Both add up to the total.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - group
     - mW
     - what it holds
   * - eight macros, internal
     - 34.90
     - 4.363 mW each, all of it on ``clk0`` and ``clk1``
   * - eight macros, leakage and switching
     - 0.15
     -
   * - eight macros, allowance
     - 64.00
     - the limits' 8.0 mW a macro for the array
   * - clock tree
     - 13.70
     - buffers, inverters and gates of the tree, and their wires
   * - sequential
     - 14.87
     - 8,708 flops
   * - combinational
     - 3.39
     -
   * - total
     - 131.01
     - 12,280 nJ over the workload

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - by kind
     - mW
   * - internal
     - 55.73
   * - switching
     - 11.14
   * - leakage
     - 0.14
   * - macro allowance
     - 64.00
   * - total
     - 131.01

The eight macros have the same internal power to the last digit, 4.3628
mW, whatever their traffic. The view charges 13.8 pJ on each rising and
each falling edge of both port clocks, with no condition on the chip
select, so each port clock pin costs 2 x 13.8 pJ x 78.99 MHz = 2.18 mW. The
measured clock rate is 78.99 MHz (``clk_core`` toggles 1.580e8 times a
second). This is 27% of the total and 60% of what the project's own cells
and macros draw beside the allowance.

Select rate of each macro port
------------------------------

Both chip selects are registers, set from reset and changed only at the
rising edge, so the share of time at which ``csb`` is low is the share of
cycles at whose end the macro samples an access. The last column is what
the port's clock pin would draw if its clock passed only those edges.

.. list-table::
   :header-rows: 1
   :widths: 35 10 15 20

   * - macro
     - port
     - select rate
     - gated pin, mW
   * - RX buffer 0
     - 0
     - 19.61%
     - 0.428
   * - RX buffer 0
     - 1
     - 16.64%
     - 0.363
   * - RX buffer 1, 2, 3
     - 0, 1
     - 0
     - 0
   * - TX queue 0, 1, 2
     - 0
     - 6.92% each
     - 0.151 each
   * - TX queue 0, 1, 2
     - 1
     - 6.92% each
     - 0.151 each
   * - TX queue 3
     - 0, 1
     - 0
     - 0
   * - all sixteen pins
     -
     - 4.9% on average
     - 1.69

Port 0 of every TX macro only writes, one word every fourth cycle into one
of its macros in turn (the workload keeps 48 of the 64 slots in use, and
no DTU reached the fourth macro). Port 1 reads at the same rate. The
workload's RX traffic stays within the first macro of the RX buffer, which
port 0 writes as the deframer delivers words and port 1 reads as the
release drains them.

Expected figure after gating
----------------------------

A clock gate at each of the sixteen port clock pins that passes only the
rising edges with an asserted chip select, and the falling edge after each,
takes the macros' internal power from 34.90 mW to 1.69 mW, a fall of 95%.
The gates themselves draw little: a closed register gate of the same cell
reads 2.1 uW in R39, and the busiest 12.7 uW, so sixteen add at most 0.2
mW. The clock buffers that now drive each macro pin stay, since each will
drive its gate.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - R39
     - expected
   * - macros, internal
     - 34.90 mW
     - 1.69 mW
   * - clock tree, with the sixteen gates
     - 13.70 mW
     - 13.9 mW or less
   * - total on the workload
     - 131.0 mW
     - about 98 mW
   * - macro clock pin power
     -
     - 95% lower

This is below the 105 mW that the derivative's power recovery aims at with
the gating alone, and it leaves the further recovery to the logic as the
smaller step. What this reading cannot say is the timing cost of the gate's
delay in each macro clock path, which the layout will show: the read clock
rule (each read clock pin ahead of its earliest capture flop), the
budgeted reads, and hold at the macro's input pins.
