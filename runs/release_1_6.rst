=================================
Release 1.6 from a clean checkout
=================================

Release 1.6 is commit 1514db6. The files that build and sign off a layout
are those of that commit; later commits changed documents, run records and
the tools README only.

The release was built in a clone of 1514db6 made in an empty folder beside
the locked limits, with its build folder a link to an empty folder. One
``make release THREADS=4 SIGNOFF_JOBS=4`` ran there, and nothing was pulled
into the clone while it ran. It built the levels of releases 1.0.1 to 1.5
from their sources one after the other, then signed off the fourteen
configurations under the release bars (``--release``) in chains side by
side, each top built on its tile's sign-off views once that tile had
passed, and each revision 3 change made on its top base once that base had
passed. Revision 3's RTL cases ran beside the chains, and each pair of
levels was followed by its checks and probes. The whole build ended with
``release: PASS in 7008 s`` (116 min 48 s), against 96 min for the twelve
configurations of release 1.5.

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
    SIGNOFF PASS mushroom_attn-r3: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS mushroom_attn-q6r3: 32 passed; not applicable: antenna, rebuilt

The figures of both changes under the release bars were these::

    mushroom_attn-r3:   power_mw=111.613 setup_slack_ns=0.043185 hold_slack_ns=0.007145
                        nets_rerouted=14, mutants 30 of 30, control 19 of 20
    mushroom_attn-q6r3: power_mw=161.61 setup_slack_ns=0.051436 hold_slack_ns=0.006795
                        nets_rerouted=14, mutants 28 of 30, control 17 of 20

The metal-only items of both changes' reports (``report.json``) read as
follows, the same in both::

    frozen    base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes
    frozen    listed: 0 frozen.except names that match no change
    goals     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    goals     nets_rerouted 14 (at most 20)
    faults    r3_released_held, r3_access_unqualified (q6r3_ twins): caught by
              bench:run/test=registers,powerup_write: BENCH FAIL power-up write of NODES:
              register 04 read 0000005a, expected 000000ff
    crossings unlisted/func: 0 crossings with no [[crossing]] entry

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
     - releases 1.0 to 1.5
   * - Top of 1.0.1
     - bfb252c22cc00d7b...
     - releases 1.0 to 1.5
   * - ECO top of 1.1
     - 9af3e265b78831a3...
     - releases 1.1 to 1.5
   * - Tile of g950
     - 1166bf2ed4a384f3...
     - releases 1.2 to 1.5
   * - Top of g950
     - 242e538c21707648...
     - releases 1.2 to 1.5
   * - Tile base of revision 2
     - 74cc0e14bd507ee6...
     - releases 1.3 to 1.5
   * - Top base of revision 2
     - 4106bd7063a9db66...
     - releases 1.3 to 1.5
   * - Changed top of revision 2
     - 5bc004b343239b55...
     - releases 1.3 to 1.5
   * - Low-power tile base
     - 0265d11cb90787d0...
     - releases 1.4 and 1.5
   * - Low-power top base
     - 88cb350cbc92196c...
     - releases 1.4 and 1.5
   * - q6 tile base
     - 2b70dfbe0965c311...
     - release 1.5
   * - q6 top base
     - 21a62917cdb7dca2...
     - release 1.5
   * - mushroom_attn-r3
     - 5d76bf09c5d35630...
     - working copy (run record revision_3)
   * - mushroom_attn-q6r3
     - d834096b9195102a...
     - working copy (run record revision_3)

2 Checks of revision 3
======================

The checks of revision 3 passed, as listed in the following table. Those
of every earlier level passed as in release 1.5.

.. list-table::
   :header-rows: 1

   * - Check
     - mushroom_attn-r3
     - mushroom_attn-q6r3
   * - Hand-off views and read-back (829 arcs a corner, cfg_rst_n on both
       clocks)
     - PASS
     - PASS
   * - Flat timing, SS and FF in both modes
     - PASS (skew 71.1 ps, insertion 391.8 ps at SS)
     - PASS (skew 73.9 ps, insertion 419.9 ps at SS)
   * - Path comparison
     - PASS
     - PASS
   * - Own checks: floorplan targets with the change's chain log, scan
       shift of all 37 chains, four-state reset on the changed netlist,
       total drop (and clock gating for the product)
     - PASS
     - PASS
   * - Probes
     - PASS
     - PASS
   * - Proof against revision 3's RTL
     - EQUIVALENT
     - EQUIVALENT
   * - Hold at FF of both leaves' sinks, both modes
     - 81 sinks, worst 14.8 ps, largest loss 1.4 ps
     - 99 sinks, worst 12.5 ps, largest loss 3.0 ps
   * - Power-up test on the changed netlist
     - 206 of 206 runs
     - 206 of 206 runs
   * - Chain length probe (the base's log must fail)
     - fails as it must
     - fails as it must

Revision 3's RTL cases passed beside the chains: the power-up test fails on
the released RTL of both bases as it must (19 s) and passes on revision 3's
(20 s), the locked benches' both-resets run passes in 100 of 100 seeds on
each revision 3 copy (165 s), and both transfer sweeps give revision 3's
rows (115 s and 155 s).

3 CI
====

CI ran on a clean clone of 1514db6 with an empty HOME and ``THREADS=8``
while the release's first builds and sign-offs ran beside it, and passed in
944 s against its bar of 1,080 s. Revision 3 added six steps: its sources
(18 s), the bench of each change on revision 3's RTL with the power-up
case in the registers run (45 s and 50 s), revision 3's synthesis of each
top (3 s and 2 s), and the early checks of both changed tops (25 s and
47 s).

CI ran again on a clean clone of a0c4d8d, the commit that adds this record,
on an otherwise idle machine, and passed in 890 s. Revision 3's steps took
20, 52, 55, 2, 3, 22 and 26 s there. The q6 function step took 571 s there
and 565 s beside the release, against 394 s in the run of record
``ci_lanes``; its configuration and bench did not change, and the cause was
not traced. It is the longest step of lane 1, which ends last. A third
run on a clean clone of e9c10a8, the last commit of records, passed in
854 s.
