R81: a case for the block's mutant 32
=====================================

R78 left the block's general mutant 32 surviving, and it can change an output::

   32,all,survived,,"rtl/mrtx_tx_window.sv:56: bit 5 of 'a - b' stuck at 1, in the logic of
     u_tx_window.expire_hit (Yosys's $sub, pin Y, bit 5 of 8)"

The subtraction is the expiry test of one entry (entry 30 in the sign-off's mutated netlist). With
bit 5 stuck at 1 the difference is never 0, so a DTU whose timestamp equals the expiry limit
expires one symbol late, and a request between the two pulses can send it past the bound. The
tail case checked such requests for a few slots only.

The tail case of the retransmit run now ends with rounds at a delay bound of 1. Each round opens
1 to 4 DTUs in one symbol and leaves them unsent, so that they expire at the second pulse after
it, and builds one more DTU in the next symbol. Two requests 128 to 160 cycles after the expiring
pulse must get that DTU and then an idle DTU, and TX_DTUS_EXPIRED must count every expired DTU.
The rounds go on until a DTU at its limit has stood in every slot of the window that the run
measures: 28 rounds at 48 entries, and all 64 slots at the derivative's window. The requests start
128 cycles after the pulse, the latest at which the interface note lets an age decision land.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - RTL with the mutation made by hand in entry 30, retransmit seed 4
     - ``BENCH FAIL: cycle 405053 (5330504060): requests 128 cycles after the pulse that
       expired DTUs 221 to 222 (slots 29 to 30) got DTU 222 and DTU 223 where DTU 223 and an
       idle DTU were due``
   * - the same mutation in entries 0 and 47
     - fails in slots 0 and 47
   * - the same mutation in entry 17
     - the tail case's earlier expiry part fails first; with that part left out of a scratch
       copy of the bench, the new rounds fail in slot 17
   * - the mutation at a window of 64, entries 30 and 63 (scratch copy as above)
     - fails in their slots
   * - real RTL, retransmit seeds 1 to 8 (window 48), seeds 1 and 4 (window 64)
     - BENCH PASS

The mutants check of a sign-off limited to the lock, design, bench, coverage and mutants checks
then passed on the block, with mutant 32 caught by the same failure::

   32,all,caught,"test=retransmit,seed=4","rtl/mrtx_tx_window.sv:56: bit 5 of 'a - b' stuck at 1, ..."

The block catches 27 of 30 general mutants (90%, survivors 7, 16 and 18) and 18 of 20 control
mutants (90%, survivors 102 and 109). The derivative's lock, design and bench checks passed, as did
the bench of both metal revisions on their patched sources. Both metal patches touch the tests
file, and only their hunk line numbers moved (by 93 and 94 lines, 3 for the first hunk of the
second patch); they apply without offset or fuzz. The derivative's mutants check was not run
here; the record sign-offs of R85 run it.
