================
Timing agreement
================

Release 1.0 gave two sets of timing figures that disagreed. Flat timing of
the released layouts read setup +5.2 ps at SS inside a tile accumulator,
where the tile's own sign-off read +60.3 ps, and the top's hand-off views
erred on the unsafe side by up to 18.0 ps against flat timing, which the
read-back allowed because its bar was the clock uncertainty. Both
differences were traced to their causes and fixed, with the layouts of
release 1.0 unchanged. The runs below read the signed-off layouts of
commit e717fa6 (final DEFs identical to the release) and their sign-off
parasitics, with the timer settings of commit a29c75b unless a run says
otherwise.

1 Flat timing against the tile alone
====================================

1.1 Comparison
--------------

``make path-compare`` takes the tile's five worst setup paths at SS and
five worst hold paths at FF from the tile's sign-off reports and times
each of them twice more in the layout tool's timer with the flat run's
libraries, netlist reading and parasitics: in the tile alone with the
tile's constraints, and in each of the eight tile instances of the flat
design with the top's constraints. It compares every launch stage (cell,
and time from one output pin to the next, clock tree included), the
uncertainty, the pessimism removal, the library check and the slack. With
the settings of release 1.0 (``TIMER_JOINT_INPUTS=1 make path-compare``)
one path failed, as the following lines from its report show.

::

     signoff    alone flat min flat max  stage  clock  path
        60.2     59.8     59.8     59.8    0.3    0.0  u_delay.g_stage[11].data[26]$_DFF_P_ -> g_row[0].u_accum.term[3][26]$_DFF_P_
        62.1     62.0      5.2     62.0    0.1    0.1  g_row[0].u_accum.term_shift[4]$_DFF_P_ -> g_row[0].u_accum.acc[1][43]$_DFF_P_
    FAIL g_row[0].u_accum.term_shift[4]$_DFF_P_ -> g_row[0].u_accum.acc[1][43]$_DFF_P_: slack 62.1 ps at sign-off, 62.0 alone, 5.2 to 62.0 flat, stage 0.1, clock 0.1

The same path read 62.0 ps in six of the eight tiles and in the tile
alone, 24.3 ps in ``g_tile[7]`` and 5.2 ps in ``g_tile[6]``. Libraries
(the same NLDM files, apart from sign-off's copy of the flop library whose
clock-gate arcs lose their ``when`` conditions), slews, loads, effective
loads, pi models, annotated parasitics, derates, clock latency, the shared
clock path and its pessimism removal (32.2 ps in the flat run, 7.9 ps in
the tile alone, each removing its own shared path) and the uncertainty all
agreed. The full adders and the one majority gate from ``_24627_`` to
``_24682_`` took 5 to 8 ps more each in ``g_tile[6]``.

1.2 Cause and fix
-----------------

The layout tool's delay calculation of those cells in ``g_tile[6]`` ends
with a line that the tile alone and the other tiles do not have, for
example at ``_24638_`` (A to CON, falling output):

::

    Delay = 23.90
    Inputs that switch together: delay 7.47, slew 1.73

The layout tool's timer times the inputs of a gate that carry one signal as
switching together and adds a joint delay, a model that is on by default.
Sign-off's timer and the Liberty views have no such model. With it off the
flat setup slack of the whole design rose from +5.2 to +57.2 ps, and in the
tile alone from +59.8 to +60.2 ps, which is sign-off's figure. Which inputs
the model takes to carry one signal is internal to the tool: it took them
so in two instances of one tile layout, whose cells see the same slews,
loads and arrival windows within 2 ps as in the other six, and not in the
others. That choice was not traced further.

Sign-off's figure is the right one for the integrator. The sign-off command
is the project's timing judge, the cluster's timer reads the hand-off
Liberty, which carries no joint-input model, and a physical effect of two
switching inputs would not differ between copies of one layout by 57 ps.
The timer settings of the timing-only sessions (flat timing, the port times
of the read-back, the hand-off views and this comparison) now turn the
model off, and ``TIMER_JOINT_INPUTS=1`` puts it back to reproduce release
1.0. The layout stages keep the tool's default, so no layout changed.
After the fix every path agrees within 0.1 ps, as the following lines show.

