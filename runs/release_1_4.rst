=====================================
Release 1.4 from a clean checkout
=====================================

Release 1.4 is commit d407c50. The files that build and sign off a layout
are those of that commit; later commits changed documents and run records
only.

The release was built in a clone of d407c50 made in an empty folder beside
the locked limits, with its build folder a link to an empty folder. One
``make release THREADS=5 SIGNOFF_JOBS=3`` ran there, and nothing was pulled
into the clone while it ran. It built the tile and top of release 1.0.1
from the RTL to GDS, the ECO top of release 1.1, the g950 grade's tile, the
revision 2 tile base, the low-power tile with its spares and the patched
sources, one after the other, in 15 minutes. The ten sign-offs then ran
with their release bars (``--release``) in three chains side by side, each
top built on its tile's sign-off views once that tile had passed, and each
pair of levels was followed by its checks and probes. The whole build
ended with ``release: PASS in 4694 s`` (78 min 14 s).

A first clone, of commit 64010c3, was stopped after 40 minutes. Its chains
had signed off the top of release 1.0.1 and the ECO top beside their tile,
so their power, drop and level checks found no tile report
(``build/signoff/attn_tile/report.json``) and failed, and the low-power
top's frozen table would have started from a revision 2 top base that no
chain had built yet. Commit d407c50 makes both tops wait for the tile's
sign-off and the low-power top for the top base's, and the release was
built again in a fresh clone.

1 Results
=========

Every sign-off passed under the release bars, with nothing open and every
record check within its bar, so ``runs/signoff.csv`` is unchanged by this
run. The summary lines were these::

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

The three revision 2 configurations now keep the clock tree in their
frozen tables, and it held::

    attn_tile-r2          PASS  frozen  7 of 7   note: clock_tree: frozen.except allows 30 changes
    mushroom_attn-r2base  PASS  frozen  7 of 7   note: clock_tree: frozen.except allows 44 changes
    mushroom_attn-r2      PASS  frozen  6 of 6

    attn_tile-lp:     power_mw=4.5634 setup_slack_ns=0.043138 hold_slack_ns=0.013763
    mushroom_attn-lp: power_mw=111.61 setup_slack_ns=0.043185 hold_slack_ns=0.007248
                      bench_block_cycles=256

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
     - releases 1.0 to 1.3
   * - Top of 1.0.1
     - bfb252c22cc00d7b...
     - releases 1.0 to 1.3
   * - ECO top of 1.1
     - 9af3e265b78831a3...
     - releases 1.1 to 1.3
   * - Tile of g950
     - 1166bf2ed4a384f3...
     - releases 1.2 and 1.3
   * - Top of g950
     - 242e538c21707648...
     - releases 1.2 and 1.3
   * - Tile base of revision 2
     - 74cc0e14bd507ee6...
     - release 1.3
   * - Top base of revision 2
     - 4106bd7063a9db66...
     - release 1.3
   * - Changed top of revision 2
     - 5bc004b343239b55...
     - release 1.3
   * - Low-power tile base
     - 0265d11cb90787d0...
     - working copy (run record lp_power)
   * - Low-power top base
     - 88cb350cbc92196c...
     - working copy (run record lp_power)

2 Checks
========

The checks after sign-off passed on all four tops, as listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO top
     - g950 grade
     - Revision 2
     - Low-power base
   * - Hand-off read-back
     - PASS
     - PASS
     - PASS
     - PASS
   * - Flat timing, SS and FF in both modes
     - PASS
     - PASS
     - PASS
     - PASS
   * - Path comparison
     - PASS
     - PASS
     - PASS
     - PASS
   * - Own checks
     - PASS
     - PASS
     - PASS
     - PASS
   * - Probes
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

In the g950 grade's probes, ``path_compare_slow_adder_net`` fails as it
must but prints no failing path: the comparison stops on a cell that
differs between the tile alone and sign-off's report, before the slowed
net is reached. The same line stood in the working copy's g950 checks from
before this release. The probe fails for another reason than the one it
was built for, and this is listed as a weakness in the README.

3 Not run
=========

CI is not part of ``make release``. It ran apart (``.ci/run`` with an
empty HOME and 8 threads) on a clean clone of 272440f, the record commit
after the release, and passed in 938 s against the bar of 1,200 s. The
early checks of the two low-power levels took 22 s and 15 s of it. The
bench of revision 1 runs only in ``mushroom_attn-eco``'s sign-off, as in
release 1.3.
