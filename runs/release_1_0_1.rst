=======================================
Release 1.0.1 from a clean checkout
=======================================

Release 1.0.1 is commit 8354ee0. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and ``make signoff
THREADS=10`` ran there: both levels from the RTL to GDS, the whole
sign-off command at each level, the hand-off views and their read-back,
flat timing, the path comparison, the own checks and the probes. It ended
with status 0 after 26 min 12 s of wall time. The sign-off command then ran
at each level with its release bars (``signoff run --release``),
5 min 17 s for the tile and 11 min 17 s for the top, and passed
with nothing open.

1 Results
=========

The rebuilt final DEF files are identical to those of release 1.0 (SHA-256
bfb252c22cc00d7b... for the top, 2c68c1c637ac7e57... for the tile), so no
layout changed. Both levels' record checks compared their figures with
``runs/signoff.csv`` and passed, so the file is unchanged. The hand-off
views equal those of the working copy at the same commit but for the date
records of the GDS and the date line of the SPEF. The summary lines of the
runs were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff readback: PASS
    flat timing: PASS
    path compare: PASS
    own checks: PASS
    probes: PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are those of the release bars, whose reports mark the
runs as release runs with a PASS verdict and no check left out.

2 Figures
=========

The sign-off figures equal those of release 1.0: setup +60.3 ps (tile) and
+57.3 ps (top) at SS, hold +13.5 ps and +6.5 ps at FF, static drop 0.195%
and 1.582% on VDD, power 4.90 mW and 117.3 mW (estimate), 21,012 and
23,178 cells after synthesis. The figures that release 1.0.1 changes are
listed in the following table, against the release run of 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Flat setup WNS at SS
     - +5.2 ps
     - +57.2 ps
   * - Flat hold WNS at SS and FF
     - +19.0 ps, +5.7 ps
     - +19.0 ps, +5.7 ps
   * - Worst round-trip setup (T7 at SS)
     - +54.7 ps
     - +57.2 ps
   * - Tile paths alone and in every flat instance against sign-off
     - not compared
     - within 0.1 ps (bar 2 ps)
   * - Worst arc of the top's views on the unsafe side
     - 18.0 ps (``out_data[116]``), bar 35 ps
     - 1.3 ps (``scan_out[24]`` at FF), bar 2 ps
   * - Worst arc outside scan on the unsafe side
     - 18.0 ps
     - 0.0 ps
   * - Hand-off slack against sign-off
     - within 1.9 ps
     - within 1.7 ps

Insertion delay (388.2 ps) and skew (74.2 ps over 38,151 sinks) are those
of release 1.0, and every stage from T0 to T11 met setup and hold. Every
own-check probe, the path comparison's probe and the three read-back probes
failed on their damaged inputs.

3 What was not run
==================

The pictures and the buffer report were not drawn again, because no layout
changed. CI ran on its own clone (section 4). The hand-off views were not
handed to an integrator's flow. The release bars were run once on each
level.
