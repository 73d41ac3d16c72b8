.. -----------------------------------------------------------------------------
.. design_review.rst : review findings of the mushroom-attn plan
.. -----------------------------------------------------------------------------

===========================
mushroom-attn Design Review
===========================

1 Plan review
=============

The plan was reviewed before design work, with only the requirements and
the plan as input. Each finding was worked as a concrete case through the plan (ordinary
operation, limits and errors, budgets), and the plan was fixed before the RTL
was written. The findings are listed in the following table, with the
testbench run or flow run that covers each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each codes bank does 256 reads and 256 writes per block. The start
       rule tested a full codes bank at the first K/V read, but the code
       reads lag by 2 to 3 cycles, so the fill ended late and blocks came
       every 257 to 259 cycles. A long K/V burst could also starve the
       staging FIFO.
     - serious
     - The codes condition is tested against the first code read, with at
       most ``CODE_LAG`` = 3 words unwritten and all of them staged. The fill has priority
       on its bank, and the DMA keeps codes at one beat per four cycles
       during the fill (Specification, section 4.3).
     - test=workload, with codes beats at exactly that rate
       (FIGURE block_cycles 256 in the first bench run)
   * - R2
     - With ``out_ready`` low for 300 cycles after a copy, the next block
       could not stall, and its last marker copied over the waiting
       result. The running sums had no copy and were cleared by the next
       block.
     - serious
     - The copy waits while the shadow is busy, the accumulators and
       running sums hold, and a block starts only with the shadow free.
       The running sums get a shadow as well (Specification, section 5.3).
     - test=backpressure, test=short_blocks
   * - R3
     - With one Q set per tile, the next block's Q could only be loaded
       after the last key left T1, so a block took at least 263 cycles.
     - serious
     - Two Q sets per tile, the idle one loaded during the block and
       switched by the first key (Specification, section 4.4).
     - test=workload (FIGURE block_cycles 256 in the first bench run)
   * - R4
     - At ROWS of 5 or 6 a key needs 40 or 48 code bits and 5 or 6 bias
       replicas, which the 256x32 memory list cannot hold.
     - minor
     - The memory list is given per ROWS, with 64-bit codes macros at 5 or
       6 (Specification, section 11).
     - Not run. ROWS is fixed at 4 after the trial synthesis in the run
       record rows_trial, so the case does not arise.
   * - R5
     - Padding absent keys with the lowest bias fails when real scores lie
       below -8177 (Q = -448 in every dimension, K = 1.0), because the pads
       take the maximum and the row returns 0.
     - serious
     - A node count N (1 to 256) per job. Keys at or beyond N are not
       processed, and each row keeps at least one key.
     - test=nodes (N = 1, 200, 256), test=extremes (a row whose real scores
       all lie below -8192)
   * - R6
     - With ``cfg_rst_n`` alone a held request was still performed, and
       with ``core_rst_n`` alone an answered read was repeated after the
       reset while ``reg_rdata`` could change, so no outcome could be
       specified.
     - serious
     - Every ``reg_`` pin is registered on cfg_clk. No request is taken in
       a cfg reset and none is answered in a core reset, and the outcome in
       each phase is specified (Interface specification, section 6.4).
     - test=core_reset, test=cfg_reset, test=both_resets
   * - R7
     - The 4 ns budget of the register port was not timed, because 74 of
       its 76 pins met core_clk flops whose paths to cfg_clk are cut.
     - serious
     - As R6, cfg_clk flops on all ``reg_`` pins, and the held buses
       cross with a maximum delay.
     - Sign-off timing in func mode, ``reg_`` budgets on cfg_clk
   * - R8
     - Gate enables fell to 0 during reset, so gated flops got no edge and
       kept X, and ``out_valid`` and ``ctl_done`` were unknown after reset.
     - serious
     - The synchronized reset is ORed into every gate enable, and valid,
       marker and handshake flops are not gated.
     - Four-state simulation after reset, test=both_resets
   * - R9
     - ``ld_ready`` launched in the band about 100 um from its pin left
       little of the 600 ps budget for the route, and ``out_data`` from the
       band was marginal against 500 ps.
     - minor
     - The first and last registers of both ports are placed at the channel
       mouths next to their pins (Specification, section 6.4).
     - Placed timing of the ``ld_`` and ``out_`` paths
   * - R10
     - A beat held until the running job ends (bias during a job, K/V for a
       bank in use) blocked the codes behind it on the in-order port, and
       the job could not end.
     - serious
     - ``ld_ready`` is low only for waits that end by themselves, and any
       other such beat is a protocol error, taken, dropped and flagged.
     - test=protocol

One point was not taken up. Counting the full clock insertion delay against
the port budgets is not needed, because the budgets are counted from the
mean clock arrival at the port registers. Only the route and the skew are
charged, and the placement of R9 covers them.

2 Second review
===============

