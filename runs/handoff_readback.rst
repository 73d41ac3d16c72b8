======================================
Handoff readback at commit b34583b
======================================

The hand-off views of the top in build/handoff were read back by ``make
handoff-readback`` in fresh runs of the tools, as an integrator reads them.
The views come from the routed layouts of commit b34583b, whose sign-off is
in build/so_a1, and the run read that folder.

::

    make handoff-readback SIGNOFF_OUT=build/so_a1 TILE=build/h_handoff/tile THREADS=4

The readback fails. The pins and the Liberty arcs agree with the layout and
with flat timing. The slack of the hand-off netlist, parasitics and
constraints differs from sign-off by up to 13.3 ps, for two causes given in
section 4. Both stay open as listed misses. The whole readback takes one
minute.

1 Inputs and manifest
=====================

``make handoff`` now also writes build/handoff/MANIFEST. It holds the commit
and then the size and SHA-256 of every view, and the commit is marked dirty
where tracked files differ from it. The readback first checks every file
against the manifest and fails on any file that is missing, changed or not
listed. The manifest of the present views was written after the views,
with the views marked as up to date (``make -o`` on the LEF), because
``make handoff`` checks the whole chain of both levels and could have
rebuilt them. Its commit line reads
``b34583b50a1454154935a404857fb851baba0d47-dirty``. The tree then held
tracked changes in documents, benches, one report script and the new rules
of the Makefile, none of which the views are built from.

The tile's Liberty views are not part of the hand-off and not in the
manifest. Before this run a later tile build replaced build/attn_tile/views,
so the run read views written again from the signed-off tile layout
(build/so_a1/tile/layout/final.def) by flow/tile/views.tcl, with read_def in
place of read_db because that database has another schema. Their sizes match
those of the views that sign-off and the hand-off read to the byte (SS
1,130,567, FF 1,148,313 and TT 1,152,077 bytes). Their hashes had not been
kept, so the match rests on the sizes, and the readback now records the
hashes of the tile views it reads.

2 Pins
======

Every LEF pin was looked up in the GDS with the KLayout module. The pin and
label layers of each metal are taken from the LEF/DEF layer map of the
kit's KLayout technology (datatype 251 for pins and 2 for labels). Each LEF
shape must be drawn on the pin layer of its metal, each pin must have a
label of its name on the label layer of that metal inside one of its
shapes, and no label may lack a pin. The edge that each signal pin touches
is compared with ``pin_sides`` of flow/top/settings.tcl, which gives the
edges of Specification, section 6.4. All 420 signal pins and both supply
pins passed, with 422 labels.

The following table gives the pins found on each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - West
     - 82
     - clocks, resets, control and register port
   * - South
     - 133
     - load port
   * - North
     - 130
     - output port
   * - East
     - 75
     - scan

3 Liberty arcs
==============

The arcs of the SS and FF Liberty were compared with flat timing of the
routed netlists of both levels, with sign-off's parasitics of each corner
and the tile's for every instance. The flat run gives every port a zero
delay on its own clock, no uncertainty and no driver, a 10 fF load on the
outputs and the variation of the constraints, in functional mode, which
are the conditions under which the views write the Liberty. An input's
setup is the period less its setup slack and its hold is its negative hold
slack. An output's late and early clock-to-output times come from its
setup and hold slack. The Liberty is read by the project's own reader in
scripts/handoff_readback.py, and its tables are taken at zero slews and 10
fF.

The setup and hold arcs of the Liberty carry the 5% variation already.
Its clock-to-output arcs do not, and match the flat run without variation
to within 13.2 ps. They are therefore scaled by 0.95 and 1.05, as a timer
scales the delay of any cell under the integrator's variation. An
integrator who times the block without a variation on its delay arcs gets
late output times up to 39.4 ps short (out_data[90] at SS). An arc may err on the
unsafe side by the clock uncertainty of the constraints, 35 ps for setup
and late output times and 8 ps for hold and early output times. This rule
is the readback's own and not one of the specification.

All 796 arcs of each corner passed. The following table gives the largest
difference of each interface and arc, as Liberty less flat. A negative
setup, hold or late difference and a positive early difference are on the
unsafe side.

