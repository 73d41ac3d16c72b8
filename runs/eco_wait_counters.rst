==================
Wait-counter ECO
==================

The wait counters of register map revision 1 (Specification, section 7.6;
Interface specification, section 5.4) were added to the released routed top
as a functional ECO. The released RTL, testbench and scripts stay as they
are, and ``make`` still builds and signs off release 1.0.1 from them. The
change stands as patches in eco/ (RTL, testbench, model), which ``make
eco`` applies to a copy in build/eco before it synthesizes the patched RTL
and runs the ECO stage of flow/eco on build/mushroom_attn/final.odb. The
tiles do not change. The figures below come from the working copy at
commit 5a4a3f4, whose ECO top was signed off by the whole sign-off command
with ``--record`` (configuration mushroom_attn-eco), and from the checks
after sign-off on it at commit a91e324. The release run of 1.1 rebuilt the
same layout from a clean checkout (run record release_1_1).

1 Netlist change
================

The patched RTL was synthesized with the top's script and options, the tile
as a black box. It gave 23,646 cells against the release's 23,178. Every one
of the 7,455 released register names reappears in the new netlist, two of
them with another suffix of the flop type, which the stage gives back. The
layout tool's netlist update then paired registers, blocks and ports by
name, and added and removed only what the new netlist needs. The 632 cells
added by the whole stage are listed by kind and place in the following
table.

.. list-table::
   :header-rows: 1

   * - Place
     - Flops
     - Gates
     - Inverters
     - Buffers
     - Hold cells
   * - West end of the band (``u_regs``, ``u_reg_cfg``)
     - 98
     - 339
     - 120
     - 22
     - 3
   * - North mouth
     - 1
     - 1
     - 0
     - 3
     - 1
   * - South mouth
     - 1
     - 1
     - 0
     - 0
     - 0
   * - Elsewhere (``reg_wdata[31:20]`` and long nets)
     - 0
     - 12
     - 1
     - 29
     - 0

The 100 flops are the two wait flops, the two carriers, the 64 counter
bits and the write data bits 31:16 of the register port
(``u_reg_cfg.host_wdata`` and ``u_reg_cfg.cfg_wdata``), which release 1.0
dropped because nothing read them. Sixteen of the buffers drive the
``reg_wdata[31:16]`` inputs from their pins, which stand at the ends of the
west edge where the frozen pin order keeps them. The 37 cells removed are
the released read multiplexer of ``u_regs.core_rdata`` with the ID
constant, which the new multiplexer replaces.

2 Placement, clocks and scan
============================

New cells were placed only where fill stood, and no released cell moved.
The output wait flop and its gate were placed first, beside the output pin
registers at the north mouth, and the load wait flop beside the load pin
registers at the south mouth. The carriers, counters and write data bits
stand by the register block at the west end of the band. The close-ups
below show the new cells in red (``make eco-pictures``).

.. image:: ../doc/images/eco_north_mouth.png
   :width: 300
   :alt: North mouth, 14 um wide, with the output wait flop, its gate,
         buffers and hold cell in red

.. image:: ../doc/images/eco_south_mouth.png
   :width: 300
   :alt: South mouth, 14 um wide, with the load wait flop and its gate in red

.. image:: ../doc/images/eco_counters.png
   :width: 300
   :alt: West end of the band, 50 um wide, with the counters, carriers and
         write data bits in red among the register block

Each new flop hangs on the nearest ungated leaf of its own clock, with at
most six new sinks a leaf. The insertion delay stayed at 384.2 ps at SS in
the stage's own report and the clock slew at the release's level. The new
flops joined the nearest chains of their clock: the four core_clk chains of
the top now hold 1,859, 1,859, 1,859 and 1,860 flops, and the cfg_clk chain
118. ``make scan-shift`` on the ECO netlist shifted through all 37 chains.

3 Routing
=========

The touched nets (876, and 10 more from the routed repair) were routed
incrementally. The north mouth is the tightest area of global routing in
the released top. Its congestion was read on a fresh global route before
detailed routing, as the following lines of the stage's reports give for
the released top and the ECO::

    output_mouth   window 129.5 259.6 149.1 296.6  markers  344  overflow  1250 tracks  fullest edge 137.5%
    output_mouth   window 129.5 259.6 149.1 296.6  markers  352  overflow  1315 tracks  fullest edge 136.8%

The goal on rerouted nets was set before the first run from the change's
size: about 900 touched nets and as many neighbours that the router moves
to make way, 1,800 in all. Three attempts were made, as the following table
shows.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Detailed route
     - Nets rerouted
     - Result
   * - 1
     - touched nets routed, neighbours free to move
     - 1,998 (1,120 neighbours, 784 of them in the north mouth)
     - clean, goal missed
   * - 2
     - every untouched wire held in both routes
     - not finished
     - 3 to 660 violations left in the north mouth, one freed net lost
       34 ps of setup on a detour; dropped
   * - 3
     - wires held in the first route only, the 10 repaired nets routed free
     - 1,786 (908 neighbours, 779 in the north mouth)
     - clean, goal met

