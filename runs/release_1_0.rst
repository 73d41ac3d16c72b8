=====================================
Release 1.0 from a clean checkout
=====================================

Release 1.0 is commit e717fa6. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and ``make signoff
THREADS=10`` ran there: both levels from the RTL to GDS, the whole
sign-off command at each level, the hand-off views and their read-back,
flat timing, the own checks and the probes. It ended with status 0 after
25 min 3 s of wall time. The sign-off command then ran at each level with
its release bars (``signoff run --release``), 4 min 11 s for the
tile and 9 min 6 s for the top, and passed with nothing open.

1 Results
=========

The rebuilt final DEF files are identical to those of the working copy
that gave ``runs/signoff.csv`` (SHA-256 bfb252c22cc00d7b... for the top,
2c68c1c637ac7e57... for the tile). Both levels' record checks compared
their figures with ``runs/signoff.csv`` and passed, so the file is
unchanged by this run. The hand-off views equal the working copy's but for
the date records of the GDS and the date line of the SPEF. The summary
lines of the runs were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff readback: PASS
    flat timing: PASS
    own checks: PASS
    probes: PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are those of the release bars, whose reports mark the
runs as release runs with a PASS verdict and no check left out.

Both lock checks compared the project's copies with the locked limits and
passed, and both levels' goals passed (outline, and the throughput of 256
cycles per block at the top).

The check lines of the top's release run follow, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  corners      11 of 11 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  macros       15 of 15 items passed, 128 s
    PASS  routing      6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  gatesim      24 of 24 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  rtl          7 of 7 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 217 s
    PASS  constrained  19 of 19 items passed, 217 s
    PASS  exceptions   3 of 3 items passed, 217 s
    PASS  sdc          23 of 23 items passed, 217 s
    PASS  power        4 of 4 items passed, 273 s
    PASS  ir           2 of 2 items passed, 346 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

2 Figures
=========

The figures of the release are listed in the following table. The README's
target table is taken from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, func (sign-off)
     - +60.3 ps
     - +57.3 ps
   * - Hold at FF, func (sign-off)
     - +13.5 ps
     - +6.5 ps
   * - Static drop (VDD, VSS)
     - 0.195%, 0.183%
     - 1.582%, 1.475%
   * - Power, sustained workload
     - 4.90 mW
     - 117.3 mW (estimate)
   * - Cells after synthesis
     - 21,012
     - 23,178
   * - Standard-cell area
     - 3,446.5 um2
     - 5,512.4 um2
   * - Wire length
     - 116,730 um
     - 663,865 um

Flat timing of the two routed netlists with sign-off's parasitics read
setup +5.2 ps and hold +19.0 ps at SS, and hold +5.7 ps at FF. The
insertion delay was 388.2 ps and the skew 74.2 ps over 38,151 sinks, and
every stage from T0 to T11 met setup and hold (worst setup +54.7 ps at
T7). The drop of both levels added up to 1.778% on VDD and 1.658% on VSS.
Every own-check probe and both read-back probes failed on their damaged
inputs.

3 What was not run
==================

The pictures and the buffer report were not drawn again in the clean
checkout, and CI ran on its own clone (commit e969ffc, 587 s, with an
empty home folder). The hand-off views were not handed to an integrator's
flow. The release bars were run once on each level.