::

     signoff    alone flat min flat max  stage  clock  path
        60.2     60.2     60.2     60.2    0.1    0.0  u_delay.g_stage[11].data[26]$_DFF_P_ -> g_row[0].u_accum.term[3][26]$_DFF_P_
        62.1     62.0     62.0     62.0    0.1    0.1  g_row[0].u_accum.term_shift[4]$_DFF_P_ -> g_row[0].u_accum.acc[1][43]$_DFF_P_
        13.5     13.5     13.5     13.5    0.1    0.1  g_row[0].u_accum.term[3][10]$_DFF_P_ -> g_row[0].u_accum.term[3][2]$_DFF_P_
    largest stage difference 0.1 ps, largest clock term difference 0.1 ps, allowed 2.0 ps

``make path-compare`` now stands in ``make signoff`` after flat timing and
fails above 2 ps. Its probe times the tile alone with the resistance of
one adder net on the fourth path (``_05894_``, behind ``_24638_``) 1,000
times higher, and must fail:

::

    FAIL g_row[0].u_accum.term_shift[4]$_DFF_P_ -> g_row[0].u_accum.acc[1][43]$_DFF_P_: slack 62.1 ps at sign-off, -16.6 alone, 62.0 to 62.0 flat, stage 85.3, clock 0.1

1.3 Flat timing, round trip and hold margins
--------------------------------------------

Flat timing before and after the fix is compared in the following table
(``make flat-timing`` on the same layouts).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 (ps)
     - After (ps)
   * - Setup WNS at SS
     - +5.2
     - +57.2
   * - Hold WNS at SS
     - +19.0
     - +19.0
   * - Setup WNS at FF
     - +322.3
     - +322.3
   * - Hold WNS at FF
     - +5.7
     - +5.7
   * - Worst round-trip setup at SS (T7)
     - +54.7
     - +57.2
   * - Worst round-trip hold at SS (T4)
     - +37.5
     - +37.5
   * - Worst round-trip hold at FF (T6)
     - +12.8
     - +12.8

The round-trip stages gained 0 to 8 ps of setup (T8 the most, +113.0 to
+121.1 ps at SS) and none changed in hold, since the model only lengthened
late delays. Hold in the tile read the same alone and in every flat
instance (13.5 ps on the worst path at FF), so the 4 to 6 ps by which hold
inside a block can read worse in flat timing was not seen here. The tile's
routed hold margin of 14 ps, set for that difference, stays as it is in
this release, which changes no layout. It could be lowered in a later
layout, where it would save hold buffers.

2 The top's views against flat timing
=====================================

2.1 Causes
----------

The read-back compares every arc of the top's SS and FF Liberty views with
flat timing of the routed netlists, at zero slews, 10 fF on the outputs and
the variation of the constraints. The largest error on the unsafe side of
each interface is given in the following table for four states: the views
of release 1.0 with the read-back of release 1.0, the same views with the
read-back's load corrected, views of the top written on sign-off's
parasitics, and views of both levels written on sign-off's parasitics. A
late or setup figure of the view below the flat one, or an early figure
above it, is on the unsafe side.

.. list-table::
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - Interface
     - Corner
     - Release 1.0 (ps)
     - Load counted (ps)
     - Top on sign-off parasitics (ps)
     - Both levels (ps)
   * - Load
     - SS
     - 3.5
     - 3.5
     - 0.0
     - 0.0
   * - Output
     - SS
     - 18.0 (``out_data[116]``)
     - 3.9
     - 0.0
     - 0.0
   * - Register
     - SS
     - 2.3
     - 2.6
     - 0.0
     - 0.0
   * - Control
     - SS
     - 1.8
     - 1.8
     - 0.0
     - 0.0
   * - Scan
     - SS
     - 15.7 (``scan_in[3]``)
     - 16.1
     - 6.4
     - 1.0 (``scan_out[14]``)
   * - Output
     - FF
     - 12.8
     - 5.4
     - 0.0
     - 0.0
   * - Scan
     - FF
     - 10.1
     - 10.1
     - 3.6
     - 1.3 (``scan_out[24]``)

