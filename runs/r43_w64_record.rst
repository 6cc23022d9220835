R43: the gated derivative's whole sign-off and its record
=========================================================

R43 is ``signoff run signoff/mallow_rtx_w64.toml --record -j 14`` on the
derivative's layout of commit d8e1e67 (the gated RTL, the flow of R42 and
the rebuilt views), from the project's root. Every check ran.

::

  SIGNOFF PASS mallow_rtx_w64: 30 passed; not applicable: frozen, levels, faults, record

The figures it wrote into ``runs/signoff.csv`` replace release 1.3's rows
of the derivative: power 131.015 -> 99.431 mW, setup slack 1.398 -> 1.375
ns, hold slack 0.120 -> 0.110 ns, cell area 536,058 -> 530,136 um2,
synthesized cells 40,655 -> 40,645 (16 gates and 16 ``accessed`` registers
in, the old buffers and some repair out), timed endpoints 40,767 -> 40,879.
The block's rows did not change.

No release run of all three configurations followed in this session, so
this is not release 1.4.