The changes to the start rule and to the register crossing were reviewed
again in the same way, which gave cases C1 and C2. Case C3 was found later,
while the testbench and the reference model were built. The cases are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With short blocks and ``out_ready`` low, the start rule saw a free
       shadow and no pending copy while two blocks were still in flight. A
       third block started, and its first key cleared accumulators that
       held a result waiting for the shadow.
     - serious
     - Start rule 4 lets a block start when no earlier block has started
       without being copied, or when exactly one has and the shadow
       registers are free. With one uncopied block the shadow is then free,
       so that block's copy cannot wait, and a third block can never clear
       a waiting result (Specification, section 5.2).
     - test=short_blocks
   * - C2
     - A core reset asserted while the acknowledge of a performed read was
       still crossing into cfg_clk changed the held read data, so
       ``reg_rdata`` could take a changing value.
     - serious
     - The held buses are exempt from both resets, and an acknowledge that
       the core has already raised is kept with its data until the cfg side
       ends the handshake (Interface specification, section 6.4).
     - test=core_reset
   * - C3
     - Under output backpressure the next block waited for the shadow. A Q
       beat for the block after next, or a codes beat for a third unstarted
       block, was then dropped as a protocol error, although the wait would
       have ended by itself, and the job never finished.
     - serious
     - Such a beat waits with ``ld_ready`` low while the next block is
       ready by itself, and it is dropped only if the next block is still
       not ready by itself 8 cycles after the beat reached the head of the
       port's buffer (Interface specification, section 3.3).
     - test=short_blocks, test=backpressure

3 Closure review
================

The signed-off layouts were reviewed as the cluster's physical design
engineers will read the hand-off. The findings are listed in the following
table. None of them broke a limit, and every change kept both levels'
sign-off, flat timing and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The outline fixed at RTL freeze was not held by any check, so a
       later run could have grown the die unnoticed.
     - minor
     - The limits now bound die_area_um2 at each level (top 81,854 um2,
       tile 6,101.1 um2), and sign-off judges them as goals.
     - the goals item of each level's sign-off run
   * - D2
     - The top's own cells grew from 23,238 after synthesis to 43,134
       routed, with 8,673 hold buffers, more than the top's registers. The
       tile took 2,301 hold buffers and reached 62.5% routed.
     - major
     - Three causes were found and fixed: scan hops between leaves that the
       tree clocks apart (chains reordered by clock arrival once the tree
       stands), hold repair on estimated wires that padded ends already
       meeting the margin, and setup repair at placement that buffered
       before rebuilding logic. The port classes that remain follow from
       the port budgets (Specification, section 10).
     - run record buffer_classes, make buffer-report
   * - D3
     - Mutants that change activity but not results survived (clock gates
       stuck open, a K/V SRAM enable stuck on, the readout register always
       enabled), because no test checked activity.
     - major
     - The specification states what each clock gate gates and how many
       reads each SRAM makes per block, and the testbench checks both. Each
       other survivor has a test or a written argument.
     - run record mutant_survivors
   * - D4
     - The round-trip report gave the longest route per stage only as a
       delay, with no length, driver or sink.
     - minor
     - The report gives each stage's longest hop with its driver and sink
       pins, its wire delay, its routed length and the pins' distance.
     - make flat-timing, run record flat_timing
   * - D5
     - The layout pictures showed outlines and rows only, so wiring, grid
       and pins could not be judged from the documents.
     - minor
     - make pictures draws both routed levels with their metal layers, and
       a close-up of the tile's pin edge.
     - the pictures in doc/images
   * - D6
     - A run record quoted a sign-off line that named a folder outside the
       repository.
     - minor
     - The record says instead that the locked limits were not beside that
       checkout, so the lock item had nothing to compare.
     - run record make_signoff

4 Timing review
===============

The figures of release 1.0 were read again as the cluster's integrator
reads them, and two sets of timing figures that disagreed were traced to
their causes. The findings are listed in the following table. None changed
a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Flat timing read an accumulator path of two of the eight tiles 57 ps
       worse than the tile's own sign-off (+5.2 against +62.1 ps at SS),
       with equal slews and loads, and the integration notes sent the
       integrator to the flat figure.
     - major
     - The layout tool's timer added a joint delay where it took gate
       inputs to switch together, which sign-off's timer and the Liberty
       views lack. The timing-only sessions turn that model off, and a new
       check compares the tile's worst paths alone, in every flat instance
       and at sign-off within 2 ps.
     - make path-compare, run record timing_agreement
   * - T2
     - The read-back reported the late output arcs of the top's views up to
       18.0 ps short of flat timing (``out_data[116]`` at SS).
     - minor
     - The read-back took the tables at the external load alone. The views
       index them by the whole net, the pin's own capacitance included, as
       the cluster's timer reads them, so the views were right. The
       read-back now counts the pin's capacitance in.
     - make handoff-readback
   * - T3
     - The hold arcs of the scan inputs and the early arcs of the scan
       outputs read up to 15.7 ps better in the top's views than in flat
       timing, so an integrator budgeting with the views would miss hold.
     - major
     - The views of both levels were written on the layout tool's own
       extraction, which holds 6.5% more capacitance than sign-off's. The
       hand-off's views of the top and the tile are now written on
       sign-off's parasitics of each corner, and agree within 1.3 ps.
     - make handoff-readback, run record timing_agreement
   * - T4
     - The read-back allowed an error on the unsafe side up to the clock
       uncertainty (35 ps for setup, 8 ps for hold, 20 ps on scan ports),
       which is the integrator's allowance for its own clock.
     - major
     - The bar is 2 ps on every arc, from the 1.3 ps that remain, and a
       probe with one output arc 4 ps short must fail.
     - make handoff-readback (probe short_arc)
   * - T5
     - Sign-off of the top reads the tile through the flow's views, which
       differ from views on the tile's sign-off parasitics by up to 8.6 ps,
       7.8 ps of it on the unsafe side for hold at one tile output.
     - minor
     - None in this release. Continuous integration checks the top before a
       tile is signed off, so the top's configuration keeps the flow's
       views. Flat timing reads the tile's netlist on its sign-off
       parasitics and covers every path across the tile's edge.
     - make flat-timing
   * - T6
     - In shift mode the kit's clock-gate Liberty passes no clock edge in
       OpenSTA, because ``scan_en`` holds the gates' test enable at 1 and
       their arcs are conditional. The read-back, which timed the hand-off
       with the kit's file as shipped, missed the ECO top's worst
       shift-mode hold path (between two gated registers) and read 2.3 ps
       better than sign-off.
     - minor
     - The read-back times with a run-time copy of the kit's flop Liberty
       without the conditions, as sign-off does, and the integration notes
       (section 7) tell the cluster to do the same.
     - make handoff-readback

