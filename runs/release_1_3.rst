=====================================
Release 1.3 from a clean checkout
=====================================

Release 1.3 is commit 17681c9. The files that build and sign off a layout
are those of that commit; later commits changed documents and run records
only.

The release was built in a clone made at commit b9d1514 in an empty
folder beside the locked limits, with an empty build folder. ``make
signoff`` ran there with 6 threads. While it ran, the clone was moved
forward by ``git pull`` to the record rows of the revision 2 levels
(188e376) and the spare probes' fix (cefda1c), before any step that reads
them. It built the tile and top of release 1.0.1 from the RTL to GDS, the
ECO top of release 1.1, both levels of the g950 grade and the revision 2
tile base, signed off all six, and ran the checks on the ECO top and on the
grade, which all passed. It ended with status 2 after 86 min 1 s, because
the insertion of spares into the top base stopped: the top's stages read
the tile base's sign-off views, and nothing had written them yet (ORD-0001),
where the working copy had them from its hold survey. The revision 2
checks at the end of that run failed in turn, since neither the revision 2
tops nor their patched sources had been built. Commit 17681c9 made
the revision 2 tops depend on the views and make r2-base run the hold
survey. The clone was pulled to it, and ``make signoff`` was started again.
It was stopped after 3 minutes, once it was seen to run every sign-off
again, having emptied the tile's sign-off folder; the release bars below
ran the tile's sign-off again. The steps of ``make signoff`` that had not
run (``make r2-base``, the sign-off of ``mushroom_attn-r2base``, ``make
r2-change r2-synth``, the sign-off of ``mushroom_attn-r2``, ``make
r2-checks r2-equiv r2-equiv-probe``) then ran with 8 threads and passed,
in 27 min 16 s.

The sign-off command then ran on each of the eight with its release bars
(``signoff run --release``), in two chains side by side, each with 6
threads: 5 min 47 s for the tile, 13 min 36 s for the released top, 15 min
0 s for the ECO top, 6 min 12 s for the grade's tile, 13 min 42 s for the
grade's top, 5 min 26 s for the tile base, 13 min 35 s for the top base and
15 min 42 s for the change. Each passed with nothing open, and every record
check passed, so ``runs/signoff.csv`` is unchanged by this run.

1 Results
=========

The rebuilt final DEF files are identical to those of the working copy,
and those of the earlier releases to their releases, as listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of final.def
     - Same as
   * - Tile of 1.0.1
     - 2c68c1c637ac7e57...
     - releases 1.0 to 1.2
   * - Top of 1.0.1
     - bfb252c22cc00d7b...
     - releases 1.0 to 1.2
   * - ECO top of 1.1
     - 9af3e265b78831a3...
     - releases 1.1 and 1.2
   * - Tile of g950
     - 1166bf2ed4a384f3...
     - release 1.2
   * - Top of g950
     - 242e538c21707648...
     - release 1.2
   * - Tile base of revision 2
     - 74cc0e14bd507ee6...
     - working copy (run record rev2_spares)
   * - Top base of revision 2
     - 4106bd7063a9db66...
     - working copy (run record rev2_spares)
   * - Changed top of revision 2
     - 5bc004b343239b55...
     - working copy (run record rev2_spares)

The summary lines of the release bars were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS attn_tile-g950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-g950: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS attn_tile-r2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-r2base: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-r2: 32 passed; not applicable: antenna, rebuilt

The frozen tables, goals and faults of the revision 2 levels passed in the
release bars::

    attn_tile-r2          PASS  frozen  5 of 5    PASS  goals  5 of 5
    mushroom_attn-r2base  PASS  frozen  5 of 5    PASS  goals  6 of 6
    mushroom_attn-r2      PASS  frozen  5 of 5    PASS  goals  7 of 7    PASS  faults  2 of 2

    mushroom_attn-r2: setup_slack_ns=0.057262 hold_slack_ns=0.006529
      power_mw=116.87 bench_block_cycles=256
    attn_tile-r2:     setup_slack_ns=0.060254 hold_slack_ns=0.01353
      cell_area_um2=3473.9

2 Checks
========

The checks after sign-off passed on all three tops, as listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO top
     - g950 grade
     - Revision 2
   * - Hand-off read-back
     - PASS
     - PASS
     - PASS
   * - Flat timing, SS and FF in both modes
     - PASS
     - PASS
     - PASS (setup +57.2 ps, hold +5.8 ps at FF)
   * - Path comparison
     - PASS
     - PASS
     - PASS
   * - Own checks
     - PASS
     - PASS
     - PASS, and the floorplan and scan check on the top base
   * - Probes
     - PASS
     - PASS
     - PASS, the three spare probes on their own rules
   * - Equivalence
     - -
     - PASS (make g950-equiv)
     - EQUIVALENT, and the top base NOT-EQUIVALENT (make r2-equiv,
       make r2-equiv-probe)

The reset-transfer simulations and the grade's drop-in comparison ran in
the first ``make signoff`` and passed.

3 Continuous integration
========================

CI (``.ci/run`` with an empty HOME, 8 threads, installing what it uses)
failed on a clean clone of cb944a9 after 809 s, at the top base's early
check, which reads revision 1's design list that CI no longer wrote; commit
9c7368c writes it. CI then passed on clean clones of 9c7368c in 960 s, with
the release build sharing the machine, and of be5e1dd in 818 s on an
otherwise idle machine, against the 1,200 s of design review S5. Its
revision 2 steps took 300 s for the bench, coverage and mutants of the one
patched copy, 6 s for synthesis and 15 to 20 s for each early check.

4 Not run
=========

The tile's sign-off folder of the first ``make signoff`` was emptied by the
stopped second one, so the tile's whole sign-off in this release is that of
its release bars, which the ECO top's checks did not read.