.. list-table::
   :header-rows: 1

   * - Interface
     - Arc
     - SS (ps)
     - FF (ps)
     - Port at SS
   * - Load
     - setup / hold
     - -2.4 / 2.2
     - 1.6 / -1.9
     - ld_data[74]
   * - Load
     - clock-to-output late / early
     - -3.9 / -3.5
     - -4.4 / -4.3
     - ld_ready
   * - Output
     - setup / hold
     - -7.7 / 0.4
     - -8.9 / -0.4
     - out_ready
   * - Output
     - clock-to-output late / early
     - -13.9 / -9.7
     - -9.6 / -8.1
     - out_data[90]
   * - Register
     - setup / hold
     - 0.7 / -0.5
     - 0.3 / -0.3
     - reg_wdata[5]
   * - Register
     - clock-to-output late / early
     - 2.5 / 2.5
     - 1.3 / 1.0
     - reg_rdata[30]
   * - Control
     - setup / hold
     - -1.4 / 2.0
     - 0.1 / 0.0
     - ctl_start
   * - Control
     - clock-to-output late / early
     - 5.1 / 4.1
     - 1.4 / 0.8
     - ctl_stall
   * - Scan
     - setup / hold
     - 9.7 / -7.1
     - 5.1 / -4.6
     - scan_in[15]
   * - Scan
     - clock-to-output late / early
     - 10.9 / 7.8
     - 4.0 / -3.6
     - scan_out[6]
   * - Reset
     - setup
     - -3.0
     - -0.1
     - core_rst_n

The differences have the following reasons.

- Scan. Every chain starts and ends at a tile flop, for example scan_in[15]
  at ``g_tile[3].u_tile/g_row[3].u_score.score[0]`` and scan_out[6] at
  ``g_tile[1].u_tile/g_row[3].u_score.product[3][0]``. The Liberty of the
  top reaches them through the tile's Liberty view, the flat run through
  the tile netlist and its parasitics. The hold side came within 0.2 ps of
  its 8 ps limit (scan_in[15] hold 7.1 ps and scan_out[6] early 7.8 ps on
  the unsafe side at SS).
- Output. The Liberty is 7.7 to 13.9 ps short of the flat run on the late
  side. The cause was not found. It is not the extraction, since the layout
  tool's own extraction of the routed top gives 522.0 ps at out_data[90]
  without variation, as the flat run does (522.7 ps), against 509.4 ps in
  the Liberty. Nor is it the insertion delay taken at the mean, since the
  clock of the launching flop arrives at 330.9 ps against a mean of 332.1
  ps over the 38,151 sinks.
- Load, register, control and reset. The differences of 5.1 ps or less were
  not traced further. The Liberty was characterized on the layout tool's
  own extraction and the flat run uses sign-off's, which is one known
  source.
- Reset. The constraints bound each reset wire by ``set_max_delay 1176
  -ignore_clock_latency`` with no hold check. The Liberty cannot carry that
  exception and gives a recovery check against the clock with its latency
  instead, which the flat run was taken to match. The exception itself is
  therefore not compared.

The port budgets of the constraints do not enter the Liberty. The written
constraints count them from the clock at
``u_center.g_row[2].u_row.partial_captured[193]``, and sign-off's own run
picked ``u_center.g_row[0].u_row.partial_captured[26]``. Both sit at the
mean arrival and their clocks arrive 0.1 ps apart at SS, which does not show
in the slack.

4 Netlist, parasitics and constraints
=====================================

The hand-off netlist was timed in OpenSTA with the kit's Liberty at SS and
at FF in separate runs, the SRAM and tile Liberty views, the hand-off SPEF
and each mode's written constraints, one run for each mode and corner. No
driver with loads lacks parasitics (the 432 unannotated drivers are tie
cells or drive no load). The readback allows a difference of 2 ps from
sign-off, since OpenSTA came within 0.8 ps of it on sign-off's parasitics
and cell Liberty.

The following table gives the worst slack of each mode, check and corner.
The last two columns come from runs of the same script on the hand-off
netlist and constraints with sign-off's SPEF in place of the hand-off's,
and then also with sign-off's copy of the kit's flop Liberty.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Sign-off (ps)
     - Hand-off views (ps)
     - Sign-off SPEF (ps)
     - Also sign-off flop Liberty (ps)
   * - func setup SS
     - 60.4
     - 47.1
     - 60.4
     - 60.4
   * - func hold SS
     - 20.9
     - 21.7
     - 20.9
     - 20.9
   * - shift setup SS
     - 778.6
     - 772.9
     - 778.6
     - 778.6
   * - shift hold SS
     - 20.9
     - 26.2
     - 25.8
     - 20.9
   * - func setup FF
     - 344.2
     - 352.6
     - 345.0
     - 345.0
   * - func hold FF
     - 6.0
     - 8.1
     - 6.0
     - 6.0
   * - shift setup FF
     - 961.9
     - 959.5
     - 961.9
     - 961.9
   * - shift hold FF
     - 6.0
     - 8.1
     - 7.5
     - 6.0