5 Wait-counter review
=====================

The wait counters of register map revision 1 (Specification, section 13;
Interface specification, section 5.4) were reviewed before the change was
made, with the requirements, the plan and the released specification,
interface and RTL as input. The findings are listed in the following table,
with E4 found afterwards in the change's own simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A wait formed from the registered mouth beats, which hold taken
       beats only, counted 0 or 64 for a bias load with ``ld_valid`` held
       high (183 wait cycles over 64 beats), and 16 false output waits per
       block with ``out_ready`` tied high.
     - serious
     - One new flop at each mouth samples ``ld_valid & ~ld_ready`` and
       ``out_valid & ~out_ready`` from the pin and the port's own flop, one
       gate behind the port budgets.
     - test=registers (183 waits, exact), test=workload (OUTPUT_WAITS 0),
       test=backpressure, test=random
   * - E2
     - Saturation took 4.3e9 counted cycles to reach and a write could
       only clear, so the saturating branch stayed uncovered and a
       wrapping mutant survived.
     - serious
     - A write loads the written value, so a test presets 0xFFFFFFFE.
     - test=registers (load side), test=backpressure (output side), both
       reading 0xFFFFFFFF twice
   * - E3
     - A register access is performed in one of several core cycles,
       depending on the clocks' phase, so an exact lag at the ports could
       not be checked.
     - minor
     - The interface states a bound from ``reg_req`` and ``reg_ack``, and
       the specification gives the exact lag of 3 core cycles.
     - every counter read of every testbench run is checked against the
       bound
   * - E4
     - At power-up both reset pins fall together, and ``core_rst_n`` may
       rise after its 4 core_clk cycles while the cfg side's request flop
       still holds its power-up value, since the cfg reset reaches it only
       2 to 3 cfg_clk cycles after the pin. The core can then perform that
       request with the bus's power-up address and data, a spurious write
       that in revision 1 can also preset a wait counter. The simulation
       of the change showed the access unknown for 7 core cycles after the
       testbench's first reset.
     - minor
     - The cfg pin guard (Specification, section 7.8) removes the fault in
       the RTL of every top that is handed off, revision 3 and revisions 0
       and 1 with the guard, and lifts the bring-up order (sections 10 and
       11). The integration notes (section 3) keep the order for the
       levels without the guard.
     - The power-up tests of rows V1 and of section 11. The four-state
       reset check starts both resets together and holds each for its
       minimum length, so it does not cover the case.

6 Speed grade review
====================

The 950 MHz grade g950 (Specification, section 12) was reviewed before its
layout was started, with the requirements, the plan and the released
specification, constraints and layouts as input. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placed tile holds 3,356 um2 of a 5,762 um2 core (58.25%), and the
       utilization check allows one point, about 58 um2. Faster adder and
       shifter structures, upsizing and more hold cells could exceed it,
       and the floorplan sized the core from the synthesized area, so the
       outline would grow without notice and the tile would no longer drop
       into the top.
     - serious
     - The grade's floorplans read the released outlines (the tile view's
       size, the top layout's die and pins) and stop on any other result.
       Synthesis at the grade's period was kept because the placed tile
       stayed within its point: 58.81%, 3,389 um2.
     - make own-checks on the grade (floorplan targets), sign-off's frozen
       outline, ports, pins and pin order at both levels, make g950-dropin
       (run record g950_closure)
   * - G2
     - Skew is 74.2 of 100 ps in flat timing, with the SRAM clock pins early
       on purpose. The tile's worst path and the center's running maximum
       (T6) and running sum (T9) end in their own loops, and later capture
       clocks cut hold at FF, so useful skew could not close the gap.
     - serious
     - The gap was taken from synthesis at the grade's period and cell
       speed. No useful skew was added at either level.
     - make flat-timing on the grade at SS and FF in both modes, with
       insertion delay and skew (run record g950_closure)
   * - G3
     - ``out_ready`` reaches the skid registers in about 500 ps from the
       mean clock arrival against the grade's 515 ps, and its gates sat
       outside the north mouth's register box, the fullest area of global
       routing. The grade's first top missed by 22.1 ps there on its global
       route, and sign-off found 16 slews over 320 ps on the same wires.
     - serious
     - The grade's floorplan holds every gate of ``out_ready``'s fan-out
       whose loads all lie on the mouth's registers in the mouth's box, and
       the wait flops with their pin registers. The mouth's congestion is
       read on the global route before detailed routing.
     - sign-off port budgets at SS and FF, the congestion report of the
       grade's top (make g950-top), run record g950_closure
   * - G4
     - At 1.000 ns the ratio to cfg_clk would be exactly 10, so every cfg
       edge would fall at one phase of core_clk, and the crossing, the reset
       sweeps and the wait counters' bound would be tried at one phase
       only. The interface's reset-in-transfer cycle counts assume 8.5 core
       cycles a cfg cycle.
     - serious
     - The period is 1.050 ns, which repeats against 10 ns every 21 cfg
       cycles. The testbench is unchanged and runs at ``+period_ns=1.05``.
       The integration notes give the reset-in-transfer counts at the
       grade's ratio.
     - the twelve testbench runs at ``+period_ns=1.05`` in sign-off's bench
       and gate-level runs of both grade levels; make reset-transfer at
       1050 ps
   * - G5
     - The constraints wrote ``set_max_delay 1176`` on the reset pins and
       both held buses, apart from the period, and the locked limit bounds
       only the longest. A grade with these constraints would sign off at
       1.12 of its period where the specification says one period.
     - minor
     - The common constraint files derive the bounds and the tile's budget
       from the period of core_clk (``core_period``), which the grade's
       mode files set to 1050 ps. The product's constraints give the same
       figures as before.
     - sign-off's sdc and exceptions checks of mushroom_attn-g950
       (``max_delays_ns`` 1.05), the crossings check

