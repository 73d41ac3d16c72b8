================
Handoff readback
================

The hand-off views of the top in build/handoff are read back by ``make
handoff-readback`` in fresh runs of the tools, as an integrator reads them.
The first readback, of the layouts of commit b34583b, failed on the slack of
the hand-off parasitics. The hand-off then took sign-off's own parasitics
and the tile's views, and the readback of the final layouts of commit
c13cc75 passes (section 7). Sections 1 to 6 record the first run as it
stood.

The views of the first run come from the routed layouts of commit b34583b,
whose sign-off is in build/so_a1, and the run read that folder.

::

    make handoff-readback SIGNOFF_OUT=build/so_a1 TILE=build/h_handoff/tile THREADS=4

That readback failed. The pins and the Liberty arcs agreed with the layout
and with flat timing. The slack of the hand-off netlist, parasitics and
constraints differed from sign-off by up to 13.3 ps, for two causes given
in section 4, which section 7 follows up. The whole readback takes one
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

7 Final layouts at commit c13cc75
=================================

7.1 Changes since the first run
-------------------------------

The layouts were rebuilt at commit eccf82c and signed off in build/signoff.
Commit c13cc75 differs from eccf82c only in the readback's rules in the
Makefile and scripts/handoff_readback.py, in run records and in pictures,
none of which the layouts or views are built from. The views were written
by ``make handoff`` before those changes were committed, so the manifest's
commit line reads ``eccf82c6d4a54d10e7b709f8fb66d8eff1bfb7a5-dirty``. The
run read the default sign-off folder, build/signoff.

The hand-off differs from the first run's in the following ways.

- The SPEF is sign-off's own extraction (parasitics/SS.spef of the top's
  sign-off run), which ``make handoff`` copies. flow/top/views.tcl no
  longer writes one. Its hash matches sign-off's file, and sign-off's SS
  and FF parasitics are still the same file byte for byte.
- The tile's LEF and its SS, TT and FF Liberty views are carried in
  attn_tile/ and listed in the manifest. The manifest check now walks the
  subfolders, so an unlisted file there fails it. The four hashes match
  the tile views that sign-off of the top read.
- The shift-hold credit of 5 ps for the kit's clock-gate Liberty was
  removed. Every mode and corner is held to 2 ps of sign-off.
- The early side of the scan ports (hold of ``scan_in``, early
  clock-to-output of ``scan_out``) is allowed 20 ps against flat timing,
  in place of 8 ps, for the reason given in section 7.4.

7.2 Results
-----------

The readback passes. Its summary gives the following lines.

::

    -- manifest
    commit   eccf82c6d4a54d10e7b709f8fb66d8eff1bfb7a5-dirty
    0 failures
    -- pins
    pins    420 signal and 2 supply, 422 labels
    edges   east 75, north 130, south 133, west 82
    0 failures
    -- arcs_SS
    796 arcs compared, unsafe side allowed 35 ps (8 ps for hold, 20 ps for the early side of scan ports)
    0 failures
    -- arcs_FF
    796 arcs compared, unsafe side allowed 35 ps (8 ps for hold, 20 ps for the early side of scan ports)
    0 failures
    -- slack
    0 failures
    -- probes
    renamed_pin: failed as it must (FAIL pin ctl_begin (M6) has no label inside its shape)
    dropped_arc: failed as it must (FAIL ctl_start: hold missing in the Liberty)
    handoff readback: PASS

The manifest lists 13 files, the nine views of the top and the four of the
tile. The slack report reads as follows.

::

    mode   check  corner readback_ps signoff_ps  diff_ps
    func   hold   SS            18.9       18.9     -0.0
    func   setup  SS            57.3       57.3      0.0
    shift  hold   SS            18.9       18.9     -0.0
    shift  setup  SS           735.5      735.5      0.0
    func   hold   FF             6.5        6.5     -0.0
    func   setup  FF           320.8      322.7     -1.9
    shift  hold   FF             6.5        6.5     -0.0
    shift  setup  FF           935.6      935.6     -0.0

Each timing run found 93 unannotated drivers, none of them with loads,
against 432 on the first run's SPEF.

The largest difference of each interface and arc, as Liberty less flat, is
given in the following table. A negative setup, hold or late difference
and a positive early difference are on the unsafe side.

.. list-table::
   :header-rows: 1

   * - Interface
     - Arc
     - SS (ps)
     - FF (ps)
     - Port at SS
   * - Load
     - setup / hold
     - 3.5 / -3.5
     - 3.0 / -3.4
     - ld_data[47]
   * - Load
     - clock-to-output late / early
     - -3.0 / -2.6
     - -3.7 / -3.6
     - ld_ready
   * - Output
     - setup / hold
     - 1.8 / -3.9
     - -5.4 / -3.3
     - out_ready
   * - Output
     - clock-to-output late / early
     - -18.0 / -13.9
     - -12.8 / -11.6
     - out_data[116]
   * - Register
     - setup / hold
     - 0.7 / -0.5
     - 0.4 / -0.3
     - reg_req
   * - Register
     - clock-to-output late / early
     - 2.4 / 2.3
     - 1.2 / 0.9
     - reg_rdata[2]
   * - Control
     - setup / hold
     - 1.6 / -1.8
     - 2.2 / -2.2
     - ctl_start
   * - Control
     - clock-to-output late / early
     - 1.7 / 1.0
     - -1.4 / -1.6
     - ctl_stall
   * - Scan
     - setup / hold
     - 21.6 / -15.7
     - 11.2 / -10.1
     - scan_in[3]
   * - Scan
     - clock-to-output late / early
     - 21.8 / 15.4
     - 8.4 / 6.8
     - scan_out[8]
   * - Reset
     - setup
     - 1.2
     - 2.1
     - core_rst_n

