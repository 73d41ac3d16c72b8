=====================================
Own checks on damaged inputs
=====================================

``make probes`` runs each of the project's own checks on a damaged copy of
its input, and passes only where every check fails there. It ran at commit
e7fad2c on the sign-off folders and builds of run record ``signoff_pass``,
and ``make signoff`` now ends with it. The damaged inputs are listed below.

.. list-table::
   :header-rows: 1

   * - Probe
     - Damage
   * - flat_slow_clock_leaf
     - every resistor of the first clock leaf net in the top's SPEF 1,000
       times larger
   * - flat_missing_parasitics
     - the first synthesized net (``_00001_``) removed from the top's SPEF
   * - flat_route_tile_as_top
     - the routed tile's database given as the routed top's, for the route
       lengths of the round-trip report
   * - flat_route_unrouted_top
     - the top's database after global routing, which has no wires, given
       as the routed top's
   * - utilization_routed_as_placed
     - the routed tile given as the placed database
   * - slvt_share
     - two of every five LVT cells of the placed tile swapped to SLVT
   * - channel_width
     - the east tile columns of the routed top moved 3 um east
   * - aspect
     - the routed top's die 90 um taller
   * - scan_shift_cut_chain
     - the first scan input in the top's routed netlist tied low
   * - reset_x_short_reset
     - both resets held for one cycle instead of their minimum length
   * - ir_total_high_drop
     - the top's drop items in its sign-off report twice as high (1.8 times
       until release 1.1, whose lower drop let that through)
   * - ir_total_missing_report
     - the top's sign-off report missing

The summary follows as printed, with the first failure line of each probe.

::

    flat_slow_clock_leaf: failed as it must (FAIL setup WNS -1562.6 ps)
    flat_missing_parasitics: failed as it must (FAIL 1 drivers with loads have no parasitics)
    utilization_routed_as_placed: failed as it must (FAIL utilization 62.49%, target 58% within one point)
    slvt_share: failed as it must (FAIL SLVT is 43.52% of cells, over 28%)
    channel_width: failed as it must (FAIL channel between g_tile[1].u_tile and g_tile[4].u_tile is 14.718 um, over 12.0)
    aspect: failed as it must (FAIL outline 278.64 x 383.76 um, aspect 1:1.377 over 1:1.25)
    scan_shift_cut_chain: failed as it must (scan_shift_tb: chain 32 expected 1842 flops, the pattern never comes out FAIL)
    reset_x_short_reset: failed as it must (FAIL see build/checks/probes/reset/reset/rtl.log)
    ir_total_high_drop: failed as it must (total            VDD    3.010 % (at most 3.0) FAIL)
    ir_total_missing_report: failed as it must (FAIL build/checks/probes/none.json: no ir check ([Errno 2] No such file or directory: 'build/checks/probes/none.json'))
    probes: PASS

The slow clock leaf also broke hold, insertion delay and skew in the same
run (hold -2,055.2 ps, insertion 2,524.7 ps, skew 2,195.7 ps). The short
reset left ld_ready, out_valid and reg_ack unknown after reset on the RTL.
An earlier version of the missing-parasitics probe removed a tie net, which
the flat timing rightly leaves out, so the probe now takes a logic net.

The two route probes were added with the route lengths of the flat timing
(run record ``flat_timing``). ``make probes`` then ran again at commit
4cf4a0f with its checks folder set to a scratch folder, so that the stored
reports stayed in place, and all 12 probes failed as they must. The flat
timing lines of its summary follow as printed. The other eight lines gave
the same first failure as above, with the scratch folder in the paths of
reset_x_short_reset and ir_total_missing_report.

::

    flat_slow_clock_leaf: failed as it must (FAIL setup WNS -1562.6 ps)
    flat_missing_parasitics: failed as it must (FAIL 1 drivers with loads have no parasitics)
    flat_route_tile_as_top: failed as it must (FAIL T0: net net178378 is not in the attn_tile layout)
    flat_route_unrouted_top: failed as it must (FAIL T0: net net178378 of the mushroom_attn layout has no wires)
    probes: PASS