7 Revision 2 review
===================

Revision 2 of the 850 MHz product, with spare cells in the base layers and
its first change in metal alone (Specification, sections 7.7 and 13), was
reviewed before its layouts were started, with the requirements, the plan
and the layouts of release 1.1 as input. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two tied scan flops an island put 30 flops in the tile base and 44
       in the top base on no chain, and the floorplan and scan check failed
       every flop on no chain, with no stated reason for an exception.
     - serious
     - Spares carry the prefix ``spare_``. Spare flops stay off the chains
       with CLK, D, SI and SE on tie cells, and the check accepts a flop off
       the chains only with the prefix and all four pins tied. A change that
       uses one stitches it into the nearest chain.
     - make r2-checks: the scan check on attn_tile-r2 and mushroom_attn-r2,
       and the probes spare_clocked (a spare flop's clock on a leaf of the
       tree) and spare_renamed (an ordinary flop off its chain with the
       prefix)
   * - S2
     - The utilization check judged only placed stages. A base has none, so
       it would read the released placed tile (58.25%) however many spares
       went in, while the routed figure is not the one the target is judged
       on.
     - serious
     - The tile's utilization is the released placed cells plus the spares,
       over the core: 58.72% with 27.3 um2 of spares, against the bar of
       59.0%, which caps the spares at 40 um2.
     - make r2-checks: the floorplan check on attn_tile-r2 with the judged
       figure, and the probe spare_area (20 um2 more spares)
   * - S3
     - An access is performed 15 to 20 core cycles after ``reg_req`` rises,
       at a phase-dependent cycle, so a fixed lag cannot be checked at the
       pins, and no STATUS read of the released testbench falls inside a
       steady wait, so bits 7:6 tied to 0 or swapped passed every run.
     - serious
     - The interface states a bound (1 if the port waited in every core
       cycle from ``reg_req`` rising to ``reg_ack`` rising, 0 if in none,
       either otherwise), and the specification gives the exact lag of two
       core cycles.
     - The revision 2 bench (rev2/tb.patch), which revision 3's copy
       carries: every STATUS read against the bound, reads in long output
       backpressure and a long load wait; the faults r3_status_swapped and
       r3_bit6_tied planted in the sign-off of mushroom_attn-r2
   * - S4
     - Sign-off's placement item and removed-cell figure count cells with
       signal pins only, so fill listed under the frozen table's exceptions
       would fail the table for naming nothing that changed, and placement
       compares positions only, so a released cell resized in place would
       pass it.
     - minor
     - No fill is listed under the exceptions; the run record names the fill
       that the spares replaced. Goals bound cells moved, resized and
       removed to 0 and cells added to the planned spares.
     - The frozen and goal checks of attn_tile-r2. mushroom_attn-r2 is laid
       out afresh, and its sign-off freezes only its die, ports and pins.
   * - S5
     - CI took 879 s on 8 threads at release 1.2, and the copy of revision 1
       added about 310 s, so a second patched copy with its bench, mutants,
       synthesis and early checks, and early checks of both bases, would
       reach about 1,200 s.
     - minor
     - The bench of revision 1 runs in the sign-off of mushroom_attn-eco
       and not in CI, and row Q6 moves revision 2's out of CI as well. The
       early checks of the spare tile and of the low-power top run on the
       placed tile and on revision 2 synthesized with the flow's tile view,
       which CI builds anyway.
     - CI's elapsed time on a clean clone at 8 threads

8 Low-power base review
=======================

