R15: hold repair of a port register on the routed database
==========================================================

The whole sign-off run of the routed layout that followed R14 failed slack
on one hold path, at tt_025C_1v80 and ff_n40C_1v95 in both modes::

   fail slack: hold/func/tt_025C_1v80: -0.019453 ns (at least 0), pms_rx_data[4] to u_rx_input.port_data[4]$_DFF_P_/D; 1 of 16561 endpoints miss, by 0.01945 ns
   -0.0245   slack (VIOLATED)   ff_n40C_1v95, pms_rx_data[4] -> input268 (clkbuf_2) -> u_rx_input.port_data[4] D

Cause
-----

Port delays count from the mean clock arrival at the registers. At the fast
corner the reference register is reached at 1.207 ns, while the clock of
``u_rx_input.port_data[4]`` arrives at 1.438 ns, 0.23 ns after the mean.
That is inside the 0.5 ns that the clocks check allows, but the input path
holds only the port buffer (clkbuf_2, 0.13 ns), so the data arrive before
the hold time ends. The hold repair after the clock tree works on estimated
parasitics and saw this endpoint with enough slack to pass its margin.

Fix
---

A new stage runs between routing and the final stage. It extracts the routed
database with the flow's rules, reads the constraints again with the clock
arrivals of that layout, and looks for register data pins reached from an
input port with less than 0.08 ns of hold slack at the fast corner. Each one
gets a delay cell (dlygate4sd3_1) in front of its pin. Only the new cells
are legalized, and only the nets they touch are rerouted. When no pin falls
under the margin, the routed database is passed on unchanged.

On that layout the stage found one pin, the one above::

   hold eco: 1 port register pin(s) under 0.08 ns of hold slack at fast
     before   -0.0092 ns  u_rx_input.port_data[4]$_DFF_P_/D
   hold eco: rerouting net268
   hold eco: rerouting hold_eco18896
   [INFO DRT-0199]   Number of violations = 0.
     after     0.3354 ns  u_rx_input.port_data[4]$_DFF_P_/D

The flow's own extraction read this path 15 ps more optimistic than
sign-off did before the change, which the margin covers. In sign-off's timing of R15
the path holds with 0.319 ns at ff_n40C_1v95 and 0.498 ns at tt_025C_1v80,
and the delay cell takes 0.35 ns and 0.54 ns of it.

Result
------

The layout was rebuilt from a copy of that build. Every stage before the
new one was kept, and the stages from the new one on were run again.

=========================  ============  ============
Figure                     Before        R15
=========================  ============  ============
Setup slack, ss_100C_1v60  +2.899 ns     +2.899 ns
Hold slack, ff_n40C_1v95   -0.0245 ns    +0.0986 ns
Hold slack, tt_025C_1v80   -0.0195 ns    +0.1752 ns
Port path, ff_n40C_1v95    -0.0245 ns    +0.3193 ns
Port path, tt_025C_1v80    -0.0195 ns    +0.4981 ns
slack check                44 of 45      45 of 45
Cells added                0             1
=========================  ============  ============

Hold slack is the worst of the func and shift modes, which agree. Setup
slack did not move, the cell area grew by the one cell (502,504 um2 against
502,494), and the router left no markers.

The whole sign-off run of R15 passed 29 checks, among them slack, clocks,
electrical, placement, routing, antenna, drc, lvs, equiv, gatesim, power and
ir. One check failed::

   error run: runs/signoff.csv has no row for mallow_rtx: run once with --record, and commit it
   SIGNOFF FAIL mallow_rtx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check needs a run with ``--record`` and its row committed, which
this run did not make. The stage was also run once on R15's own routed
database, where it found no pin under the margin and wrote an exact copy.
