=====================================
Release 1.5 from a clean checkout
=====================================

Release 1.5 is commit 83cacc3. The files that build and sign off a layout
are those of that commit; later commits changed documents and run records
only.

The release was built in a clone of 83cacc3 made in an empty folder beside
the locked limits, with its build folder a link to an empty folder. One
``make release THREADS=4 SIGNOFF_JOBS=4`` ran there, and nothing was pulled
into the clone while it ran. It built the tile and top of release 1.0.1
from the RTL to GDS, the ECO top of release 1.1, the g950 grade's tile, the
revision 2 tile base, the low-power tile and the q6 tile with their spares
and the patched sources, one after the other. The twelve sign-offs then ran
with their release bars (``--release``) in four chains side by side, each
top built on its tile's sign-off views once that tile had passed, and each
pair of levels was followed by its checks and probes. The whole build
ended with ``release: PASS in 5762 s`` (96 min 2 s).

A first clone of the same commit was made in a folder that had no locked
limits beside it, so the sign-offs gave the lock check as not applicable.
It was stopped after 52 minutes, with eight configurations passed, and the
release was built again beside the limits, where every sign-off counts the
lock check among its passes.

1 Results
=========

Every sign-off passed under the release bars, with nothing open, so the
pending list stays empty. The summary lines were these::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS attn_tile-g950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-g950: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS attn_tile-r2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-r2base: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mushroom_attn-r2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS attn_tile-lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS attn_tile-q6: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mushroom_attn-q6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's figures under the release bars were these::

    attn_tile-q6:     power_mw=8.588 setup_slack_ns=0.037473 hold_slack_ns=0.013972
                      mutants 29 of 30 (96.7%), control 14 of 20 (70%)
    mushroom_attn-q6: power_mw=161.60 setup_slack_ns=0.051436 hold_slack_ns=0.006723
                      bench_block_cycles=256, mutants 28 of 30, control 17 of 20

The tile's control mutants meet the bar of 70% exactly. Under the release
bars sign-off counts the design's testbench alone, and the q6 gating bench,
an extra bench, is left out.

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
     - releases 1.0 to 1.4
   * - Top of 1.0.1
     - bfb252c22cc00d7b...
     - releases 1.0 to 1.4
   * - ECO top of 1.1
     - 9af3e265b78831a3...
     - releases 1.1 to 1.4
   * - Tile of g950
     - 1166bf2ed4a384f3...
     - releases 1.2 to 1.4
   * - Top of g950
     - 242e538c21707648...
     - releases 1.2 to 1.4
   * - Tile base of revision 2
     - 74cc0e14bd507ee6...
     - releases 1.3 and 1.4
   * - Top base of revision 2
     - 4106bd7063a9db66...
     - releases 1.3 and 1.4
   * - Changed top of revision 2
     - 5bc004b343239b55...
     - releases 1.3 and 1.4
   * - Low-power tile base
     - 0265d11cb90787d0...
     - release 1.4
   * - Low-power top base
     - 88cb350cbc92196c...
     - release 1.4
   * - q6 tile base
     - 2b70dfbe0965c311...
     - working copy (run record q6_power)
   * - q6 top base
     - 21a62917cdb7dca2...
     - working copy (run record q6_power)

2 Checks
========

The checks after sign-off passed on all five tops, as listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO top
     - g950 grade
     - Revision 2
     - Low-power base
     - q6
   * - Hand-off read-back
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Flat timing, SS and FF in both modes
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Path comparison
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Own checks
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS (floorplan targets, scan shift, four-state reset, total drop)
   * - Probes
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Further checks
     - -
     - drop-in, equivalence, reset transfers: PASS
     - equivalence of the change, and its probe: PASS
     - drop-in, equivalence, spare reach and its probe, tile arcs with
       the top's hold, power breakdown and the probes of the new checks:
       PASS
     - equivalence of both final netlists, spare reach and its probe, the
       q6 tests and the short-job probe: PASS

The q6 release checks printed ``q6 release checks: 0 of 12 failed``. The
q6 tests gave these lines::

    burst_limit: PASS (FIGURE block_cycles 256)
    job11: PASS (FIGURE block_cycles 256)
    job10_prompt: PASS (FIGURE block_cycles 256)
    burst_over: failed as it must (BENCH FAIL stream rule: burst of 25 beats at core cycle 1612, more than 24 (86 in all))
    job10_late: failed as it must (BENCH FAIL block_cycles 270 exceeds 256)
    seed 1 to seed 8: PASS
    rtl: PASS
    synth: PASS
    +seed=1: PASS (66 gates, 0 failing, 614682 expected edges, 0 port faults, 20 tile resets)
    q6-short-job-probe: failed as it must (BENCH FAIL block_cycles 610 exceeds 256)

The reset-in-every-transfer sweep on the q6 top passed against the
interface's table at 1176 ps. In all, 206 probe lines of the release
failed as they must, and none passed a damaged input.

3 CI
====

CI is not part of ``make release``. It ran apart (``.ci/run`` with an empty
HOME and 8 threads, installing what it uses) on a clean clone of the
release commit 83cacc3 after the release, and passed in 798 s against the
bar of 1,080 s, in two lanes of four threads (run record ``ci_lanes``).
It passed again on a clean clone of f26ce96, whose later commits changed
documents and records only, in 804 s.
