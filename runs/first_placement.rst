=======================================
First placement of both levels
=======================================

1 Runs
======

Both levels were taken from the RTL through synthesis, floorplan, power
grid, scan swap, global placement with scan stitching, and repair with
detailed placement (``make tile top``). The tile ran from the RTL of commit
df036b1 and the top from commit 3e586eb, which differs from it only in the
sequencer and load feeder. Timing is read at the slow corner (SS) with ideal
clocks, wires estimated from placement, 5% OCV, 35 ps setup uncertainty and
the scan flops and clock gates in place.

2 Results
=========

The placed figures of each level are given in the following table (from
``build/<level>/place.summary``).

.. list-table::
   :header-rows: 1

   * - Figure
     - attn_tile
     - mushroom_attn
   * - Cells after synthesis
     - 21,012 (3,846 registers)
     - 23,307, of which 22 are tiles and SRAMs (23,285 of its own)
   * - Cells after placement (no taps)
     - 22,629
     - 41,697
   * - Tap and end cells
     - 1,025
     - 7,504
   * - SLVT share
     - 5.6%
     - 7.6%
   * - Outline (um)
     - 64.746 x 94.230
     - 278.640 x 293.760 (aspect 1.054)
   * - Channels between tiles
     - -
     - 11.7 um in the middle columns, 1.8 um at the sides
   * - Utilization
     - 58.30% of the core
     - 35.1% of the core outside macros
   * - Setup WNS / TNS (ps)
     - 0 / 0, worst slack +69.2
     - 0 / 0, worst slack +91.7
   * - Scan chains
     - 4 of 961 to 962 flops
     - 4 of 1,841 on core_clk, 1 of 86 on cfg_clk

The tile's worst path runs from the V delay line through the weight times
V mantissa product and its alignment (T12); the delay is logic depth, not
wire. The top's worst paths are the T6 running-maximum stage in the center
and the divider's remainder stage in the normalizer.

3 Diagnosis
===========

The top needs many repair buffers (6,053 for slew, capacitance and long
wires, then 4,642 for setup). Each of the 1,248 partial-score capture
registers of the center is pulled towards its tile, so the center's adder
trees spread over the whole band and drive long wires. Repair was moved
behind the placer's settling (it now waits until global placement has no
overflow), which cut the buffers from about 15,000 to the count above with
setup still met. A placement region for the center's registers was tried
and dropped: the placer treats it as a fence and pushed the unnamed adder
gates out (setup slack -2.8 ns).

4 Open
======

- The top's placed count (41,697) lies far above the plan's estimate of
  16,000 own cells. Synthesis gives 23,285 own cells, so most of the excess
  is repair buffering across the band.
- The tile views that the top reads come from the placed tile (ideal clock,
  estimated wires), so the top's timing of paths into the tiles is an
  estimate until the routed tile's views exist.
- The clock trees, hold repair, routing and the power analysis were not
  run.
