===============================================
Six-row derivative q6: first synthesis and pass
===============================================

The derivative q6 is the engine at ROWS = 6 (Specification, section 14).
This record holds its first synthesis against the planned cell counts, the
floorplans that follow from it, the trial layouts and the first full pass
of both levels through sign-off, and the figures of the RTL freeze.

1 First synthesis
=================

Both levels were synthesized at the slow corner with the q6 RTL (``make
q6-tile-synth``, ``make q6-top-synth``), the tile with power weighed
against area at high effort as in the low-power base. The counts below are
those of the synthesis report (``synth.rpt``), the top's less its 16 SRAMs
and 8 tiles. They are compared with the planned counts (Specification,
section 14.8) and with the low-power base at ROWS = 4 in the following
table.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis
     - Registers
     - Low-power base, ROWS = 4
     - Ratio to ROWS = 4
   * - attn_tile_q6
     - 30,000
     - 30,795 (+2.7%)
     - 5,502
     - 21,068
     - 1.46
   * - mushroom_attn_q6, own cells
     - 29,000
     - 30,732 (+6.0%)
     - 9,883
     - 23,685
     - 1.30

With the eight tiles the design holds 277,092 cells after synthesis,
against about 269,000 planned. ROWS is the derivative's definition and
stays 6, so the counts correct the planned sizes: the tile is planned at
30,800 cells and the top at 30,700 of its own from here on. Both lie far
under the ceilings of 60,000 and 58,000.

2 Floorplans
============

2.1 Tile
--------

The tile's core is sized from the synthesized area with every flop counted
as its scan twin (4,838.7 um2), 3% for repair, taps and spare islands, and
58% utilization: 76.734 x 112.050 um in a die of 78.894 x 114.210 um
(9,010.5 um2, aspect 1.45). Its 531 pins stand on the inner edge, with the
partial scores, clock and broadcast in the middle. The first placement
reached 57.45% of the free core with the placed cells alone; the spare
islands (20 of 14 cells, 36.5 um2) bring it to about 57.9%.

The 20 spare islands lie on a grid of 4 x 5 over the core, so that no point
of it lies more than 15 um from one (a grid of 3 x 5 would leave 17 um).
Each island's box (2.16 x 1.08 um) is held free of cells and of M2 wires
from the grid stage (``flow/spares/reserve.tcl``), and the islands go into
it after routing. Without the boxes, at the placement density of 88%, the
first tile's islands spread up to 15.8 x 18.6 um; with them every island
lies within 1.7 x 1.4 um.

2.2 Top
-------

The die follows from the tile's view: 335.664 x 334.800 um (112,380 um2,
aspect 1.003), with side channels of 2.16 um and middle channels of 11.826
um for the load and output ports. The band is 100.44 um high, as in the
product, since the K/V macros (84 um) set it.

The first floorplan stacked the eight small macros two high in four
columns between the K/V groups, as the derivative was first planned. The first global route of that floorplan, on a snapshot of
the q6 RTL and the flow's tile views, overflowed by 21,838 tracks, all of it
in the small macros' columns (M6 14,445, M2 6,054, M4 1,322). The macros
block M1 to M4, so the columns left only M6 for the horizontal traffic
between the center and the tiles: the 1,872 bits of partial scores, the
broadcast and the readout. The congestion report placed 19,587 of the
overflow in the 20 um bins over the codes column (x 120 to 160 um) and the
bias columns (x 180 to 220 um), over the band's whole height, and none over
the K/V groups.

The small macros were then put in one row across the middle of the band,
in pairs that face a shared channel with their pins (bias 0 and 1, the
codes banks, bias 2 and 3, bias 4 and 5, west to east), which leaves strips
of about 29 um above and below the row for the horizontal traffic. The
same netlist then routed globally with 90 tracks of overflow, as listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Small macros
     - Overflow (tracks)
     - Setup at global route (ps)
     - Hold (ps)
     - Insertion delay (ps)
   * - Stacked two high, four columns
     - 21,838
     - -124.8
     - +3.9
     - 679.0
   * - One row of facing pairs
     - 90
     - +16.4
     - +5.1
     - 477.8

