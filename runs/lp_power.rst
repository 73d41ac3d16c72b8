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

3 Trial layouts
===============

The trials were laid out in a scratch folder with the base's scripts and
settings varied, and judged by the layout tool's power estimate on the
workload activity of revision 2's sign-off run, except where a sign-off
power run is named. The estimate reads the routed tile of revision 2 at
4.972 mW against 4.897 mW at sign-off, and its differences between layouts
followed sign-off's within 0.1 mW where both were taken.

Attempt 1 priced power in the layout tool's own steps (power priced beside
area, slack given to area and power, registers drawn together on their
clock strips) with the flops barred above SDFHx1. The tile estimate came
out 0.2% above revision 2 (4.814 against 4.804 mW on placement
estimates), with its setup slack spent (29.9 ps): the steps added logic
area and the clock tree grew. It was dropped.

Attempt 2 left the layout tool's pricing off and added the clock gate bar
and the leaf clusters. Sign-off power of the tile (``signoff run --only
power,slack`` on the trial) read 4.753 mW, 2.9% below revision 2, with
setup +51.5 ps and hold +13.5 ps. The classes moved as planned except the
clock tree (clock gates 0.237 to 0.069 mW, flops 2.361 to 2.332 mW, tree
buffers 0.768 to 0.809 mW). The recovery after setup repair was taken back
by the layout tool in every stage, because it judges the trade by area.
The top with the flop bar on revision 2's tile views read 115.28 mW with
revision 2's tile, own cells 15.61 mW (flops 8.06 to 6.82 mW, repair
buffers 3.75 to 3.24 mW, hold cells 620 to 1,548 and 0.08 to 0.25 mW); the
same top without the bar read 117.65 mW.

Attempt 3 varied the tile's clock tree on attempt 2: the default clusters,
clusters of 40, a 60 ps slew aim, only small tree buffers, and no output
port buffers. None moved the estimate by more than 0.5% from attempt 2
(4.810 to 4.876 mW against 4.830 mW), so attempt 2's tile stands.
