.. -----------------------------------------------------------------------------
.. mutant_survivors.rst : survivors of the mutant check and their answers
.. -----------------------------------------------------------------------------

================
Mutant survivors
================

The mutant check of sign-off left one survivor in each draw of the top and
six in the control draw of the tile, with four more in its general draw
(run record ``rtl_freeze``, section 3). The RTL and the draw are kept as
they are. The testbench now counts the reads of every SRAM and watches the
K/V bank clocks, and Specification, section 7.5, gives the rule for both:
what each clock gate gates and at which edges its clock runs, and how many
reads each SRAM makes for a block of N keys. The other survivors are
answered below with the reason why no stimulus at the ports can show them.

1 Checks added
==============

The SRAM models count the clock edges, reads and writes of each instance in
a package of their own, and the bench finds the 14 instances by name at the
start of a run. It fails the run where one is missing or unknown. The bench
takes no hierarchical reference into the design, so the counts work the
same on the netlists of gate simulation. The checks are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Reads per block
     - At the last result of block k, the reads of each SRAM since the start
       of the play lie between the counts of Specification, section 7.5,
       summed over blocks 0 to k and over blocks 0 to k+2 (start rule 4
       lets at most two later blocks start by then)
   * - Reads per play
     - At the end of a play and of the crafted jobs, the reads of each SRAM
       equal the sum over all blocks of the play
   * - No read in reset
     - No SRAM is read from the fifth core edge after the core reset pin
       falls to the third edge after it rises
   * - K/V bank clock idle
     - An edge of a K/V bank clock outside a core reset comes with a read or
       write of one of its four macros
   * - K/V bank clock in reset
     - Each K/V bank clock gives at least one edge in every core reset

The k-th job since the last core reset reads K/V bank k mod 2, and block b
reads codes bank b mod 2 (Interface Specification, section 4.1).

The clock gates of the tile, the center, the normalizer and the port
buffers are not watched. Their gated clocks reach no macro pin, and
sign-off's design check fails a bench that reaches inside the design. A
copy of the bench with one reference to ``dut.g_tile[0].u_tile.read_clk``
failed that check as follows::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/mushroom_attn_tb.sv:1638 dut.g_tile

The flat netlists of gate simulation have no such names either. Only the
bank clocks of the top are therefore checked against section 7.5, and the
rule for the other gates stands in the specification without a test.

2 Result
========

The function checks ran with ``--only design,bench,coverage,mutants`` at
both levels, in ``build/h_mutants/top`` and ``build/h_mutants/tile``, on
the working tree over commit 0bbc633. All four checks passed at both
levels. Coverage of lines and branches stayed at 100%, and the twelve runs
took 2.7 s of simulation at each level. The counts before are those of the
sign-off run in ``build/signoff``, which drew the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - mushroom_attn
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - attn_tile
     - 26 of 30
     - 26 of 30
     - 14 of 20
     - 14 of 20

The top's log and the first mutant item of its report read as follows::

    PASS  mutants      2 of 2 items passed, 469 s
            note: survivor 97 (control): rtl/attn_reg_cfg.sv:69: u_reg_cfg.cfg_req stuck at 0 in '~cfg_req', in the logic of u_reg_cfg.start
    100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)

Mutant 23 (a K/V enable stuck at 1) now fails the backpressure run with
``BENCH FAIL 1 SRAM reads in a cycle of the core reset``. The bank clock
runs in reset, so the stuck enable reads there, and it also reads at every
K/V write to the other three macros of its bank, which the read count
catches (section 4).

3 Survivors
===========

