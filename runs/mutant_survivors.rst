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
The own clock-gating check watches every clock gate of the RTL outside
sign-off and catches nine of the ten tile survivors (section 6).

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

Sign-off's bench does not watch the clock gates of the tile, the center,
the normalizer and the port buffers. Their gated clocks reach no macro
pin, and sign-off's design check fails a bench that reaches inside the
design. A copy of the bench with one reference to
``dut.g_tile[0].u_tile.read_clk`` failed that check as follows::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/mushroom_attn_tb.sv:1638 dut.g_tile

The flat netlists of gate simulation have no such names either. Sign-off's
bench therefore checks only the bank clocks of the top against
Specification, section 7.5. The other gates are checked on the RTL by the
own clock-gating check of section 6, which runs outside sign-off.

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
   * - tile 2, 90, 105
     - Reset term removed from the enable of delay stage 5 and of both Q
       sets of row 1
     - No port shows it. The registers behind these gates have no reset and
       are read only after a valid key or a Q write has loaded them, so
       the missing edges in reset change only the gated clock.
   * - tile 95
     - T3 score gate of row 0 enabled in every cycle (``rst_n`` stuck at 0
       in its ``!rst_n`` term)
     - No port shows it. The aligned products change only with a valid
       key, so each extra load writes the score that the register already
       holds.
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
survivors of sign-off's draw, because its bench cannot watch those clocks
(section 1). The own clock-gating check catches each of them, and 109 as
well (section 6).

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

6 Clock-gating check
====================

``make clock-gating``, one of the own checks, runs the bench of sign-off
unchanged under a top of its own (``gating_tb`` in ``tb/gating``) with the
tests workload, short_blocks and core_reset, and writes
``build/checks/clock_gating.summary``. A watch on each of the 401 clock
gates of the RTL (48 in each tile and 17 in the top) compares the rising
edges of the gated clock at every core edge with the edges that
Specification, section 7.5, gives for that gate. A module bound into
``attn_clock_gate`` enrolls every gate of the design, and a gate without a
watch fails the run. The watches reach inside the design by name, so the
check runs on the RTL only and stays out of sign-off's bench.

A gated clock must give an edge at every core edge while its level is in
reset (the tile pin ``core_rst_n`` in a tile, ``core_rst`` in the top), and
outside reset exactly at the edges where its unit works. Every other
outcome fails the run: an edge while the unit is idle, a missing edge in
reset or in work, an edge between core edges, an unknown gated clock and a
test enable that is not low. A gate that has no work in a run also fails
it, so that a gate stuck closed cannot pass unexercised. Checking starts
when the first reset has been held for two edges, and the target fails
when a run ends without BENCH PASS or without the check's PASS line.

6.1 Rule per gate class
-----------------------

