R69: the window-full-seen and revision testbench cases
======================================================

The second metal revision ``mallow_rtx_w64-metal2`` adds STATUS bit 3 (TX_WINDOW_FULL_SEEN,
sticky, write 1 to clear) and the read-only REVISION word at 0x001C, which reads 2. We wrote its
testbench case from the interface note (sections Register port, Registers, Window full, Window
full seen and Revision), apart from the RTL patch, and read the RTL only once the case passed, to
write the mutants. A design review then revised the sections Registers, Window full seen and
Revision, and the case was brought in line with the revised note in the same way. The bench
allows twelve runs, so the case runs after the register test and the window-full case in the
register run (``+test=registers``), and on its own as ``+test=window_full_seen``. In Verilator
the case alone takes 1.5 s, and the register run with it 4.1 s, within the bench's 20 s.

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
- Clearing write against the ACK of the tail. A write of 0x8 or 0xFFFFFFFF is placed with the RRC
  word from 16 cycles before the write to 14 cycles after ``reg_req`` rises, and once after
  ``reg_ack`` rises. A read after the lag tells the outcome. Bit 2 reads 1 up to cycle 5 of the
  word. A write must keep the bit (0xA) when ``reg_ack`` rises by cycle 5, and must clear it (0x2)
  when ``reg_req`` rises in cycle 9 or later, three cycles after bit 2 reads 0. In between, the
  note leaves the order free and both outcomes are counted.
- Refill. After each point STATUS is read back to back while the source refills the entry. From
  0x2 the reads may go to 0x6 and 0xE, and 0x6 may only be followed by 0xE. From 0xA they may
  only go to 0xE. The reads start 0 to 31 cycles after the source, so that they fall at different
  places against the cycle in which the window fills.
- Register-port reset alone. The first read after the reset returns the bit as it stands at a full
  window (0xE), after an entry is freed (0xA) and after a clear (0x2).
- Register-port reset during a clearing write. At 0xA a write of 0x8 is started and
  ``rst_reg_n`` is asserted for 160 ns, 3 ns after the falling edge of ``clk_reg`` 0 to 11 cycles
  into the write. The first read after the reset must return 0xA or 0x2, and both are counted. A
  write that completed before the reset must leave 0x2. The window is refilled and freed again
  before each point.
- TX disabled at a full window. The reads go from 0xE through 0xA to 0xB, never back, and
  STATUS stays 0xB while TX stays disabled. Writes with bit 3 at 0 keep 0xB, and 0x8 gives 3.
- DTU_SIZE at rest with bit 3 set. At STATUS 0xB and CONTROL 0 a write of 124 must be taken and
  read back. The size is then written back to 128 and read.
- Core reset at a full window. A read requested during the reset, which is acknowledged after it,
  returns 3, and so does the next read.
- Idle after a full window. After a full window and a disable STATUS reads 0xB, and again four
  DTU times later. A write of 8 then makes it 3.
- REVISION. It reads 2 at a full window, at 0xA, after a register-port reset and after a core
  reset, also at 0x001D and 0x001F. Writes of 0xFFFFFFFF, 0, 3 and 0xFFFFFFFD are ignored.
  0x101C and 0x801C read 0. The configuration words, STATUS and all 18 counters read the same
  before and after.

The bench counts cycles at the falling edge of ``clk_core``, so an edge of ``reg_req`` or
``reg_ack`` that it stamps in cycle k falls in core cycle k or k + 1. The limits above are core
cycles, and the case takes the worse of the two. A write is kept for certain only if its
``reg_ack`` is stamped by cycle 4, and cleared for certain if its ``reg_req`` is stamped in
cycle 9 or later.

Over seeds 1 to 8 at both periods the sweep of clearing writes gave 10 or 11 writes that must
keep the bit, 9 that must clear it and 12 or 13 in between, of which 5 or 6 kept it. The refill
reads (about 1,300 a run) showed 0x6 once or twice a run at 12.66 ns and 0 to 3 times at
13.16 ns. Of the 12 writes a run cut by the register-port reset, 2 kept the bit, 9 cleared it
and 1 completed before the reset (8 and 2 at seed 7, 13.16 ns). Every write cut after its
``reg_ack`` had risen cleared the bit (3 to 5 a run).

After the review of the note
----------------------------

The review changed the following statements that the case checks.

