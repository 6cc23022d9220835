R70: the second metal revision's first layouts
==============================================

R70 is the first run of ``make VARIANT=w64 METAL_REVISION=w64_metal2 metal`` on the first metal
revision's layout (R65), with the patch of R69. The patched RTL synthesized to 40,533 instances.
The register-by-register comparison first ended with no answer, because ``window_full_seen`` had
no partner::

   INCONCLUSIVE (mode strict)
     diagnosis (unchecked): registers without partner (none found): golden u_registers.window_full_seen$_DFF_PP0_
     diagnosis (unchecked): 1 points rest on registers without partner and were not compared in full

With the new register's output cut into an input of both netlists, it listed two points, the
data of ``read_hold[1]`` and ``read_hold[3]``.

The patch stage
---------------

The first mapping needed 73 gates (20 for ``read_hold[1]``, 22 for ``read_hold[3]``, 31 for the
flop's cone), because each part decoded the address again and the taps of the first revision's
decode nets were refused. The bridge's two clusters hold 13 free spares after the first revision,
so these gates went up to 980 um away. Four changes, each on the patch stage alone, brought the
count to 15:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - change
     - gates
     - cause
   * - first mapping
     - 73
     - a part in one place was never tried for reuse; a cone of 25 inputs was above the split limit
   * - parts in one place tried for reuse; split limit 26; truth tables built by doubling
     - 49
     - the long divisions of the old build took minutes at 25 inputs
   * - first revision's final netlist for reuse; drive 1 admitted within 150 um; tie cells valued
     - 35
     - the first revision's nets carry ties, which had no value, so its decode nets were unknown
   * - new register admitted as a cover term; AND with a NAND of nets and inputs
     - 15
     - ``read_hold[3]`` is the STATUS decode AND the flag; the flag's part is the flag AND NOT the decoded write

A latent fault surfaced on the way: a part equal to one layout net stopped the script with an
unbound local, because that branch had never been reached in the first revision.

The ECO stage
-------------

The first ECO runs stopped twice. The new nets took the first revision's names (``eco_rectify_0``
exists), so the revision's nets are named ``eco2_*``. Then no spare buffer was left within reach
of a gate placed 600 um away. With the 15-gate patch the layout routed with 0 violations and no
antenna fault, and the DEF comparison passed (34 changed nets). Sign-off's electrical, slack and
frozen checks gave::

   FAIL  frozen       9 of 10 items passed
           fail clock_tree: 1 changes: spare_50_dfrtp_1_0 (was on spare_50_tie.LO, is on clkbuf_leaf_69_clk_core.X)
   FAIL  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 21 pins over; worst spare_50_xor2_1_0/A 2.981 ns (at most 0.75), _55261_/Y 2.981 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst _55261_/Y 55.51 fF (at most 26.56), spare_49_nor2_1_0/Y 58.19 fF (at most 50.36)
   PASS  slack        45 of 45 items passed
   figures: period_ns=12.66 setup_slack_ns=0.96805 hold_slack_ns=0.11546

The frozen failure is the one that the table's ``except`` is for, and that entry was added with
the line as printed. The electrical failures are two nets. The old D of ``read_hold[3]``, from an
``o21ai_0``, ran 339 um to an XOR in cluster 50, because both XORs of the bridge's clusters were
taken by the first revision. The first revision's STATUS decode, a ``nor2_1`` in cluster 49, was
tapped by gates in cluster 50. Findings L3 and L4 of the review name both. What was done about
them is in R71 and R72.

Not run: the whole sign-off, own checks and the GDS comparison on these layouts.
