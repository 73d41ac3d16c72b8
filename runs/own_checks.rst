=====================================
Own checks on the routed layouts
=====================================

The project's own checks (``make own-checks``) ran on the routed layouts
(top of commit 99e71fb, tile of commit bf3088b) and the netlists that the
sign-off command wrote from them. The scan shift simulation passes every
chain (4 in the tile, 37 at the top, including the 32 tile chains through
the tile netlists), and the four-state simulation finds no control output
unknown after both resets at their minimum length, on the RTL and on the
synthesized netlist. The floorplan targets fail on the tile's routed
utilization, 62.5% against 58%. The summary follows as printed.

::

    tile (final)
    utilization_pct 62.52
    slvt_cells      1299 of 24263 (5.35%)
    outline_um      64.746 x 94.230, aspect 1:1.455
    scan_flops      3846 in chains of {961 962 961 962}
    FAIL utilization 62.52%, target 58% within one point
    1 failures
    top (final)
    utilization_pct 37.00
    slvt_cells      3539 of 39763 (8.90%)
    outline_um      278.640 x 293.760, aspect 1:1.054
    channel_um      11.718 widest
    slvt_total      13931 of 233867 (5.96%)
    scan_flops      7455 in chains of {1842 1842 1842 1843} 86
    0 failures
    floorplan targets: FAIL
    tile (routed netlist)
    scan_shift_tb: all 4 chains PASS
    top (routed netlist)
    scan_shift_tb: all 37 chains PASS
    scan shift: PASS
    rtl
    reset_x_tb: control outputs known in all 400 cycles after reset PASS
    synth
    reset_x_tb: control outputs known in all 400 cycles after reset PASS
    reset x: PASS
    own checks: FAIL
