==========================================
Inserted cells by class, causes and fixes
==========================================

The signed-off top of commit 3727d19 grew from 23,238 cells after
synthesis to 43,134 routed. Of these, 8,673 were hold buffers and 10,328
other repair cells, more inserted cells than the top has registers
(7,455). The tile of commit 604c8fd took 2,301 hold buffers, which carried
it from 58.3% at placement to 62.5% routed. This record gives the
breakdown, the three causes found in it, the fixes, and the attempts that
were routed and signed off.

1 Breakdown
===========

``make buffer-report`` (flow/buffer_report.tcl) reads each routed level
and classes every inserted cell by the repair step that made it. Each hold
buffer is followed to the sink that it protects and each other buffer back
to the driver that it serves. Hold is read at FF alone, on extracted wires,
with the scan inputs timed. For each hold sink the report gives the start
of the worst hold path, the hold buffers' delay, and the gap between the
capturing clock's late arrival and the launching clock's early one.

The largest classes of the signed-off layouts were the following. Figures
are cells, with the median hold slack and the median delay of the hold
buffers at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Cells
     - Reading
   * - top
     - hold, register to scan input
     - 5,550 at 2,725 hops
     - slack 28.1 ps, buffers 25.3 ps, hop 2.3 um, gap 29.6 ps
   * - top
     - hold, tile output to T4 register
     - 1,814 at 645 sinks
     - slack 61.3 ps, buffers 32.2 ps
   * - top
     - hold, ``ld_data`` port to load mouth
     - 596 at 128 sinks
     - slack 37.4 ps, buffers 54.7 ps
   * - top
     - setup repair at placement, short nets in the center
     - 2,265 of 4,102
     - 1 or 2 buffers on nets under 50 um
   * - top
     - slew and length repair on nets over 150 um
     - about 1,900
     - address, data and broadcast nets across the band
   * - tile
     - hold, register to scan input
     - 1,567 at 1,377 hops
     - slack 22.6 ps, buffers 12.8 ps, gap 16.7 ps
   * - tile
     - hold, input ports
     - 571 at 229 sinks
     - slack 17.8 to 28.6 ps, buffers 23 to 46 ps

Paths of each class were read at FF and at SS. Three causes stood out.

- The chains were stitched by location after the first global placement,
  before the tree. A hop then often ran from a register on an early leaf
  to one on a late leaf, and every such hop needed hold delay. With the
  tree in place, only 107 of the tile's 1,377 buffered hops read negative
  without their buffers. The rest met sign-off's hold and were buffered
  for the margin alone.
- Hold repair on estimated wires padded ends that already met its margin.
  The tile outputs into the T4 registers read 61.3 ps of slack after 32.2 ps
  of buffers. At global route the top took 5,090 hold buffers, and at
  placement estimates these sinks read 14.5 ps before any of them.
- Setup repair at placement inserted 4,162 buffers in its buffering step
  (WNS -93.6 to -28.6 ps). Its next step rebuilt logic and reached +72.2 ps,
  and only 235 buffers were taken out again.

The remaining classes follow from the floorplan or the port budgets. Nets
that cross the band or run from a tile pin to the center carry repeaters.
The port budgets of the specification (section 10) give every input a
minimum delay of 0 at the mean clock arrival. The reference register is
timed early and the capturing register late, with no common path between
them, so a port path into a register needs about 35 ps of hold delay at FF
(``ld_data[30]``: reference clock 182.3 ps early, capture 217.4 ps late).

2 Fixes
=======

The fixes that were kept are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Fix
   * - 1
     - b34583b
     - Chains are reordered once the tree stands: first and last register
       kept, the others by falling clock arrival in bands of 8 ps at SS,
       by leaf within a band and nearest first within a leaf.
       (flow/common/scan_reorder.tcl)
   * - 1
     - b34583b
     - Hold repair before routing pads no end that already meets the
       margin. The routed repair on extracted wires keeps its margin.
   * - 1
     - b34583b
     - Setup repair at placement first sizes, swaps and rebuilds logic, and
       buffers only what is still failing after that.
   * - 2
     - d726519
     - Hold repair before routing may use the LVT HB delay cells, which stay
       barred for placement and setup repair. One delay cell stood for up
       to five buffers on the port paths.
   * - 3
     - 3c3dc15, taken back in eccf82c
     - The routed repair also repaired hold only to the margin. The tile's
       hold cells fell from 776 to 504, and the tile passed the whole
       sign-off (setup +60.3 ps, hold +12.4 ps), but the top built on its
       new views ran its routed repair through 33 routes and more, with 3 to 11
       router markers left at the output mouth.

Attempts 1 and 2 were judged at the tree and global-route stages on
copies of the databases, then routed at both levels and run through
sign-off's logic, layout, decks and timing groups. The second attempt's
top run was stopped during its DRC check when the third attempt started.
All its other groups had passed. The second attempt is the design now,
and section 4 gives its whole sign-off runs.