Three causes were found, in the order of the table.

- Output load. The views index each output arc by the total capacitance of
  the net that the block drives, and their first index is the pin's own
  capacitance, which stands for the block's wire behind the pin (8.26 fF at
  ``out_data[116]``). The cluster's timer adds it to the external load, as
  OpenSTA's delay calculation of the view in a one-cell wrapper showed
  (``total_output_net_capacitance = 18.26`` for 10 fF, delay 464.00 ps,
  which the layout tool's own timing of the top gave as 463.82 ps). The
  read-back took the tables at 10 fF alone and so read every output 10 to
  17 ps too short. The view was right and the read-back was wrong. It now
  counts the pin's capacitance in.
- The top's parasitics. The views were written on the layout tool's own
  extraction, which holds 6.5% more capacitance than sign-off's. The
  hand-off carries sign-off's SPEF and flat timing reads it, so the
  extraction's slower scan-in wires made the hold arcs of ``scan_in`` read
  up to 12 ps better in the views. The views of the top are now written on
  sign-off's parasitics of their corner.
- The tile's parasitics. The top's views see the scan chain ends through
  the tile's Liberty views, which the flow writes on the tile's own
  extraction before the tile is signed off. The hand-off now writes the
  tile's views on the tile's sign-off parasitics as well, and the top's
  views are written with them. The 1.0 to 1.3 ps that remain lie at the
  scan chain ends, where the tile's table model stands in for its netlist.

The other candidates were checked and were not causes here. The views have
been written from constraints without port drivers since release 1.0, so no
arc counts the clock driver, and each corner was written in a session of
its own, so no view took another corner's delays. The latency reference is
the same in both, the clock pin at zero transition. The ``scan_in[33]``
difference of the 1.0 notes, on a chain of the top's own logic, fell below
0.1 ps with the top's parasitics.

2.2 Bar and probes
------------------

The read-back now allows 2 ps on the unsafe side of every arc, in place of
35 ps for setup and late outputs, 8 ps for hold and early outputs and 20
ps for the early side of scan ports. The bar follows from the 1.3 ps that
remain at the scan chain ends, and equals the read-back's bar on slack. The
largest unsafe error of the ports outside scan is 0.0 ps. The read-back
keeps its two probes (a LEF pin renamed, a hold arc removed) and gains a
third: the late clock-to-output tables of ``out_data[0]`` shortened by 4
ps, which the old bar let through and the new one fails:

::

    short_arc: failed as it must (FAIL out_data[0]: clock-to-output late 497.7 ps in the Liberty, 501.7 ps flat)

The slack of the hand-off netlist, SPEF, constraints and tile views came
within 1.7 ps of sign-off in every mode and corner (func setup at FF 321.0
against 322.7 ps), against 1.9 ps in release 1.0.

3 What was not checked
======================

- Why the joint-input model applied to tiles 6 and 7 alone was not traced,
  since its conditions lie inside the layout tool.
- The top's sign-off reads the tile through the flow's tile views, which
  are written on the tile's own extraction. Against the hand-off's tile
  views on sign-off parasitics their arcs differ by up to 8.6 ps at SS
  (setup of ``bc_weight[5]`` and clock-to-output of ``ps_score[131]``,
  both longer in the flow's views) and 4.4 ps at FF, and the early
  clock-to-output of ``ps_score[131]`` reads 7.8 ps later in the flow's
  views, on the unsafe side for hold. Flat timing, which reads the tile's
  netlist on its sign-off parasitics, covers those paths and passes with
  +5.7 ps of hold at FF. The top's sign-off was not rerun on the hand-off's
  tile views, because continuous integration checks the top before any
  tile is signed off.
- The views' latency of core_clk (most 363.9 ps at SS at a 20 ps
  transition) lies 24.3 ps under the latest arrival of flat timing (388.2
  ps). The views' clock tree paths carry no variation, which accounts for
  about 18 ps of it. The rest was not traced, and the integration notes
  keep the flat figure for a cluster that budgets the latency by hand.
