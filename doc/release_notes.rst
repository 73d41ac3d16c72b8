.. -----------------------------------------------------------------------------
.. release_notes.rst : release notes of mushroom-attn
.. -----------------------------------------------------------------------------

===========================
mushroom-attn Release Notes
===========================

1 Release 1.7
=============

1.1 Build
---------

Release 1.7 hands off every top with the cfg pin guard (Specification,
section 7.8). At power-up both reset pins are low, and a core reset of its
minimum length ends before the cfg reset has acted, so a top without the
guard could perform the cfg side's power-up request as a write to any
writable register (design review E4). Revision 3 had mended this on
``mushroom_attn-r3`` and ``mushroom_attn-q6r3`` alone. The tops of revisions
0 and 1 have no spare cells, and revision 2's top stood on a revision 1
base, so release 1.7 lays them out afresh with the guard in the RTL:
``mushroom_attn`` (revision 0), ``mushroom_attn-eco`` (revision 1),
``mushroom_attn-g950`` (revision 1 at 952 MHz) and ``mushroom_attn-r2``
(revision 3 on the spare tile). Every product top keeps the die, pins and
pin order of release 1.0.1, and the IDs of revisions 0 and 1 do not change.
The low-power base and the q6 base are no longer handed off: their
metal-only changes of release 1.6 are. The tiles do not change.

Release 1.7 was built in the working copy from an empty build folder, at
the commit that lands it, and every configuration but
``mushroom_attn-q6r3`` was signed off there: the five tiles in runs of their own, the tops in one
``make -k -j5 signoff-chains SIGNOFF_FLAGS=--record``, with the runs that
ran out of memory there repeated alone (run record ``cfg_pin_guard``). The
release bars were applied to ``attn_tile`` and to a first sign-off of
``mushroom_attn``, which failed only the comparison with the record of
the layout that it replaces; the other runs used the normal bars and wrote
the new figures to ``runs/signoff.csv``. A ``make release`` in a clean
clone was not run for release 1.7.

1.2 Changes from release 1.6
----------------------------

- Revisions 0 and 1 with the cfg pin guard, as patches (``rev0g/``,
  ``rev1g/``) of the checkout's folders and of revision 1's copy: the RTL
  and the testbench, whose new case holds a write pending at power-up and
  runs after the registers test (``make guard-sources``).
- ``mushroom_attn`` and ``mushroom_attn-eco`` are laid out afresh from
  these sources, ``mushroom_attn-g950`` from revision 1 with the guard, and
  ``mushroom_attn-r2`` from revision 3 on the spare tile with spare islands
  in its fill. The tops with wait counters at 850 MHz hold the wait flops
  at the port mouths (``flow/grades/waits.tcl``). Every product top takes
  its die and signal pins from the pin plan, the floorplan of revision 0
  without the guard made again from its RTL (``make pin-plan``).
- The layout ECO of revision 1, the metal-only change of revision 2 on the
  revision 1 top with spares (``mushroom_attn-r2base``) and their hooks are
  no longer built; they run at commit 96b0f4c. The sign-off configuration
  of ``mushroom_attn-r2base`` is gone, and ``make signoff`` signs off
  thirteen configurations.
- The power-up test of the register port covers revisions 0 to 3 and q6,
  released and guarded, on the RTL and on the synthesized netlists of the
  new tops, and the bench's power-up write on the released and guarded RTL
  of revisions 0 and 1 (``make guard-rtl-checks``). The transfer sweeps run
  on revisions 0 and 1 with the guard, and the grade's sweep on revision 1
  with the guard.
- The faults of the sign-off configurations follow the new sources:
  ``rev0g_*`` and ``rev1g_*`` on the guard, the wait-counter faults on
  revision 1 with the guard, and revision 2's faults on revision 3.
- The floorplan script reads the first entry of a released PINS section,
  which it had missed where a floorplan, and not a routed layout, gave it.
- CI builds the guarded sources, runs the product top's bench, coverage
  and mutants on revision 0 with the guard, and adds the early check of
  ``mushroom_attn-eco``; the early check of ``mushroom_attn-r2base`` is
  gone.

1.3 Figures
-----------

The figures of the four tops laid out afresh are listed in the README,
section 1, and in run record ``cfg_pin_guard``. Their setup slack at SS is
+84.4, +75.9, +52.2 and +137.6 ps and their hold slack +6.4, +9.8,
+10.0 and +9.9 ps (``mushroom_attn``, ``-eco``, ``-g950``, ``-r2``). Their
static drop on VDD is 1.600%, 1.975%, 1.824% and 1.578% of the top's 2.0%
share, and every level meets the throughput of 256 cycles a block.

1.4 Signed off
--------------

The following table lists what release 1.7 signed off and by which run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - ``mushroom_attn``, ``mushroom_attn-eco``, ``mushroom_attn-g950``,
       ``mushroom_attn-r2``, whole sign-off, new figures recorded
     - SIGNOFF PASS
     - cfg_pin_guard
   * - The five tiles, ``mushroom_attn-lp`` and ``mushroom_attn-r3``, whole
       sign-off, DEFs identical to release 1.6
     - SIGNOFF PASS
     - cfg_pin_guard
   * - ``mushroom_attn-q6``, whole sign-off, DEF identical to release 1.6
     - SIGNOFF PASS
     - cfg_pin_guard
   * - ``mushroom_attn-q6r3``, rebuilt on the q6 base's sign-off
     - DEF identical to release 1.6's (d834096b), not signed off again
     - cfg_pin_guard, release_1_6
   * - Guard checks on the RTL: power-up test on the released and guarded
       RTL, the bench's power-up write, both-resets runs in 100 seeds,
       transfer sweeps
     - pass
     - cfg_pin_guard
   * - Checks after sign-off of the new tops and of the low-power base and
       its change: hand-off and read-back, flat timing, path comparison,
       own checks, probes, proofs, power-up test on the netlists
     - pass, but for one slack of the hand-off read-back of
       ``mushroom_attn-eco``, 2.3 ps off where 2 ps are allowed (pending
       list); not run for the q6 levels, the low-power base and
       ``mushroom_attn-r3``
     - cfg_pin_guard

2 Release 1.6
=============

2.1 Build
---------

Release 1.6 hands off register map revision 3 (Specification, section 7.8)
on the two tops that releases 1.4 and 1.5 handed off, made in metal alone:
``mushroom_attn-r3`` on the low-power top and ``mushroom_attn-q6r3`` on the
q6 top. At power-up both reset pins are low, and a core released after its
minimum length could perform the cfg side's power-up request as a write to
any register before the cfg reset had acted (design review E4). In
revision 3 the core takes a request only while the cfg_rst_n pin, read in
core_clk through a synchronizer of its own, reads released, so the resets
may be released in any order. The tiles do not change, and every earlier
level is handed off unchanged.

Release 1.6 is commit 1514db6. It was built from a clean clone of that
commit beside the locked limits, with an empty build folder, in one ``make
release THREADS=4 SIGNOFF_JOBS=4``. Every level was built from its sources,
the fourteen configurations were signed off under the release bars in
chains side by side, and every check, test and probe after them ran. It
passed in 116 min 48 s, and the layouts of releases 1.0.1 to 1.5 came out
identical to theirs (run record ``release_1_6``). CI passed on a clean
clone of the release commit in 944 s, run beside the release, and in 890
s on a clean clone of the commit that records it (run record
``release_1_6``).

