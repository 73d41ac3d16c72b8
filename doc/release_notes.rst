.. -----------------------------------------------------------------------------
.. release_notes.rst : release notes of mushroom-attn
.. -----------------------------------------------------------------------------

==========================
mushroom-attn Release 1.4
==========================

1 Release
=========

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
release``: every level built from its sources, the ten configurations
signed off under the release bars in three chains side by side, and the
hand-off views, read-backs, flat timing, path comparisons, own checks and
probes of the ECO top, the grade, revision 2 and the low-power base. It
passed in 78 min 14 s, and the layouts of releases 1.0.1 to 1.3 came out
identical to theirs (run record ``release_1_4``). A first clone was
stopped because two tops were signed off before their tile's report
existed; the fix is in d407c50.

2 Changes from release 1.3
==========================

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

3 Changes of release 1.3
========================

Release 1.3 (commit 17681c9, run record ``release_1_3``) built and signed
off the eight configurations of releases 1.0.1 to 1.3 from a clean
checkout, in steps that the run record lists.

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

Its first change, register map revision 2, shows the two wait events of
revision 1 live: STATUS bit 6 reads ``load_wait_carrier`` and bit 7
``output_wait_carrier``, so that the cluster's monitor can see which port
holds an engine without reading two counters twice, and the ID reads
0x4D410024 (Interface specification, section 5.5). The change took seven
spare gates beside the register block and rerouted 20 nets, holding every
other net, the clock nets included. It is proved equal to the revision 2
RTL, and its sign-off keeps the base layers, ports, pins, pin order and
outline of the top base (run record ``rev2_spares``). The RTL, testbench
and model of revision 2 are patches in ``rev2/`` applied after those of
revision 1, so releases 1.0.1, 1.1 and 1.2 still build and sign off from
the same checkout. The floorplan and scan check accepts a spare flop off
the chains only with the spare prefix and its clock, data, scan input and
scan enable on tie cells, and judges the tile base's utilization as the
released placed cells plus the spares (58.72%).

CI carries one patched copy, that of revision 2, for its bench, mutants and
early checks, and runs the bases' early checks on the placed tile and the
synthesized revision 2 top.

4 Changes of release 1.2
========================

The cluster's faster parts clock the engine at 950 MHz. Release 1.2
(commit fe16068, run record ``release_1_2``) added the grade g950, a
new implementation of release 1.1's function with core_clk at 1.050 ns
(Specification, section 12), signed off as ``attn_tile-g950`` and
``mushroom_attn-g950``. It keeps the die and tile outlines, the pins with
their places and order, the places of the tiles and SRAMs and the power
grid of release 1.1, so it drops into the cluster's floorplan unchanged.
Its port budgets keep their absolute times, and the bounds on the reset
pins and the register crossing follow its period. The RTL and the
testbench are those of release 1.1, and the testbench runs at
``+period_ns=1.05``.

Timed at 1.050 ns, the layouts of release 1.1 missed by 68.8 ps in the
tile's multiply-accumulate and score adders, the center's running maximum
and exponent stages and the divider. The grade closes it by synthesis at
its own period, which gave faster adders and shifters inside the released
tile outline (58.81% placed against 58.25%), and by holding out_ready's
gates beside the skid and output registers at the north mouth, which also
removed the mouth's congestion on the global route (run record
``g950_closure``). Sign-off gives +53.1 ps in the tile and +75.3 ps in the
top.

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

5 Changes of release 1.1
========================

The cluster's performance monitor needs to see where each engine waits.
Release 1.1 (commit a91e324, run record ``release_1_1``) added the
registers LOAD_WAITS (0x18) and OUTPUT_WAITS (0x1C),
which count the core_clk cycles in which the load or the output port holds
a beat that is not taken, and the ID reads 0x4D410014, with the revision in
bits 7:4 (Interface specification, section 5.4; Specification, section
7.6). The change was made after RTL freeze as a functional ECO: the RTL,
testbench and scripts of release 1.0.1 stay as they are and still build
and sign off the released top, the change stands as patches in ``eco/``,
and a scripted stage added 632 cells to the released routed top, removed
37, moved none and rerouted 1,786 nets (run record ``eco_wait_counters``).
The tiles, the pins and the outline do not change. ``reg_wdata[31:16]`` is
read from revision 1 on.

