.. -----------------------------------------------------------------------------
.. release_notes.rst : release notes of mushroom-attn
.. -----------------------------------------------------------------------------

==========================
mushroom-attn Release 1.0
==========================

1 Release
=========

Release 1.0 of mushroom-attn is commit e717fa6. It is the attention
engine at full size: eight ``attn_tile`` partitions of 64.746 x 94.230 um
and the top ``mushroom_attn`` of 278.640 x 293.760 um with its 14 SRAMs,
in the ASAP7 kit at 850 MHz. It is handed to cluster integration as the
top's hand-off views.

The release was built from a clean checkout of that commit, with an empty
build folder and the locked limits beside it. ``make signoff`` rebuilt both
levels from the RTL to GDS, ran the whole sign-off command at each level,
built and read back the hand-off views, and ran flat timing, the own
checks and the probes. The sign-off command then ran at each level with
its release bars. Every step passed (run record ``release_1_0``).

2 Signed off
============

The following table lists what was signed off and by which run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Tile, whole sign-off and release bars
     - SIGNOFF PASS
     - release_1_0
   * - Top, whole sign-off and release bars
     - SIGNOFF PASS
     - release_1_0
   * - Flat timing of the hierarchy, SS and FF
     - setup +5.2 ps (SS), hold +5.7 ps (FF), T0 to T11 met
     - release_1_0
   * - Own checks (floorplan targets, scan shift, reset, clock gating, drop)
     - pass
     - release_1_0
   * - Probes of the own checks and the read-back
     - every probe fails as it must
     - release_1_0
   * - Hand-off read-back
     - pass
     - release_1_0

The figures of the specification's targets are given in the README's
target table, which is taken from this run.

3 Hand-off views
================

``make handoff`` writes the views to ``build/handoff`` once sign-off has
run, and ``make handoff-readback`` reads them back. No view is committed.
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
   * - Tile views, for timing the netlist
     - ``attn_tile/attn_tile.lef``, ``attn_tile/attn_tile_SS.lib`` and the
       other corners
   * - Manifest: size, SHA-256 and commit of every file
     - ``MANIFEST``

4 Open items and estimates
==========================

Nothing fails and the pending list is empty. The following stay open or
rest on estimates.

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
- Flat setup at SS keeps 5.2 ps, inside a tile's accumulator, where the
  flat run reads the adder's carry cells slower than the tile's own timing
  (run record ``buffer_classes``).
- The top's timing view reads the scan ports' early side up to 15.7 ps
  better than flat timing, and its late output arcs up to 18.0 ps short
  (``out_data[116]``, cause not found). The integration notes give the flat
  figures to budget with (run record ``handoff_readback``).

5 Tools
=======

The tools and their versions are listed in the README of the ``tools``
folder (section 1, Versions), which also names the tool that runs each
step. The sign-off command is ``signoff`` 1.6d.