The top's 27 spare islands stand three beside the register block, one at
each channel mouth, eight along the band's south edge, six along its north
edge, one in each K/V channel, two in the center logic and one in each gap
beside the center's row. Their boxes are reserved as in the tile.

3 Trial layouts
===============

The trial layouts ran at the slow corner with scan flops, clock gates, OCV
derates and the clock uncertainty in, on the low-power base's recipe
(placement density 88%, power priced beside area, smallest scan flops and
clock gates, wide leaf clusters in the tile). Both levels met setup at
placement with margin, so no path called for an RTL change: the tile placed
at +61.5 ps of worst setup slack and the top, on the tile's sign-off views,
at +66.7 ps, against the bar of about -59 ps (5% of the period). The stages
of the layout tool's own timer are listed in the following table (setup
worst slack at SS, hold at FF, in ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Clock tree
     - Global route
     - Routed
     - Hold, routed
     - Insertion delay, routed
   * - attn_tile_q6
     - +61.5
     - +38.4
     - +23.3
     - +33.4
     - +14.5
     - 200.6
   * - mushroom_attn_q6
     - +66.7
     - +38.3
     - +7.7
     - +25.1
     - +10.0
     - 478.1

The routed tile and top have no router DRC marker. The top's global route
on the tile's sign-off views overflowed by 100 tracks (90 in the trial of
section 2.2), and detailed routing cleared them.

4 First full pass
=================

Both levels were laid out to GDS with scan chains, clock trees, spare
islands and routing, and signed off in every mode with ``signoff run``
(``make q6-first-pass`` repeats the whole pass). The tile ran first, and the
top was laid out and signed off on views written on the tile's sign-off
parasitics, one corner a session. The verdicts are the following lines of
the two reports::

  SIGNOFF PASS attn_tile-q6: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
  SIGNOFF FAIL mushroom_attn-q6 (not signed off): 28 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  goals        1 of 2 items passed, 0 s
          fail power_mw: 179.64 (at most 166)

The main figures of both runs are listed in the following table. Both runs
wrote their rows of ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - attn_tile-q6
     - mushroom_attn-q6
   * - Setup slack, SS (ps)
     - +41.2
     - +39.5
   * - Hold slack, FF (ps)
     - +14.2
     - +9.8
   * - Cells from synthesis
     - 30,795
     - 30,732
   * - Cell area (um2)
     - 5,071.8
     - 6,692.8
   * - FIGURE block_cycles
     - 256
     - 256
   * - Power at the workload (mW)
     - 10.39
     - 179.64
   * - Static drop
     - 0.22% (1.6 mV, limit 1.0%)
     - 1.74% (12.2 mV, limit 2.0%)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
   * - DRC and LVS
     - pass
     - pass

The project's own checks of the first pass gave the following results.

* Flat timing (``make q6-flat-timing``) at SS and FF in both modes: setup
  +39.5 ps at SS, hold +9.8 ps at FF, every round-trip stage T0 to T11 met
  with setup and hold, insertion delay 477.8 ps at SS against 595 ps. The
  skew across the flat design is 103.2 ps at SS against 100 ps, from a
  bias SRAM's clock pin at 374.6 ps to a broadcast repeater register at
  477.8 ps, so the check fails at SS in both modes (49.5 ps at FF).
* Floorplan and scan targets (``make q6-floorplan-targets``): pass. The
  tile holds 57.97% with its spares, and its four chains 1,375 and 1,376
  flops. The top's core_clk chains hold 2,441 and 2,442 flops and its
  cfg_clk chain 118, the widest channel is 11.826 um and SLVT cells are
  3.10% of all cells. The check first failed the top's chains 32 and 34,
  because repair had put a clock inverter (CKINVDCx20) on their long wires
  and the trace followed only buffers and data inverters. The chains were
  whole, and the trace now follows clock inverters too.