2.2 Changes from release 1.5
----------------------------

- Revision 3 of the product and of q6, as patches after revision 2's and
  q6's (``r3/``, ``q6r3/``): RTL, model (the ID) and testbench, whose new
  case holds a write pending at power-up and runs after the registers test.
  The q6 testbench's both-resets sweep now expects no write kept after the
  core reset, as revision 3's rows give (Interface specification, section
  6.4).
- The power-up test of the register port (``tests/powerup``), the
  transfer sweeps of revision 3 (``tests/transfer/r3_transfer.mk``) and the
  faults that sign-off plants on the new logic.
- The change script for spare flops (``flow/r3``): leaf chosen for hold,
  chain link on that leaf, the base's structure checked before each edit.
- ``mushroom_attn-r3`` and ``mushroom_attn-q6r3`` join ``make signoff`` and
  ``make release``, with the release checks of revision 3 after their
  bases'. CI adds both testbenches and both early checks.
- Own checks that follow a change with spare flops: the hand-off read-back
  times a port on both clocks where it has arcs to both, and the floorplan
  check reads a change's stitching log for its chain lengths. The
  equivalence script takes a base's synthesis stages as extra hints.

2.3 The change and its figures
------------------------------

The figures of both changes are listed in the following table. Each comes
from the sign-off runs with ``--record`` and the checks of run record
``revision_3`` (commit 0f5c614), unless the row names another run. The
release run gave the same figures under the release bars (run record
``release_1_6``).

.. image:: images/mushroom_attn_r3_change.png
   :width: 400
   :alt: Close-up of the low-power top beside the register block, the 14
         rerouted nets in black and the five spares of island 00 in red

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - mushroom_attn-r3
     - mushroom_attn-q6r3
   * - Cells added, removed, moved, resized
     - 0 (goals)
     - 0
     - 0
   * - Nets rerouted
     - at most 20 (goal, from the island plan)
     - 14
     - 14
   * - Spares used
     - one island, a second if needed
     - spare_00: 2 SDFHx1, 2 NAND2x1, 1 INVx1
     - spare_02: 2 SDFHx1, 2 NAND2x1
   * - Setup at SS, hold at SS and FF
     - WNS 0, hold 0
     - +43.2 ps, +7.1 ps (base +43.2, +7.2)
     - +51.4 ps, +6.8 ps (base +51.4, +6.7)
   * - Hold at FF of the clock leaves' sinks, both modes
     - 0, listed before and after
     - 81 sinks, worst 14.8 ps before and after, largest loss 1.4 ps
     - 99 sinks, worst 12.5 ps before and after, largest loss 3.0 ps
   * - Power at the workload
     - base goals 114.0 and 166 mW
     - 111.61 mW (own cells 14.612 mW)
     - 161.61 mW
   * - Static drop, VDD
     - 2.0% (top)
     - 1.507%
     - 1.882%
   * - Equivalence with revision 3's RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (base's stages as hints)
   * - Power-up test on the changed netlist
     - every case passes
     - directed, four-state and 200 seeds pass
     - directed, four-state and 200 seeds pass
   * - Hand-off read-back
     - 2 ps
     - pass, cfg_rst_n compared on both clocks
     - pass, cfg_rst_n compared on both clocks
   * - Mutants, all and control
     - 85% and 70%
     - 30 of 30, 19 of 20
     - 28 of 30, 17 of 20

On the released RTL of both bases the power-up test fails as it must: the
directed case changes NODES, BLOCKS, LOAD_WAITS and OUTPUT_WAITS by an
access in core cycle 7, the four-state run finds the access unknown in that
cycle, and seed 11 of 200 changes LOAD_WAITS (run record ``revision_3``).

The new reset rows, the lifted bring-up order and the port timing of
cfg_rst_n are given in the Interface specification, section 6.4, and the
Integration Notes, sections 3 and 14.

2.4 Signed off
--------------

The following table lists what release 1.6 signed off and by which run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - The twelve configurations of release 1.5, whole sign-off and release
       bars
     - SIGNOFF PASS, final DEFs identical to release 1.5
     - release_1_6
   * - mushroom_attn-r3 and mushroom_attn-q6r3, whole sign-off and release
       bars (metal-only and power goals, faults on the new logic)
     - SIGNOFF PASS
     - release_1_6
   * - Revision 3 checks: power-up test on the released and revision 3 RTL,
       both-resets runs in 100 seeds, transfer sweeps; each change's level
       checks, proof, leaf hold, power-up test on its netlist and chain
       probe
     - pass
     - release_1_6
   * - Checks of every earlier level, as in release 1.5
     - pass
     - release_1_6

3 Release 1.5
=============

3.1 Build
---------

Release 1.5 hands off the six-row derivative q6 (Specification, section 14)
beside the levels of release 1.4, which it keeps unchanged. The derivative
is the engine at ROWS = 6, one six-row query block against a 256-node tile
every 256 cycles at 850 MHz, 1.5 times the product's rate, with its own
modules (``attn_tile_q6``, ``mushroom_attn_q6``), 16 SRAMs, outlines, pins
and floorplan. Its RTL, model and testbench are patches in ``q6/`` applied
after revision 2's. It is not a drop-in for the product's slot.

Release 1.5 is commit 83cacc3. It was built from a clean clone of that
commit beside the locked limits, with an empty build folder, in one ``make
release THREADS=4 SIGNOFF_JOBS=4``. Every level was built from its sources,
the twelve configurations were signed off under the release bars in four
chains side by side, and the hand-off views, read-backs, flat timing, path
comparisons, own checks, equivalence proofs, tests and probes of the ECO
top, the grade, revision 2, the low-power base and q6 were run. It passed
in 96 min 2 s, and the layouts of releases 1.0.1 to 1.4 came out identical
to theirs, those of q6 to the working copy's (run record ``release_1_5``).
A first clone, made where the locked limits did not lie beside it, was
stopped after 52 minutes, because its sign-offs could not count the lock
check. CI passed apart from the release on a clean clone of 83cacc3 in
798 s (run records ``ci_lanes`` and ``release_1_5``).

3.2 Changes from release 1.4
----------------------------

- The derivative q6 and its two configurations, ``signoff/attn_tile_q6.toml``
  and ``signoff/mushroom_attn_q6.toml``, with their locked limits and the
  outline goals of the RTL freeze, join ``make signoff`` and ``make release``,
  which now sign off twelve configurations in four chains and run the q6
  release checks, the q6 tests and the short-job probe after them.
- The derivative's power was taken down at its causes after the first pass
  (run record ``q6_power``): every SRAM clocked only with an access, the
  load feeder's data registers loaded only with their own beats, pair sums
  in the tile's score stage and a value ring in place of its delay line.
- Shared scripts gained settings that only the derivative sets: the tile's
  frozen outline, hand-off constraints at every corner, a top hand-off
  Liberty written on the flat netlist, the spare-area probe's area, the
  equivalence script's SRAM views and stage ladder. The SRAMs behind clock
  gates are fed early by the top's tree script as the K/V banks were.