Each remaining survivor and its answer are listed in the following table.
The answers were reasoned from the RTL and were not proved, because the
mutant check's own proof did not decide them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Change
     - Answer
   * - top 23
     - K/V enable of ``g_bank[1].g_slice[3]`` stuck at 1
     - Caught by the read checks
   * - top 97
     - ``~cfg_req`` dropped from the start of a cfg request
     - No legal stimulus. The term only matters while a request waits for
       its acknowledge with ``reg_req`` still high. The host holds
       ``reg_write``, ``reg_addr`` and ``reg_wdata`` then (Interface
       Specification, section 5.1), and the pin flops change only with
       the pins or in the cfg reset, whose first edge clears ``cfg_req``
       one edge before it clears them. The mutant reloads the held bus
       with the values it already holds.
   * - tile 2, 90, 95, 105
     - Reset term removed from the enable of delay stage 5, of both Q sets
       of row 1 and of the T3 score of row 0
     - No port shows it. The registers behind these gates have no reset and
       are read only after a valid key or a Q write has loaded them, so
       the missing edges in reset change only the gated clock.
   * - tile 6, 26
     - Capture gate of row 2 open (test enable stuck at 1), delay stage 8
       enabled in every cycle
     - No port shows it. Each extra load is overwritten before the next
       stage or the term register reads it, and those load only with a
       valid key.
   * - tile 15
     - Readout register ``acc_rd_data`` loaded in every cycle
     - No port shows it. The normalizer captures ``acc_rd_data`` exactly
       two edges after its request, where both versions hold the same
       shadow word.
   * - tile 100
     - Term gate of row 1 running in every cycle out of reset
     - No port shows it, as for 6 and 26.
   * - tile 102
     - First markers of the delay line not reset
     - No legal stimulus. A stale marker leaves the 11 stages within 11
       edges, and it matters only at a T13 edge with a valid key. After a
       core reset the K/V banks are empty (Interface Specification, section
       6.2), so no key can be issued for at least 1,024 load beats.
   * - tile 109
     - Row 3 of the idle Q set written by every Q beat
     - No legal stimulus. A tile receives the Q rows of a set in beat order,
       row n>>1 for beat n (Interface Specification, section 3.2), so row 3
       is written last, and a block starts only with its Q complete. A
       further Q beat waits or is dropped before it reaches the tiles, and
       a core reset restarts the count at row 0.

Survivors 2, 6, 15, 26, 90, 95, 100 and 105 change only when a tile's
gated clocks run, which Specification, section 7.5, now states. They stay
survivors because the bench cannot watch those clocks (section 1).

4 Checks seen to fail
=====================

Each check was run once on a damaged copy of the RTL in
``build/h_mutants/bad``, with the bench built as sign-off's bench check
builds it and all twelve runs. Every run of each copy failed. The damage and
the first failure line of the backpressure run are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Damage
     - First failure
   * - K/V enable of bank 1 slice 3 forced high outside reset
     - ``block 0: K/V bank 1 slice 3 read 664 times, expected 0 to 0``
   * - Bias replica 2 enabled one edge early in each run of reads
     - ``block 3: bias replica 2 read 1027 times, expected 1024 to 1024``
   * - Codes bank 1 enabled in every cycle
     - ``1 SRAM reads in a cycle of the core reset``
   * - K/V enable of bank 1 slice 3 forced high, as mutant 23
     - ``1 SRAM reads in a cycle of the core reset``
   * - Bank 0 gate enable forced high
     - ``K/V bank 0 clock ran in a cycle with no access``
   * - Reset term removed from the bank gate enables
     - ``K/V bank 0 clock gave no edge in the core reset``
   * - Bias replicas renamed (``g_replica``)
     - ``unknown 256x32 macro mushroom_attn_tb.dut.u_gather.g_replica[0].u_sram.u_macro``

The early bias enable adds one read per run of consecutive reads. The
blocks of the workload run read back to back, so that run shows it only at
its last block, where the bounds meet (3,073 reads against 3,072). Before
the last block the bound of the next two blocks hides a few extra reads,
and only the count at the end of the play is exact.

5 Gate simulation
=================

Gate simulation ran with ``--only gatesim`` at both levels, and with the
macro check at the top, in ``build/h_mutants/top_gatesim`` and
``build/h_mutants/tile_gatesim``. Both passed, 24 of 24 items at each level
(every run on the synthesized and the final netlist, from three random
starts and from all ones), and the macro check passed 15 of 15 items. The
bench found all 14 SRAMs under their netlist names. The workload run on the
final top netlist from all ones printed the following line::

    workload: SRAM reads at the end: K/V reads 1536 and 1536, codes reads 1536 and 1536, bias reads 3072 per replica

The project's own reset and scan checks also compile the SRAM models. The
reset check on the RTL and on the synthesized netlists, and the scan shift
of the routed top, ran once with the changed models in the simulator of
``tools/``, with their logs in ``build/h_mutants/own``, and passed.

6 Not run
=========

The whole sign-off was not run on these changes. Gate simulation of both
levels and the macro check of the top, which reads the SRAM models, ran
once at the end (section 5). The power check, which simulates the
workload with the same models, was not run. No bench run was added, because
each level already has the twelve runs that sign-off allows.
