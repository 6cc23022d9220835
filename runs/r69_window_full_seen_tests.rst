R69: the window-full-seen and revision testbench cases
======================================================

The second metal revision ``mallow_rtx_w64-metal2`` adds STATUS bit 3 (TX_WINDOW_FULL_SEEN,
sticky, write 1 to clear) and the read-only REVISION word at 0x001C, which reads 2. We wrote its
testbench case from the interface note (sections Register port, Registers, Window full, Window
full seen and Revision), apart from the RTL patch, and read the RTL only once the case passed, to
write the mutants. The bench allows twelve runs, so the case runs after the register test and the
window-full case in the register run (``+test=registers``), and on its own as
``+test=window_full_seen``. In Verilator the case alone takes 0.8 s, and the register run with
it 2.5 s, within the bench's 20 s.

What the case checks
--------------------

Every reset is followed by a read, and every STATUS value is compared in full, bits 31:4
included. The case holds the framer silent and sends every RRC word itself, as the window-full
case does.

- Reset value. STATUS reads 3 after power-up. Writes of 0x7, 0xFFFFFFF7, 0x4, 0xF0, 0x0,
  0xA5A5A5A2, 0x8 and 0xFFFFFFFF, each followed by a read, leave STATUS at the state of the core,
  idle and with TX enabled at an empty window.
- Set and kept. A full window reads 0xE. After the ACK of the tail and the lag of the Window full
  section, STATUS reads 0xA, so bit 3 stays after the window frees an entry.
- Kept by other writes. At 0xA the STATUS writes above with bit 3 at 0 change nothing. So do writes
  with bit 3 of the data set to every other word (ID, CONTROL, DTU_SIZE, DELAY_BOUND, RETX_HOLDOFF,
  RRC_MAX_ERRORS, REVISION, counters 0 and 17, the unmapped 0x0068, and 0x0108 and 0x8008, which
  differ from STATUS in one upper address bit).
- Cleared. A write of 0x8 clears the bit, the read right after it returns 0x2, and so does a read
  four DTU times later. Writes after the clear neither set it nor touch bits 0 to 2.
- Stable full window. Every STATUS write above at a full window leaves 0xE.
- Clearing write against the ACK of the tail. A write of 0x8 or 0xFFFFFFFF is placed from 12
  cycles before the RRC word to 14 cycles after ``reg_req`` rises, and once after ``reg_ack``
  rises. A read after the lag tells the outcome. A write whose ``reg_ack`` rises by cycle 5 of the
  word must keep the bit (0xA), and one whose ``reg_req`` rises in cycle 6 or later must clear it
  (0x2). In between, the note leaves the order free and both are counted.
- Refill. After each point STATUS is read back to back while the source refills the entry. From
  0x2 the reads may go to 0x6 and 0xE, and 0x6 may only be followed by 0xE. From 0xA they may
  only go to 0xE. The reads start 0 to 27 cycles after the source, so that they fall at different
  places against the cycle in which the window fills.
- Register-port reset alone. The first read after the reset returns the bit as it stands at a full
  window (0xE), after an entry is freed (0xA) and after a clear (0x2).
- TX disabled at a full window. The reads go from 0xE through 0xA to 0xB, never back, and
  STATUS stays 0xB while TX stays disabled. Writes with bit 3 at 0 keep 0xB, and 0x8 gives 3.
- Core reset at a full window. A read requested during the reset, which is acknowledged after it,
  returns 3, and so does the next read.
- REVISION. It reads 2 at a full window, at 0xA, after a register-port reset and after a core
  reset, also at 0x001D and 0x001F. Writes of 0xFFFFFFFF, 0, 3 and 0xFFFFFFFD are ignored.
  0x101C and 0x801C read 0. The configuration words, STATUS and all 18 counters read the same
  before and after.

