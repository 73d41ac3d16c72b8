========================================
Top clock tree, routing and sign-off
========================================

1 Runs
======

The top was taken from its placed database through the scripted clock
trunk and tree, global and detailed routing on M1 to M7 and the GDS merge
with the routed tile (``make top-gds``). Its first whole sign-off run was at
commit 99e71fb; the fixes of section 3 followed at the next commit.

2 Flow runs
===========

The decisive runs are listed in the following table. Figures are at SS with
derates, and overflow is counted against the adjusted track capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - tree built from the trunk's last net only
     - gated registers at 666 ps, gates at 410 ps; dropped
   * - 2
     - tree built from the ports, hold margin 10 ps
     - global route failed (GRT-0232): 23,148 crosstalk buffers, setup
       -948 ps, 6,133 hold buffers, 36,270 tracks over
   * - 3
     - crosstalk repair off (no limit asks for it), hold margin 5 ps
     - worst setup +73.1 ps, hold +5.3 ps, no edge short of tracks; K/V
       SRAMs clocked 27 ps late cost 3,911 hold buffers
   * - 4
     - the two bank clock gates moved to an earlier tree net
     - SRAM clocks 28 to 42 ps ahead of the registers, 8 router markers
   * - 6
     - SRAM clock buffers given names apart from their nets, slew margin
       10%
     - worst setup +62.9 ps, hold +8.1 ps, insertion 340 ps, 7 markers
   * - 8
     - slew margin 20%
     - 18 markers and 8 pins over their slew limit; reverted

3 First whole sign-off run and fixes
====================================

Setup, hold and skew passed at every corner and mode in the first whole
run (setup +71.6 ps at SS, hold +7.6 ps at FF, skew 20 ps, clock slew 41 ps
at TT), as did DRC, the testbench, coverage, mutants and the throughput
goal. It failed these items::

    routing  rules/Short/M4: VSS and _10120_ at 149.532 145.740 um ...
    lvs      shorts: 1 shorts: VSS to _10120_ to _10184_
    ir       drop/VDD 4.1591 % (at most 2), 29.1 mV at (135, 264.33)
             drop/VSS 3.214 % (at most 2), 22.5 mV
    electrical slew/func/SS: g_bank[1].u_gate.u_icg/SE 0.3314 ns (at most 0.32)
    rtl      31 of 7348 registers' next states differ from the RTL:
             u_norm.u_divide.low_sticky[2] ...
    levels   attn_tile: .../report.json says FAIL

The codes and bias SRAMs were stacked flush, and each upper macro's lowest
M4 pin lay 48 nm above the abutment, so the router could not reach it
without touching the lower macro's supply. The stacked macros now keep one
row (2.16 um) between them. The drop peaked in the north channel, where the
output port registers are fed through few straps, and lay near 3.5% over
the band; the M8 and M9 straps, which carry no signals, are now 2 um wide
at a 10.8 um pitch instead of 1.6 um at 21.6 um. The divider's registers
were restructured by synthesis and are proved equal to the RTL by the
project's equivalence check, so they are listed as retimed. The tile level
is now taken from the tile's passing whole run.

With these fixes the flow's own report of the routed top reads: worst setup
+90.4 ps, hold +8.1 ps, 0 router markers, insertion 345 ps to the top's
registers and 190 to 197 ps to the tile clock pins.

4 A denser lower grid, tried and dropped
========================================

A timing and layout sign-off run of the fixed top showed routing clean (0
markers), setup +103.8 ps and hold +7.7 ps, but the static drop still at
4.11% on VDD and 3.06% on VSS, with the worst points in the middle channel
at both die edges, where the load and output port registers and the
channel's clock buffers draw current through one M5 and M6 strap pair. The
wider M8 and M9 straps had moved the drop by only 0.05 points, so the loss
lies in the lower layers. Halving the pitch of the M5 and M6 straps was
tried next: global routing then overflowed (10,515 tracks, 86 gcell edges
short), insertion grew to 488 ps, hold fell to +0.5 ps and detailed routing
stalled at 23 markers, so the run was stopped and the change dropped. The
drop stays open; a finer grid only in the channels is the next attempt.
