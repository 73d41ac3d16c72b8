==========
Run record
==========

Each run that decided something has a short record in this folder. The
table below lists them in order. WNS and TNS are setup slack at the slow
corner, hold is the worst hold slack at the fast corner, and area is the
standard-cell area. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `rows_trial <rows_trial.rst>`__
     - 933ab16
     - both
     - synthesis
     - 2 (estimate)
     - -
     - -
     - -
     - -
     - 2,827 (tile)
   * - `first_placement <first_placement.rst>`__
     - 3e586eb
     - tile
     - placement
     - 0 (worst +69)
     - 0
     - -
     - -
     - -
     - 3,360
   * - `first_placement <first_placement.rst>`__
     - 3e586eb
     - top
     - placement
     - 0 (worst +92)
     - 0
     - -
     - -
     - -
     - 6,053
   * - `tile_route <tile_route.rst>`__
     - bf3088b
     - tile
     - routed, GDS
     - 0 (worst +52.7)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,573
   * - `tile_signoff <tile_signoff.rst>`__
     - bf3088b
     - tile
     - sign-off, SIGNOFF PASS
     - 0 (worst +52.7)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,573
   * - `rtl_freeze <rtl_freeze.rst>`__
     - 22f091a
     - both
     - RTL freeze
     - -
     - -
     - -
     - -
     - -
     - -
   * - `flat_timing <flat_timing.rst>`__
     - 99e71fb
     - both, flat
     - routed, flat timing
     - +31.1 (SS)
     - 0
     - +7.6 (FF)
     - -
     - -
     - -
   * - `own_checks <own_checks.rst>`__
     - 99e71fb
     - both
     - routed, own checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top_route <top_route.rst>`__
     - 99e71fb
     - top
     - routed, GDS, whole sign-off
     - 0 (worst +71.6)
     - 0
     - +7.6 (FF)
     - 0
     - 7
     - 6,163
   * - `top_route <top_route.rst>`__
     - 765ff95
     - top
     - routed, timing and layout sign-off
     - 0 (worst +103.8)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - -
   * - `top_signoff <top_signoff.rst>`__
     - 765ff95
     - top
     - whole sign-off, SIGNOFF FAIL
     - 0 (worst +103.8)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 6,543
   * - `channel_straps <channel_straps.rst>`__
     - 61ba2aa and the extra pair
     - top
     - routed, ir passed (1.59%), electrical failed (26 pins)
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - `channel_straps <channel_straps.rst>`__
     - 3727d19
     - top
     - routed, timing, ir and electrical checks
     - 0 (worst +116.7)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 6,681
   * - `signoff_pass <signoff_pass.rst>`__
     - 604c8fd
     - tile
     - whole sign-off, SIGNOFF PASS
     - 0 (worst +52.6)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,571
   * - `signoff_pass <signoff_pass.rst>`__
     - 3727d19
     - top
     - whole sign-off, SIGNOFF PASS
     - 0 (worst +116.7)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 6,681
   * - `signoff_pass <signoff_pass.rst>`__
     - 6bc8d28
     - both, flat
     - routed, flat timing and own checks
     - +31.1 (SS)
     - 0
     - +6.1 (FF)
     - -
     - -
     - -
   * - `make_signoff <make_signoff.rst>`__
     - 1912e1c
     - both
     - clean checkout to GDS, whole sign-off, flat timing, own checks
     - 0 (worst +116.7)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 6,681
   * - `probes <probes.rst>`__
     - e7fad2c
     - both
     - own checks on damaged inputs
     - -
     - -
     - -
     - -
     - -
     - -
   * - `make_signoff <make_signoff.rst>`__
     - 6175c0e
     - both
     - clean checkout to GDS, whole sign-off, flat timing, own checks, probes
     - 0 (worst +116.7)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 6,681
   * - `flat_timing <flat_timing.rst>`__
     - 4cf4a0f
     - both, flat
     - routed, flat timing with route lengths
     - +31.1 (SS)
     - 0
     - +6.1 (FF)
     - -
     - -
     - -
   * - `buffer_classes <buffer_classes.rst>`__
     - b34583b
     - tile
     - routed, sign-off groups but function
     - 0 (worst +60.2)
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 3,481
   * - `buffer_classes <buffer_classes.rst>`__
     - b34583b
     - top
     - routed, sign-off groups but function
     - 0 (worst +60.4)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 5,720
   * - `buffer_classes <buffer_classes.rst>`__
     - b34583b
     - both, flat
     - routed, flat timing
     - +5.6 (SS)
     - 0
     - +6.0 (FF)
     - -
     - -
     - -
   * - `mutant_survivors <mutant_survivors.rst>`__
     - 2fb11d6
     - both
     - design, bench, coverage, mutants, gatesim
     - -
     - -
     - -
     - -
     - -
     - -
   * - `handoff_readback <handoff_readback.rst>`__
     - b34583b
     - top
     - hand-off views read back, FAIL (slack)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `buffer_classes <buffer_classes.rst>`__
     - b34583b to d726519
     - both
     - trials at the tree and global route (scan order, hold padding, setup order, HB cells)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `buffer_classes <buffer_classes.rst>`__
     - d726519
     - tile
     - routed, sign-off groups but function
     - 0 (worst +60.3)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 3,447
   * - `buffer_classes <buffer_classes.rst>`__
     - d726519
     - top
     - routed, sign-off groups but function, stopped in DRC
     - met (figures not kept)
     - 0
     - met
     - 0
     - -
     - -
   * - `buffer_classes <buffer_classes.rst>`__
     - 3c3dc15
     - tile
     - whole sign-off, SIGNOFF PASS (504 hold cells)
     - 0 (worst +60.3)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 3,427
   * - `buffer_classes <buffer_classes.rst>`__
     - 3c3dc15
     - top
     - routed repair stopped, not converging (3 to 11 markers after 33 routes), taken back
     - 0 (worst +43.8, flow)
     - 0
     - -
     - -
     - 3 to 11
     - -
   * - `mutant_survivors <mutant_survivors.rst>`__
     - a36a461
     - both
     - clock-gating own check on RTL and on mutated copies
     - -
     - -
     - -
     - -
     - -
     - -
   * - `buffer_classes <buffer_classes.rst>`__
     - eccf82c
     - tile
     - whole sign-off, SIGNOFF PASS
     - 0 (worst +60.3)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 3,447
   * - `buffer_classes <buffer_classes.rst>`__
     - eccf82c
     - top
     - whole sign-off, SIGNOFF PASS
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,512
   * - `buffer_classes <buffer_classes.rst>`__
     - eccf82c
     - both, flat
     - routed, flat timing, own checks, probes
     - +5.2 (SS)
     - 0
     - +5.7 (FF)
     - -
     - -
     - -
   * - `handoff_readback <handoff_readback.rst>`__
     - c13cc75
     - top
     - hand-off views read back, PASS
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_0 <release_1_0.rst>`__
     - e717fa6
     - both
     - clean checkout to GDS, whole sign-off, read-back, flat, own checks, probes, release bars
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,512
   * - `timing_agreement <timing_agreement.rst>`__
     - a29c75b
     - both
     - flat timing, path comparison and hand-off read-back on the layouts of release 1.0
     - 0 (flat worst +57.2, +5.2 before)
     - 0
     - +5.7 (FF, flat)
     - -
     - -
     - -
   * - `release_1_0_1 <release_1_0_1.rst>`__
     - 8354ee0
     - both
     - clean checkout to GDS, whole sign-off, read-back, flat, path comparison, own checks, probes, release bars
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,512
   * - `eco_wait_counters <eco_wait_counters.rst>`__
     - 5a4a3f4
     - top (ECO)
     - ECO to GDS on the released top, whole sign-off, read-back, flat, own checks, probes
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,597
   * - `eco_wait_counters <eco_wait_counters.rst>`__ (attempt 1)
     - c27573e
     - top (ECO)
     - routed, partial sign-off; FAIL goals, nets_rerouted 1,998 over 1,800
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,597
   * - `eco_wait_counters <eco_wait_counters.rst>`__ (attempt 2)
     - c27573e
     - top (ECO)
     - detailed route with every wire held, stopped: 3 to 660 violations in the north mouth
     - -
     - -
     - -
     - -
     - 3 to 660
     - -
   * - `eco_wait_counters <eco_wait_counters.rst>`__ (first whole sign-off)
     - c27573e
     - top (ECO)
     - whole sign-off; FAIL gatesim, the testbench counted an output wait before the core reset ended
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,597
   * - `timing_agreement <timing_agreement.rst>`__ (ECO read-back)
     - 90f5e2c
     - top (ECO)
     - hand-off read-back FAIL: shift hold at SS 2.3 ps better than sign-off, clock-gate registers untimed (design review T6)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_1 <release_1_1.rst>`__
     - a91e324
     - all
     - clean checkout to GDS with the ECO, whole sign-off of tile, released top and ECO top, checks on the ECO top, release bars
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,597 (ECO top)
   * - `g950_closure <g950_closure.rst>`__ (shortfall)
     - 1d9faf2
     - both (release 1.1 at 1.050 ns)
     - flat timing of the released layouts at the grade's period, SS
     - -68.8
     - -132,332
     - +20.6 (SS)
     - -
     - -
     - -
   * - `g950_closure <g950_closure.rst>`__ (tile)
     - fa6350a
     - tile (g950)
     - synthesis at 1.050 ns to GDS, whole sign-off with --record, PASS
     - 0 (worst +53.1)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 3,389 (placed)
   * - `g950_closure <g950_closure.rst>`__ (top attempt 1)
     - c8acb97
     - top (g950)
     - routed (global route WNS -22.1), whole sign-off FAIL: frozen pins and pin order, 16 slews over 320 ps
     - 0 (worst +36.3)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 5,521
   * - `g950_closure <g950_closure.rst>`__ (top attempt 2)
     - c8acb97
     - top (g950)
     - routed in a scratch folder, wait flops at the mouths; global route WNS -16.9, north mouth 321 markers
     - 0 (flow, worst +44.3)
     - 0
     - +8.1 (FF, flow)
     - 321 markers
     - 0
     - -
   * - `g950_closure <g950_closure.rst>`__ (top attempt 3)
     - da973ee
     - top (g950)
     - released pins, out_ready's gates at the mouth; whole sign-off with --record, PASS; checks at a3dcef2
     - 0 (worst +75.3)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 5,855
   * - `release_1_2 <release_1_2.rst>`__
     - fe16068
     - all
     - clean checkout to GDS with the ECO and the g950 grade, whole sign-off of all five configurations, checks on the ECO top and the grade, release bars
     - 0 (worst +53.1 tile g950, +75.3 top g950)
     - 0
     - +10.2 (FF, top g950)
     - 0
     - 0
     - 5,855 (g950 top)
   * - `reset_transfer <reset_transfer.rst>`__
     - 3df4dea
     - top (RTL)
     - simulation of transfers caught by a reset at 1176 ps with the released table as expectation: FAIL on 10 rows; table replaced by the measured one
     - -
     - -
     - -
     - -
     - -
     - -
   * - `g950_closure <g950_closure.rst>`__ (first checks)
     - a318711
     - both (g950)
     - make g950-checks FAIL: path compare found no port-started hold path alone, drop-in probe of a moved pin passed; both fixed in a3dcef2
     - 0 (flat, worst +53.0)
     - 0
     - +9.1 (FF, flat)
     - -
     - -
     - -
   * - `rev2_spares <rev2_spares.rst>`__ (tile base, attempt 1)
     - uncommitted (46bc490)
     - tile (r2)
     - spares in any fill run: router found no access to three spare pins under held wires (DRT-0073)
     - -
     - -
     - -
     - -
     - stopped
     - -
   * - `rev2_spares <rev2_spares.rst>`__ (tile base)
     - 46bc490
     - tile (r2)
     - 15 islands in fill runs clear of M2 wires, tie nets routed around held wires; whole sign-off with --record, PASS
     - 0 (worst +60.3)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 3,474
   * - `rev2_spares <rev2_spares.rst>`__ (top base)
     - b9d1514
     - top (r2 base)
     - no hold cell called for; 22 islands, tie nets routed around held wires; whole sign-off with --record, PASS
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,637
   * - `rev2_spares <rev2_spares.rst>`__ (change)
     - b9d1514
     - top (r2)
     - 7 spare gates, 20 nets rerouted around held wires, proved equal to revision 2; whole sign-off with --record, PASS; checks at ae8751e
     - 0 (worst +57.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 5,637
   * - `release_1_3 <release_1_3.rst>`__
     - 17681c9
     - all
     - clean checkout to GDS with the ECO, the g950 grade and revision 2; first make signoff stopped at the top base (views not yet written), fixed in 17681c9, revision 2 steps run again; whole sign-off and release bars of all eight configurations
     - 0 (worst +53.1 tile g950, +57.3 top r2)
     - 0
     - +6.5 (FF, top r2)
     - 0
     - 0
     - 5,637 (r2 top)
   * - `rev2_spares <rev2_spares.rst>`__ (first probes)
     - ae8751e
     - both (r2)
     - make r2-checks: spare_renamed failed on the chains' balance ahead of its own rule; probes made to name their rule in cefda1c
     - 0 (flat, worst +57.2)
     - 0
     - +5.8 (FF, flat)
     - -
     - -
     - -
   * - `release_1_3 <release_1_3.rst>`__ (first CI)
     - cb944a9
     - CI
     - .ci/run failed after 809 s at the top base's early check (revision 1's design list not written); fixed in 9c7368c, then passed in 960 s and 818 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `lp_power <lp_power.rst>`__ (attempt 1)
     - uncommitted (26f851b)
     - tile (lp)
     - layout tool's power pricing and flop bar: estimate 0.2% above revision 2, slack spent; dropped
     - 0 (worst +29.9, flow)
     - 0
     - +14.0 (FF, flow)
     - 0
     - 0
     - 3,383 (placed)
   * - `lp_power <lp_power.rst>`__ (attempt 2)
     - 26f851b
     - tile and top (lp)
     - flop and clock gate bars, tile clusters; whole sign-off: tile FAIL on its power goal (4.754 mW), top PASS but the tile's level (113.82 mW)
     - 0 (worst +51.4 tile, +33.6 top)
     - 0
     - +13.5, +8.0 (FF)
     - 0
     - 0
     - 3,441 (tile)
   * - `lp_power <lp_power.rst>`__ (attempt 3, first tile)
     - uncommitted (4ec19bf)
     - tile (lp)
     - power-weighted synthesis and pricing, no output port buffers; whole sign-off FAIL on electrical (scan_out ports without buffers), 4.632 mW
     - 0 (worst +51.1)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 3,462
   * - `lp_power <lp_power.rst>`__ (attempt 3, second tile)
     - uncommitted (4ec19bf)
     - tile (lp)
     - scan outputs buffered, 66% density; whole sign-off FAIL on its goal only, 4.653 mW against 4.65
     - 0 (worst +36.8)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 3,476
   * - `lp_power <lp_power.rst>`__ (attempt 3, tile)
     - 112386a
     - tile (lp)
     - power-weighted synthesis, power priced in layout, 88% density, scan-only port buffers; whole sign-off with --record, PASS, 4.563 mW
     - 0 (worst +43.1)
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 3,452
   * - `lp_power <lp_power.rst>`__ (attempt 3, top)
     - 73a2e94
     - top (lp)
     - on the tile's sign-off views, 88% density; whole sign-off with --record, PASS, 111.61 mW, own cells 14.61 mW
     - 0 (worst +43.2)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,230
   * - `release_1_4 <release_1_4.rst>`__ (first clone)
     - 64010c3
     - all ten
     - make release in a clean clone: tops of 1.0.1 and 1.1 signed off beside their tile found no tile report; stopped after 40 min, fixed in d407c50
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_4 <release_1_4.rst>`__
     - d407c50
     - all ten
     - one make release in a fresh clone: ten SIGNOFF PASS under the release bars, every check and probe, 4694 s; layouts identical
     - 0 (lp +43.1, +43.2)
     - 0
     - +13.8, +7.2 (lp, FF)
     - 0
     - 0
     - -
   * - `q6_first_pass <q6_first_pass.rst>`__ (islands without boxes)
     - 400f841
     - tile (q6)
     - routed tile with spare islands put into fill only: islands up to 15.8 x 18.6 um, so island boxes were reserved from the grid stage (1.7 x 1.4 um after)
     - 0 (worst +18.3)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 5,017
   * - `q6_first_pass <q6_first_pass.rst>`__ (four columns)
     - 400f841
     - top (q6)
     - global route, small macros stacked two high in four columns, snapshot RTL, flow tile views
     - -124.8
     - -2,165.8
     - +3.9 (FF)
     - 21,838
     - -
     - 7,210
   * - `q6_first_pass <q6_first_pass.rst>`__ (one row)
     - 20ad601
     - top (q6)
     - global route, small macros in one row of facing pairs
     - 0 (worst +16.4)
     - 0
     - +5.1 (FF)
     - 90
     - -
     - -
   * - `q6_first_pass <q6_first_pass.rst>`__ (first tile sign-off)
     - ac15b7e
     - tile (q6)
     - whole sign-off without --record: FAIL on record alone (no row in runs/signoff.csv), every other check passed
     - 0 (worst +41.2)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 5,072
   * - `q6_first_pass <q6_first_pass.rst>`__ (scan trace)
     - 70eb2af
     - top (q6)
     - floorplan and scan targets: FAIL, chains 32 and 34 called broken (2,444 failures) where repair had put clock inverters; the trace was mended and the check passes
     - -
     - -
     - -
     - -
     - -
     - 6,926
   * - `q6_first_pass <q6_first_pass.rst>`__ (tile)
     - 7a57c24
     - tile (q6)
     - whole sign-off with --record, PASS, 10.39 mW
     - 0 (worst +41.2)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 5,072
   * - `q6_first_pass <q6_first_pass.rst>`__ (top)
     - e761a17
     - top (q6)
     - on the tile's sign-off views; whole sign-off with --record, FAIL on the goal power_mw (179.64 mW, at most 166); flat skew 103.2 ps at SS
     - 0 (worst +39.5)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 6,693
   * - `q6_first_pass <q6_first_pass.rst>`__ (release 1.4 levels)
     - 70eb2af
     - all ten
     - make signoff in a clean clone, 6,744 s: ten SIGNOFF PASS, every check and probe, DEFs equal to release 1.4; check sets again on d194cbf, PASS
     - 0
     - 0
     - -
     - 0
     - 0
     - -
   * - `q6_first_pass <q6_first_pass.rst>`__ (q6 rebuild)
     - 2f7fc62
     - both (q6)
     - make q6-first-pass in a clean clone, 2,081 s: same DEFs and results (tile PASS, top FAIL on power_mw, flat skew 103.2 ps)
     - 0 (worst +41.2, +39.5)
     - 0
     - +14.2, +9.8 (FF)
     - 0
     - 0
     - -
   * - `q6_power <q6_power.rst>`__ (tile)
     - 467df08
     - tile (q6)
     - SRAM and load-data gates, pair sums, value ring; frozen outline; whole sign-off with --record, SIGNOFF PASS at 8.588 mW
     - 0 (worst +37.5)
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 5,109
   * - `q6_power <q6_power.rst>`__ (top)
     - 467df08
     - top (q6)
     - on the tile's sign-off views; whole sign-off with --record, power_mw 161.81 (at most 166), FAIL only on the stale pending row; flat skew 59.0 ps at SS
     - 0 (worst +55.7)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 6,878
   * - `q6_power <q6_power.rst>`__ (top, 40 ps lead)
     - 2d49ab8
     - top (q6)
     - SRAM lead back to 40 ps; whole sign-off with --record, SIGNOFF PASS at 161.60 mW; flat skew 74.1 ps at SS, insertion 419.9 ps
     - 0 (worst +51.4)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 6,853
   * - `ci_lanes <ci_lanes.rst>`__
     - 7862534
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, two lanes of 4 threads: passed in 801 s (1,155 s serial before)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_5 <release_1_5.rst>`__
     - 83cacc3
     - all twelve
     - make release in a clean clone beside the limits, 5,762 s: twelve SIGNOFF PASS under the release bars, every check, test and probe; DEFs of releases 1.0.1 to 1.4 unchanged, q6 as the working copy
     - 0
     - 0
     - -
     - 0
     - 0
     - -
   * - `release_1_5 <release_1_5.rst>`__ (CI)
     - 83cacc3
     - all
     - .ci/run on a clean clone of the release commit, empty HOME, THREADS=8: passed in 798 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `q6_power <q6_power.rst>`__ (tile, first sign-off)
     - 467df08 (working copy before)
     - tile (q6)
     - changed RTL, core sized from synthesis again: FAIL on rtl (value ring read as a memory), goals (die 9,056.5 um2, at most 9,010.5) and record; led to per-entry registers and the frozen outline
     - 0 (worst +39.8)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 5,082
   * - `q6_power <q6_power.rst>`__ (top, 40 ps lead trial)
     - 2d49ab8 (scratch copy)
     - top (q6)
     - layout only with the 40 ps SRAM lead: 25 SRAM input pins behind 25 hold cells against 84 and 109 with 25 ps; decided the lead
     - 0 (worst +42.1)
     - 0
     - +9.6 (layout)
     - 0
     - 0
     - -
   * - `q6_power <q6_power.rst>`__ (first q6 checks)
     - 2d49ab8
     - both (q6)
     - q6 release checks: FAIL 3 of 12 (read-back 4.2 and 2.6 ps off at FF, spare-area probe passed its damaged input, top equivalence undecided); led to per-corner constraints, the flat top model, SPARE_AREA and the stage ladder
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_5 <release_1_5.rst>`__ (first clone)
     - 83cacc3
     - all twelve
     - make release in a folder without the locked limits beside it: lock check not applicable, stopped after 52 min with eight configurations passed; rebuilt beside the limits
     - -
     - -
     - -
     - -
     - -
     - -
   * - `revision_3 <revision_3.rst>`__ (partial)
     - 786cf62
     - tops (r3, q6r3)
     - --only logic,layout,timing,goals: every layout and timing check passed on both; q6r3 equivalence against revision 3 synthesized afresh left 1 of 9,901 registers undecided (also at three times the patience); led to the change's own netlist as its synthesized one
     - 0 (worst +43.2, +51.4)
     - 0
     - +7.1, +6.8
     - 0
     - 0
     - 5,230.2, 6,853.2
   * - `revision_3 <revision_3.rst>`__ (first full runs)
     - 1452c14
     - tops (r3, q6r3)
     - FAIL on design (13 bench runs, at most 12), then on bench (power-up writes ahead of the registers test broke its reset); led to +powerup_write after the registers test
     - -
     - -
     - -
     - -
     - -
     - -
   * - `revision_3 <revision_3.rst>`__ (first checks)
     - 1514db6 (working copy before)
     - top (r3)
     - first call of the checks after sign-off: FAIL on hand-off read-back (cfg_rst_n related to cfg_clk and core_clk, two late arcs) and floorplan targets (chain 32 two flops over the others); led to the read-back on both clocks and the change's chain log; the leaked grade rebuilt the lp tile base, DEF identical
     - -
     - -
     - -
     - -
     - -
     - -
   * - `revision_3 <revision_3.rst>`__
     - 0f5c614
     - tops (r3, q6r3)
     - whole sign-off with --record: SIGNOFF PASS on both, 0 cells added, removed, moved or resized, 14 nets rerouted each; checks after it (read-back on both clocks of cfg_rst_n, chain log) pass
     - 0 (worst +43.2, +51.4)
     - 0
     - +7.1, +6.8
     - 0
     - 0
     - 5,230.2, 6,853.2
   * - `release_1_6 <release_1_6.rst>`__
     - 1514db6
     - all fourteen
     - make release in a clean clone beside the limits, 7,008 s: fourteen SIGNOFF PASS under the release bars, every check, test and probe; DEFs of releases 1.0.1 to 1.5 unchanged, revision 3 as the working copy
     - 0
     - 0
     - -
     - 0
     - 0
     - -
   * - `release_1_6 <release_1_6.rst>`__ (CI)
     - 1514db6
     - all
     - .ci/run on a clean clone of the release commit, empty HOME, THREADS=8, beside the release run: passed in 944 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_6 <release_1_6.rst>`__ (CI again)
     - a0c4d8d
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, idle machine: passed in 890 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_6 <release_1_6.rst>`__ (CI, last record)
     - e9c10a8
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8: passed in 854 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (first revision 1 top)
     - 1103873
     - mushroom_attn-eco
     - detailed route without the mouth settings: 19 to 197 violations in iteration 17 after 29 min, stopped
     - -
     - -
     - -
     - -
     - 19 to 197
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (pins moved)
     - 1103873
     - four new tops
     - routed with the pin placer's own pins, which moved; not used
     - 0 (worst +82.2 to +115.6)
     - 0
     - +8.1 to +10.3
     - -
     - 0
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (release bars)
     - 1103873
     - mushroom_attn
     - whole sign-off under the release bars: every check passed but the record of the replaced layout
     - 0 (worst +84.4)
     - 0
     - +6.4
     - -
     - 0
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__
     - 1103873
     - mushroom_attn
     - SIGNOFF PASS, figures recorded
     - 0 (worst +84.4)
     - 0
     - +6.4
     - -
     - 0
     - 5,738.6
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__
     - 1103873
     - mushroom_attn-eco
     - SIGNOFF PASS, figures recorded
     - 0 (worst +75.9)
     - 0
     - +9.8
     - -
     - 0
     - 5,846.2
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__
     - 1103873
     - mushroom_attn-g950
     - SIGNOFF PASS, figures recorded
     - 0 (worst +52.2)
     - 0
     - +10.0
     - -
     - 0
     - 5,700.9
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__
     - 1103873
     - mushroom_attn-r2
     - SIGNOFF PASS, figures recorded
     - 0 (worst +137.6)
     - 0
     - +9.9
     - -
     - 0
     - 6,010.7
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (unchanged levels)
     - 1103873
     - five tiles, mushroom_attn-lp, mushroom_attn-q6, mushroom_attn-r3
     - SIGNOFF PASS, DEFs identical to release 1.6; mushroom_attn-q6r3 rebuilt with its DEF, not signed off again
     - -
     - -
     - -
     - -
     - 0
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (CI)
     - ac4c21e
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, beside the sign-off runs: passed in 2,377 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `cfg_pin_guard <cfg_pin_guard.rst>`__ (CI again)
     - 72876ae
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, almost idle machine: passed in 1,573 s, over the bar of 1,080 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `q6_load_start <q6_load_start.rst>`__
     - 8d585bb
     - q6 RTL
     - make q6-limits and q6-limit-probes: verdicts as in release 1.7, load start figures read (77/91/93/47 cycles)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `q6_load_start <q6_load_start.rst>`__ (CI)
     - 031ca16
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, idle machine: passed in 1,740 s, over the bar of 1,080 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `q6_load_start <q6_load_start.rst>`__ (CI again)
     - b84d381
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, idle machine: passed in 1,488 s, over the bar of 1,080 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_errors <reset_errors.rst>`__ (fault, design list)
     - 88f2f80
     - top RTL
     - the error_kv reset fault planted: the design list's 12 runs pass, the fault is not caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_errors <reset_errors.rst>`__ (first testbench)
     - ded3386
     - rtl/
     - scratch testbench with the sweep from d = 0 on an idle port: passed on the fault, not caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_errors <reset_errors.rst>`__
     - 88f2f80
     - top RTL
     - make reset-errors PASS (519 resets after an error, ERRORS 0 after each), reset-errors-probe PASS (kv case fails on the fault)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_errors <reset_errors.rst>`__ (sign-off)
     - 88f2f80
     - tile, top
     - layouts built again, whole sign-off with the reset test as extra bench and fault: SIGNOFF PASS for both (top figures)
     - 0 (worst +84.4)
     - 0
     - +6.4
     - -
     - 0
     - 5,738.6
   * - `reset_errors <reset_errors.rst>`__ (CI)
     - 88f2f80
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, beside the sign-off runs: passed in 2,344 s, over the bar of 1,080 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - `reset_errors <reset_errors.rst>`__ (CI again)
     - 1dbc36d
     - all
     - .ci/run on a clean clone, empty HOME, THREADS=8, idle machine: passed in 2,078 s, over the bar of 1,080 s
     - -
     - -
     - -
     - -
     - -
     - -