The sweep of clearing writes gave, over seeds 1 to 8 at both periods, 11 or 12 writes
acknowledged by cycle 5, 7 or 8 requested from cycle 6, and 8 to 10 in between, of which 4 or 5
kept the bit. The refill reads (about 1,100 a run) showed 0x6 twice a run at 12.66 ns and at
most once at 13.16 ns.

How the bench knows the revision
--------------------------------

The case decides from the window it measures, as the window-full case does. At 64 entries the
bench expects the second metal revision in full, with STATUS bits 2 and 3 mapped and REVISION
reading 2. At any other window it expects bits 2 and 3 at 0 and REVISION at 0, like an unmapped
word. We did not take the expectation from REVISION itself, because a 64-DTU part whose REVISION
reads 0 and which has no bit 3 would then pass as the first metal revision. The bench therefore
fails on the derivative and on the first metal revision, as the window-full bench fails on the
derivative.

Changes to the existing checks
------------------------------

- The register test read 0x001C as an unmapped word. It runs before any window has been measured,
  so it now accepts 0 or 2 there and requires a write to leave the value. The new case then pins
  the value to the measured window.
- The window-full case compared whole STATUS values, which bit 3 now changes at the window of 64.
  The bench keeps an expected bit 3 that a full window of 64 sets and a core reset or a clearing
  write clears, and the window-full case compares with it (for example 0xA after the window is
  acknowledged, and 0xB at the end). The expectation of a read cut by a core reset is taken before
  the reset. Its other checks are unchanged, and at the window of 48 it expects the same values as
  before.
- The window-full case can leave a byte of its last packet on ``tps_tx_data``. Taken after the
  power-up of the next case, it made the bench's packet count negative, and the source stopped. The
  new case withdraws that byte before its power-up.

Results
-------

The runs used the simulator with the 64-DTU defines, except the block's own RTL at 48.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - RTL and bench
     - runs
     - result
   * - first metal revision, patched bench
     - ``window_full_seen`` seed 1, ``registers`` seed 7, ``window_full`` seed 1, at 12.66 ns
     - FAIL, 1158, 1329 and 171 errors
   * - second metal revision, patched bench
     - ``window_full_seen`` and ``window_full``, seeds 1 to 8 at 12.66 and 13.16 ns
     - PASS, 32 runs
   * - second metal revision, patched bench
     - the twelve sign-off runs and ``xcheck_tb`` with the sign-off seeds, at 12.66 and 13.16 ns
     - PASS, 26 runs in about 12 s of wall time
   * - second metal revision, patched bench
     - ``reset_both`` seed 1 from a random two-state start, 12.66 ns
     - PASS
   * - second metal revision, patched bench, Verilator
     - the twelve sign-off runs, ``window_full`` and ``window_full_seen`` at the bench's default
       13.16 ns, ``registers`` seed 7 and ``window_full_seen`` seed 1 at 12.66 ns
     - PASS, the longest run (``retransmit``) 7.3 s
   * - the block's RTL at the window of 48, patched bench
     - ``window_full_seen`` seed 1 at 12.66 and 13.16 ns, ``window_full`` seed 1 and ``registers``
       seed 7 at 13.16 ns (bits 2 and 3 and REVISION not mapped, read 0)
     - PASS

The first failures on the first metal revision::

   BENCH FAIL: cycle 9589 (121407500): STATUS at a full window: register 0x0008 reads 0x00000006, expected 0x0000000e
   BENCH FAIL: cycle 10060 (127367500): REVISION at a full window: register 0x001c reads 0x00000000, expected 0x00000002
   BENCH FAIL: cycle 10079 (127607500): REVISION at a full window: register 0x001c reads 0x00000000, expected 0x00000002
   BENCH FAIL: cycle 10098 (127847500): REVISION at a full window, byte address bits ignored: register 0x001d reads 0x00000000, expected 0x00000002

In the register run the register test passes there (REVISION reads 0, which it accepts), and the
first failure is the window-full case's ``STATUS at a full window: register 0x0008 reads
0x00000006, expected 0x0000000e`` at cycle 18782.

