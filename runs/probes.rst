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