- DTU_SIZE. A write is now taken when STATUS bits 0 and 1 both read 1, so also at 0xB. Before,
  the case only reported what the RTL did there (it took the write). It is now a check. The
  bench's own model of the rule, which every resize and register test uses, took a write only
  after STATUS had read exactly 3. It now takes one after bits 0 and 1 read 1 with CONTROL at 0.
  A case that resizes after a full window of 64 no longer has to clear bit 3 first.
- Order. A clearing write must now clear the bit only when the window is not full from three
  core cycles before ``reg_req`` rises, where before it was from ``reg_req`` itself. We
  narrowed the interval in which the write must clear from cycle 6 to cycle 9, so the interval
  in which both outcomes pass grew by three cycles on that side.
- Reads. The note now says that a read meeting a fill may return either value. The refill checks
  already accept both values of bit 3 from 0x2. The only fixed orders (0x6 to 0xE, and 0xA to
  0xE) follow a read that has seen the window full. The bench starts the next read at least
  40 ns after that read's ``reg_ack`` rose, more than three core cycles, so the window is full
  from three cycles before its ``reg_req``. These checks are unchanged.
- Register-port reset. A reset during a clearing write may leave either value, which the new
  check above covers.
- Idle. Software that compares the whole word with 3 first writes 8. The case ends with this
  sequence.

We also narrowed the interval in which the write must keep the bit, from ``reg_ack`` stamped by
cycle 5 to cycle 4. A ``reg_ack`` stamped in cycle 5 can rise in core cycle 6, when bit 2 already
reads 0, and the Order item asks for a window that stays full until after ``reg_ack`` rises. This
corrects a half-cycle error of the first case and is not a change of the note. The Clear item
still keeps the bit there, because W comes before ``reg_ack`` rises, and a traced run (seed 1,
12.66 ns) read 0xA at that point.

The Clear item and the three cycles from ``reg_req`` to the access would together allow a
tighter limit (``reg_req`` from cycle 3 clears). We kept to the limits of the Order item.

How the bench knows the revision
--------------------------------

The case decides from the window it measures, as the window-full case does. At 64 entries the
bench expects the second metal revision in full, with STATUS bits 2 and 3 mapped and REVISION
reading 2. At any other window it expects bits 2 and 3 at 0 and REVISION at 0, like an unmapped
word. We did not take the expectation from REVISION itself, because a 64-DTU part whose REVISION
reads 0 and which has no bit 3 would then pass as the first metal revision. The bench therefore
fails on the derivative and on the first metal revision, as the window-full bench fails on the
derivative. The revised Revision section, which lists the parts that read 0, agrees with this.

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
- The bench's DTU_SIZE model follows the revised Registers table (see above).

Results
-------

The runs used the simulator with the 64-DTU defines, except the block's own RTL at 48. Every row
was run again with the revised bench.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - RTL and bench
     - runs
     - result
   * - first metal revision, revised bench
     - ``window_full_seen`` seed 1, ``registers`` seed 7, ``window_full`` seed 1, at 12.66 ns
     - FAIL, 1325, 1494 and 171 errors
   * - second metal revision, revised bench
     - ``window_full_seen`` and ``window_full``, seeds 1 to 8 at 12.66 and 13.16 ns
     - PASS, 32 runs
   * - second metal revision, revised bench
     - the twelve sign-off runs and ``xcheck_tb`` with the sign-off seeds, at 12.66 and 13.16 ns
     - PASS, 26 runs, the longest (``retransmit``) 7 s
   * - second metal revision, revised bench
     - ``reset_both`` seed 1 from a random two-state start, 12.66 ns
     - PASS
   * - second metal revision, revised bench, Verilator
     - the twelve sign-off runs, ``window_full`` and ``window_full_seen`` at the bench's default
       13.16 ns, ``registers`` seed 7 and ``window_full_seen`` seed 1 at 12.66 ns
     - PASS, the longest run (``retransmit``) 10.3 s with four runs at a time
   * - the block's RTL at the window of 48, revised bench
     - ``window_full_seen`` seed 1 at 12.66 and 13.16 ns, ``window_full`` seed 1 and ``registers``
       seed 7 at 13.16 ns (bits 2 and 3 and REVISION not mapped, read 0)
     - PASS

Before the review the first metal revision gave 1158 and 1329 errors in the first two runs. The
first failures there are unchanged::

   BENCH FAIL: cycle 9589 (121407500): STATUS at a full window: register 0x0008 reads 0x00000006, expected 0x0000000e
   BENCH FAIL: cycle 10060 (127367500): REVISION at a full window: register 0x001c reads 0x00000000, expected 0x00000002
   BENCH FAIL: cycle 10079 (127607500): REVISION at a full window: register 0x001c reads 0x00000000, expected 0x00000002
   BENCH FAIL: cycle 10098 (127847500): REVISION at a full window, byte address bits ignored: register 0x001d reads 0x00000000, expected 0x00000002

