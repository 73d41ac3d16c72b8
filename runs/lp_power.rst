====================================
Low-power base: breakdown and plan
====================================

The low-power base lays revision 2 out afresh at 1.176 ns in the released
outlines, pins, macro places and grid, and spends the setup slack of
revision 2 on power (Specification, section 8.1). This record holds the
breakdown of revision 2's power that the plan was made from, the plan with
its goals, and the attempts.

1 Breakdown of revision 2
=========================

The breakdown was made by ``make power-breakdown`` from the sign-off runs of
``attn_tile-r2`` and ``mushroom_attn-r2`` (commit 9308e69), with
``scripts/power_breakdown.py``. Power is taken at TT on the workload test,
and every class below adds up to the report's figures. The classes of the
cells that the implementation owns are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Class
     - attn_tile-r2 (mW)
     - mushroom_attn-r2 (mW)
   * - Clock tree buffers and inverters
     - 0.768 (223 cells)
     - 2.710 (408)
   * - Clock gates
     - 0.237 (48; 31 of them ICGx8DC)
     - 0.033 (17)
   * - Flops SDFHx1
     - 2.135 (3,613)
     - 2.980 (4,432)
   * - Flops SDFHx2, x3, x4
     - 0.226 (233)
     - 5.082 (3,123)
   * - Hold and delay cells
     - 0.059 (916)
     - 0.082 (645)
   * - Repair buffers
     - 0.296 (668)
     - 3.747 (6,783)
   * - Logic, LVT
     - 1.044
     - 1.921
   * - Logic, SLVT
     - 0.132
     - 0.643
   * - Own cells
     - 4.897
     - 17.197

Leakage is 0.042 mW of the tile's 4.897 mW and 0.097 mW of the top's own
cells, so Vt choice can recover little (design review P1). Every flop of the
tile is clocked at the workload except where the RTL's gates stop it, and
an SDFHx1 draws 0.59 uW there whatever the layout does, so 2.1 mW of the
tile is fixed by the RTL.

2 Plan and goals
================

The plan takes the classes in the order of what the layout can change. It
was written after trial layouts with power estimated by the layout tool
(``flow/power_estimate.tcl``) and three sign-off power runs of trial
layouts, and before the first sign-off run of either low-power level. The
expected saving of each class is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Expected, tile (mW)
     - Expected, top (mW)
   * - Flops SDFHx2 to x4
     - Barred; timing repair buffers behind an SDFHx1 instead. An SDFHx4
       draws three times the clock power of an SDFHx1 at every edge.
     - -0.03 to -0.08 (the upsized flops are the busiest)
     - -2.5 to -3.0
   * - Buffers behind those flops
     - Added by repair in their place
     - +0.02
     - +0.5 to +1.0
   * - Clock gates
     - Only ICGx1 and ICGx2. The tree buffers behind a small gate instead
       of a large gate driving its branch.
     - -0.15
     - 0
   * - Clock tree
     - Leaf clusters of up to 30 sinks over 40 um in the tile
     - -0.05 to +0.04 (the branches behind the small gates need buffers)
     - 0
   * - Logic and repair buffers
     - Setup slack beyond 12 ps given back after each repair before
       routing
     - 0 to -0.05
     - 0 to -0.2
   * - Hold cells
     - Counted before and after; a new top repairs hold afresh
     - 0
     - +0.1 to +0.2

The plan therefore expects the tile at 4.70 to 4.75 mW, less than the 5%
saving that the specification asks for, and the top's own cells at 15.5 to
16.0 mW. Since the plan does not expect more than the targets, the goals
are the specification's, committed with the configurations before their
first run: ``power_mw`` at most 4.65 mW for ``attn_tile-lp``, and for
``mushroom_attn-lp`` the formula ``power_mw - macro_power_mw`` at most 16.1
mW and ``power_mw`` at most 114.0 mW. The tile's goal is expected to be
missed unless the clock tree gives more than planned. The product's figure
then needs the top's own cells at about 15.5 mW.

3 Attempts
==========

The trials were laid out in a scratch folder with the base's scripts and
settings varied, and judged by sign-off's power check (``signoff run
--only power,slack`` on a scratch configuration of the same limits) or, for
quick comparisons, by the layout tool's power estimate on the workload
activity of revision 2's sign-off run (``flow/power_estimate.tcl``). The
estimate reads the routed tile of revision 2 at 4.972 mW against 4.897 mW
at sign-off. Layouts are deterministic, so a trial and the real build of
the same settings gave the same DEF.

Attempt 1 priced power in the layout tool's own steps (power priced beside
area, slack given to area and power, registers drawn together on their
clock strips) with the flops barred above SDFHx1. The tile estimate came
out 0.2% above revision 2 (4.814 against 4.804 mW on placement
estimates), with its setup slack spent (29.9 ps): the steps added logic
area and the clock tree grew. It was dropped.

Attempt 2 left that pricing off and added the clock gate bar and the leaf
clusters. ``attn_tile-lp`` passed every check but its goal, at 4.754 mW
(commit 26f851b): clock gates 0.237 to 0.069 mW and flops 2.361 to 2.332
mW as planned, but tree buffers 0.768 to 0.809 mW. The top on those views
passed every check but the tile's level, at 113.82 mW with its own cells
at 15.30 mW, the goals of the top met. The recovery after each setup repair
was taken back by the layout tool in every stage, since it judges the trade
by area. Variants of the tile's tree (default clusters, clusters of 40, a
60 ps slew aim, only small tree buffers) moved the estimate by under 0.5%.
Synthesis with clock gating found no register enable to gate in the tile
(every register is gated where the RTL holds data), which confirms that
the tile's 2.3 mW of flops is the RTL's (design review P2).

