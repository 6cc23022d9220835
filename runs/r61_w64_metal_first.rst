R61: the first metal revision
=============================

R61 is the first run of ``make VARIANT=w64 metal`` on R60's layout. Synthesis of the patched
RTL gave 42,100 instances against the derivative's 40,653, and the register-by-register
comparison found one differing point::

   NOT-EQUIVALENT (mode strict)
     first difference: u_reg_bridge.read_hold[2]$_DFFE_PP_:data in frame 1, differs-under-names

The difference was split into ``live_count == 64`` (7 inputs, 8 gates) and the strobe and STATUS
address terms, which became the AND of two decode nets of the layout and the strobe in 2 gates.
With the XOR, the AND of the parts and 6 ``buf_4`` repeaters, the ECO used 18 spares and changed
35 nets. The held-wire route ended with 0 violations and no antenna fault, fill was laid again
on met1 to met3, and the DEF comparison passed. Sign-off with ``--record`` then failed on four
checks, and was stopped before its decks::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst spare_8_and2_1_0/B 0.9998 ns (at most 0.75), _55142_/Y 0.9998 ns (at most 0.75)
   FAIL  frozen       8 of 10 items passed
           fail layer/via3: 1 changes: _01386_ (M3M4_PR gone from 724.27 203.66)
           fail layer/met4: 1 changes: _01386_ (M3M4_PR gone from 724.27 203.66)
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 8740 registers' next states differ from the synthesised netlist: u_reg_bridge.read_hold[2]
   FAIL  rtl          5 of 6 items passed

The 22 other checks that ran passed, among them the bench with the window-full case, gate
simulation, coverage, mutants, antenna, slack at every corner, power and IR drop. The own
checks passed on R61's layout as well (scan shift, four-state reset, floorplan against the
derivative, clock tree, timing simulation).

Causes and fixes:

- Slew. One decode net was driven by a ``nor2_1`` 200 um from the nearest cluster. A net is
  now tapped only where its driver has a drive of 2 or more (finding K1).
- Frozen via3 and met4. The other decode net had a met4 segment, which the ECO's route on met1
  to met3 lost. A net wired on met4 or met5 is no longer tapped, and the DEF comparison now also
  fails on a changed net that had a shape on a held layer before the ECO. Run on R61's layout,
  it reports the three shapes of ``_01386_``.
- Equivalence. The table of spare implementations tied the ``a21oi_1`` that stood for a NOR2
  with A2 at 0, which gives NOT B, and the ``o21ai_1`` for a NAND2 with A2 at 1. The table is now
  checked against the kit's Liberty before every ECO (``make metal-implementations``), and the
  check fails on R61's table with both entries named.
