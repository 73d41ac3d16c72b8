====================================
make signoff from a clean checkout
====================================

``make signoff THREADS=8`` ran in a fresh clone of commit 1912e1c, with a
home folder of its own and only the kit, the tools and the sign-off command
from the machine. It rebuilt both levels from the RTL to GDS and the
hand-off views, ran the whole sign-off command on the tile and then on the
top, then flat timing and the own checks, and ended with status 0 after
22 min 55 s of wall time.

The clone did not stand beside the locked files, so its lock check was not
applicable; the lock check passed in the working copy's runs (run record
``signoff_pass``). The rebuilt top's final DEF is identical to that of the
working copy's build (SHA-256 df20acd4c180fbc6...), and every figure of
both levels equals those of ``signoff_pass``. Each level's record check
compared its figures with ``runs/signoff.csv`` and passed.

The top's summary lines follow, as printed, except the lock line, which
named the folder where the locked limits were looked for. The locked limits
were not beside that checkout, so the lock item had nothing to compare.

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (locked limits not beside the clone: nothing compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  corners      11 of 11 items passed, 84 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  crossings    7 of 7 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  routing      6 of 6 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  power        4 of 4 items passed, 205 s
    PASS  exceptions   3 of 3 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 215 s
    PASS  constrained  19 of 19 items passed, 215 s
    PASS  sdc          23 of 23 items passed, 216 s
    PASS  macros       15 of 15 items passed, 222 s
    PASS  rtl          7 of 7 items passed, 268 s
    PASS  ir           2 of 2 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 314 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mushroom_attn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile gave ``SIGNOFF PASS attn_tile: 26 passed``, flat timing and the own
checks gave PASS with the figures of ``signoff_pass``.

A CI run (``.ci/run``, THREADS=4, empty HOME) in another clone of the same
commit passed in 695 s while this run used eight threads beside it.

A second run, in a fresh clone of commit 6175c0e, where ``make signoff``
ends with ``make probes``, ended with status 0 after 23 min 6 s. Both levels
gave SIGNOFF PASS with the same figures and final DEF, and flat timing, the
own checks and all ten probes passed (run record ``probes``).
