===================================================
Revision 3: the register port at power-up on spares
===================================================

Register map revision 3 (Specification, section 7.8) makes the core take a
register request only while the cfg_rst_n pin reads released in core_clk.
It was made in metal alone on the low-power top base of release 1.4
(``mushroom_attn-r3``) and on the q6 top base of release 1.5
(``mushroom_attn-q6r3``). The runs below were made in the working copy
between commits 998a504 and the release commit; each names its commit.

1 The fault on the released RTL
===============================

The power-up test (``tests/powerup``, ``make powerup-released``) was
written from the documents and run on the RTL of revision 2 (the low-power
base's function) and of q6 before any design change. Both fail alike. The
results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result on revision 2 and on q6
   * - Directed, start state deposited
     - NODES read 0x5A, BLOCKS 0x1234, LOAD_WAITS 0x2468ACE1 and
       OUTPUT_WAITS 0x13579BDF in place of their reset values, each
       written by an access in core cycle 7 with the cfg pin low. A write
       of ERRORS is performed too, but clears nothing after the core reset.
   * - Directed, start state made at the pins
     - The same four registers changed, access in core cycle 210
   * - 200 random start states
     - Seed 11 changed LOAD_WAITS (0x28B8D381, cycle 7). 16 more seeds
       (10, 13, 16, 44, 49, 76, 82, 112, 124, 138, 159, 169, 173, 177, 191,
       196) performed an access with the cfg pin low that no read-back
       shows; 183 were clean.
   * - Four-state, every flop unknown
     - The access term is unknown in core cycle 7 with the cfg pin low

One seed in 200 changed a register, against the 1 in 128 that the design
review estimates, so the random case alone would often pass a faulty top.
On revision 3's RTL every case passes, 211 runs on each top (``make
powerup-r3``).

2 The changes
=============

``flow/r3/change.tcl`` applies each base's edit plan (``flow/r3/edits_lp.tcl``,
``edits_q6.tcl``), which first checks the base's structure, then routes the
changed nets around every held wire as revision 2 did. Each change took one
island. The figures are listed in the following table, from commit a41f155.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - mushroom_attn-r3
     - mushroom_attn-q6r3
   * - Island, distance from the request synchronizer
     - spare_00, 19.5 um
     - spare_02, 29.5 um
   * - Spares used
     - 2 SDFHx1, 2 NAND2x1, 1 INVx1
     - 2 SDFHx1, 2 NAND2x1
   * - Nets changed and routed (ceiling 20)
     - 14, no router violation
     - 14, no router violation
   * - Leaf surveyed, worst sink hold at FF before
     - clknet_leaf_44 15.4 ps (taken), clknet_leaf_43 14.8 ps
     - clknet_leaf_69 15.0 ps (taken), clknet_leaf_72 13.1 ps,
       clknet_leaf_73 12.5 ps
   * - Chain link that takes the flops
     - scan_in[32], core_rdata[3] to blocks_done[0], 1,859 to 1,861 flops
     - scan_in[32], output_waits[0] to core_rdata[8], 2,441 to 2,443 flops
   * - Hold at FF of both leaves' sinks after, both modes
     - 81 sinks, worst 14.8 ps, largest loss 1.4 ps; the new flops 24.1
       and 15.2 ps
     - 99 sinks, worst 12.5 ps, largest loss 3.0 ps; the new flops 35.1
       and 15.6 ps

The hold figures come from ``flow/r3/leaf_survey.tcl`` on the sign-off
parasitics at FF of each base and of each change (``make
build/checks_r3/hold_compare.summary`` and the q6r3 twin,
``scripts/hold_compare.py``). No hold repair was needed.

3 Sign-off
==========

Both changes were signed off with ``--record`` at commit 0f5c614. The main
figures are listed in the following table beside their bases (run records
``lp_power`` and ``q6_power``).

