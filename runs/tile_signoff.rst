==============================
Tile sign-off, first pass
==============================

The whole sign-off command ran on the routed tile (layout of commit
bf3088b, RTL of commit 22f091a) with the testbench of commit 705777b, and
gave SIGNOFF PASS. A run before it, on the testbench of commit bf3088b,
had passed as well. The summary lines of the later run follow, as printed.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 48 s
    PASS  crossings    2 of 2 items passed, 49 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  routing      6 of 6 items passed, 125 s
    PASS  equiv        5 of 5 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  slack        30 of 30 items passed, 259 s
    PASS  corners      11 of 11 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  bench        15 of 15 items passed, 303 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  clocks       10 of 10 items passed, 324 s
    PASS  sdc          20 of 20 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 344 s
    PASS  power        3 of 3 items passed, 351 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=256 synth_cells=21012 die_area_um2=6101 core_area_um2=5762.3 cell_area_um2=3572.6 wire_length_um=1.1493e+05 power_mw=4.9586 period_ns=1.176 setup_slack_ns=0.052654 hold_slack_ns=0.01291 timed_endpoints=15890 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