* Spare reach (``make q6-reach``): every spare pin reached with every other
  wire held, 860 of 860 in the tile's 20 islands and 1,161 of 1,161 in the
  top's 27. The islands stand within 2.0 x 1.6 um in the tile and
  2.0 x 3.0 um in the top. The probe with one tile island moved under M2
  wires fails on that island.

What failed, by class, is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Limit
   * - Power goal
     - goals of mushroom_attn-q6
     - power_mw 179.64 mW
     - 166 mW
   * - Clock skew, flat
     - flat timing at SS, both modes
     - 103.2 ps
     - 100 ps

The skew comes from both ends of the top's tree. The SRAM clock pins are
hung on the register tree about 40 ps ahead of the registers' mean arrival
by design, so that the macros' hold needs few buffers, and a bias SRAM's
pin is the earliest sink (374.6 ps at SS). The broadcast repeaters at the
tile columns are the latest (477.8 ps), about 60 ps after the mean. A
smaller SRAM lead in the q6 top, or a shorter branch to the repeaters,
would bring the skew under 100 ps, and either is left to the closure.

The tile's first whole sign-off (before its figures were recorded) failed
only on the check record, which found no row of attn_tile-q6 in
``runs/signoff.csv``; the run with ``--record`` then passed. Both misses
stand in ``signoff/pending`` with their figures (``mushroom_attn-q6:goals:
power_mw`` and ``q6_flat_skew``). A run of ``--only power,goals`` with the
rows in place marked the power miss open.

Nothing else failed at either level. The power breakdown of the top
(``scripts/power_breakdown.py`` on both runs) is 83.12 mW for the eight
tiles at their own run, 29.28 mW of SRAM power from Liberty and 42.0 mW of
stated SRAM power, and 25.27 mW of the top's own cells (flops 11.38 mW,
repair buffers 5.07 mW, clock tree 3.62 mW, logic 4.83 mW). The goal was
derived from the low-power base's 111.6 mW on the product's workload, whose
engine issues keys in 3,072 of about 5,990 core cycles (51%). The q6
workload issues keys in 22,016 of 25,118 cycles (88%), so the two figures
are taken at unequal activity, and the tile draws 10.39 mW against the
low-power tile's 4.563 mW. The goal stands as set. How the closure meets
it, or whether the comparison needs both bases at equal activity, is the
next job's to decide.

The tile's mutants caught exactly the bars (26 of 30 and 14 of 20). Its
survivors are reset terms of the clock-gate enables in the delay line, the
Q store and the score pipeline, a delay-line enable and ``read_valid`` held
at 1, and a clock gate's test enable, of the same kinds as the product
tile's. They
want better tests, which the closure job adds; the design and the draw stay
as they are.

The rows Q1 to Q6 of the derivative's design review were covered as listed
in the following table.

.. list-table::
   :header-rows: 1

   * - Row
     - Covered by
     - Result
   * - Q1
     - workload and bursts runs, and the bench's check on a block's output
       span with out_ready high
     - block_cycles 256; the longest span 184 cycles against 200
   * - Q2
     - workload (K/V one beat at a time) and bursts (24-beat bursts)
     - block_cycles 256 in both
   * - Q3
     - both runs across the job boundary, and ``make q6-short-job-probe``
       (three jobs of 8 blocks)
     - 256 across the boundary; the probe fails as it must at 610 cycles
   * - Q4
     - floorplan and utilization check on the placed and the final tile
     - 57.55% placed, 57.97% with spares
   * - Q5
     - the goal power_mw of mushroom_attn-q6
     - 179.64 mW against 166 mW, failed (section 4)
   * - Q6
     - CI on a clean clone with 8 threads
     - 1,108 s (section 6)

5 RTL freeze
============