In the register run the register test passes there (REVISION reads 0, which it accepts), and the
first failure is the window-full case's ``STATUS at a full window: register 0x0008 reads
0x00000006, expected 0x0000000e`` at cycle 18782.

The new checks on the second metal revision, seed 1 at 12.66 ns::

   [41368] clearing writes at the ACK of the tail: 10 acknowledged at a full window, 9 requested from 3 cycles after it freed, 13 in between (6 kept bit 3)
   [41368] refills: 1275 STATUS reads, 1 with bit 2 set and bit 3 not yet
   [52498] clearing writes cut by the register-port reset: 2 kept bit 3, 9 cleared it (after reg_ack rose 0 and 4), 1 completed first

Mutants
-------

Each mutant is a copy of the second revision's register block with one change. Each ran the
register run (seed 7) and ``window_full_seen`` (seed 1) at 12.66 ns. The error counts are those of
the two runs with the revised bench. All mutants were run again, and one was added for the
DTU_SIZE rule.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - change
     - errors
     - first failing check
   * - bit 3 not sticky
     - 255, 109
     - STATUS after the window was acknowledged
   * - cleared by a write with bit 3 at 0
     - 26, 26
     - STATUS write of 0x7 after the window freed an entry
   * - cleared by any STATUS write
     - 12, 12
     - same
   * - cleared by bit 2 of the write data
     - 22, 22
     - same
   * - cleared by a write with bit 3 set to any word
     - 26, 26
     - write to ID after the window freed an entry
   * - set by a closed DTU (TX_DTUS_BUILT event)
     - 34, 34
     - STATUS write of 0x8 at a full window
   * - set while TX is not idle
     - 48, 40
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
     - 723, 724
     - STATUS write of 0x7 after reset
   * - bit 3 read at bit 4
     - 1591, 1422
     - STATUS at a full window
   * - DTU_SIZE taken only at STATUS = 3 (the wording before the review)
     - 1, 1
     - DTU_SIZE written at STATUS 0xB
   * - bit 3 registered one cycle more
     - 0, 0
     - survives
   * - bit 3 registered one cycle less (read as bit 3 or bit 2)
     - 0, 0
     - survives
   * - a clearing write wins over a full window
     - 0, 0
     - survives

Every mutant killed before is still killed, most with a few more or fewer errors than before.
Set while TX is not idle fell from 1480 to 48 errors in the register run. Its STATUS reads 0xB at
rest, and the old DTU_SIZE model refused the register test's write of 64 that the RTL took, so
the bench then expected DTUs of 128 bytes. With the old model and the revised case the mutant again gave 1482
errors, the first of them ``pms_tx_sod after only 64 bytes of a DTU``.

Three mutants survive, and the revised note does not let the ports kill them. The cycle W in
which the core performs an access is only known to lie between three cycles after the edge of
``reg_req`` and the edge of ``reg_ack``, so the bench cannot place a read or a write in one
given cycle.

- One cycle more differs only for a clearing write in cycle 6 of the ACK, and such a write has
  its ``reg_req`` by cycle 3, where the order is free. It also widens the 0x6 reads during a fill
  to two cycles. It gave 2 such reads in each run, against 1 on the second revision, which is
  not a check.
- One cycle less never reads 0x6 during a fill. The second revision gave 0x6 in 0 to 3 of about
  1,300 reads a run, and the note lets a read that meets a fill return either value, so requiring
  one would fail correct RTL.
- A clearing write that wins over a full window differs only when W is the last full cycle before
  the ACK frees the tail. That write falls in the interval where the note leaves the order free,
  and the mutant kept the bit in 5 of 13 such writes against 6 of 13.

The register-port reset mutant is killed only at 0xA, because at a full window the bit is set
again one cycle after the reset. The reset during a clearing write does not kill it, since the
note allows either value there.

What was not run
----------------

- The sign-off command itself, and the sign-off mutants of the patched RTL.
- ``xcheck_tb`` in Verilator (it ran in the simulator only).
- The case on the derivative's RTL without a metal patch.
- The four-state reset check on a netlist and any gate-level simulation.
- The register-port reset during a clearing write at points finer than one ``clk_reg`` cycle.
  Every point lies 3 ns after a falling edge of ``clk_reg``.
