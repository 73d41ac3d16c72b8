=====================================
Release 1.1 from a clean checkout
=====================================

Release 1.1 is commit a91e324. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and ``make signoff
THREADS=10`` ran there: both levels from the RTL to GDS, the ECO top from
the released top with the patches of eco/, the whole sign-off command on
the tile, the released top and the ECO top, then the ECO top's hand-off
views and their read-back, flat timing, the path comparison, the own
checks and the probes on the ECO top. It ended with status 0 after
36 min 4 s of wall time. The sign-off command then ran on each of the three
with its release bars (``signoff run --release``): 6 min 47 s for the tile, 14 min 26 s for the released top and 13 min 41 s for the ECO top, the two tops side by side. Each passed
with nothing open.

1 Results
=========

The rebuilt final DEF files are identical to those of the working copy:
the released top and the tile as in release 1.0 (SHA-256 bfb252c22cc00d7b... and 2c68c1c637ac7e57...), and the ECO top as signed off in the working copy (9af3e265b78831a3...). Every record check compared its figures with ``runs/signoff.csv``
and passed, so the file is unchanged by this run. The summary lines of the
runs were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt
    handoff readback: PASS
    flat timing: PASS
    path compare: PASS
    own checks: PASS
    probes: PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt

The last three lines are those of the release bars, whose reports mark the
runs as release runs with a PASS verdict and no check left out.

2 Figures
=========

The figures of the tile and of the released top equal those of release
1.0.1 (run record release_1_0_1). Those of the ECO top are compared with the
released top in the run record eco_wait_counters, section 4, and this run
gave the same: setup +57.3 ps at SS and hold +6.5 ps at FF at sign-off,
632 cells added, 37 removed, none moved and 1,786 nets rerouted, static
drop 1.555% on VDD, flat setup +57.2 ps at SS and hold +5.7 ps at FF with
every stage from T0 to T11 met, and the hand-off views within 1.3 ps of
flat timing on the unsafe side. The ECO's release run passed its frozen check (6 of 6), its goals (6 of
6) and its three planted faults, each of which failed the testbench. The
hand-off slack came within 1.4 ps of sign-off (func setup at FF, 324.4
against 323.0 ps).

3 What was not run
==================

The pictures and the buffer report were not drawn again in the clean
checkout. CI ran on its own clone of the release commit (.ci/run with an empty home folder, 898 s, exit 0). The
hand-off views were not handed to an integrator's flow. The release bars
were run once on each configuration.