Attempt 3 went after the wire and the logic, which the breakdown showed as
the rest of the tile's power. Synthesis weighs power against area at high
effort (``flow/grades/lp.tile.synth``): at weight 2 the tile read 4.660 mW
and at weight 1 4.661 mW, against 4.816 mW at high effort alone and 4.844
mW at weight 3 and the default effort. Placement and repair price power at
2% of area for 1% (``power_weight``). The tile's data outputs lost their
port buffers (sign-off's electrical check asks for them only on the scan
outputs, where a port meets a register). The decisive step was placement
density: at 66% the tile's cells were spread evenly over the core, and at
72%, 80% and 88% the tile read 4.606, 4.557 and 4.563 mW in sign-off's
power check, with 0 router markers. The top, laid out at 62%, 72%, 80%
and 88% on the tile's views, read its own cells at 15.56, 15.26, 14.82 and
14.59 mW. Both levels take 88%, which kept the tile's placed utilization
lowest (58.31%) and its setup slack highest (+43.1 ps in the trial).

Two whole sign-offs of attempt 3's tile failed before the one that passed.
The first, with no port buffer on any output, read 4.632 mW but failed the
electrical check (``port_buffers``: ``scan_out[0]`` to ``scan_out[3]``
meet logic with no buffer), so the scan outputs got their buffers back.
The second, still at 66% density, passed every check but its goal at
4.653 mW, 0.003 mW over; the density trials above followed from it.

4 Result
========

Both levels gave SIGNOFF PASS with ``--record`` (commits 112386a and
73a2e94), every goal met. The figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Low-power base
     - Goal
   * - attn_tile power_mw
     - 4.897
     - 4.563 (-6.8%)
     - 4.65
   * - mushroom_attn own cells (power_mw - macro_power_mw)
     - 17.197
     - 14.607 (-15.1%)
     - 16.1
   * - mushroom_attn power_mw
     - 116.873
     - 111.609 (-4.5%)
     - 114.0
   * - Setup slack at SS, tile and top (ps)
     - +60.3, +57.3
     - +43.1, +43.2
     - 0
   * - Hold slack at FF, tile and top (ps)
     - +13.5, +6.5
     - +13.8, +7.2
     - 0
   * - Static drop, tile and top, VDD
     - 0.195%, 1.568%
     - 0.169%, 1.507%
     - 1.0%, 2.0%
   * - Tile cell area at sign-off (um2)
     - 3,473.9
     - 3,452.4
     - -

The classes moved as listed in the following table (``make lp-power``,
from the four sign-off runs).

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, revision 2 (mW)
     - Tile, low power (mW)
     - Top own, revision 2 (mW)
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
   * - Flops, all drives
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
   * - Logic, LVT
     - 1.044
     - 1.147
     - 1.921
     - 2.534
   * - Logic, SLVT
     - 0.132
     - 0.078
     - 0.643
     - 0.056
   * - Total
     - 4.897
     - 4.563
     - 17.197
     - 14.607

The hold cells at the top rose from 620 to 1,571 (0.081 to 0.239 mW),
because the low-power tile's inputs ask for more hold (design review P5).
Leakage fell from 0.042 to 0.034 mW in the tile and from 0.097 to 0.048 mW
in the top's own cells, and SLVT cells from 1,241 to 636 in the tile and
from 3,437 to 463 at the top. Vt was not counted on, and these figures come
from the power weight and the slack that the denser placement left.

The summary lines of the two sign-off runs were these::

    PASS  frozen       4 of 4 items passed        (attn_tile-lp)
    PASS  power        3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS attn_tile-lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed      (mushroom_attn-lp)
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS mushroom_attn-lp: 30 passed; not applicable: antenna, rebuilt, faults, record

    attn_tile-lp:     power_mw=4.5634 setup_slack_ns=0.043138 hold_slack_ns=0.013763
    mushroom_attn-lp: power_mw=111.61 own_cells_mw=14.607 setup_slack_ns=0.043185
                      hold_slack_ns=0.007248 bench_block_cycles=256

5 Checks
========

``make lp-release-checks`` ran on commit 73a2e94 with the reset check and
the arc comparison mended in 76d0805, and every part passed, as listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views read back, 2 ps on every arc
     - PASS
   * - Flat timing, SS and FF in both modes
     - setup +43.1 ps (SS), hold +4.1 ps (FF), insertion 391.8 ps and skew
       71.1 ps at SS, T0 to T11 met
   * - Path comparison of the tile, alone, flat and at sign-off
     - PASS
   * - Floorplan targets, scan shift, reset, clock gating, drop in total
     - PASS (tile 58.78% with spares, SLVT 2.82% and 1.40%, drop 1.677%
       VDD in total)
   * - Probes of the own checks and read-backs
     - every probe failed as it must
   * - Drop-in comparison with revision 2 (die, macro places, pins, grid)
     - PASS
   * - Both placed netlists against the RTL
     - EQUIVALENT at both levels
   * - Spare pins routed with every other wire held
     - 645 of 645 (tile), 946 of 946 (top); the tile with island spare_07
       moved under M2 wires fails on that island
   * - Tile FF view against revision 2's, arc by arc
     - 316 of 818 arcs worse for hold by over 0.5 ps (at most 41.2 ps at
       ``acc_rd_data[43]``); the top meets hold at FF in both modes (+7.2
       ps), so the change stands
   * - Power breakdown of both bases, and its probes
     - PASS, classes reconciled with the reports
