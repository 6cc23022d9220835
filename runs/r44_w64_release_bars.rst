R44: the gated derivative under the release bars
=================================================

R44 is ``signoff run signoff/mallow_rtx_w64.toml --release -j 14`` from the
project's root on the layout of R43, after R43's figures were committed
(commit b042522). It is the derivative alone, not the release run of all
three configurations from a clean clone that release 1.4 needs.

::

  PASS  drc          3 of 3 items passed, 1835 s
  SIGNOFF PASS mallow_rtx_w64: 31 passed; not applicable: frozen, levels, faults

The record check passed, so the figures of ``runs/signoff.csv`` stand.