The first full pass called for no RTL change: both levels met setup and
hold at sign-off, the round trip closed in 11 cycles, and the two misses are
of power and of the clock tree. The q6 RTL is frozen at commit ac15b7e
(``q6/rtl.patch``), and a later change needs a reason from a report, a
review or a failing test. The figures that go into the limits as outline
goals are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - RTL commit
     - ac15b7e
   * - Tile outline
     - 78.894 x 114.210 um, 9,010.5 um2, aspect 1:1.448
   * - Tile core
     - 76.734 x 112.050 um, 8,598.0 um2
   * - Tile utilization with spares
     - 57.97% (placed cells 4,948.1 um2 and 280 spare cells of 36.4 um2)
   * - Die outline
     - 335.664 x 334.800 um, 112,380.3 um2, aspect 1:1.003
   * - Channels between tiles
     - 11.826 um in the middle, 2.16 um at the sides
   * - Band
     - 100.44 um high, 16 SRAMs

6 Releases that stay
====================

The q6 work changed scripts that the released levels read: the top's
floorplan, grid, clock tree and corner scripts take the tile and SRAM
masters from the settings, the center's macros their own widths, the spare
islands their centers from one script, the synthesis script its SRAM views
from a word, flat timing the module names, and the path comparison and the
floorplan check were mended. A clean clone of 70eb2af ran ``make signoff``
(4 threads, two chains side by side): exit 0 after 6,744 s, all ten
configurations of release 1.4 SIGNOFF PASS, and every check and probe of
the four check sets passed, the g950 path comparison probe failing on its
slowed path. The same clone, brought to d194cbf, ran the four check sets
again (``make release-checks g950-checks r2-checks lp-release-checks``) with
the later scripts: all passed in 690 s. The final DEFs equal release 1.4's,
as listed in the following table (first eight hex digits of SHA-256).

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
   * - attn_tile, mushroom_attn, mushroom_attn_eco
     - 2c68c1c6, bfb252c2, 9af3e265
   * - attn_tile_g950, mushroom_attn_g950
     - 1166bf2e, 242e538c
   * - attn_tile_r2, mushroom_attn_r2base, mushroom_attn_r2
     - 74cc0e14, 4106bd70, 5bc004b3
   * - attn_tile_lp_base, mushroom_attn_lp_base
     - 0265d11c, 88cb350c

A clean clone of 2f7fc62 ran ``make q6-first-pass`` from committed files
in 2,081 s and built the q6 levels again with the same DEFs as the pass
above (tile base 912ddbd2, top dfb083d7, top base 4abec483). Its results
were those of this record: attn_tile-q6 SIGNOFF PASS, mushroom_attn-q6
failing only the goal power_mw at 179.64 mW with both records checked,
flat timing failing only the skew at 103.2 ps, and the floorplan targets
and spare reach passing. The target then ended with an error, as it must
while the two misses stand.

CI (``.ci/run`` with an empty HOME and 8 threads) passed on a clean clone of
d194cbf in 1,125 s, while the release clone's sign-off ran beside it, and on
a clean clone of 0ba22f9 in 1,108 s on an otherwise idle machine, against
the bar of 1,200 s. Its q6 steps took about 500 s (the top's bench,
coverage and mutants 387 s of it), and revision 2's bench, coverage and
mutants left it for its whole sign-off in ``make signoff``. On the clean
clone of c7cf686, with the pending rows in place, CI passed in 1,155 s.
Between 45 and 92 s are left to spare, so the next step that CI takes on
must give time back elsewhere.

7 Not run
=========

The hand-off views of the derivative (GDS, LEF, Liberty at SS and FF,
netlist, parasitics, constraints), their read-back, the path comparison,
the scan shift and four-state reset simulations, the drop-in and arc
comparisons and the equivalence proof of the placed netlists were not run
for q6 in this pass. They belong to the closure and release job. Sign-off's
own equivalence and RTL checks passed at both levels.