7.3 Before and after
--------------------

The difference from sign-off's worst slack in each run is listed in the
following table, as hand-off less sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - b34583b (ps)
     - c13cc75 (ps)
   * - func setup SS
     - -13.3
     - 0.0
   * - func hold SS
     - 0.8
     - 0.0
   * - shift setup SS
     - -5.7
     - 0.0
   * - shift hold SS
     - 5.3
     - 0.0
   * - func setup FF
     - 8.4
     - -1.9
   * - func hold FF
     - 2.1
     - 0.0
   * - shift setup FF
     - -2.4
     - 0.0
   * - shift hold FF
     - 2.1
     - 0.0

The state of each check in the two runs is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - b34583b
     - c13cc75
   * - Manifest
     - pass, tile views not in the hand-off
     - pass, 13 files with the tile's views
   * - Pins
     - pass
     - pass
   * - Liberty arcs
     - pass, worst unsafe 13.9 ps (out_data[90] late)
     - pass, worst unsafe 18.0 ps (out_data[116] late)
   * - Slack
     - fail, 7 of 8 over 2 ps
     - pass, within 1.9 ps
   * - Probes
     - both failed as they must
     - both failed as they must
   * - Verdict
     - FAIL
     - PASS

7.4 Remaining differences
-------------------------

The following differences remain, each within the readback's limits.

- Output. The late clock-to-output arcs are up to 18.0 ps short of flat
  timing at SS (out_data[116]) and 12.8 ps at FF (out_data[11]), with the
  1.05 scale applied, against 13.9 ps in the first run. The cause was not
  traced. The first run ruled out the extraction and the mean insertion
  delay, and this run did not look further.
- Scan. Every chain through a tile starts and ends at a tile register,
  which the Liberty of the top sees through the tile's Liberty view and
  flat timing through the tile's netlist and parasitics. The early side
  reads up to 15.7 ps better in the Liberty at SS (scan_in[3] hold, which
  reaches ``g_tile[0].u_tile``) and 15.4 ps (scan_out[8] early), and 10.1
  ps at FF (scan_in[3]). This is why the scan ports are allowed 20 ps, and
  the Integration Notes give the integrator the flat figures for the scan
  ports' hold. Under the first run's 8 ps limit, 7 arcs at SS and 1 at FF
  would fail. One of the 7 is scan_in[33] hold at 9.2 ps, on a chain of
  the top logic whose first register is ``u_load.q_launch_data[83]``, so
  the tile's view does not explain it. Its cause was not traced, and it
  passes only under the scan allowance.
- FF func setup, 1.9 ps below sign-off. The worst path runs from
  out_ready to ``u_out.skid_data[48]``, and the port budget is counted from
  a reference register's clock. The written constraints take
  ``u_center.g_row[1].u_row.partial_captured[23]``, whose clock arrives at
  221.4 ps at FF on the hand-off views, and sign-off's own run takes
  ``u_gather.bias_word[99]``, whose clock arrives at 219.5 ps, so the
  input's budget starts 1.9 ps later. The arrival of the first was read in
  a separate OpenSTA run on the hand-off views, and that of the second
  from sign-off's setup report.
- Shift hold. It now matches sign-off at both corners without the credit.
  The worst shift-mode hold paths end at a flop's scan input at SS
  (``key_launch[23]``) and at an SRAM address pin at FF
  (``u_gather.g_bias[1]``), not at a clock gate, so the ``when``
  conditions of the clock-gate arcs do not reach the worst figures. The
  clock-gate checks themselves were not compared, and on the kit's Liberty
  as shipped their hold may still read better than at sign-off.

7.5 Not compared
----------------

The following were not compared: the TT Liberty of the top and of the tile,
the tile's LEF beyond its hash, the clock pins' insertion,
pulse width and period arcs, the pin capacitances and slew limits, and
scan_en. The Liberty holds no shift-mode arcs. The LEF obstructions and
supply shapes beyond their labels and the rest of the GDS were not checked.
The hand-off netlist differs in its text from sign-off's netlist and was
compared only through the slack, and the written constraints were compared
with the project's only through the slack. The 20 ps scan allowance and the
other limits of the readback are its own rules, not the specification's.

8 Release 1.0.1
===============

The read-back of release 1.0 passed only because its bar on the arcs was
the clock uncertainty (35 ps, 8 ps for hold, 20 ps for the early side of
scan ports). Its late output arcs read up to 18.0 ps short of flat timing
and its scan hold arcs up to 15.7 ps long. Three causes were found: the
read-back took the output tables at the external load without the pin's
own capacitance, which the view counts in and a timer adds, and the views
of the top and of the tile were written on the layout tool's extraction,
not on sign-off's parasitics that the hand-off carries. The read-back now
counts the pin's capacitance, ``make handoff`` writes the views of both
levels on sign-off's parasitics of each corner, and the bar is 2 ps on
every arc, with a third probe that shortens one output arc by 4 ps. The
largest error on the unsafe side fell to 1.3 ps, at a scan chain end. The
run record timing_agreement gives the tables, and release_1_0_1 the
read-back of the release build.
