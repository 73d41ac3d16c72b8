=====================================
Top sign-off, whole run excerpt
=====================================

The whole sign-off command ran on the routed top of commit 765ff95, started by the
``make signoff`` target that commit 5e11310 adds, right after the tile's
passing run. It
gave SIGNOFF FAIL. Every check passed except those below; the checks that
the summary line also names as failed held only pending rows with nothing
left under them, which the pending list of commit 5e11310 no longer has.
The real misses, as printed:

::

    ir         drop/VDD: 4.1073 % (at most 2), 28.8 mV at clkbuf_leaf_110_clk_trunk_0167803 (135.108, 264.33)
    ir         drop/VSS: 3.0621 % (at most 2), 21.4 mV at clkbuf_leaf_64_clk_trunk_0167803 (135.108, 29.16)
    electrical slew/func/SS: 2 pins over; worst u_out.skid_data[123]$_DFFE_PP_/D 0.3487 ns (at most 0.32), u_out.out_data[119]$_DFFE_PP_/D 0.3478 ns (at most 0.32)
    electrical slew/shift/SS: 2 pins over; worst u_out.skid_data[123]$_DFFE_PP_/D 0.3487 ns (at most 0.32), u_out.out_data[119]$_DFFE_PP_/D 0.3478 ns (at most 0.32)
    record     run: runs/signoff.csv has no row for mushroom_attn: run once with --record, and commit it

    figures: setup_slack_ns=0.103806 hold_slack_ns=0.007655 clock_skew_ns=0.0312 clock_latency_ns=0.3025 ir_drop_pct=4.11 power_mw=119.1 router_violations=0 drc_violations=0 bench_block_cycles=256.0 lines_percent=100.0 mutants_percent=96.7