The low-power base of the 850 MHz product (Specification, section 8.1) was
reviewed before its layouts were started, with the requirements, the plan
and the sign-off runs of revision 2 as input. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Leakage is about 0.02 mW of the tile's 4.90 mW at TT, where sign-off
       takes power, while RVT cells are about a quarter slower at SS. A
       plan that counts on Vt choice spends the slack that the clock
       network and sizing need.
     - serious
     - Vt choice is not counted on. The breakdown's leakage row and the Vt
       mix of the new base are reported beside revision 2's.
     - make lp-power: leakage 0.042 and 0.034 mW in the tile, 0.097 and
       0.048 mW in the top's own cells; SLVT cells 1,241 and 636 in the
       tile, 3,437 and 463 at the top (revision 2 and the base, run record
       lp_power)
   * - P2
     - A new enable or clock gate in the RTL changes a register's
       next-state function, which the register-by-register proof against
       revision 2's RTL and the locked testbench's mutant bars do not admit.
     - serious
     - No RTL change in this base. A cause of that kind is listed for a
       later revision of the function. Synthesis found no register enable
       left to gate in the tile.
     - Sign-off's equiv and rtl checks of attn_tile-lp and
       mushroom_attn-lp, make lp-equiv, and sign-off's mutants on the
       locked testbench
   * - P3
     - The top's power_mw counts each tile at its own run's power, so a
       goal on it alone can be met by the tiles with no saving in the top's
       own cells.
     - serious
     - Goals at least 5% below revision 2 where the implementation owns
       the cells: the tile's power_mw at most 4.65 mW, the top's own cells
       (power_mw - macro_power_mw) at most 16.1 mW and its power_mw at most
       114.0 mW, committed before the first run.
     - Sign-off's goals of attn_tile-lp and mushroom_attn-lp, with the
       formula own_cells_mw recorded in runs/signoff.csv
   * - P4
     - Spare pins shut in by held wires pass every check of a base, and
       the first metal-only change then fails (revision 2 met DRT-0073).
     - serious
     - Spares go in after routing, clear of M2 signal wires, and every
       spare pin, outputs included, is routed on scratch nets with every
       other wire held.
     - make lp-reach: both bases, and the probe with one island of the
       tile base moved under M2 signal wires
   * - P5
     - Sizing, hold-cell and clock-tree changes in the tile move its FF
       view, and the top's hold was +6.5 ps. A top built on faster outputs
       or larger hold requirements can miss hold or pay for it in hold
       cells.
     - serious
     - The new tile's FF view is compared with revision 2's arc by arc,
       and a worse arc is kept only with the top, laid out on the new
       views, meeting hold in both modes at sign-off with its hold cells
       counted.
     - make lp-arcs, flat timing at FF in both modes (make lp-checks), and
       the hold cells of both tops in the breakdown

9 Derivative q6 review
======================

The derivative q6 (Specification, section 14) was reviewed with the
requirements, the product's plan and its section on the derivative, the
plan review of section 1, the released specification, interface and
integration notes, the run records rows_trial and lp_power, parts of the RTL
and testbench, and the Liberty and LEF views of the three SRAM macros as
input, and no tool was run. The findings are listed in the following table,
with the run or check that covers each of them. The results of these runs
stand in the run record q6_first_pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The normalizer held 16 credits, and the credits of a beat come back
       from the output feeder about 16 cycles after its eighth read, so the
       normalizer read 16 results every 23 cycles. At ROWS = 6 the
       shadow's 192 results then took about 268 cycles and the shadow was
       busy about 276, so a block took about 276 cycles with ``out_ready``
       tied high. At ROWS = 4 the readout of 128 results needs about 185
       cycles, which is why the product never showed it.
     - serious
     - 32 credits, which cover the return of a beat's credits and its
       eight reads (at least 24), and an output queue of four beats. The
       shadow drains at one result a cycle and is busy at most 200 cycles
       a block (Specification, section 14.5).
     - The q6 workload (FIGURE block_cycles at most 256), and the
       testbench's check that with ``out_ready`` held high a block's 24
       beats leave within 200 cycles of its first beat
   * - Q2
     - Eight staging beats of two keys held 16 words, 16 cycles of the fill
       against 32 at ROWS = 4. The next tile's K/V, in bursts of about 24
       beats (116 beats a block), emptied the FIFO after 16 cycles and
       stalled the fill for 8 to 10 cycles, about 265 cycles a block. With
       the codes and then the Q of each block in strict order, 0 to 3
       cycles were left before the next start.
     - serious
     - The staging FIFO holds 16 beats at ROWS = 6. The integration notes
       give the codes rate (one beat every two cycles during a fill) and the
       largest burst of other beats (K, V and Q) that the FIFO absorbs, 24
       beats, each followed by at least as many codes beats back to back
       (Integration Notes, section 13).
     - The q6 workload in the beat order of the integration notes, and its
       run with K/V in 24-beat bursts
   * - Q3
     - A block leaves 116 load cycles for K/V beside its codes and Q,
       against 184 at ROWS = 4. The product's workload case, two jobs of
       six blocks, gives the next tile's 1,024 K/V beats about 696 of them
       (6 x 116), so the next job's first block started about 200 cycles
       late (block_cycles about 450). The plan's figures held only for jobs
       of 43 blocks.
     - serious
     - The derivative's workload runs jobs of 43 blocks on 256-node tiles,
       at least two, with the codes at the fill rate. The specification and
       the integration notes state the smallest job whose next-tile load is
       hidden, 11 blocks (Specification, section 14.3).
     - The q6 workload across the job boundary, and the short-job probe, a
       job of 8 blocks that must fail FIGURE block_cycles at most 256
   * - Q4
     - The plan's tile core of 79 x 115 um holds 9,085 um2, and 4,960 um2
       of cell area at sign-off fills 54.6% of it, under the utilization
       check's floor of 57%. The check counts the placed cells and spares,
       about 4,880 um2.
     - minor
     - A core of about 8,420 um2 (about 76 x 111 um), which the placed
       cells and spares fill to about 58%, and a die of about
       332 x 333 um.
     - The floorplan and utilization check on the first placed tile (run
       record q6_first_pass)
   * - Q5
     - The 256 queries of a node tile fill 43 blocks, 256 / 43 = 5.95
       useful rows a block, so a result at the low-power base's energy
       allows 111.6 x 256 / 43 / 4 = 166.1 mW. A goal of 167 mW passed a
       top of 166.5 mW that spends more energy a result.
     - minor
     - The top's goal is power_mw at most 166 mW (Specification, section
       14.10).
     - The goals of mushroom_attn-q6 at sign-off
   * - Q6
     - CI took 938 s at release 1.4, about 300 s of it for revision 2's
       testbench, coverage and mutants. The derivative's, at six rows and
       with jobs of 43 blocks, take longer, and run beside revision 2's
       they would lengthen CI further.
     - minor
     - The derivative's testbench, coverage and mutants take the place of
       revision 2's in CI, and revision 2's then run in make signoff.
     - CI's elapsed time on a clean clone at 8 threads

