==========================================
Trial synthesis and the choice of ROWS
==========================================

1 Purpose
=========

The number of query rows per block (ROWS) is the sizing parameter of the
design. The plan allows 2 to 6 and asks for the value whose first synthesis
comes nearest to the planned cell counts: 26,000 cells per tile, 16,000 of
the top's own and 224,000 in all.

2 Runs
======

Each level was synthesized at the slow corner (LVT libraries, SS) with a
1176 ps clock and no placement, from the RTL of commit 933ab16. The cell
counts below are those that synthesis reported (FLOW-040 lines of its log);
they include registers and clock gates and exclude scan, clock tree and
repair buffers.

The tile was synthesized at four values of ROWS, the top only at 4.

.. list-table::
   :header-rows: 1

   * - ROWS
     - Tile cells
     - Tile registers
     - Top cells (own)
     - Total (8 tiles and top)
   * - 2
     - 12,301
     - 2,190
     - not run
     - not run
   * - 4
     - 23,335
     - 3,846
     - 21,644
     - 208,324
   * - 5
     - 28,931
     - 4,674
     - not run
     - about 253,000 (top taken as at ROWS = 4)
   * - 6
     - 33,639
     - 5,502
     - not run
     - about 291,000 (top taken as at ROWS = 4)

3 Decision
==========

ROWS = 4 is kept. Its tile count lies 2,665 cells below the planned 26,000,
against 2,931 above it at ROWS = 5, and its total lies 7% below the planned
224,000, against 13% above at ROWS = 5. The top's own logic, at 21,644
cells, is 35% over its estimate of 16,000; the center's four row pipelines
and the normalizer's divider account for most of it, and a smaller ROWS
would bring the top nearer only by moving the tile far from its plan. The
memory list of the specification therefore stands as planned (8 K/V
macros, 2 codes macros and 4 bias replicas).

The flow's own synthesis script later gave 21,012 cells for the same tile
at ROWS = 4 (run record first_placement), because it keeps every register
one to one with the RTL and reads the full constraint set; the comparison
above used one script for all values of ROWS, so the choice holds.

The top's figure at ROWS = 5 and 6 was not synthesized, so the totals in
those rows are estimates. The design was neither padded nor cut to reach
a count.
