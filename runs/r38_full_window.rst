R38: the full-window case, its hand-made mutant and the mutant draws
===================================================================

R38 is the testbench of commit 8aae633 (release 1.3's testbench) in four
kinds of run, all from the project's root on the RTL of release 1.2, which
is unchanged:

- sign-off limited to the bench, for the block at a window of 48 and the
  derivative at 64 (``signoff run CONFIG --only bench``),
- the same bench on a copy of the project outside the repository whose
  ``rtl/mrtx_tx_window.sv`` carries the derivative's mutant 26 made by hand,
  at 48 and at 64,
- the project's simulator on the retransmit run at 48 (``make
  sim-retransmit``, four-state, seed 1),
- sign-off limited to the design, bench, coverage and mutants checks, for
  both windows (``--only design,bench,coverage,mutants``, ``-j 8`` for the
  derivative and ``-j 6`` for the block, side by side).

What the testbench changed
--------------------------

``git diff 1734843 -- tb/`` (1734843 is the testbench of releases 1.1 and
1.2) has four hunks in two files, 226 lines added and one changed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - hunk
     - what it is for
   * - ``mallow_rtx_tb.sv``, run settings
     - two variables, ``watchdog_extra_cycles`` (0 unless a case sets it)
       and ``watchdog_extension``
   * - ``mallow_rtx_tb.sv``, watchdog
     - after the 400,000 cycles of every run, the watchdog waits out any
       extension that a case asked for; a run that asks for none ends at the
       same cycle as before
   * - ``mrtx_tb_tests.svh``, after ``test_retransmit``
     - the full-window case: ``rrc_word_now`` (an error-free RRC word with a
       chosen type, SID and run in the next cycle, booked as the bench books
       any word), ``full_window_holdoff``, ``full_window_fill``,
       ``full_window_nack_head`` and ``test_full_window``
   * - ``mrtx_tb_tests.svh``, run selection
     - the retransmit run calls ``test_full_window`` after
       ``test_retransmit``; the sign-off takes at most twelve runs, and all
       twelve are in use

No agent, scoreboard, register check, existing test or check, seed or run
was changed or removed: ``test_retransmit`` and everything before the new
case run as in 1.2, with the same stimulus, and the new case starts once
they have ended. The outcomes that the case checks were first written into
the interface note (RRC input, the paragraph on a full window; commit
5bb38bc).

The case, as the specification's verification plan describes it, measures
the window, fills it with one DTU a packet and holds it full with no
acknowledgement until the head's last pick is more than RETX_HOLDOFF
symbols old (RETX_HOLDOFF is 0 and DELAY_BOUND 63 here). Each step sends ACK
tail - 1, ACK and NACK head + 1, ACK and NACK tail - 2, then NACK tail - 1
with a run of 1, and checks that the tail is sent again once and the head
not, that the next pick is an idle DTU, that no TPS-TC byte moves, and the
counters: RRC_RX_DISCARDED + 4, TX_DTUS_ACKED + 0, TX_RETRANSMITS + 1,
TX_IDLE_DTUS + 1. An ACK of the tail then lets the next DTU in as the new
head. Before the tail passes an age of 55 symbols, NACK head must
acknowledge the other entries (TX_DTUS_ACKED + window - 1, discard counter
unchanged) and send the head again once, and the window fills again. No
entry expires during the case (TX_DTUS_EXPIRED unchanged), and the run
ends with the bench's drain.

The real RTL
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - result
   * - block, bench
     - ``PASS bench 16 of 16 items passed``; retransmit run: ``full window of
       48 DTUs, head 13 in slot 13``, then ``the head stood in 48 slots over
       51 steps and 4 fillings``, BENCH PASS, 283,459 core cycles (217,853
       in 1.2), 5.4 s
   * - derivative, bench
     - ``PASS bench 16 of 16 items passed``; ``full window of 64 DTUs, head
       141 in slot 13``, ``the head stood in 64 slots over 71 steps and 8
       fillings``, BENCH PASS, 383,300 core cycles (261,118 in 1.2), 5.1 s
   * - block, simulator
     - ``make sim-retransmit``: BENCH PASS, ``the head stood in 48 slots
       over 51 steps and 4 fillings``, 4.6 s with the build