The integration notes now hold the core reset until the cfg reset has
acted at power-up (design review E4), and tell the cluster how to time
shift mode with the kit's clock gates (design review T6).

6 Changes of release 1.0.1
==========================

Release 1.0.1 (commit 8354ee0, run record ``release_1_0_1``) kept the
layouts of release 1.0. Release 1.0 gave two sets of timing figures that
disagreed, and the integrator's margins would have been spent on the
difference (run record ``timing_agreement``, design review section 4).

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
  top reads (section 7).

7 Signed off
============

The following table lists what was signed off and by which run.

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

The figures of the specification's targets are given in the README's
target tables, which are taken from this run.

8 Hand-off views
================

``make signoff`` writes the views of the ECO top to ``build/handoff``,
those of the g950 grade to ``build/handoff_g950``, those of revision 2 to
``build/handoff_r2`` and those of the low-power base to
``build/handoff_lp`` once sign-off has run, and reads all four back
(``make handoff`` and ``make handoff-readback`` alone take the released
top). No view is committed. The four sets have the same files, and the
cluster takes revision 2's or the low-power base's for the 850 MHz
product from release 1.4 on.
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

9 Open items and estimates
==========================

Nothing fails and the pending list is empty. The following stay open or
rest on estimates.

- The low-power base places cells densely, so some of its spare islands
  spread wide (up to 37.2 x 16.7 um in the top), which lengthens a later
  change's wires there. Every spare pin was reached with every other wire
  held.
- The low-power tile's FF view asks for up to 21 ps more hold at its inputs
  and gives outputs up to 41 ps earlier than revision 2's. The low-power
  top meets hold with it (+7.2 ps), and a top built on revision 2's tile
  would need its own check before it takes the low-power tile.

- No spare flop has been used yet, so clocking and stitching one is
  untested. Some of the top's islands at the band's edges spread over up
  to 9 um.
- In the revision 2 bench only the registers run catches bit 6 tied to 0,
  and the random runs never require a wait bit to read 1.
- CI runs the bench and mutants of revision 2's copy in place of revision
  1's. Revision 1's bench runs in the sign-off of ``mushroom_attn-eco``.

- The g950 grade's placed tile stands at 58.81%, 0.19 point under the
  utilization bar, and its north mouth registers are clocked about 60 ps
  before the mean arrival from which the output port's budget counts. No
  useful skew was added.
- The table of register transfers caught by a reset comes from a
  simulation without delays, for a host at rising cfg_clk edges, with
  minimum-length resets. Metastability can move a boundary by one more
  cycle.

- Mutant survivors of sign-off's draw: the top's control survivor (a cfg
  request term whose extra reload repeats a stable bus) and ten in the
  tile. Nine of the tile's change only when gated clocks run, which the
  sign-off testbench may not watch. The own check ``make clock-gating``
  catches all nine on mutated copies of the RTL. The tenth (first markers
  not reset) has a written argument only (run record ``mutant_survivors``).
- The SRAM macros have typical-only views. Timing, power and drop figures
  that rest on them are estimates.
- The routed tile is at 60.33% utilization. The specification's 58% is
  judged on the placed tile (58.25%).
- The ECO met its goal on rerouted nets with 14 nets to spare, in the third
  of three attempts (run record ``eco_wait_counters``).
- A core reset released before the cfg reset acts at power-up can perform
  a stale register request (design review E4). The integration notes'
  bring-up avoids it, and no test covers it.
- Sign-off of the tops of releases 1.0.1 and 1.1 reads the tile through
  the flow's tile views, written on the tile's own extraction, whose arcs differ from the
  hand-off's tile views by up to 8.6 ps (7.8 ps on the unsafe side for hold
  at one tile output). Flat timing covers every path across the tile's
  edge. The grade's top and both revision 2 tops are signed off on views of
  their tile's sign-off parasitics.
- The views' latency of core_clk lies 24.3 ps under the latest arrival of
  flat timing at SS. About 18 ps of it is the variation that the views'
  clock tree paths do not carry, and the rest was not traced. The
  integration notes give the flat figure to budget with.

10 Tools
========

The tools and their versions are listed in the README of the ``tools``
folder (section 1, Versions), which also names the tool that runs each
step. The sign-off command is ``signoff`` 1.6d.
