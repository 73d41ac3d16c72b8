=============================
Sign-off at both levels
=============================

The whole sign-off command ran on both levels after the channel straps and
the slew repair (run record ``channel_straps``), and gave SIGNOFF PASS at
each. The tile ran with ``--record`` on the layout of commit 604c8fd, the
top with ``--record`` on the layout of commit 3727d19 (checked out at
46b5179). During the top's run the port-driver lines of the top's SDC were
wrapped in a condition (commit 6bc8d28); the top rebuilt from synthesis
with that SDC gives the same final DEF, and sign-off leaves the condition's
variable unset. Flat timing and the project's own checks then ran on the
two sign-off folders with ``make flat-timing own-checks``, and passed.

1 Tile
======

The summary lines follow, as printed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  crossings    2 of 2 items passed, 44 s
    PASS  electrical   13 of 13 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 45 s
    PASS  corners      11 of 11 items passed, 47 s
    PASS  slack        30 of 30 items passed, 48 s
    PASS  equiv        5 of 5 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 61 s
    PASS  routing      6 of 6 items passed, 78 s
    PASS  constrained  19 of 19 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 114 s
    PASS  clocks       10 of 10 items passed, 114 s
    PASS  sdc          20 of 20 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  bench        15 of 15 items passed, 188 s
    PASS  power        3 of 3 items passed, 233 s
    PASS  ir           2 of 2 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 283 s
    PASS  drc          3 of 3 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 324 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=256 synth_cells=21012 die_area_um2=6101 core_area_um2=5762.3
      cell_area_um2=3571.1 wire_length_um=1.1491e+05 power_mw=4.9593 period_ns=1.176
      setup_slack_ns=0.05257 hold_slack_ns=0.012906 timed_endpoints=15890 exceptions=1
      excepted_endpoints=0
    SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2 Top
=====

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  corners      11 of 11 items passed, 84 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  macros       15 of 15 items passed, 155 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  power        4 of 4 items passed, 203 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 213 s
    PASS  exceptions   3 of 3 items passed, 213 s
    PASS  sdc          23 of 23 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  rtl          7 of 7 items passed, 248 s
    PASS  ir           2 of 2 items passed, 288 s
    PASS  drc          3 of 3 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 571 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=256 synth_cells=23238 die_area_um2=81853 core_area_um2=79399
      cell_area_um2=6681.2 wire_length_um=6.7604e+05 power_mw=119.36 period_ns=1.176
      setup_slack_ns=0.11672 hold_slack_ns=0.006053 timed_endpoints=36186 exceptions=7
      excepted_endpoints=396 max_delays_ns=1.176
    SIGNOFF PASS mushroom_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants that survive at both levels are those listed with their
reasons in the run record ``rtl_freeze``.

3 Flat timing and own checks
============================

Flat timing reads both routed netlists with sign-off's parasitics, each
tile instance's by path. The round-trip report gave every stage T0 to T11
met at SS and FF; the worst setup stage is T3 at +68.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Setup WNS
     - +31.1 ps
     - +329.3 ps
     - 0
   * - Hold WNS
     - +14.0 ps
     - +6.1 ps
     - 0
   * - Insertion delay, top pin to any sink
     - 386.7 ps
     - 233.2 ps
     - 595 ps
   * - Skew over 38,151 sinks
     - 57.7 ps
     - 37.5 ps
     - 100 ps

The own checks gave the following figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Tile utilization, placed
     - 58.30% (62.49% routed, reported)
     - PASS
   * - SLVT share
     - tile 5.34%, top 7.57%, total 5.75%
     - PASS
   * - Outline and channels
     - die 278.640 x 293.760 um (1:1.054), widest channel 11.718 um
     - PASS
   * - Scan shift, routed netlists
     - tile 4 chains, top 37 chains
     - PASS
   * - Control outputs after reset, RTL and synthesized netlist
     - known in all 400 cycles
     - PASS
   * - Static drop of tile and top per rail
     - VDD 1.77%, VSS 1.92% (limit 3%)
     - PASS

4 Not checked here
==================

These runs were made in the working copy, not from a clean checkout. The
``make signoff`` run from a clean checkout is recorded separately.