The first full pass raised three more findings, listed in the following
table. Their results stand in the run records q6_first_pass and q6_power.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q7
     - The small macros stacked two high in four columns block M1 to M4,
       so across 91 um of the band only M6 carried the horizontal traffic
       between the center and the tiles. The first global route overflowed
       by 21,838 tracks over those columns, setup -124.8 ps at global
       route.
     - serious
     - The eight small macros stand in one row across the band's middle,
       in pairs that face a shared channel with their pins, with strips of
       about 29 um above and below for the traffic (Specification,
       section 14.9).
     - The top's global route overflow and setup at every layout of
       mushroom_attn-q6
   * - Q8
     - The goal of 166 mW rests on the low-power base's 111.6 mW, measured
       on the product's workload, whose engine issues keys in 51% of its
       cycles; the derivative's workload issues them in 88%. The first pass
       drew 179.64 mW.
     - serious
     - The goal stands. The power was taken down at its causes, the tiles
       first: SRAMs clocked only with an access, the load feeder's data
       registers loaded only with their own beats, pair sums in the tile's
       score stage and a value ring in place of the delay line
       (Specification, section 14.11). The energy of a result of both
       designs at their own workloads is stated there too.
     - The goal check of mushroom_attn-q6 and the breakdown of the attempt
       in the run record q6_power
   * - Q9
     - The SRAM clock pins led the registers' mean arrival by about 40 ps
       by design, and the broadcast repeaters landed about 60 ps after it,
       so the flat skew was 103.2 ps at SS against 100 ps.
     - minor
     - Every SRAM of the derivative stands behind a clock gate of its own,
       whose clock input the flow moves to an earlier tree net by the
       measured delay to the pin, keeping the lead of 40 ps that holds the
       macros' hold repair small. The tree is built anew around the gates
       (run record q6_power).
     - Flat timing of the derivative at SS and FF in both modes

10 Revision 3 review
====================

