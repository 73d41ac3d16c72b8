==========================================
Revision 2: spare islands and metal change
==========================================

Revision 2 of the 850 MHz product puts spare islands into the base layers
of both levels and makes its first change in metal alone on them
(Specification, sections 7.7 and 13). The three levels were built and
signed off in the working copy: ``attn_tile-r2`` with ``--record`` at commit
46bc490 (its goals were in the configuration, not yet committed, at its
first run a few minutes earlier, with the same values), and
``mushroom_attn-r2base`` and ``mushroom_attn-r2`` at commit b9d1514 with
the configurations' ``[vars]`` added, each with ``--record``.

1 Islands in the routed layouts
===============================

The islands go into the routed tile of release 1.0.1 and the ECO top of
release 1.1 (``flow/spares/insert.tcl``). Runs of abutting fill cells are
collected row by row and cut wherever a signal wire of the released layout
crosses them on M2, widened by a track. Each spare then takes the free spot
nearest its island's centre, largest cells first. The first attempt placed
spares in any fill run. Its tie nets could not be routed: the router found
no access point for pins of two AOI22 and one OAI22 cells, shut in by the
held wires above them (DRT-0073). With runs clear of M2 wires (4,791 of
13,087 runs in the tile, 9,703 of 19,301 in the top) every pin was reached.

The fill that the spares replaced, counted from the DEFs, is listed in the
following table. Half-site fillers were put back in the gaps beside the
spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells
     - Fill removed
     - Fill put back
     - Net area
   * - attn_tile-r2
     - 210 (15 islands), 27.34 um2
     - 1,022 cells (949 FILLER_ASAP7_75t_L, 14 FILLERxp5_ASAP7_75t_L, 59
       FILLER_ASAP7_75t_SL), 29.60 um2
     - 155 half-site cells, 2.26 um2
     - 27.34 um2
   * - mushroom_attn-r2base
     - 308 (22 islands), 40.10 um2
     - 1,471 cells (1,305 FILLER_ASAP7_75t_L, 11 FILLERxp5_ASAP7_75t_L, 153
       FILLER_ASAP7_75t_SL, 2 FILLERxp5_ASAP7_75t_SL), 42.70 um2
     - 179 half-site cells, 2.61 um2
     - 40.09 um2

2 Routing around held wires
===========================

The router moves the wires of routed neighbours to make way for new nets,
and the ECO of release 1.1 moved 1,786 nets for its changes. Here the nets
to route (the tie nets in the bases, the changed nets in the change) are
routed in a scratch session read from the patched DEF, in which every other
net is made a special net with its wires copied as special wires, which the
router treats as fixed (``flow/spares/held_route.tcl``). The routed nets are
then spliced into the patched DEF (``scripts/splice_routes.py``), which
checks that each spliced net connects the same pins in both DEFs. Every
other net keeps its wires exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed
     - Router violations
     - Session time
     - nets_rerouted (sign-off)
   * - attn_tile-r2
     - 30 tie nets
     - 0
     - 2 s
     - 30
   * - mushroom_attn-r2base
     - 44 tie nets
     - 0
     - 4 s
     - 44
   * - mushroom_attn-r2
     - 20 changed nets
     - 0
     - 4 s
     - 20

3 Hold cells of the top base
============================

The top base reads the tile base through views written on its sign-off
parasitics, one corner a session (design review T5). Timed on those views
at FF with sign-off's parasitics of the ECO top, hold was +6.5 ps in func
and shift mode with no endpoint below zero (``make r2-base-hold-survey``),
so no hold cell was added and the goal of cells added stayed at the 308
spares.

4 The change
============