The first derivative run of the case failed on a fault of the case
itself: the check on the new head compared ``int'(head + 8'd1)``, which
is 256 where the head is 255. The check now adds to the 8-bit SID first;
that run is not counted above.

Mutant 26 made by hand
----------------------

The copy's change, in the NACK run test of each window entry (only entry
25 reads bit 6 of its SID difference as 0)::

   -    assign in_run = decoded_info[11] & ~difference[7] & (difference[6:3] == 4'd0) & (difference[2:0] <= decoded_info[2:0]);
   +    assign in_run = decoded_info[11] & ~difference[7] & ({(e == 25) ? 1'b0 : difference[6], difference[5:3]} == 4'd0) & (difference[2:0] <= decoded_info[2:0]);

At 64 the bench failed, in the retransmit run only (15 of 16 items), when
the head first stood in slot 25::

   BENCH FAIL: cycle 288920 (3657727200): DTU 217 sent again without a NACK since its last send
   BENCH FAIL: cycle 288920 (3657733530): NACK tail - 1 at a full window of 64: the head DTU 217 (slot 25) was sent again
   BENCH FAIL: cycle 288920 (3657733530): NACK tail - 1 at a full window of 64: the pick after the run sent DTU 217, not an idle DTU (head in slot 25)
   BENCH FAIL: cycle 288977 (3658449500): counter TX_RETRANSMITS reads 468, expected 467
   BENCH FAIL: cycle 288996 (3658689500): counter TX_IDLE_DTUS reads 510, expected 511
   BENCH FAIL: 5 errors

At 48 the same copy passed every run (``PASS bench 16 of 16 items
passed``; the retransmit run's case covered all 48 slots), as the
specification argues for the block's mutant 7: at 48 the head's difference
from tail - 1 is 48, and bit 6 is 0 anyway.

Mutant draws
------------

Both draws are those of release 1.2 (the derivative's mutant table agrees
with R35's in number, draw and change; only mutant 26's verdict differs).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - design
     - before (1.2)
     - R38
   * - block, 48
     - 27 of 30 (90%) and 19 of 20 (95%), survivors 7, 16, 18, 103 (R37)
     - 27 of 30 (90%) and 19 of 20 (95%), survivors 7, 16, 18, 103: no
       change
   * - derivative, 64
     - 27 of 30 (90%) and 19 of 20 (95%), survivors 16, 19, 26, 102, one
       set aside (R35, R37)
     - 28 of 30 (93.3%) and 19 of 20 (95%), survivors 16, 19, 102, one set
       aside; 26 caught by ``test=retransmit,seed=4``

The sign-off lines::

   block:      PASS  mutants  2 of 2 items passed, 248 s
               all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   derivative: PASS  mutants  2 of 2 items passed, 255 s
               all 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

``w64-mutant-26`` was taken off ``signoff/pending`` after this run.

Coverage
--------

Both windows, the same items as in 1.2::

   lines 99.483 % (at least 90), 1347 of 1354 covered; not rtl/mrtx_rs_correct.sv:165,
     rtl/mrtx_rs_forney.sv:93, rtl/mrtx_rs_forney.sv:94, rtl/mrtx_rx_release.sv:267 and 3 more
   branches 98.87 % (at least 90), 525 of 531 covered

   rtl/mrtx_reset_sync.sv:24   cond_then  assign rst_out_n = scan_mode ? rst_in_n : sync;
   rtl/mrtx_rs_correct.sv:164  cond_else  WRITE: state <= corr_grant ? IDLE : WRITE;
   rtl/mrtx_rs_correct.sv:165  case       default: state <= IDLE;
   rtl/mrtx_rs_forney.sv:93    elsif      if (position_fail) begin
   rtl/mrtx_rx_release.sv:267  if         if (offset_expire) begin
   rtl/mrtx_rx_release.sv:281  if         end else if (in_age[7]) begin

The specification's section on coverage gives the reason for each, from
reading the RTL.

Time
----

The bench check took 58 s for the block and 50 s for the derivative,
against 38 s for the block's 1.2 testbench in a run of this session and
42 s for the derivative's in R35; the twelve runs' own wall time, the rest
being the build, went from 10.2 to 11.8 s for the block (the second with the
derivative's run beside it) and from 7.2 to 10.9 s for the derivative, within the
sign-off's 40 s for all runs together. Coverage took 65 and 63 s and
mutants 248 and 255 s.