- CI runs its steps in two lanes of four threads and passed in 801 s
  (run record ``ci_lanes``).

3.3 Targets and figures of the derivative
-----------------------------------------

The targets of the derivative and its measured figures after the closure
are listed in the following table. Every figure comes from the sign-off
runs with ``--record`` of run record ``q6_power`` (commits 467df08 for the
tile and 2d49ab8 for the top) and the checks on those layouts, unless the
row names another run. The release run gave the same figures under the
release bars (run record ``release_1_5``).

.. image:: images/mushroom_attn_q6_spares.png
   :width: 400
   :alt: Routed q6 top, its small macros in one row across the band and its
         27 spare islands in red

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Run and commit
   * - Throughput (bench_block_cycles)
     - 256 cycles, six rows a block
     - 256 (two jobs of 43 blocks, K/V one beat at a time and in 24-beat
       bursts); 256 at the largest allowed burst and in 11-block jobs
     - q6_power; q6 tests
   * - Clock, setup at SS with 5% OCV
     - 1.176 ns, WNS 0
     - tile +37.5 ps, top +51.4 ps (sign-off)
     - q6_power, 467df08, 2d49ab8
   * - Hold at SS and FF, func and shift
     - 0
     - tile +14.0 ps, top +6.7 ps (sign-off)
     - q6_power, 467df08, 2d49ab8
   * - Round trip T0 to T11, flat
     - 12 cycles, setup and hold met
     - 11 cycles, met at SS and FF in both modes
     - q6_power, flat timing
   * - core_clk insertion delay and skew, flat
     - 595 ps, 100 ps
     - 419.9 ps, 74.1 ps at SS; 247.5 ps, 48.1 ps at FF
     - q6_power, flat timing
   * - Tile utilization, placed cells plus spares
     - 58% within one point
     - 58.17%
     - q6_power, floorplan targets
   * - Outlines, aspect and channels
     - goals 9,010.5 and 112,380.4 um2, aspect within 1:1.25, channels
       12 um or less
     - tile 78.894 x 114.210 um (9,010.5 um2), die 335.664 x 334.800 um
       (112,380.3 um2, 1:1.003), channels 11.826 um
     - q6_power
   * - SLVT share
     - 28% of cells
     - tile 3.80%, top 11.45%, 4.79% in all
     - q6_power, floorplan targets
   * - Static IR drop, VDD
     - tile 1.0%, top 2.0%, 3.0% in all
     - tile 0.225%, top 1.882%, 2.108% in all
     - q6_power, ir total
   * - Power at the workload (power_mw)
     - 166 mW (goal)
     - 161.60 mW (tiles 68.70, SRAMs 26.60 by Liberty and 42.0 stated,
       own cells 24.30); 9.3 nJ a result
     - q6_power, 2d49ab8
   * - Cells from synthesis
     - 60,000 tile, 58,000 top's own (ceilings)
     - 32,290 tile, 30,677 top's own
     - q6_power
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - tile 29 and 14, top 28 and 17
     - q6_power
   * - Hand-off read-back
     - 2 ps on every arc and slack
     - 1.4 ps on the 828 arcs of each corner, 0.1 ps on every slack
     - q6 release checks
   * - Equivalence of the final netlists with the q6 RTL
     - EQUIVALENT
     - EQUIVALENT at both levels
     - q6 release checks
   * - Spare islands
     - every tile register within about 15 um of one, each island within
       about 10 um of its centre
     - 20 in the tile and 27 in the top; every spare pin reached (860 and
       1,161)
     - q6 release checks, spare reach

3.4 First pass of the derivative
--------------------------------

The derivative has its own limits, locked with the product's targets and
cell ceilings of 60,000 and 58,000, and its configurations' goals were
committed before their first runs. Its first full pass was not signed off:
the tile gave SIGNOFF PASS, and the top passed every check but its goal
power_mw. The figures of that pass are listed in the following table. Every
figure comes from the sign-off runs with ``--record`` of run record
``q6_first_pass`` (on the working copies of 7a57c24 and e761a17) and its own
checks, unless the row names another run. Section 2.3 gives the figures
after the closure.

.. image:: images/mushroom_attn_q6_spares.png
   :width: 400
   :alt: Routed q6 top, its small macros in one row across the band and its
         27 spare islands in red

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Run and commit
   * - Throughput (bench_block_cycles)
     - 256 cycles, six rows a block
     - 256 (two jobs of 43 blocks, K/V one beat at a time and in 24-beat
       bursts)
     - q6_first_pass, e761a17
   * - Clock, setup at SS with 5% OCV
     - 1.176 ns, WNS 0
     - tile +41.2 ps, top +39.5 ps (sign-off)
     - q6_first_pass, 7a57c24, e761a17
   * - Hold at SS and FF, func and shift
     - 0
     - tile +14.2 ps, top +9.8 ps (sign-off)
     - q6_first_pass, 7a57c24, e761a17
   * - Round trip T0 to T11, flat
     - 12 cycles, setup and hold met
     - 11 cycles, met at SS and FF in both modes
     - q6_first_pass, flat timing
   * - core_clk insertion delay and skew, flat
     - 595 ps, 100 ps
     - 477.8 ps, 103.2 ps at SS (fails)
     - q6_first_pass, flat timing
   * - Tile utilization, placed cells plus spares
     - 58% within one point
     - 57.97% (57.55% placed)
     - q6_first_pass, floorplan targets
   * - Outlines, aspect and channels
     - aspect within 1:1.25, channels 12 um or less
     - tile 78.894 x 114.210 um, die 335.664 x 334.800 um (1:1.003),
       channels 11.826 um
     - q6_first_pass
   * - SLVT share
     - 28% of cells
     - 3.10% in all
     - q6_first_pass, floorplan targets
   * - Static IR drop, VDD
     - tile 1.0%, top 2.0%
     - tile 0.22%, top 1.74%
     - q6_first_pass
   * - Power at the workload (power_mw)
     - 166 mW (goal)
     - 179.64 mW (fails)
     - q6_first_pass, e761a17
   * - Cells from synthesis
     - 60,000 tile, 58,000 top's own (ceilings)
     - 30,795 tile, 30,732 top's own
     - q6_first_pass
   * - Spare islands
     - every tile register within about 15 um of one, each island within
       about 10 um of its centre
     - 20 in the tile and 27 in the top, within 2.0 x 1.6 um and
       2.0 x 3.0 um; every spare pin reached
     - q6_first_pass, spare reach

