R13 and R14: whole sign-off run of the real RTL
===============================================

R13 is the first layout of the committed RTL (TX_WINDOW = 48, 36,922
instances after synthesis) that passed the quick checks, and we gave it one
whole sign-off run. The run used a copy of the SDC with ``set_max_transition
0.75 [current_design]``, which the committed SDC does not have yet, and the
design's working-tree RTL, which had moved on from the committed one.

Result
------

22 checks passed, among them routing, antenna, grid, placement, macros,
slack, clocks, electrical, sdc, constrained, equiv, crossings, drc and lvs.

=====================  ===========  ==========================================
Figure                 R13          Note
=====================  ===========  ==========================================
Setup slack            +2.697 ns    ss_100C_1v60, func
Hold slack             +0.114 ns    ff_n40C_1v95, func
Clock latency          3.30 ns      clk_core, ss, mean at the registers
Port skew              0.30 ns      limit 0.5 ns with macros
Router markers         0            router's checker run afresh
DRC, LVS               passed       SRAMs are the kit's black boxes
Cell area              487,170 um2  core 7.10 mm2
Wire length            2.52 m       signal nets
=====================  ===========  ==========================================

The failures::

   fail run/test=rs_errors,seed=2: BENCH FAIL: cycle 28856 (379751540): too few codewords with errors were sent
   fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 18 (236880): scan_out is not 0 in functional mode
   fail registers: 1785 of 8039 registers' next states differ from the RTL: u_tx_output.word_data[0], ...
   error run: runs/signoff.csv has no row for trial: run once with --record, and commit it

* bench, coverage and mutants failed on the working-tree RTL and bench,
  before any netlist was involved.
* gatesim, power and ir failed on the scan outputs. The stitched chain ends
  drove the ports directly, so the final netlist's scan outputs toggled in
  functional mode, where the RTL ties them to 0.
* rtl compared the layout with the working-tree RTL, which had changed since
  the layout's synthesis.
* record had no earlier figures to compare with.

R14: scan outputs gated by scan_en
----------------------------------

The stitch now ends each chain in an and2 with scan_en, so the scan outputs
are 0 in functional mode, as in the RTL. A tester samples them only while
scan_en is 1, so shift is unchanged.

=====================  ===========  ===========
Check                  R13          R14
=====================  ===========  ===========
gatesim                11 of 24     24 of 24
equiv                  passed       passed
Setup slack            +2.697 ns    +2.241 ns
Hold slack             +0.114 ns    +0.090 ns
=====================  ===========  ===========

R14 comes from a new placement (the stitch runs after global placement), so
its slack differs from R13's for that reason too.

The layout checks were run again on R14: placement, macros, grid, routing,
antenna, parasitics, corners, sdc, constrained, exceptions, crossings, drc
and lvs passed, and so did power and ir, which R13 could not reach.

=====================  ===========  ==========================================
Figure                 R14          Note
=====================  ===========  ==========================================
Power                  113.4 mW     workload run, tt_025C_1v80; SRAMs 85.5 mW
IR drop, VDD           0.42 %       7.6 mV, limit 3 %; fed at the L's edges
IR drop, VSS           0.38 %       6.8 mV
=====================  ===========  ==========================================

Not run on R14: the function group and rtl, which wait for the RTL and bench
to settle, and record, which needs a run of the committed configuration with
``--record`` once the SDC carries the slew limit.