Mutants
-------

Each mutant is a copy of the second revision's register block with one change. Each ran the
register run (seed 7) and ``window_full_seen`` (seed 1) at 12.66 ns. The error counts are those of
the two runs.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - change
     - errors
     - first failing check
   * - bit 3 not sticky
     - 231, 85
     - STATUS after the window was acknowledged
   * - cleared by a write with bit 3 at 0
     - 24, 24
     - STATUS write of 0x7 after the window freed an entry
   * - cleared by any STATUS write
     - 12, 12
     - same
   * - cleared by bit 2 of the write data
     - 20, 20
     - same
   * - cleared by a write with bit 3 set to any word
     - 26, 26
     - write to ID after the window freed an entry
   * - set by a closed DTU (TX_DTUS_BUILT event)
     - 36, 35
     - STATUS write of 0x8 at a full window
   * - set while TX is not idle
     - 1480, 38
     - STATUS with TX enabled at an empty window
   * - not cleared by a core reset
     - 22, 3
     - STATUS read across the core reset
   * - cleared by the register-port reset
     - 1, 1
     - first read after the register-port reset at 0xA
   * - REVISION reads 0, 1 or 3
     - 18 to 20 each
     - REVISION at a full window (1 and 3 already in the register test)
   * - REVISION at 0x0018
     - 27, 24
     - RRC_MAX_ERRORS reset value
   * - REVISION at 0x0020
     - 18, 18
     - REVISION at a full window
   * - REVISION written by a write
     - 14, 13
     - REVISION after a write
   * - STATUS bits 0 to 2 writable
     - 641, 641
     - STATUS write of 0x7 after reset
   * - bit 3 read at bit 4
     - 1422, 1251
     - STATUS at a full window
   * - bit 3 registered one cycle more
     - 0, 0
     - survives
   * - bit 3 registered one cycle less (read as bit 3 or bit 2)
     - 0, 0
     - survives
   * - a clearing write wins over a full window
     - 0, 0
     - survives

Three mutants survive, and the note does not let the ports kill them. The cycle W in which the
core performs an access is only known to lie between the edges of ``reg_req`` and ``reg_ack``, so
the bench cannot place a read or a write in one given cycle.

- One cycle more differs only for a clearing write in cycle 6 of the ACK, and such a write has
  ``reg_req`` before cycle 6, where the order is free. It also widens the 0x6 reads during a fill
  to two cycles. We saw three such reads against two on the second revision, which is not a check.
- One cycle less never reads 0x6 during a fill. The second revision gave 0x6 in 0 to 2 of about
  1,100 reads a run, depending on the period, so requiring one would fail correct RTL.
- A clearing write that wins over a full window differs only when W is the last full cycle before
  the ACK frees the tail. That write falls in the interval where the note leaves the order free,
  and the mutant indeed kept the bit in 4 of 9 such writes against 5 of 9.

The register-port reset mutant is killed only at 0xA, because at a full window the bit is set
again one cycle after the reset.

An open point of the note
-------------------------

The Registers table takes a DTU_SIZE write "only when STATUS reads 3". With bit 3 set and both
directions disabled STATUS reads 0xB. The RTL takes the write there, because it checks bits 0
and 1 alone::

   [39667] DTU_SIZE write at STATUS 0x0000000b with CONTROL 0: DTU_SIZE reads 124

Before this revision an idle STATUS always read 3, so the wording did not matter. The case only
reports the outcome and writes the size back once STATUS reads 3. The note or the RTL should be
brought into line. Until then a case that resizes after a full window of 64 must clear bit 3
first, because the bench's model of the DTU_SIZE rule follows the note's wording.

What was not run
----------------

- The sign-off command itself, and the sign-off mutants of the patched RTL.
- ``xcheck_tb`` in Verilator (it ran in the simulator only).
- The case on the derivative's RTL without a metal patch.
- The four-state reset check on a netlist and any gate-level simulation.