Both misses stand in ``signoff/pending`` with their figures
(``mushroom_attn-q6:goals:power_mw`` and the own check's ``q6_flat_skew``).
The hand-off views of the derivative, their read-back, the path comparison,
the scan shift and reset simulations, the drop-in and arc comparisons and
the equivalence proof of the placed netlists were not run in the first pass.

The q6 work changed scripts that the released levels read. A clean clone of
70eb2af ran ``make signoff``, in which all ten configurations of release 1.4
gave SIGNOFF PASS and every check and probe passed, and the final DEFs equal
those of release 1.4 (run record ``q6_first_pass``, section 6).


3.5 Signed off
--------------

The following table lists what release 1.5 signed off and by which run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - The ten configurations of release 1.4, whole sign-off and release
       bars
     - SIGNOFF PASS, final DEFs identical to release 1.4
     - release_1_5
   * - q6 tile and top, whole sign-off and release bars (power and outline
       goals, throughput goal)
     - SIGNOFF PASS, 8.588 mW a tile, 161.60 mW in total
     - release_1_5
   * - q6 checks: hand-off read-back, flat timing with T0 to T11, path
       comparison, floorplan and scan targets, scan shift, four-state
       reset, total drop, probes, equivalence of both final netlists, spare
       reach
     - pass, 0 of 12 failed
     - release_1_5
   * - q6 tests: largest allowed burst, 11-block jobs and their probes,
       reset runs, four-state resets, tile gating bench, reset in every
       cycle of a register transfer; short-job probe
     - pass, and the probes fail as they must
     - release_1_5
   * - Checks of the ECO top, the grade, revision 2 and the low-power base,
       as in release 1.4
     - pass
     - release_1_5

4 Release 1.4
=============

4.1 Build
---------

Release 1.4 of mushroom-attn adds the low-power base of the 850 MHz
product beside the products of release 1.3: the 850 MHz product at
revision 2 with its spare cells and metal-only change (release 1.3), at
revision 1 (release 1.1), and the speed grade g950 at 952 MHz (release
1.2). All are eight ``attn_tile`` partitions of 64.746 x 94.230 um and the
top ``mushroom_attn`` of 278.640 x 293.760 um with its 14 SRAMs, in the
ASAP7 kit. Each is handed to cluster integration as its top's hand-off
views.

Release 1.4 is commit d407c50. It was built from a clean clone of that
commit beside the locked limits, with an empty build folder, in one ``make
release``. Every level was built from its sources, the ten configurations
were signed off under the release bars in three chains side by side, and
the hand-off views, read-backs, flat timing, path comparisons, own checks
and probes of the ECO top, the grade, revision 2 and the low-power base
were run. It passed in 78 min 14 s, and the layouts of releases 1.0.1 to
1.3 came out identical to theirs (run record ``release_1_4``). A first
clone was stopped because two tops were signed off before their tile's
report existed, and the fix is in d407c50. CI passed apart from the release
on a clean clone of 272440f in 938 s.

4.2 Changes from release 1.3
----------------------------

The accelerator carries sixteen engines, so every milliwatt of the engine
counts sixteen times. The low-power base lays revision 2 out afresh at
1.176 ns in its outlines, pins, macro places and power grid, with the same
RTL, function, spare islands and limits, and spends setup slack on power
(Specification, section 8.1). It is signed off as ``attn_tile-lp`` and
``mushroom_attn-lp`` and drops into the cluster's floorplan like revision
2. The tile draws 4.563 mW against 4.897 mW, the top's own cells 14.61 mW
against 17.20 mW, and the engine 111.61 mW against 116.87 mW at the
sustained workload (run record ``lp_power``).

The savings come from the classes that the layout owns. Scan flops stay at
SDFHx1, since a stronger flop draws up to three times the clock power at
every edge, which cut the top's flops from 8.06 to 6.77 mW. Clock gates
stay at ICGx1 and ICGx2, with the tree buffering behind them, which cut the
tile's gates from 0.24 to 0.07 mW. Cells are placed at 88% density instead
of 66% in the tile and 62% at the top, which shortened the nets that switch.
The tile is synthesized with power weighed against area, and placement and
repair price power. Only the tile's scan outputs keep port buffers. The
tile's flops, 2.3 mW of its power, are clocked in every cycle of the
workload and stay as the RTL sets them, and no RTL changed. The tile's
timing view asks for more hold at its inputs than revision 2's, and the top
built on it meets hold with 1,571 hold cells against 620.

The frozen tables of the three revision 2 configurations now keep the
clock tree as well, with the spare flops of the bases left out by name,
since their clock pins sit on tie cells and they join no tree.

``make release`` builds every level, signs off all ten configurations
under the release bars in chains side by side, and runs every check and
probe in one pass. New checks serve the base: the power breakdown by class
(``make lp-power``), the reach of every spare pin with every other wire
held (``make lp-reach``), and the comparison of the tile's FF view with
revision 2's arc by arc (``make lp-arcs``), each with probes that must
fail. CI adds the early checks of both low-power levels.

4.3 Targets and figures
-----------------------

The low-power base keeps the function, spare islands and limits of
revision 2, and its goals were committed before the levels' first runs.
Its targets and measured figures are listed in the following table. Every
figure comes from the sign-off runs with ``--record`` of run record
``lp_power`` (commits 112386a and 73a2e94) and the checks of ``make
lp-release-checks`` on 73a2e94 with the reset check and the arc comparison
mended in 76d0805, all run again in the release build of d407c50 (run
record ``release_1_4``), unless the row names another run.

.. image:: images/attn_tile_lp_spares.png
   :width: 300
   :alt: Routed low-power tile, its cells packed at 88% density and its 15
         spare islands in red

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Run and commit
   * - Tile power at the workload (power_mw)
     - 4.65 mW (goal)
     - 4.563 mW (revision 2: 4.897 mW)
     - lp_power, 112386a
   * - Top's own cells (power_mw - macro_power_mw)
     - 16.1 mW (goal)
     - 14.607 mW (revision 2: 17.197 mW)
     - lp_power, 73a2e94
   * - Product power (top power_mw)
     - 114.0 mW (goal)
     - 111.609 mW (revision 2: 116.873 mW)
     - lp_power, 73a2e94
   * - Clock, setup at SS with 5% OCV
     - 1.176 ns, WNS 0
     - tile +43.1 ps, top +43.2 ps (sign-off)
     - lp_power, 112386a, 73a2e94
   * - Hold at SS and FF, func and shift
     - 0
     - tile +13.8 ps, top +7.2 ps (sign-off)
     - lp_power, 112386a, 73a2e94
   * - Tile utilization, placed cells plus spares
     - 58% within one point
     - 58.78% (58.31% placed)
     - lp_power, 112386a
   * - Static IR drop, VDD
     - tile 1.0%, top 2.0%
     - tile 0.169%, top 1.507%
     - lp_power, 112386a, 73a2e94
   * - Throughput (bench_block_cycles)
     - 256 cycles
     - 256
     - lp_power, 73a2e94
   * - Spare islands
     - about 15 in the tile, every register within about 15 um; about 22
       in the top's band, three within 20 um of the register block, one at
       each channel mouth
     - 15, 14.1 um at most; 22, six within 20 um, one at each mouth
       (integration notes, section 12.3)
     - lp_power, 73a2e94

The power of revision 2 and of the low-power base by cell class is listed
in the following table (``make lp-power`` on the four sign-off runs).

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, rev. 2 (mW)
     - Tile, low power (mW)
     - Top own, rev. 2 (mW)
     - Top own, low power (mW)
   * - Clock tree buffers and inverters
     - 0.768
     - 0.753
     - 2.710
     - 2.419
   * - Clock gates
     - 0.237
     - 0.067
     - 0.033
     - 0.016
   * - Flops
     - 2.361
     - 2.315
     - 8.062
     - 6.774
   * - Hold and delay cells
     - 0.059
     - 0.061
     - 0.082
     - 0.241
   * - Repair buffers
     - 0.296
     - 0.142
     - 3.747
     - 2.566
   * - Logic
     - 1.176
     - 1.225
     - 2.564
     - 2.590
   * - Total
     - 4.897
     - 4.563
     - 17.197
     - 14.607

``make lp-release-checks`` runs on the low-power base the hand-off
read-back, flat timing, the path comparison, the own checks and the
probes, the drop-in comparison with revision 2, the equivalence of both
placed netlists with the RTL, the reach of every spare pin with its probe,
the arc comparison of the tile's FF view with revision 2's beside the top's
hold in both modes, and the power breakdown beside revision 2 with the
probes of the breakdown and the arc comparison. The low-power base
review's findings (design review, section 8) are closed in ``lp_power``.

4.4 Signed off
--------------

The following table lists what release 1.4 signed off and by which run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Tile, released top and ECO top, whole sign-off and release bars
     - SIGNOFF PASS
     - release_1_4
   * - Tile and top of the g950 grade, whole sign-off and release bars
       (period goal and frozen outline, ports and pins included)
     - SIGNOFF PASS
     - release_1_4
   * - Revision 2 tile base, top base and change, whole sign-off and release
       bars (frozen tables with the clock tree, goals and the change's two
       faults included)
     - SIGNOFF PASS
     - release_1_4
   * - Low-power tile and top, whole sign-off and release bars (power goals
       and frozen outline, ports and pins included)
     - SIGNOFF PASS, 4.563 mW a tile, 111.61 mW in total
     - release_1_4
   * - Low-power base: read-back, flat timing, path comparison, own checks,
       probes, drop-in, equivalence, spare reach, tile arcs with the top's
       hold, power breakdown
     - pass; flat setup +43.1 ps (SS), hold +4.1 ps (FF), T0 to T11 met
     - release_1_4
   * - Revision 2 change against its RTL, and the top base against it
     - EQUIVALENT, and NOT-EQUIVALENT as it must
     - release_1_4
   * - Flat timing, SS and FF in both modes, revision 2 top with its tiles
     - setup +57.2 ps (SS), hold +5.8 ps (FF), T0 to T11 met
     - release_1_4
   * - Own checks on revision 2 (floorplan and scan with spares, scan shift,
       reset, clock gating, drop), probes and hand-off read-back
     - pass
     - release_1_4
   * - Flat timing, SS and FF in both modes, ECO top with its tiles
     - setup +57.2 ps (SS), hold +5.7 ps (FF), T0 to T11 met
     - release_1_4
   * - Flat timing, SS and FF in both modes, g950 grade at 1.050 ns
     - setup +53.0 ps (SS), hold +9.1 ps (FF), T0 to T11 met
     - release_1_4
   * - Tile paths alone, flat and at sign-off, all three tiles
     - within 0.1 ps
     - release_1_4
   * - Own checks on the ECO top and on the grade (floorplan targets, scan
       shift, reset, clock gating, drop)
     - pass
     - release_1_4
   * - The grade against release 1.1 (die, macro places, pins, grid)
     - equal
     - release_1_4
   * - Equivalence of the grade's placed netlists with the RTL
     - EQUIVALENT at both levels
     - release_1_4
   * - Register transfers caught by a reset, at 1050 and 1176 ps
     - tables written, both runs pass
     - release_1_4
   * - Probes of the own checks and the read-backs
     - every probe fails as it must
     - release_1_4
   * - Hand-off read-back of the ECO top and of the grade, 2 ps on every arc
     - pass
     - release_1_4

The figures of the specification's targets for each release are given in
its own section, with the runs that made them.

5 Release 1.3
=============

Release 1.3 is revision 2 of the 850 MHz product (commit 17681c9, run
record ``release_1_3``). It built and signed off the eight configurations
of releases 1.0.1 to 1.3 from a clean checkout, in steps that the run
record lists.

The 850 MHz product goes into the cluster's base masks, and from then on a
fix must be possible in metal alone. The layouts of release 1.1 held no
spare cell. Revision 2 puts 15 spare islands into the tile and 22 into the
top's band, each of two scan flops, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, two inverters, a buffer of drive 4 and its own tie cells,
into the space that fill held (Specification, section 13). No released cell
moved, changed size or was removed. The spares stand clear of M2 signal
wires, so their pins can be reached later around the held wires, and their
tie nets were routed with every other net held. The top reads the tile
base through views written on its sign-off parasitics, where the top's hold
stayed at +6.5 ps, so no hold cell was added. The spare map is in the
integration notes (section 11).

Its first change, register map revision 2, was made in metal alone on
those spares and shows the two wait events of revision 1 live. STATUS bit 6
reads ``load_wait_carrier`` and bit 7 ``output_wait_carrier``, so that the
cluster's monitor can see which port holds an engine without reading two
counters twice, and the ID reads 0x4D410024 (Interface specification,
section 5.5). The change took seven spare gates beside the register block
and rerouted 20 nets, holding every other net, the clock nets included. It
is proved equal to the revision 2 RTL, and its sign-off keeps the base
layers, ports, pins, pin order and outline of the top base (run record
``rev2_spares``). The RTL, testbench and model of revision 2 are patches
in ``rev2/`` applied after those of revision 1, so releases 1.0.1, 1.1 and
1.2 still build and sign off from the same checkout. The floorplan and scan
check accepts a spare flop off the chains only with the spare prefix and
its clock, data, scan input and scan enable on tie cells, and judges the
tile base's utilization as the released placed cells plus the spares
(58.72%).

The tile base ``attn_tile-r2``, the top base ``mushroom_attn-r2base`` and
the changed top ``mushroom_attn-r2`` give SIGNOFF PASS with their frozen
tables, goals and, for the change, its two planted faults. ``make
r2-checks`` runs the hand-off read-back, flat timing, the path comparison,
the own checks and the probes on the changed top with the tile base, and
the floorplan and scan check on the top base. ``make r2-equiv`` proves the
changed top equal to the revision 2 RTL, and ``make r2-equiv-probe`` shows
the top base failing that proof. The revision 2 review's findings (design
review, section 7) are closed in ``rev2_spares``. CI carried one patched
copy, that of revision 2, for its bench, mutants and early checks, and ran
the bases' early checks on the placed tile and the synthesized revision 2
top.