.. list-table::
   :header-rows: 1

   * - Figure
     - mushroom_attn-lp
     - mushroom_attn-r3
     - mushroom_attn-q6
     - mushroom_attn-q6r3
   * - Setup at SS, hold
     - +43.2 ps, +7.2 ps
     - +43.2 ps, +7.1 ps
     - +51.4 ps, +6.7 ps
     - +51.4 ps, +6.8 ps
   * - Power at the workload
     - 111.61 mW
     - 111.61 mW (own cells 14.612)
     - 161.60 mW
     - 161.61 mW
   * - Static drop, VDD
     - 1.507%
     - 1.507%
     - 1.882%
     - 1.882%
   * - Cells added, removed, moved, resized; nets rerouted
     - -
     - 0, 0, 0, 0; 14
     - -
     - 0, 0, 0, 0; 14
   * - Mutants, all and control
     - -
     - 30 of 30, 19 of 20
     - -
     - 28 of 30, 17 of 20
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Three earlier runs failed, and each led to a change:

- The first partial runs (commit 786cf62, ``--only logic,layout,timing,goals``)
  passed every layout and timing check of both changes. Against revision
  3 synthesized afresh, the q6 change's equivalence check left one of
  9,901 registers undecided (``u_center.g_row[2].u_row.interpolation[8]``,
  698 s), and again at three times the patience (594 s). The q6 change's
  configuration now takes the change's own netlist before routing as its
  synthesized netlist (``change.v``), as an ECO whose patch is made in the
  database does; the rtl check compares the routed netlist with the RTL,
  and ``make r3-q6-equiv`` proves it.
- The first full runs failed the design check: the design lists held 13
  bench runs, and a bench may have 12. The power-up writes became part of
  the registers run (``+powerup_write``).
- Run ahead of the registers test, the power-up writes made that test's
  power-on reset find ld_ready high and fail. They now run after it, and
  each fault patch of the change fails that run (NODES read 0x5A).

4 Proofs
========

``make r3-lp-equiv`` proved the changed low-power top equal to revision 3's
RTL in 9 s. The q6 change took six attempts, listed in the following
table; the last is the one that ``make r3-q6-equiv`` runs.

.. list-table::
   :header-rows: 1

   * - Hints and budget
     - Verdict
   * - Revision 3's synthesis stages, 1,200 s
     - no relation between the registers (7 min)
   * - The base's synthesis stages, 1,200 s
     - no relation (9 min)
   * - Revision 3's stages, 3,600 s
     - no relation (451 s, the ladder's share exhausted)
   * - Revision 3's stages, both resets named, 3,600 s
     - no relation (2,252 s)
   * - Both sets of stages, 1,200 s
     - no relation (367 s)
   * - Both sets of stages, 3,600 s
     - EQUIVALENT, certificate accepted (16 s)

The equivalence script takes the base's stages as ``base_stages=`` (tools
commit a924729).

5 Checks after sign-off
=======================

The checks of each changed top are those of its base, with revision 3's
bench and cases and the change's stitching log. Two of the project's own
checks did not serve a change that uses spare flops, and were extended:

- The hand-off read-back compared each port with one clock. The
  cfg_rst_n pin of revision 3 now has setup arcs to cfg_clk and core_clk
  in the hand-off Liberty (SS: 5.0 ps and -271.6 ps), and the read-back
  failed with "two late arcs". ``flow/handoff_ports.tcl`` now times every
  port on the other clock too, with the paths between the clocks false,
  and writes a row where a path exists. ``scripts/handoff_readback.py``
  compares each row with the arcs of its clock. Run by hand on a copy of
  the SS Liberty without the core_clk arc of cfg_rst_n, the comparison
  fails ("cfg_rst_n: setup on core_clk missing in the Liberty").
- The floorplan check required the chains of a clock to hold within one
  flop of each other, and the change's chain holds two more. Given the
  change's stitching log (``CHAIN_LOG``), it now requires each chain to
  hold what the log says; given the base's log it fails (``make
  r3-lp-chain-probe``, ``r3-q6-chain-probe``).

A first call of the checks exported the low-power grade into the make calls
of the check targets, whose constraints it then named wrongly, and rebuilt
the low-power tile base in the working copy; its DEF came out identical
(0265d11c). The grade is now exported to the change's own files only.

6 What was not run
==================

- The four-state and directed power-up cases judge the access term only
  on the RTL and, on the changed netlists, through the net that the edit
  plan drives (``_22290_``, ``_30157_``); no name ties that net to the RTL
  other than the proofs.
- The locked q6 bench's both-resets sweep, unchanged, fails on revision 3
  by design: it requires a write caught by both resets to be kept after
  the core reset, which revision 3 no longer performs (Interface
  specification, section 6.4). Revision 3's bench expects none kept.
