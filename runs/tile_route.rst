=========================================
Tile clock tree, routing and sign-off
=========================================

1 Runs
======

The tile was taken from its placed database through the clock tree, global
and detailed routing, fillers and the GDS merge (``make tile``), at commit
bf3088b. Each stage reads the constraints again once the tree exists, so
that the port budgets follow the mean clock arrival, and repairs setup at SS
and hold at FF.

2 Results
=========

The figures of each run are given in the following table. Hold is the worst
hold slack at FF; the last row gives the sign-off command's own reading.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Worst setup (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um2) and utilization
     - Insertion, skew, clock slew
   * - place
     - placed
     - +69.2
     - -
     - -
     - -
     - 3,360, 58.3%
     - ideal clock
   * - cts 1
     - tree and repair
     - +40.6
     - +10 (1,237 hold buffers)
     - -
     - -
     - 3,500, 60.7%
     - 162 ps at SS, skew 19 ps, 44.5 ps
   * - route 1
     - routed
     - (dropped, see below)
     - -9.5
     - 0
     - 0
     - -
     - -
   * - route 2
     - routed and repaired on extracted wires
     - +40.1
     - +8.8 (sign-off 8.6)
     - 0
     - 0
     - 3,517, 61.6%
     - 138 ps, skew 17.6 ps, 32 ps at TT
   * - route 3
     - input buffers, hold aim 14 ps
     - +45.7 (sign-off +52.7)
     - +14.0 (sign-off +12.9)
     - 0
     - 0 (router and deck)
     - 3,573, 62.5%
     - 146 ps at SS, skew 15.1 ps, 32.2 ps at TT

3 Causes and fixes
==================

Route 1 failed hold at the inputs (``bc_shift[6]`` to
``g_row[1].u_accum.shift[0]``, -9.5 ps at FF). Port budgets count from the
mean clock arrival, which moved once the wires were extracted, and that flop
is clocked 15 ps after the mean. The route stage now reads the constraints
again after extraction and repairs on the extracted wires.

The first timing and layout sign-off run failed one item::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
         acc_rd_valid, bc_copy, core_rst_n, kv_first, kv_valid and 1 more

Input buffers are now placed on every input before the tree (202 cells).
Hold at FF read 8.6 ps there, under the 10 ps that the tile keeps for flat
timing at the top, and the routed repair read 3 ps better than the final
extraction, so it now aims at 14 ps.

4 Open
======

- Utilization grows from 58.3% at placement to 62.5% when routed: the tree,
  about 1,900 hold buffers and the input buffers. The outline was sized for
  58% at placement.
- The whole sign-off run of this database failed only where the top's RTL
  instantiated the tile with a parameter override and where the tile's
  configuration lacked the SRAM models; both are fixed in commits e02c761
  and bf3088b, and the run is repeated.
- Flat timing of the tile inside the top is not run yet.