The targets of revision 2 and its measured figures are listed in the
following table. The limits are the product's, and the goals of the three
revision 2 configurations were set before their first runs. Every figure
comes from the working copy's runs of run record ``rev2_spares`` (sign-off
at commits 46bc490 and b9d1514 with ``--record``, checks at ae8751e),
unless the row names another run.

.. image:: images/mushroom_attn_r2base_spares.png
   :width: 480
   :alt: Top base of revision 2 with its 22 spare islands marked in red

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run and commit
   * - Clock, setup at SS with 5% OCV
     - 1.176 ns, WNS 0
     - tile base +60.3 ps, top base +57.3 ps, changed top +57.3 ps
       (sign-off), flat +57.2 ps
     - rev2_spares, 46bc490, b9d1514, ae8751e
   * - Hold at SS and FF, func and shift
     - 0
     - tile base +13.5 ps, top base and changed top +6.5 ps (sign-off);
       flat +20.6 ps (SS), +5.8 ps (FF)
     - rev2_spares, 46bc490, b9d1514, ae8751e
   * - Round trip T0 to T11, insertion delay, skew
     - met, 595 ps, 100 ps
     - met at SS and FF, 388.2 ps and 74.2 ps at SS (flat)
     - rev2_spares, ae8751e
   * - Released cells in the bases: moved, resized, removed
     - 0 (goals)
     - 0, 0, 0 at both levels
     - rev2_spares, 46bc490, b9d1514
   * - Spare cells added
     - tile 210, top 308 and counted hold cells (goals)
     - tile 210 (15 islands), top 308 (22 islands), no hold cell called for
     - rev2_spares, 46bc490, b9d1514
   * - Spare placement
     - every tile register within about 15 um of an island; three islands
       within 20 um of the register block, one at each channel mouth
     - 14.0 um at most; 2.6, 4.5 and 7.4 um from the read data
       register's box; one at each mouth (integration notes, section 11.1)
     - rev2_spares, b9d1514
   * - Tile utilization, placed cells plus spares
     - 58% within one point
     - 58.72%
     - rev2_spares, ae8751e
   * - Metal-only change: cells added, removed, moved, resized
     - 0 (goals)
     - 0, 0, 0, 0; base layers unchanged (sign-off's frozen check)
     - rev2_spares, b9d1514
   * - Nets rerouted by the change
     - 40 (goal, from its 20 changed nets)
     - 20
     - rev2_spares, b9d1514
   * - Changed top against the revision 2 RTL
     - proved equal
     - EQUIVALENT (make r2-equiv); the top base fails the proof
     - rev2_spares, ae8751e
   * - Throughput (bench_block_cycles)
     - 256 cycles
     - 256
     - rev2_spares, b9d1514
   * - Static IR drop
     - tile 1.0%, top 2.0%, 3% in total
     - total 1.763% (VDD), 1.645% (VSS)
     - rev2_spares, ae8751e
   * - Hand-off views read back
     - 2 ps on every arc
     - 828 arcs within the bar, slacks within 0.5 ps
     - rev2_spares, ae8751e

6 Release 1.2
=============

The cluster's faster parts clock the engine at 950 MHz. Release 1.2
(commit fe16068, run record ``release_1_2``) added the grade g950, a
new implementation of release 1.1's function with core_clk at 1.050 ns
(952 MHz, Specification, section 12), signed off as ``attn_tile-g950`` and
``mushroom_attn-g950``. It keeps the die and tile outlines, the pins with
their places and order, the places of the tiles and SRAMs and the power
grid of release 1.1, so it drops into the cluster's floorplan unchanged.
Its port budgets keep their absolute times, and the bounds on the reset
pins and the register crossing follow its period. The RTL and the
testbench are those of release 1.1, and the testbench runs at
``+period_ns=1.05``. A clean checkout's ``make signoff`` built and signed
off the tile and top of release 1.0.1, the ECO top of release 1.1 and both
levels of the grade, and all five passed the sign-off command's release
bars.

Timed at 1.050 ns, the layouts of release 1.1 missed by 68.8 ps in the
tile's multiply-accumulate and score adders, the center's running maximum
and exponent stages and the divider. The grade closes it by synthesis at
its own period, which gave faster adders and shifters inside the released
tile outline (58.81% placed against 58.25%), and by holding out_ready's
gates beside the skid and output registers at the north mouth, which also
removed the mouth's congestion on the global route (run record
``g950_closure``). Sign-off gives +53.1 ps in the tile and +75.3 ps in the
top. The speed grade review's findings (design review, section 6) are
closed in ``g950_closure``.