Each class is modelled from the signals at its unit's boundary, as listed
in the following table. A signal sampled at core edge n (its value just
before that edge) gives the edges listed, and a reset clears the model as
it clears the unit's markers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 44

   * - Class
     - Gates
     - Reference
     - Edges outside reset
   * - Key pipeline
     - 280
     - ``kv_valid`` at the tile pins
     - n+1 to n+3 (T1 to T3), n+k (V delay stage k) and n+11 to n+13
       (T11 to T13), one edge per valid key and row
   * - Q sets
     - 64
     - ``q_valid``, ``q_row``, ``kv_valid`` and ``kv_first`` at the tile
       pins
     - n+1 for row ``q_row``, in the set that is idle. The set in use
       changes with each first key.
   * - Shadows
     - 32
     - ``bc_copy`` at the tile pins
     - n+2
   * - Readout
     - 8
     - ``acc_rd_valid`` at the tile pins
     - n+1
   * - K/V banks
     - 2
     - ``read_valid`` and ``read_bank`` of the sequencer, ``kv_write_valid``
       and ``kv_write_bank`` of the load feeder
     - n, for the bank read or written
   * - Center
     - 1
     - ``launch_valid``, ``launch_last`` and ``shadow_busy``
     - n+4 to n+9 of each key, and every edge while a copy waits (from
       n+10 of the block's last key to the edge that issues ``bc_copy``)
   * - Normalizer
     - 1
     - ``acc_rd_valid`` towards the tiles
     - n+2 (capture) to n+11 (last divider stage)
   * - Load buffer
     - 3
     - ``ld_valid`` and ``ld_ready`` at the top pins
     - n+1, in entry w mod 3, where w counts the beats since reset
   * - Codes staging
     - 8
     - ``codes_take`` of the load feeder
     - n, in entry w mod 8, where w counts the codes beats since reset
   * - Output queue
     - 2
     - ``result_valid`` of the normalizer
     - n at every eighth result, in the two entries by turns

6.2 Result on the RTL
---------------------

The check passed on the working tree over commit 3ec3b7b. Three class
lines and the verdict of the workload run read as follows::

    class             gates reset_edges reset_due work_edges work_due  extra missing other idle
    tile key pipeline   280        3080      3080     860160   860160      0       0     0    0
    tile Q sets          64         704       704        384      384      0       0     0    0
    tile readout          8          88        88       1536     1536      0       0     0    0
    401 gates, 0 failing, 881241 expected edges PASS

The 860,160 pipeline edges are one edge per key and row for 3,072 keys and
280 gates. The three runs are listed in the following table. The whole
target took 3.1 s on four cores, and at most 14 s on a survivor's copy.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Core cycles
     - Core resets
     - Edges checked
   * - workload
     - 5,826
     - 0
     - 881,241
   * - short_blocks
     - 5,256
     - 0
     - 33,037
   * - core_reset
     - 58,334
     - 185
     - 345,274

The check also passed once, outside make, on all twelve runs of the
design's bench list, with the logs in ``build/h_gating``.

6.3 Tile survivors
------------------

Each tile survivor was applied as sign-off drew it to a copy of the RTL in
``build/h_gating/mutants`` and checked with ``make clock-gating``, with
``GATING_RTL`` set to that copy and the summaries in
``build/h_gating/make``. Where the draw names one row of a score or
accumulator module, the copy passes the row index to that module as a
parameter. For survivor 6 the copy ties pin SE of the one cell high
through a parameter of ``attn_clock_gate``, so that the watched
``test_enable`` stays low as in the draw. The bench passed every run of every survivor. The results are
listed in the following table, with the counts of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Survivor
     - Change
     - Result
   * - 2
     - Reset term removed from the enable of delay stage 5
     - Caught by the clock-gating check: 88 missing edges in reset
   * - 6
     - Pin SE of the cell of the T11 capture gate of row 2 stuck at 1
     - Caught by the clock-gating check: 21,904 edges while idle
   * - 15
     - ``read_valid`` stuck at 1, so the readout register loads in every
       cycle
     - Caught by the clock-gating check: 44,944 edges while idle
   * - 26
     - Enable of delay stage 8 stuck at 1
     - Caught by the clock-gating check: 21,904 edges while idle
   * - 90
     - Reset term removed from the enable of Q set 1 of row 1
     - Caught by the clock-gating check: 88 missing edges in reset
   * - 95
     - T3 score gate of row 0 enabled in every cycle
     - Caught by the clock-gating check: 21,904 edges while idle
   * - 100
     - ``!rst_n`` inverted in the enable of the T12 term gate of row 1
     - Caught by the clock-gating check: 88 missing edges in reset and
       21,904 edges while idle
   * - 102
     - First markers of the delay line not reset
     - Not caught, and all three runs passed. The first markers feed no
       gate enable, only the restart of the T13 accumulators, so no gated
       clock changes. The answer of section 3 stands.
   * - 105
     - Reset term removed from the enable of Q set 0 of row 1
     - Caught by the clock-gating check: 88 missing edges in reset
   * - 109
     - Row 3 of the idle Q set written by every Q beat
     - Caught by the clock-gating check: 288 edges while idle at the set
       gates of row 3

The first failure line of survivor 6 reads as follows::

    FAIL g_tile[0].u_tile.g_row[2].u_accum.u_capture_gate: edge while the unit is idle at core edge 16

6.4 Probes
----------

The check was also run on damaged copies that no survivor covers. Each
failed as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Damage
     - First failure
   * - T13 gate of row 3 never enabled outside reset
     - ``g_tile[0].u_tile.g_row[3].u_accum.u_acc_gate: no edge while the
       unit works``, and the bench failed too
   * - Normalizer gate enabled in every cycle
     - ``u_norm.u_gate: edge while the unit is idle``, with the bench
       passing
   * - Load buffer entry 1 written by every beat
     - ``u_load.g_buffer[1].u_gate: edge while the unit is idle``, and the
       bench failed too
   * - One more clock gate in each tile (``u_spare_gate``)
     - ``gating_tb.bench.dut.g_tile[0].u_tile.u_spare_gate.u_census: clock
       gate without a watch``
   * - RTL list holding only ``attn_clock_gate.sv``
     - ``FAIL bench verdict missing or failed`` in each run, after the
       compile error

7 Not run
=========

The whole sign-off was not run on these changes. Gate simulation of both
levels and the macro check of the top, which reads the SRAM models, ran
once at the end (section 5). The power check, which simulates the
workload with the same models, was not run. No bench run was added, because
each level already has the twelve runs that sign-off allows.

The clock-gating check has the following limits:

- It runs on the RTL only, because the flat netlists have no gate names.
- The references of the K/V banks and of the codes staging are the same
  signals that build the gate enables, and the center reads
  ``shadow_busy``. A fault in these signals themselves is not seen by this
  check. The bench's read counts cover the K/V banks.
- Shift mode is not run, and the check holds every test enable low.
- ``make clock-gating`` runs three of the twelve bench runs. The
  simulator runs at its default number of threads, as in the reset and
  scan checks.
- Survivor 102 is not caught (section 6.3).