Both route probes failed at every top net of the report, T0 and T4 to T11,
while T1 to T3, whose nets lie inside the tile, were measured as in the
undamaged run.

Path comparison probe of the g950 grade
=======================================

``path_compare_slow_adder_net`` makes every resistor of one carry net
1,000 times larger in a copy of the tile's SS sign-off parasitics, times
the listed setup paths again in the tile alone and compares them with
sign-off's report. Each level names its own net: ``_05894_`` for the
product, ``_16706_`` for the low-power base and ``_07444_`` (the CON
output of the full adder ``_26544_``) for g950.

In the g950 grade the probe failed with an empty failure line, because the
comparison stopped at the first launch pin of sign-off's worst path that
the tile alone did not report:

::

    path_compare_slow_adder_net: failed as it must ()
    path_compare.py: _26528_/Y differs in cell or is missing in the tile alone

The run read the grade's own sign-off netlist, damaged parasitics,
functional constraints and paths list, and the undamaged comparison on the
same inputs passed. The pin was missing because the slowed net turns the
worst path between the same two registers onto the other edge of
``_26544_/CON``, and that edge is reached through ``_26499_/Y`` and
``_26543_/A`` instead of ``_26528_/Y``. The slack from
``g_row[1].u_accum.term_shift[5]`` to ``g_row[1].u_accum.acc[1][15]`` on
each edge, timed in the tile alone, is given below.

.. list-table::
   :header-rows: 1

   * - Edge at ``_26544_/CON``
     - Undamaged
     - Slowed net
   * - rising, sign-off's route through ``_26528_/Y``
     - 53.0 ps
     - -41.4 ps
   * - falling, through ``_26499_/Y`` and ``_26543_/A``
     - 71.0 ps
     - -45.0 ps

A pin of sign-off's route that is missing in the tile alone now fails that
path with its own FAIL line, and the comparison goes on to the other
paths. A pin that is present with another cell still stops the
comparison, since the two netlists then differ. The probe is now written
with ``probe_for`` and counts only a failing path (``slack ... at
sign-off``), so a comparison that stops without one no longer passes it.
The comparison as it stood at commit facc844, run under ``probe_for`` on
the same damaged report, gives ``failed, but not on slack .* at
sign-off``.

The path comparison and the probes ran in the working copy of commit
facc844 for the product, the low-power base and g950, once as committed
and once with the change, and with the change for revision 2 and the ECO
top, with the checks folder set to a scratch folder each time. The probe's lines before and after
follow. The before lines of revision 2 and the ECO top are those of their
stored checks folders.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - product
     - FAIL ``term_shift[4] -> acc[1][43]``, slack 62.1 ps at sign-off,
       -16.6 alone, stage 85.3
     - the same
   * - low-power base
     - FAIL ``u_delay.g_stage[11].data[26] -> term[3][21]``, slack 43.1 ps
       at sign-off, -62.2 alone, stage 119.0
     - the same
   * - revision 2, ECO top
     - FAIL ``term_shift[4] -> acc[1][43]``, slack 62.1 ps at sign-off,
       -16.6 alone, stage 85.3
     - the same
   * - g950
     - empty
     - FAIL ``term_shift[5] -> acc[1][15]``, slack 53.1 ps at sign-off,
       -45.0 alone, another route alone, not through ``_26528_/Y``

The g950 line in full:

::

    path_compare_slow_adder_net: failed as it must (FAIL g_row[1].u_accum.term_shift[5]$_DFF_P_ -> g_row[1].u_accum.acc[1][15]$_DFF_P_: slack 53.1 ps at sign-off, -45.0 alone, 53.0 to 53.0 flat, stage another route alone, not through _26528_/Y, clock 6.4)

The path to ``acc[1][14]``, which shares the adder, failed in the same way
at -47.7 ps. The clock term differs by 6.4 ps because the path alone ends
on the other edge of the data pin, whose setup time differs. Every other
probe line and both path comparisons of each level were the same as
before, apart from one added sentence in the comparison's legend, and
``make path-compare`` passed at all five levels. ``make g950-checks`` was
not run, because it rewrites the grade's hand-off folder, so the grade's
other checks were not run again with the change.