Seven of the eight figures differ by more than 2 ps. The summary gives the
failures as follows.

::

    FAIL func setup at SS: 47.1 ps on the hand-off views, 60.4 ps at sign-off
    FAIL shift hold at SS: 26.2 ps on the hand-off views, 20.9 ps at sign-off
    FAIL shift setup at SS: 772.9 ps on the hand-off views, 778.6 ps at sign-off
    FAIL func hold at FF: 8.1 ps on the hand-off views, 6.0 ps at sign-off
    FAIL func setup at FF: 352.6 ps on the hand-off views, 344.2 ps at sign-off
    FAIL shift hold at FF: 8.1 ps on the hand-off views, 6.0 ps at sign-off
    FAIL shift setup at FF: 959.5 ps on the hand-off views, 961.9 ps at sign-off
    7 failures

The first cause is the extraction. The hand-off SPEF is written by the
layout tool's extractor from the kit's rules, while sign-off extracts the
layout again in OpenROAD with its own via resistances. The hand-off SPEF
holds 132.1 pF in total against 124.0 pF (6.5% more), 2.73 pF against 2.48
pF on the clock nets, and 19.31 against 19.57 Mohm. Its 18 extra nets are
unused input ports (reg_addr[1:0] and reg_wdata[31:16]). With sign-off's
SPEF in its place every functional figure comes within 0.8 ps of
sign-off. On the hand-off SPEF the functional setup slack at SS is 13.3 ps
lower and the hold slack at FF 2.1 ps higher than sign-off's, so an
integrator sees hold with 2.1 ps more margin than was signed off.

The second cause is the Liberty of the clock-gate cells. Sign-off reads the
kit's flop Liberty with the ``when`` conditions of the clock-gate arcs
removed, and the integrator reads it as the kit ships it. In shift mode
scan_en is held at 1, and with the conditions in place the hold slack is
4.9 ps higher at SS and 1.5 ps higher at FF than sign-off's. The functional
figures do not change.

The hand-off SPEF is the SS extraction. The kit has one set of extraction
rules, and sign-off's SS and FF parasitics are the same file byte for byte,
so the FF hold at sign-off and on the hand-off views both pair fast cells
with the only wire RC the kit gives. The SS label changes nothing at FF,
and the FF differences above come from the extractor, not from the corner.
Neither sign-off nor the hand-off has a fast-RC extraction.

A first version of the readback timed the views in the layout tool. It gave
46.6 ps for the functional setup at SS and 762.1 ps for the shift setup at
SS. The crossing path from ``u_reg_cfg.cfg_addr[2]`` to
``u_regs.core_rdata[6]`` came out 10.7 ps worse there, because its two
OA332x1 cells took 57.4 and 57.0 ps against 52.7 and 51.2 ps in OpenSTA and
at sign-off. The readback now times in OpenSTA.

5 Probes
========

The readback is run on two damaged views in every run, and each must fail.
The first is the LEF with ``ctl_start`` renamed to ``ctl_begin``, and the
second is the SS Liberty with the hold arc of ``ctl_start`` removed. Both
failed as they must.

::

    renamed_pin: failed as it must (FAIL pin ctl_begin (M4) has no label inside its shape)
    dropped_arc: failed as it must (FAIL ctl_start: hold missing in the Liberty)

6 Open and unchecked
====================

The following stay open.

- The slack check fails on the hand-off SPEF. Writing the hand-off
  parasitics from the same extraction as sign-off, in flow/top/views.tcl,
  would remove the first cause.
- The shift hold figures fail on the kit's clock-gate Liberty. The
  Integration Notes should name the flop Liberty that the hold figures rest
  on, or the hand-off should carry it.
- The tile's Liberty views are needed to time the hand-off netlist but are
  neither in the hand-off nor in its manifest.
- The output interface's late arcs are up to 13.9 ps short of flat timing
  for a reason not found, and the scan hold arcs are within 0.2 ps of the
  readback's limit.

The following were not compared: the TT Liberty, the clock pins' insertion,
pulse width and period arcs, the pin capacitances and slew limits, and
scan_en, which has no arcs in functional mode. The Liberty holds no
shift-mode arcs, since the views write it from the functional constraints.
The placement of the load and output pins in the middle of their edges,
the LEF obstructions and supply shapes beyond their labels, and the rest of
the GDS were not checked. The hand-off netlist holds the lines of
sign-off's netlist in another order and line breaking, and the two were
compared only through the slack. The written constraints were compared with
the project's only through the slack.