The incremental global route gave new guides to touched nets only. The
neighbours were moved by the detailed router, mostly where the north mouth
meets the band. In attempt 3 the first route moved 404 neighbours and the
second, of the two repaired nets that cross the mouth's neck, the rest. A
layer range of M5 to M7 on the two long mouth nets made the global route
worse and was dropped. The margin to the goal is 14 nets.

4 Results
=========

The figures of the released top (release 1.0.1, run record release_1_0_1)
and of the ECO top are compared in the following table. Sign-off figures
come from the whole sign-off of each, flat figures from ``make flat-timing``
with the tiles, and the stage's own figures from its reports on extracted
wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top
     - ECO top
   * - Setup at SS, func (sign-off)
     - +57.3 ps
     - +57.3 ps
   * - Hold at SS and FF, func (sign-off)
     - +18.9 ps, +6.5 ps
     - +20.7 ps, +6.5 ps
   * - Setup at SS, shift (sign-off)
     - +735.5 ps
     - +534.9 ps
   * - Paths through new cells, setup at SS and hold at FF (stage)
     - none
     - +89.5 ps, +9.4 ps
   * - Flat setup at SS, hold at SS and FF
     - +57.2 ps, +19.0 ps, +5.7 ps
     - +57.2 ps, +20.6 ps, +5.7 ps
   * - Insertion delay and skew (flat, SS)
     - 388.2 ps, 74.2 ps over 38,151 sinks
     - 388.2 ps, 74.2 ps over 38,219 sinks
   * - Static drop, VDD and VSS
     - 1.582%, 1.475%
     - 1.555%, 1.450%
   * - Power, sustained workload (estimate)
     - 117.3 mW
     - 116.4 mW
   * - Cells after synthesis, placed
     - 23,178, 30,934
     - 23,646, 31,529
   * - DRC and LVS
     - pass
     - pass
   * - Frozen: cells added, removed, moved, resized
     - 
     - 632 (at most 800), 37 (at most 100), 0 (at most 0), 0
   * - Frozen: nets rerouted
     - 
     - 1,786 (at most 1,800)

The worst setup and hold paths of the ECO top are released ones, so its
sign-off slack equals the release's. The shift-mode setup fell because the
held write data and address of the register port now reach the counters
through a deeper cone, timed by the crossing's one-period bound (worst
``u_reg_cfg.cfg_addr[4]`` to ``u_regs.load_waits[7]``). The power is that
of the testbench's workload run, whose random gaps changed with the new
register reads, so the two figures are not a like-for-like comparison. The
ECO's hand-off views were read back with the bar of release 1.0.1 and
passed: every arc within 1.3 ps of flat timing on the unsafe side and every
slack within 1.4 ps of sign-off.

5 Function
==========

The patched testbench ran its twelve runs on the patched RTL, with the
test cases written again by the patched model. It counts the waits at the
ports itself and checks every read of LOAD_WAITS and OUTPUT_WAITS against
the bound of the interface. A bias load of 64 beats with ``ld_valid`` held
high made 183 wait cycles, and LOAD_WAITS read 183. OUTPUT_WAITS read 0 in
the sustained workload with ``out_ready`` high, which still measured 256
cycles a block. Both counters were preset to 0xFFFFFFFE and read
0xFFFFFFFF twice after three waits, cleared by a write and by the core
reset, and kept by the cfg reset. On the released RTL every run of the
patched testbench fails. Coverage of the patched RTL is 100% of 1,062 lines
and 443 branches. Mutants drawn on the patched RTL were caught 30 of 30 and
19 of 20, the survivor being the released control survivor 97 in unchanged
code (run record mutant_survivors).

The first read-back of the ECO top's hand-off views failed: shift-mode hold
at SS read 23.0 ps against sign-off's 20.7 ps, because with the kit's
clock-gate Liberty as shipped no register behind a gate is timed in shift
mode, and sign-off's worst path runs between two such registers. The
read-back now times with a run-time copy without those conditions (design
review T6) and passed. A first run of the checks on the ECO top had also
written the tile's hand-off views from the ECO top, because its make target
took the ECO's build folder; the target was renamed.

The first whole sign-off of the ECO failed gate simulation of the workload
run at four seeds: the testbench counted an output wait before the core
reset ended, where a gate-level run starts with random flop values and
``out_valid`` can be high. The testbench's own count now starts after the
core reset, as the interface counts waits. Gate simulation then passed.

6 What was not run
==================

- The decks ran on the sign-off command's draw of windows, as for every
  level. The ECO's sign-off reads the tile through the flow's tile views,
  as the released top's does (design review T5).
- The exact lag of three core cycles is stated in the specification and
  checked only as the interface's bound at the ports (design review E3).
  The immediate assertions of the patched RTL check that a counter never
  falls and rises by at most one, outside writes and resets.
- Power-up with ``core_rst_n`` released before the cfg reset acts (design
  review E4) is not simulated.
- The margin to the goal on rerouted nets is 14 nets.