The read multiplexer of ``u_regs.core_rdata`` was read from the base's
netlist. Its decodes of the ID (``_22340_``) and of STATUS (``_22324_``,
inverted) and the partial read data of bits 4 to 7 are nets of their own,
and the carriers give only their QN outputs. The edits
(``flow/spares/change.tcl``) are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Bit
     - Spare gates
     - Released gate left open or pin moved
   * - ID bit 4 to 0
     - NOR2 spare_02_nor2_0 (11.9 um from core_rdata[6])
     - NAND2 _38547__eco164545
   * - ID bit 5 to 1
     - NAND2 spare_02_nand2_1 (7.8 um)
     - INV eco164249
   * - STATUS bit 6
     - NOR2 spare_02_nor2_1 (14.1 um), NOR2 spare_00_nor2_1 (21.1 um)
     - INV eco164245
   * - STATUS bit 7
     - NOR2 spare_00_nor2_0 (22.0 um), INV spare_02_inv_1 (6.1 um), NOR2
       spare_01_nor2_0 (23.8 um)
     - pin C2 of OA332 _38558__eco164564 moved to the new term

The edits touch 20 nets: 4 new ones, 12 whose pins change and the tie nets
of the three islands used (4). The routed netlist was proved equal to the
revision 2 RTL (``make r2-equiv``, EQUIVALENT, 14 s), and the top base
fails the same proof (``make r2-equiv-probe``, NOT-EQUIVALENT). After the
reroute, hold at FF on the layout tool's extraction was +8.1 ps in func and
shift mode with no endpoint below zero, so no spare buffer was needed.

5 Sign-off
==========

The three levels' figures at sign-off are listed in the following table,
beside the layouts they start from.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Cells added
     - Moved, resized, removed
     - Verdict
   * - attn_tile of 1.0.1
     - +60.3
     - +13.5
     - -
     - -
     - release_1_2
   * - attn_tile-r2
     - +60.3
     - +13.5
     - 210
     - 0, 0, 0
     - SIGNOFF PASS
   * - mushroom_attn-eco of 1.1
     - +57.3
     - +6.5
     - -
     - -
     - release_1_2
   * - mushroom_attn-r2base
     - +57.3
     - +6.5
     - 308
     - 0, 0, 0
     - SIGNOFF PASS
   * - mushroom_attn-r2
     - +57.3
     - +6.5
     - 0 (20 nets rerouted, ceiling 40)
     - 0, 0, 0
     - SIGNOFF PASS, both faults caught

The revision 2 bench passed its twelve runs in sign-off, with coverage of
100% of lines and branches and mutants 30 of 30 and 19 of 20 (the survivor
is mutant 97 of release 1.0, argued in run record ``mutant_survivors``).
Both planted faults, bits 6 and 7 swapped and bit 6 tied to 0, failed the
bench. The bench was also run on the revision 1 RTL, where 10 of its 12 runs
fail on the ID or on bit 7.

6 Checks
========

``make r2-checks r2-equiv-probe`` ran at commit ae8751e in 2 min 8 s, and
every check passed. Its main figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off read-back
     - 828 arcs within 2 ps, slacks within 0.5 ps of sign-off
   * - Flat timing, SS func
     - setup +57.2 ps, hold +20.6 ps, insertion 388.2 ps, skew 74.2 ps, T0
       to T11 met
   * - Flat timing, FF func
     - hold +5.8 ps, skew 48.9 ps
   * - Path comparison
     - largest stage and clock term difference 0.1 ps (bar 2 ps)
   * - Floorplan and scan, tile base
     - utilization 58.72% judged (placed cells 3,356.4 um2 plus 210 spares
       of 27.3 um2), 30 spare flops off the chains, tied
   * - Floorplan and scan, top base and changed top
     - 44 spare flops off the chains, tied; 37 chains balanced
   * - Scan shift
     - all 4 tile chains and 37 top chains
   * - Static drop, total
     - VDD 1.763%, VSS 1.645% (bar 3.0%)
   * - Probes
     - all fail as they must, among them spare_clocked, spare_renamed and
       spare_area (59.07%)

The first probe run showed spare_renamed failing on the chains' balance,
since taking a flop off its chain leaves that chain one shorter, ahead of
the spare rule it is for. The spare probes now require their failure to
name their own rule (commit cefda1c), and all three do.

7 Not checked
=============

The spares' use was tried only for this change. No spare flop has been
connected, so the procedure for clocking and stitching one is untested. The
top's islands at the band's edges spread up to 9 um, because runs clear of
M2 wires are scarce there. The hold survey and the change's hold read use
the layout tool's timer; sign-off confirmed both at +6.5 ps.
