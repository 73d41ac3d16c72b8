=====================================
Release 1.2 from a clean checkout
=====================================

Release 1.2 is commit fe16068. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and ``make signoff`` ran
there with the default of 6 threads: the tile and top of release 1.0.1 from
the RTL to GDS, the ECO top of release 1.1 from the released top, both
levels of the g950 grade from the patched RTL of release 1.1, the whole
sign-off command on all five, then on the ECO top and on the grade the
hand-off views and their read-back, flat timing at SS and FF in both
modes, the path comparison, the own checks and the probes, and on the grade
the drop-in comparison, the equivalence check and the reset-transfer
simulations. It ended with status 0 after 78 min 12 s of wall time, of
which the last 40 minutes shared the machine with the release bars below.

The sign-off command then ran on each of the five with its release bars
(``signoff run --release``, each into a folder of its own), two at a time:
7 min 57 s for the tile, 20 min 0 s for the released top, 22 min 48 s for
the ECO top, 9 min 54 s for the grade's tile and 12 min 13 s for
the grade's top. Each passed with nothing open.

1 Results
=========

The rebuilt final DEF files are identical to those of the working copy,
and those of release 1.0.1 and 1.1 to their releases, as listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of final.def
     - Same as
   * - Tile of 1.0.1
     - 2c68c1c637ac7e57...
     - release 1.0 and 1.1
   * - Top of 1.0.1
     - bfb252c22cc00d7b...
     - release 1.0 and 1.1
   * - ECO top of 1.1
     - 9af3e265b78831a3...
     - release 1.1
   * - Tile of g950
     - 1166bf2ed4a384f3...
     - working copy (run record g950_closure)
   * - Top of g950
     - 242e538c21707648...
     - working copy (run record g950_closure)

Every record check compared its figures with ``runs/signoff.csv`` and
passed, so the file is unchanged by this run. The summary lines of the
runs were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS attn_tile-g950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-g950: 31 passed; not applicable: antenna, rebuilt, faults
    handoff readback: PASS         (ECO top, then grade)
    flat timing: PASS
    path compare: PASS
    own checks: PASS
    probes: PASS
    drop-in: PASS                  (grade)
    reset transfer: PASS           (1050 ps, then 1176 ps)
    reset transfer probe: PASS
    equivalence: attn_tile, exit 0 / mushroom_attn, exit 0   (grade)
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS attn_tile-g950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-g950: 31 passed; not applicable: antenna, rebuilt, faults

The release-bar lines are those of the ``--release`` runs, whose reports
mark them as release runs with a PASS verdict and no check left out.

2 The grade's sign-off
======================

The whole sign-off of the grade's top gave these checks (notes left
out)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_block_cycles=256 synth_cells=24207 cell_area_um2=5854.9 power_mw=122.38
             period_ns=1.05 setup_slack_ns=0.075262 hold_slack_ns=0.010202 max_delays_ns=1.05

and the grade's tile these figures::

    figures: bench_block_cycles=256 synth_cells=21551 cell_area_um2=3478 power_mw=5.1295
             period_ns=1.05 setup_slack_ns=0.053093 hold_slack_ns=0.013262

The goals of both levels (period_ns at most 1.050 and the outline) passed,
and the frozen checks kept the ports, pins, pin order and outline of the
released layouts. The testbench ran its twelve runs at ``+period_ns=1.05``
on the RTL and on the routed netlists.

3 Figures
=========

Every figure of the checks after sign-off equals that of the working copy
(run record g950_closure for the grade, release_1_1 for the ECO top). Flat
timing of the ECO top gave setup +57.2 ps at SS and hold +5.7 ps at FF in
both modes, and of the grade +53.0 ps and +9.1 ps, with every stage from
T0 to T11 met in both. The tile paths of both tiles agreed alone, flat and
at sign-off within 0.1 ps. The grade's clock and port tables of the
integration notes, section 10, came out the same from this run's hand-off
views, and so did the reset-transfer tables.

4 What was not run
==================

The pictures and the buffer report were not drawn again in the clean
checkout. CI ran on its own clone of the release commit (.ci/run with an
empty home folder and 4 threads, 1,273 s, exit 0), beside this run; the
grade's early checks took 92 s of it. After the record, CI passed again on
a clean clone of commit aeb53a1 (8 threads, 879 s), whose changes since the
release commit are documents and run records only. The hand-off views were not handed
to an integrator's flow. The release bars were run once on each
configuration.