For both products the table of register transfers caught by a reset
(Interface specification, section 6.4) now comes from a kept simulation
(``make reset-transfer``). Its cfg_rst_n rows are one cycle lower than in
release 1.1, and two core_rst_n boundaries moved by one. The integration
notes give the table at the grade's clock ratio (section 10).

The constraints of both products now take the period of core_clk from one
variable, and the product's constraints give the same figures as before.
Flat timing runs in both modes, and the path comparison leaves out tile
paths that start or end at a port. The released tile, top and ECO top were
rebuilt with the same final DEFs as in release 1.1.

The targets of the g950 grade and its measured figures are listed in the
following table. Every figure comes from the release run of commit fe16068
(run record ``release_1_2``), unless the row names another run. The limits
are the product's, except the period of core_clk and the bounds that
follow from it (Specification, section 12).

.. image:: images/mushroom_attn_g950_final.png
   :width: 480
   :alt: Routed top of the g950 grade, in the released outline

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run and commit
   * - Clock, setup at SS with 5% OCV
     - 1.050 ns, WNS 0
     - tile +53.1 ps, top +75.3 ps (sign-off), flat +53.0 ps
     - release_1_2, fe16068
   * - Hold at SS and FF, func and shift
     - 0
     - tile +13.3 ps, top +10.2 ps (sign-off); flat +26.5 ps (SS), +9.1
       ps (FF)
     - release_1_2, fe16068
   * - Round trip T0 to T11, every stage at 1.050 ns
     - setup and hold met
     - met at SS and FF (worst setup +70.0 ps at T3), longest hop 56.3 ps
       on a 211.6 um top net at T7 (SS)
     - release_1_2, fe16068
   * - Throughput (bench_block_cycles) at ``+period_ns=1.05``
     - 256 cycles
     - 256
     - release_1_2, fe16068
   * - core_clk insertion delay, top pin to any sink
     - 595 ps
     - 376.6 ps at SS (flat)
     - release_1_2, fe16068
   * - Clock skew
     - 100 ps
     - 54.3 ps at SS over 38,219 sinks (flat)
     - release_1_2, fe16068
   * - Outlines, pins, macro places and grid of release 1.1
     - equal
     - equal (sign-off's frozen check and make g950-dropin)
     - release_1_2, fe16068
   * - Tile utilization
     - 58%
     - 58.81% placed (60.88% routed, reported)
     - release_1_2, fe16068
   * - SLVT share
     - 28% per level and in total
     - tile 8.47%, top 12.92%, total 9.18%
     - release_1_2, fe16068
   * - Static IR drop
     - tile 1.0%, top 2.0%, 3% in total
     - tile 0.20%, top 1.72%, total 1.92% (VDD)
     - release_1_2, fe16068
   * - Power at 952 MHz, sustained workload
     - none given
     - tile 5.13 mW, top 122.4 mW with its SRAM figures (estimate)
     - release_1_2, fe16068
   * - Hand-off views read back
     - 2 ps on every arc
     - 828 arcs at SS and FF within the bar, slacks within 0.1 ps
     - release_1_2, fe16068

7 Release 1.1
=============

The cluster's performance monitor needs to see where each engine waits.
Release 1.1 (commit a91e324, run record ``release_1_1``) added the
registers LOAD_WAITS (0x18) and OUTPUT_WAITS (0x1C), which count the
core_clk cycles in which the load or the output port holds a beat that is
not taken, and the ID reads 0x4D410014, with the revision in bits 7:4
(Interface specification, section 5.4; Specification, section 7.6). This
is register map revision 1. The change was made after RTL freeze as a
functional ECO. The RTL, testbench and scripts of release 1.0.1 stay as
they are and still build and sign off the released top, the change stands
as patches in ``eco/``, and a scripted stage added 632 cells to the
released routed top, removed 37, moved none and rerouted 1,786 nets (run
record ``eco_wait_counters``). The tiles, the pins and the outline do not
change. ``reg_wdata[31:16]`` is read from revision 1 on. The wait-counter
review's findings (design review, section 5) are closed in
``eco_wait_counters``.

The integration notes now hold the core reset until the cfg reset has
acted at power-up (design review E4), and tell the cluster how to time
shift mode with the kit's clock gates (design review T6).

The targets of the specification and the figures of the tile and the ECO
top that release 1.1 hands off are listed in the following table. Every
figure comes from the release run of commit a91e324 (run record
``release_1_1``), unless the row names another run. The released top of
1.0.1, which the same run signed off again, keeps the figures of release
1.0.1, and the run record ``eco_wait_counters`` compares the two tops.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run and commit
   * - Clock, setup at SS with 5% OCV
     - 1.176 ns, WNS 0
     - tile +60.3 ps, top +57.3 ps (sign-off), flat +57.2 ps
     - release_1_1, a91e324
   * - Hold at SS and FF
     - 0
     - tile +13.5 ps, top +6.5 ps (sign-off); flat +20.6 ps (SS), +5.7 ps (FF)
     - release_1_1, a91e324
   * - Round trip T0 to T11, every stage
     - setup and hold met
     - met at SS and FF (worst setup +57.2 ps at T7), longest hop 42.5 ps
       on a 146.6 um top net at T8 (SS)
     - release_1_1, a91e324
   * - Round trip T0 to T11
     - 12 cycles or fewer
     - 11 (by design)
     - RTL, 3e586eb
   * - Throughput (bench_block_cycles)
     - 256 cycles
     - 256
     - release_1_1, a91e324
   * - core_clk insertion delay, top pin to any sink
     - 595 ps
     - 388.2 ps at SS (flat)
     - release_1_1, a91e324
   * - Clock skew
     - 100 ps
     - 74.2 ps at SS over 38,219 sinks (flat)
     - release_1_1, a91e324
   * - Outline (goal of RTL freeze)
     - tile 6,101.1 um2, top 81,854 um2
     - tile 6,101.0 um2, top 81,853.3 um2
     - release_1_1, a91e324
   * - Tile utilization
     - 58%
     - 58.25% placed (60.33% routed, reported)
     - release_1_1, a91e324
   * - Channels between tiles
     - 12 um
     - 11.718 um (side channels 2.16 um)
     - release_1_1, a91e324
   * - Die aspect
     - 1:1.25
     - 1:1.054 (278.640 x 293.760 um)
     - release_1_1, a91e324
   * - SLVT share
     - 28% per level and in total
     - tile 5.45%, top 10.90%, total 6.25%
     - release_1_1, a91e324
   * - Static IR drop
     - tile 1.0%, top 2.0%, 3% in total
     - tile 0.20%, top 1.55%, total 1.75% (VDD)
     - release_1_1, a91e324
   * - Power at 850 MHz, sustained workload
     - none given
     - tile 4.90 mW, top 116.4 mW with its SRAM figures (estimate)
     - release_1_1, a91e324
   * - Cells (estimates of the requirements)
     - tile 26,000, top 16,000, 224,000 placed
     - tile 21,012 and top 23,646 after synthesis (23,178 released)
     - release_1_1, a91e324
   * - ECO on the released top (goals set before the run)
     - 0 cells moved, 800 added, 100 removed, 1,800 nets rerouted
     - 0 moved, 632 added, 37 removed, 1,786 rerouted
     - release_1_1, a91e324

The top's own logic is larger than the requirement's estimate. The routed
top holds 30,956 cells, of them 616 hold cells, 408 clock tree cells and
6,862 other cells from repair (``make buffer-report`` in the run record
``buffer_classes``, commit eccf82c, with the same layout rebuilt by release
1.0.1), and the ECO top 632 more and 37 fewer. Sign-off's size check holds
the synthesized top to the locked ceiling of 32,000 cells and passes at
both tops. The closure review's findings (design review, section 3) are
closed in ``buffer_classes``.

8 Release 1.0.1
===============

Release 1.0.1 (commit 8354ee0, run record ``release_1_0_1``) kept the
layouts of release 1.0. Release 1.0 gave two sets of timing figures that
disagreed, and the integrator's margins would have been spent on the
difference (run record ``timing_agreement``, design review section 4,
whose findings are closed there).

- Flat timing read +5.2 ps of setup at SS inside two of the eight tiles,
  where the tile's sign-off read +62.1 ps on the same path. The layout
  tool's timer added a joint delay for gate inputs that it took to switch
  together, a model that sign-off's timer and the Liberty views lack. The
  timing-only sessions turn it off, and flat setup at SS is now +57.2 ps.
  A new check, ``make path-compare``, times the tile's worst paths alone,
  in every flat instance and against sign-off, and fails above 2 ps.
- The top's hand-off views read up to 18.0 ps short on the late output
  arcs and up to 15.7 ps long on the scan hold arcs, against flat timing,
  and the read-back allowed the clock uncertainty. The output error lay in
  the read-back, which left the pin's own capacitance out of the load. The
  scan error came from views written on the layout tool's own extraction.
  The views of the top and of the tile are now written on sign-off's
  parasitics of each corner, the read-back counts the pin capacitance, and
  its bar is 2 ps on every arc. The largest error on the unsafe side is 1.3
  ps.
- The hand-off's tile views are now written on the tile's sign-off
  parasitics, so they are no longer the flow's views that sign-off of the
  top reads (section 10).

9 Release 1.0
=============

Release 1.0 is commit e717fa6, the first layout of the 850 MHz product.
The RTL is frozen at commit 22f091a with ROWS = 4, a tile outline of
64.746 x 94.230 um (6,101.0 um2) and a die of 278.640 x 293.760 um
(81,853.3 um2). Coverage of lines and branches is 100% at both levels. The
run record ``rtl_freeze`` gives the basis, and a later RTL change needs a
reason from a report, a review or a failing test.

A clean checkout's ``make signoff`` built both levels from the RTL to GDS
and signed them off, and the sign-off command passed at each level with its
release bars (run record ``release_1_0``). The tile gave +60.3 ps of setup
at SS and +13.5 ps of hold at FF, the top +57.3 ps and +6.5 ps, and the
static drop on VDD was 0.195% in the tile and 1.582% in the top. The tile
drew 4.90 mW and the top 117.3 mW (estimate) at the sustained workload,
with 21,012 and 23,178 cells after synthesis. Release 1.0.1 keeps these
layouts, and section 6 gives the figures that later releases hand off.

.. image:: images/attn_tile_final.png
   :width: 240
   :alt: Routed tile of release 1.0

10 Hand-off views
=================

``make signoff`` writes the views of the ECO top to ``build/handoff``,
those of the g950 grade to ``build/handoff_g950``, those of revision 2 to
``build/handoff_r2`` and those of the low-power base to
``build/handoff_lp`` once sign-off has run, and reads all four back
(``make handoff`` and ``make handoff-readback`` alone take the released
top). No view is committed. The four sets have the same files, and the
cluster takes revision 2's or the low-power base's for the 850 MHz
product from release 1.4 on. ``make q6-checks`` writes the derivative's
to ``build/handoff_q6`` with the names ``mushroom_attn_q6`` and
``attn_tile_q6``, and adds constraints for each corner
(``mushroom_attn_q6.func.FF.sdc`` and the other corners and mode); its
Liberty is written on the flat netlist (Integration Notes, section 13.5).
The views are listed in the following table. The integration notes
(section 8) describe each of them.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``mushroom_attn.gds``
   * - Abstract
     - ``mushroom_attn.lef``
   * - Timing at SS, TT and FF
     - ``mushroom_attn_SS.lib``, ``mushroom_attn_TT.lib``, ``mushroom_attn_FF.lib``
   * - Routed netlist
     - ``mushroom_attn.v``
   * - Parasitics (sign-off's extraction)
     - ``mushroom_attn.spef``
   * - Constraints by mode, flat
     - ``mushroom_attn.func.sdc``, ``mushroom_attn.shift.sdc``
   * - Tile views on the tile's sign-off parasitics, for timing the netlist
     - ``attn_tile/attn_tile.lef``, ``attn_tile/attn_tile_SS.lib`` and the
       other corners
   * - Manifest: size, SHA-256 and commit of every file
     - ``MANIFEST``

11 Open items and weaknesses
============================

Every level that release 1.7 hands off has passed sign-off, and all but
``mushroom_attn-q6r3`` (release 1.6) again in release 1.7. The pending
list holds one miss of the project's own checks, a slack of the hand-off
read-back of ``mushroom_attn-eco`` 2.3 ps off sign-off's where 2 ps are
allowed (README, section 2). The weaknesses of the released levels, and the
figures that rest on estimates, are listed below. Those of the derivative
are listed in the README, section 5.

- Mutant survivors of sign-off's draw (release_1_1, a91e324): the control
  survivor of both tops (a cfg request term whose extra reload repeats a
  stable bus) and the tile's 4 of 30 and 6 of 20. Nine of the tile's ten
  survivors change only when gated clocks run, which the sign-off testbench
  may not watch, and the own check ``make clock-gating`` catches all nine
  on mutated copies of the RTL. The tenth (first markers not reset) has a
  written argument only (run record ``mutant_survivors``, commits 2fb11d6
  and a36a461). The draw on the ECO's patched RTL landed on no wait-counter
  logic, so three faults planted there stand in its sign-off, and each
  fails the testbench.
- The SRAM macros have typical-only views, so timing, power and drop
  figures that rest on them are estimates. The drop analysis adds the
  requirement's SRAM powers to the macros' own Liberty power
  (Specification, section 8), so it errs high.
- Tile utilization is judged on the placed tile (58.25%), as the CI check
  of the requirements reads it. The routed tile is at 60.33% (release_1_1,
  a91e324).
- Sign-off of ``mushroom_attn`` and ``mushroom_attn-eco`` reads the tile
  through the flow's tile views, written on the tile's own extraction,
  whose arcs differ from views on the tile's sign-off parasitics by up to
  8.6 ps, 7.8 ps of it on the unsafe side for hold at one tile output
  (run record ``timing_agreement``, section 3). Flat timing covers every
  path across the tile's edge. The other tops are signed off on views of
  their tile's sign-off parasitics.
- The views' latency of core_clk lies 24.3 ps under the latest arrival of
  flat timing at SS. About 18 ps of it is the variation that the views'
  clock tree paths do not carry, and the rest was not traced. The
  integration notes give the flat figure to budget with.
- The layout tool's timer took a joint-input delay in two of eight tile
  instances only, for a reason inside the tool that was not traced. The
  timing-only sessions turn that model off.
- The tops of releases 1.0.1 to 1.5, and the bases ``mushroom_attn-lp``
  and ``mushroom_attn-q6`` that release 1.7 still builds, lack the cfg pin
  guard: a core reset released before the cfg reset acts at power-up can
  perform a stale register request there (design review E4). The
  integration notes' bring-up order avoids it. The power-up test (``make
  powerup-released``) shows it on the RTL of revisions 0 to 2 and q6.
- The table of register transfers caught by a reset (Interface
  specification, section 6.4) comes from a kept simulation (``make
  reset-transfer``, run record ``reset_transfer``). Its cfg_rst_n rows came
  out one cycle lower than in the table of release 1.1, whose simulation
  was not kept, and two core_rst_n boundaries moved by one with the way a
  run is classed. The simulation is of the RTL without delays, so
  metastability can move a boundary by one more cycle. Its core_rst_n rows
  hold for a host at rising cfg_clk edges, and longer resets and requests
  held through a cfg reset are not swept.
- The g950 grade's placed tile stands at 58.81%, 0.19 point under the
  utilization bar. Its north mouth registers are clocked about 60 ps before
  the mean arrival from which the output port's budget counts, and no
  useful skew was added (run record ``g950_closure``).
- The procedure for clocking and stitching a spare flop (Specification,
  section 13.1) was first used by revision 3 and corrected there. Some of
  the top's islands at the band's edges spread over up to 9 um, because
  fill runs clear of M2 wires are scarce there.
- In the revision 2 bench only the registers run can catch bit 6 tied to 0,
  since no case stream holds ``ld_ready`` low for a whole register
  transfer, and the random runs never require a wait bit to read 1.
- CI runs the bench, coverage and mutants of the product's tile and top and
  of the q6 top. Those of revision 2's patched copy, which holds revision
  1's patches too, run only in its whole sign-off within ``make signoff``,
  and revision 1's own bench only in the sign-off of ``mushroom_attn-eco``.
- The tile base's first sign-off ran with its goals in the configuration a
  few minutes before they were committed, at the same values (run record
  ``rev2_spares``).
- The low-power base places cells at 88% density, so fill runs clear of M2
  signal wires are rare near some island centres. Some spare islands spread
  wide, up to 15.3 x 6.5 um in the tile and 37.2 x 16.7 um in the top
  (integration notes, section 12.3), which lengthens the wires of a later
  metal-only change there. Every pin was reached with every other wire
  held.
- The low-power tile's FF view asks for up to 21 ps more hold at its inputs
  and gives outputs up to 41 ps earlier than revision 2's (``make
  lp-arcs``). The low-power top meets hold with it, at +7.2 ps, with 1,571
  hold cells against the 620 of revision 2's top of release 1.3, which cost
  0.16 mW of the saving (run record ``lp_power``). A top built on
  revision 2's tile would need its own check before it takes the low-power
  tile.
- Trial layouts of the low-power base were judged partly by the layout
  tool's power estimate, which reads activity by cell name from revision
  2's sign-off run. It is a guide only. Where names differ it read the top
  wrongly, and every decision of the run record rests on sign-off's power
  check.

12 Tools
========

The tools and their versions are listed in the README of the ``tools``
folder (section 1, Versions), which also names the tool that runs each
step. The sign-off command is ``signoff`` 1.6d.