3 Figures
=========

Inserted cells of each level for each attempt are listed in the following
table (``make buffer-report`` on the routed layouts).

.. list-table::
   :header-rows: 1

   * - Class
     - top 3727d19
     - top b34583b
     - top d726519
     - tile 604c8fd
     - tile b34583b
     - tile d726519
   * - hold
     - 8,673
     - 1,005
     - 616
     - 2,301
     - 1,125
     - 776
   * - setup repair (rebuffer)
     - 4,102
     - 154
     - 342
     - 190
     - 162
     - 162
   * - rebuilt logic (remap)
     - 704
     - 3,304
     - 121
     - 45
     - 105
     - 105
   * - slew and load (load_slew)
     - 4,656
     - 4,687
     - 4,676
     - 230
     - 232
     - 232
   * - wire length (max_length)
     - 1,211
     - 1,273
     - 1,353
     - 0
     - 0
     - 0
   * - port buffers (input, output)
     - 359
     - 369
     - 370
     - 407
     - 407
     - 407
   * - clock tree
     - 377
     - 320
     - 408
     - 140
     - 223
     - 223
   * - cells of the synthesized design
     - 23,074
     - 22,404
     - 23,070
     - 20,936
     - 20,863
     - 20,863

The hold cells of each stage of the flow, before and after, are given in
the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - top 3727d19
     - top d726519
     - tile 604c8fd
     - tile d726519
   * - tree
     - 3,560
     - 334
     - 1,407
     - 203
   * - global route
     - 8,650
     - 508
     - 1,642
     - 254
   * - routed
     - 8,673
     - 616
     - 2,301
     - 776

The top's five chains measured 45.97 mm as stitched and 20.49 mm after
reordering. The tile's four chains grew from 6.81 mm to 7.25 mm, since
its leaves interleave more. Sign-off's slack in func mode at both
corners, power and drop, and the routed utilization are given in the
following table. The last column is the design now (section 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3727d19 and 604c8fd
     - b34583b
     - d726519
   * - tile setup (SS), hold (FF)
     - +52.6 ps, +12.9 ps
     - +60.2 ps, +13.9 ps
     - +60.3 ps, +13.5 ps
   * - tile setup (FF), hold (SS)
     - +405.5 ps, +28.1 ps
     - +407.1 ps, +33.4 ps
     - +407.3 ps, +31.3 ps
   * - tile power
     - 4.96 mW
     - 4.97 mW
     - 4.90 mW
   * - tile utilization, placed and routed
     - 58.30%, 62.49%
     - 58.25%, 60.93%
     - 58.25%, 60.33%
   * - top setup (SS), hold (FF)
     - +116.7 ps, +6.1 ps
     - +60.4 ps, +6.0 ps
     - +57.3 ps, +6.5 ps
   * - top setup (FF), hold (SS)
     - +328.8 ps, +14.0 ps
     - +344.2 ps, +20.9 ps
     - +322.7 ps, +18.9 ps
   * - top drop, VDD and VSS
     - 1.56%, 1.69%
     - 1.90%, 1.70%
     - 1.58%, 1.47%
   * - top power
     - 119.4 mW
     - not compared (tiles left out of that run)
     - 117.3 mW
   * - flat setup (SS), hold (FF)
     - +31.1 ps, +6.1 ps
     - +5.6 ps, +6.0 ps
     - +5.2 ps, +5.7 ps

4 Final runs
============

Both levels were rebuilt at commit eccf82c, which has the flow of the
second attempt, and gave the same layouts: the tile's 776 hold cells and
the top's router log, stage by stage. The whole sign-off command then ran
at each level with ``--record`` and renewed ``runs/signoff.csv``. Its last
lines were these::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mushroom_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing passed at SS (setup +5.2 ps, hold +19.0 ps, insertion 388.2 ps,
skew 74.2 ps) and at FF (hold +5.7 ps), with every stage T0 to T11 met, and
the own checks, the probes and the hand-off read-back passed. The top's
cells fell from 43,134 routed to 30,956, of them 616 hold cells, and its
standard-cell area from 6,681 to 5,512 um2.

5 What stays, and what was not done
===================================

The hold cells that stay are at the ports (the budgets above), at scan
hops and register hops that meet sign-off's hold but not the flow's
margin, and at the SRAM inputs. The tile keeps a 14 ps margin at its routed
repair and the top 8 ps, since hold inside a tile reads 4 to 6 ps worse in
flat timing than alone.

The top's setup slack fell from +116.7 ps to about +60 ps, and flat setup
at SS from +31.1 ps to +5.2 ps. The worst flat path lies inside a
tile's accumulator, where the flat run, in the layout tool's timer, reads
the adder's carry cells 5 to 8 ps slower each than the tile's own timing
does with equal slews and loads. The cause was not traced further. The
rebuilt logic at the top's placement varied from 121 to 3,304 cells
between runs whose netlists differed only through the tile's views.
