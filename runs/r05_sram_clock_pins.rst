R05 and R06: SRAM clock pins and clock gates in the tree
========================================================

The stock tree (R04) took the 14 SRAM clock pins as macro sinks and balanced
them on their own, and left the 89 clock gates where timing-driven placement
had put them, up to 680 um from the centre of their registers (the
Berlekamp-Massey gate drives 421 registers over 1186 um). We planned both
before the tree is built.

R05: pins hung on the tree afterwards
-------------------------------------

The SRAM clock pins were taken off the clock net before the tree, and
afterwards each was given a copy of the nearest leaf buffer, fed from that
leaf's input. Seven pins found the same leaf, so one net at the ninth level
of the tree took seven clkbuf_16 loads spread over the whole receive array.
Its branch came out late, and three pins found leaves of a shallower branch
and came out early. The flow's clock report after routing::

   clock     corner  sinks     min    mean     max   skew  macros spread    ports offset
   clk_core  slow     7954   2.570   2.646   3.114  0.544      14  0.733      116  0.428

A pin placed next to a gated leaf would also have taken a gated clock, so the
method was dropped.

R06: a buffer of its own for each pin
-------------------------------------

Before the tree, ``flow/clock_tree.tcl`` now moves each clock gate to the
centre of its registers and puts a clkbuf_4 4 um outside each SRAM clock
pin. The tree builder then balances each buffer input as a sink of the
register tree, with the time behind the buffer counted, and the wire into
the macro pin is a few microns long.

=============================  =========  =========  =========
Slow corner, after routing     R04        R05        R06
=============================  =========  =========  =========
Mean latency (ns)              3.17       2.65       4.07
Register skew (ns)             0.33       0.54       0.33
SRAM pins from the mean (ns)   0.21       0.73       0.31
Port registers from mean (ns)  0.25       0.43       0.22
=============================  =========  =========  =========

The latencies of R04 and R06 come from different trees and settings and are
not a like-for-like comparison. With the later slew setting (R09 onward) the
routed tree has a mean latency of 3.30 ns, a skew of 0.31 ns and the SRAM
pins 0.01 to 0.37 ns after the mean. Sign-off's port skew was 0.30 ns in R06
against its limit of 0.5 ns with macros.

Not done: the SRAM pins land late rather than centred, and no clock gate was
checked for the enable path it lengthened beyond the sign-off slack, which
passed at every corner.