Register map revision 3 (Specification, section 7.8) was reviewed on its
plan, before the metal-only changes were made. The review worked through
power-up from random start states, the release of the cfg pin, each reset
alone and both at their minimum lengths, a cfg reset in each cycle of a
transfer, scan shift and the return to functional mode, and the budgets of
the pin path, hold, scan and the spare island. It found that the fix
removes the fault in every start state worked and adds no deadlock or
double access. Its six findings are listed in the following table. Where
an entry of the last column gives a result, it names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A spurious write that the read-back can see needs ``cfg_req`` at 1,
       ``core_ack`` at 0, ``cfg_write`` at 1 and the word address of one of
       the four writable registers, about 1 in 128 start states. 200
       random seeds then miss a faulty base about one time in five, and a
       mutant of the new term (held released) survives the two-state
       testbench as often.
     - minor
     - A directed case sets that start state (``cfg_req``, both stages of
       the request synchronizer and ``cfg_write`` at 1, ``core_ack`` at 0,
       the address of each writable register in turn, data unlike its
       reset value) and expects every register at its reset value. The 200
       seeds stand beside it, and the four-state case stays the
       deterministic one. The directed case is a test of revision 3's
       testbench, so that sign-off's mutants see it.
     - make powerup-released (the directed and four-state cases must fail
       on the RTL of revision 2 and of q6), make powerup-r3 (every case
       and seed on revision 3's RTL of both tops), make powerup-netlists
       on both changed netlists, and the sign-off of mushroom_attn-r3 and
       mushroom_attn-q6r3 with their mutants and the faults
       r3_released_held, r3_access_unqualified and their q6r3 twins. On
       the released RTL the directed runs changed NODES, BLOCKS,
       LOAD_WAITS and OUTPUT_WAITS and the four-state access was unknown,
       while 1 of 200 seeds changed a register; on revision 3 all 211 runs
       of each top passed, and every fault failed the registers run with
       the power-up writes (run record revision_3).
   * - V2
     - The nearest leaf of the core tree can be a gated leaf, such as a
       K/V bank's (Specification, section 7.5). Released with the cfg pin
       low, the synchronizer samples 0 and its clock stops, so after the
       cfg reset a write of NODES is never performed and ``reg_ack`` never
       rises. In the other order it freezes at 1 and a later cfg reset is
       not seen. An SRAM leaf also runs about 40 ps early.
     - minor
     - Both flops are clocked from the ungated leaf that clocks
       ``u_req_sync`` and ``core_ack``, or from an ungated leaf of the
       same arrival.
     - Revision 3's testbench and make powerup-netlists on both changed
       netlists, and the crossing and clock-gating checks of the sign-off
       of mushroom_attn-r3 and mushroom_attn-q6r3, which pass. The change
       script stops on a leaf behind a clock gate, and took
       clknet_leaf_44 and clknet_leaf_69, the request synchronizer's
       leaves (run record revision_3).
   * - V3
     - Two flops whose D pins both sit on the pin's net are two parallel
       samples, not a synchronizer, and the spare scan flop has a QN output
       only.
     - minor
     - Stage 1 takes the pin, stage 2 takes stage 1's output, and the
       access term takes stage 2 with the polarity that the two inversions
       give.
     - make r3-lp-equiv and make r3-q6-equiv, the proof of each changed
       top's routed netlist against its revision 3 RTL: both EQUIVALENT
       (the q6 proof with its base's synthesis stages as hints, run record
       revision_3)
   * - V4
     - The leaf that gains two clock pins and about 15 um of wire carries
       2.5 to 4 fF more, so its driver's other sinks capture about 1.5 to
       2.5 ps later at FF, against the top's +6.5 to +6.7 ps of hold. The
       chain neighbour whose scan net is rerouted moves too.
     - minor
     - The leaf is chosen where its sinks have the most hold slack. Those
       endpoints are listed before the change and timed at FF in both
       modes after it, and a hold repair uses spare buffers only.
     - Sign-off hold at FF in both modes of mushroom_attn-r3 and
       mushroom_attn-q6r3 (+7.1 and +6.8 ps), and the comparison of the
       listed leaf sinks before and after each change: 81 and 99 sinks,
       the worst unchanged at 14.8 and 12.5 ps, the largest loss 1.4 and
       3.0 ps, no hold repair (run record revision_3)
   * - V5
     - The ID's new bit 4 enters the read cone of word 0, which needs a
       word decode that may not exist as a net in the base. A six-input
       decode needs more NOR2 cells than one island holds.
     - minor
     - The ID's cells and nets are counted in the island plan before the
       first run, with a second island beside the register block if one
       is not enough. The ceiling on rerouted nets is set from that count.
     - The goals of mushroom_attn-r3 and mushroom_attn-q6r3 at sign-off
       (cells added, removed, moved and resized 0, nets rerouted within
       the ceiling) and the equivalence proof of each changed top. The
       decode exists in both bases as the complement of the word 0 select
       that bit 5 of revision 2 reads, so ID bit 4 took one NAND2x1; each
       change took one island and rerouted 14 nets against a ceiling of
       20
   * - V6
     - A write whose request level rises after the cfg pin falls (the
       cfg_rst_n rows of the Interface specification, section 6.4) is
       performed by revision 2 and dropped by revision 3, so the outcomes
       change. The locked testbenches accept a write caught by a cfg reset
       as performed once or not at all, so they are not broken by it. The
       q6 testbench's both-resets sweep, however, requires at least one
       write caught by both resets to be kept after the core reset, which
       revision 3 never does.
     - minor
     - The rows of revision 3 are simulated and written into the
       interface, and the integration notes (section 3) give the bring-up
       order for the levels without the guard.
     - make r3-transfer and make q6r3-transfer at 1176 ps pass on the
       revision 3 RTL of both tops with the new rows (cfg_rst_n alone not
       performed at rel 0 to 4 against 0 to 2 in revision 2, and performed
       without acknowledge at rel 5 only) and fail with the rows of
       revision 2. The sweep of make r3-transfer on revision 2's RTL gives
       the old rows, with core_rst_n outcomes equal at every rel. The
       locked testbenches' cfg reset and both-resets runs pass on
       revision 3, the both-resets run in 100 of 100 seeds on each top
       (make both-resets-100), after revision 3's q6 testbench turned that
       one requirement round to expect no write kept.

11 Guard in revisions 0 and 1
=============================

Revisions 0 and 1 with the cfg pin guard (Specification, section 7.8) are
the designs of ``mushroom_attn``, ``mushroom_attn-eco`` and
``mushroom_attn-g950``. Their guard is the same access term and
synchronizer as that of revision 3, and the flow lays it out with the rest
of the RTL instead of making it in metal, as it does for revision 3 in
``mushroom_attn-r2``. The rows of section 10 apply to these four tops as
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Row
     - Applies
     - Reason or covering run
   * - V1
     - yes
     - make powerup-guarded (every case and seed on the RTL of revisions 0
       and 1 with the guard), make powerup-netlists-r0g, -r1g, -g950 and
       -r2 on the synthesized netlists, make powerup-write-released and
       powerup-write-guarded (the guarded testbenches' powerup_write test
       on the RTL without and with the guard), the faults
       rev0g_released_held and rev0g_access_unqualified planted in the
       sign-off of mushroom_attn, their rev1g twins in those of
       mushroom_attn-eco and mushroom_attn-g950, and r3_released_held and
       r3_access_unqualified in that of mushroom_attn-r2
   * - V2
     - no
     - No spare flop is used. The RTL clocks the synchronizer from the
       register block's ungated core_clk, and the flow builds its tree.
   * - V3
     - no
     - The synchronizer's stages are those of the RTL's ``attn_sync``, and
       no spare scan flop with a QN output is wired by hand.
   * - V4
     - no
     - No leaf gains sinks after the layout. The flow places, clocks and
       repairs the synchronizer with the rest of the top.
   * - V5
     - no
     - The IDs of revisions 0 and 1 do not change, and revision 3's ID bit
       in mushroom_attn-r2 is synthesized with the rest of the RTL, so no
       ID bit is made from spares.
   * - V6
     - yes
     - make rev0g-transfer and make rev1g-transfer at 1176 ps pass on the
       RTL of revisions 0 and 1 with the guard against revision 3's rows
       (Interface specification, section 6.4), and make reset-transfer at
       1050 ps gives the same cfg_rst_n rows on revision 1 with the guard
       at the 950 MHz grade's ratio (Integration Notes, section 10.3).

On the RTL of revisions 0 and 1 with the guard every case and seed passed
(207 runs for revision 0, 211 for revision 1), on the synthesized netlists
of ``mushroom_attn`` and ``mushroom_attn-eco`` 204 and 206 runs passed, the
locked testbenches' both-resets run passed in 100 of 100 seeds on each
guarded copy, and the testbench's power-up write failed on the released RTL
of both revisions and passed on the guarded RTL. Both transfer sweeps of
row V6 passed. The runs are in run record ``cfg_pin_guard``.

The finding is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The ID of revisions 0 and 1 does not change with the guard, so a
       host cannot tell from the ID whether a revision 0 or 1 part carries
       it, and it may leave out the bring-up order on a part without the
       guard, which needs it.
     - minor
     - The Integration Notes give the releases that lack the guard
       (section 3), and the Interface specification states beside the IDs
       that only revision 3's ID shows the guard (section 5.2).
     - No test, documents only

12 Runs
=======

The covering runs are the runs of the top-level testbench and the flow runs
listed in the following table. Each testbench run is selected by its
plusarg. This document quotes one result, the ``block_cycles`` figure of the
first bench run, and claims none of the others.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Purpose
   * - test=workload
     - Sustained workload, codes at one beat per four cycles, prints
       ``FIGURE block_cycles`` and fails above 256
   * - test=backpressure
     - ``out_ready`` low for 300 to 600 cycles after a copy, all beats
       compared
   * - test=short_blocks
     - N = 12 with ``out_ready`` held low, all beats compared
   * - test=nodes
     - N = 1, 200 and 256
   * - test=extremes
     - Extreme operand and bias values, NaN operands, and a row whose real
       scores all lie below -8192 (R5)
   * - test=protocol
     - Error beats, the job completes and ERRORS matches
   * - test=random
     - Random load gaps and ``out_ready``
   * - test=registers
     - Every register, write-1-to-clear, reserved addresses, reads during a
       job
   * - test=core_reset
     - ``core_rst_n`` alone at its minimum length, in traffic and in each
       phase of a register transfer
   * - test=cfg_reset
     - ``cfg_rst_n`` alone at its minimum length, in each phase of a
       register transfer
   * - test=both_resets
     - Both resets together and overlapping, from a random start state
   * - Placed timing of ld\_ and out\_ paths
     - R9 at the slow corner after placement and routing
   * - Sign-off timing in func mode
     - R7, all ``reg_`` paths timed on cfg_clk with no unconstrained
       endpoint
   * - Four-state simulation after reset
     - R8, no control output unknown after reset
   * - make g950-checks
     - G1 to G5: flat timing at SS and FF in both modes with insertion
       delay and skew, own checks, hand-off read-back, drop-in comparison,
       equivalence and the reset-transfer tables of the g950 grade
   * - make reset-transfer
     - G4, outcomes of a register transfer caught by each reset at a given
       core_clk period
   * - make r2-checks
     - S1 and S2: the level checks of mushroom_attn-r2 and attn_tile-r2
       with the spare probes (floorplan and scan checks, flat timing, the
       path comparison, the hand-off read-back and the own checks), then
       make r2-equiv
   * - make r2-equiv
     - The placed netlist of mushroom_attn-r2 proved equal to the RTL of
       revision 3
   * - make r3-transfer, make q6r3-transfer
     - V6, outcomes of a register transfer caught by each reset on the RTL
       of revision 3 of each top at 1176 ps, checked against the rows of
       the Interface specification, section 6.4
   * - make rev0g-transfer, make rev1g-transfer
     - V6 on revisions 0 and 1 with the guard (section 11), the same sweep
       against the same rows
   * - make powerup-released, make powerup-r3, make powerup-netlists
     - V1 and V2, the power-up test of the register port (directed start
       state, random start states, four-state) on the RTL of revisions 0
       to 2 and of q6 without the guard, on revision 3's RTL and on the
       changed netlists
   * - make powerup-guarded, make powerup-netlists-SET
     - V1 on the guarded RTL of revisions 0, 1 and 3 (section 11), and on
       the synthesized or changed netlists of one set
   * - make powerup-write-released, make powerup-write-guarded
     - V1, the powerup_write test of the guarded testbenches of revisions
       0 and 1, which must fail on the RTL without the guard and pass on
       the RTL with it
   * - make both-resets-100
     - V6, the locked testbench's both-resets run of revision 3 at 100
       seeds
