==========
RTL freeze
==========

The RTL is frozen at commit 22f091a, with ROWS = 4. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

1 Basis
=======

The freeze rests on the runs listed below.

.. list-table::
   :header-rows: 1

   * - Evidence
     - Figure
     - Run
   * - Testbench, twelve runs, compiled and four-state simulators
     - all pass; block_cycles 256
     - function group of both levels at commit 705777b
   * - Coverage of lines and branches, top
     - 100% (1,027 lines), 100% (425 branches)
     - same
   * - Coverage of lines and branches, tile
     - 100% (127 lines), 100% (30 branches)
     - same
   * - Mutants, top
     - 29 of 30 overall, 19 of 20 in control logic
     - same
   * - Mutants, tile
     - 26 of 30 overall, 14 of 20 in control logic
     - same
   * - Whole sign-off of the tile
     - SIGNOFF PASS
     - tile_signoff

2 Outlines
==========

The outlines below are fixed with the RTL. The tile outline was derived
from the first synthesis so that standard cells fill 58% of its core at
placement; the die holds four tiles above and four mirrored tiles below
the SRAM band.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Utilization
   * - attn_tile
     - 64.746
     - 94.230
     - 6,101.0
     - 58.3% placed, 62.5% routed
   * - mushroom_attn
     - 278.640
     - 293.760
     - 81,853.3
     - aspect 1:1.054

The routed tile stands above its 58% target because the clock tree, about
1,900 hold buffers and 202 input buffers were added after placement. This
was first listed as open. Since the target sizes the outline, the floorplan
check later judges it on the placed tile, as CI does, and reports the routed
figure (run record ``signoff_pass``).

3 Survivors
===========

The mutants that no legal stimulus can catch are kept as survivors, with
these reasons: a K/V SRAM enable stuck on only adds reads whose data is
launched with kv_valid low and dropped by the tiles; the cfg-side request
term dropped from the held-bus load only reloads the same stable bus under
the four-phase protocol; in the tile, reset terms removed from clock-gate
enables of flops without reset, clock gates stuck open whose extra loads
are never read, the readout register always enabled, the first markers not
reset (a stale marker always runs ahead of any valid key) and row 3 of the
Q set written by every Q beat (row 3 is always written last).
