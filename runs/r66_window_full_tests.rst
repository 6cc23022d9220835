R66: the window-full testbench case
===================================

The testbench part of the metal revision's patch was written from the interface note's section
Window full, apart from the RTL patch, and checks STATUS bit 2 in five cases: an empty,
filling and full window (with the full-window fill of release 1.3), the ACK that frees the tail
within the stated lag, a TX disable, a core reset and a register-port reset at a full window,
each with the first read after it. The bench allows twelve runs, so the case runs after the
register test in the register run (``+test=registers``), and on its own as ``+test=window_full``.
The runs used the simulator with the 64-DTU defines at 12.66 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - RTL and bench
     - runs
     - result
   * - derivative's RTL, patched bench
     - ``window_full`` seed 13, ``registers`` seed 7
     - FAIL, 11 errors each
   * - patched RTL, patched bench
     - ``window_full`` seeds 1 to 8 and 13 at 12.66 and 13.16 ns
     - PASS
   * - patched RTL, patched bench
     - the twelve sign-off runs and ``xcheck_tb``, with the sign-off seeds
     - PASS, 14 runs in about 8 s of wall time
   * - the block's RTL at the window of 48, patched bench
     - ``window_full`` seed 1 at 13.16 ns (bit 2 not mapped, reads 0)
     - PASS

The first failures on the derivative's RTL::

   BENCH FAIL: cycle 18782 (237791500): STATUS at a full window: register 0x0008 reads 0x00000002, expected 0x00000006
   BENCH FAIL: cycle 44890 (568311500): STATUS once the last entry is taken: register 0x0008 reads 0x00000002, expected 0x00000006
   BENCH FAIL: cycle 63226 (800451500): STATUS read completed 3 cycles before the ACK of the tail 88 reads 0x00000002, expected 0x00000006

Own mutants of a bit 2 added to the derivative's RTL (stuck at 1, a compare with 63, 63 or
more, or 65 entries, bit 3 in place of bit 2, the inverse of the allocation-ready flag) were
each killed by the case. Two survive: bit 2 one cycle early, and bit 2 registered one cycle
more. The interface note gives no cycle in which the core performs a read, only that it falls
between ``reg_req`` rising and ``reg_ack`` rising, so the case cannot bound a one-cycle shift.
Both are listed among the weaknesses. Sign-off's own mutants of the patched RTL passed in the
metal revision's runs (R62, R65).

The locked testbench is unchanged and passes in the derivative's sign-off. Chaining the case
into the register run at first failed on the bench's RRC word check, because the core reset at
the start of the case changed the word while the check still held the register test's word;
the case now clears that check before its reset.
