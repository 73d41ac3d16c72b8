=====================================
Six-row derivative q6: power closure
=====================================

The first full pass of the derivative drew 179.64 mW at the workload
against the goal of 166 mW (run record ``q6_first_pass``). This record
holds the search for the power at its causes, the one attempt that was
made, its sign-off runs and the flat skew that the same layouts closed
(design review, findings Q8 and Q9).

1 Where the power went
======================

The breakdown of the first pass (``make power-breakdown`` on the sign-off
folders of attn_tile-q6 and mushroom_attn-q6) put 83.12 mW in the eight
tiles, 29.28 mW in the SRAMs by their Liberty, 42.0 mW of stated SRAM power
and 25.27 mW in the top's own cells. The tiles came first, since each
milliwatt of a tile is eight at the top.

Half of the tile's 10.39 mW was its 5,492 scan flops (5.07 mW), almost all
of it internal power of the clock pin: a flop clocked in a cycle costs
about 0.9 uW at the workload whether its value changes or not, and a flop
of a gated register that rests costs about 0.02 uW (the shadow
accumulators). Per register group of ``power/instances.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Registers of the tile (first pass)
     - Flops
     - Power (mW)
     - Per flop (uW)
     - Clocked
   * - ``g_row[*].u_score.aligned``, T2
     - 888
     - 1.320
     - 1.49
     - with a key
   * - ``g_row[*].u_accum.acc``
     - 1,056
     - 0.943
     - 0.89
     - with a key
   * - ``g_row[*].u_accum.term``
     - 840
     - 0.881
     - 1.05
     - with a key
   * - ``u_delay.g_stage[*].data``
     - 352
     - 0.561
     - 1.60
     - with a key, in every stage
   * - ``g_row[*].u_accum.shadow_acc``
     - 1,056
     - 0.019
     - 0.02
     - once a block

The T2 register held four aligned products of 37 bits a row, 28 of them
copies of a 9-bit product's sign, and the delay line moved every value of
a key through 11 registers. Both are clocked with every key, 88% of the
cycles of this workload, so their flops cost power without carrying
information that a narrower or stationary register could not hold.

At the top, every SRAM's Liberty charges its clock pin in every cycle
(1.345 pJ an edge on fakeram7_256x32). The six bias replicas and two codes
banks sat on the free-running clock, 2.29 mW each, and the four K/V slices
of a bank shared one gate, so a K/V beat clocked all four. The load
feeder's K/V, Q and bias data registers loaded every beat, whatever its
kind, so the 128-bit Q bus to the eight tiles and the data pins of the K/V
macros switched with every codes and K/V beat. The top's hold cells (1,957, 0.34 mW) were too
small a share to be a cause.

2 The attempt
=============

One attempt was made, a set of four changes, each at one of the causes
above and each keeping the function and the cycle timing at every port
(Specification, section 14.11):

- every SRAM behind a clock gate of its own, enabled in cycles with a read
  or a write (eight K/V slices, two codes banks, six bias replicas);
- the load feeder's K/V write data, Q data and bias write data behind
  gates that open only with a beat of their kind;
- the tile's T2 register holding two 38-bit pair sums instead of four
  37-bit aligned products (76 flops a row instead of 148);
- the tile's value delay as a ring of 11 entries written in place, with a
  one-hot slot register, instead of 11 stages.

With the change, the tile's RTL outgrew the outline of the RTL freeze by
0.5% when the core was sized from synthesis again, so the tile's floorplan
now keeps the frozen outline (``frozen_outline`` in the derivative's
settings), which its limits hold as a goal. The SRAM clock pins behind
their gates are fed early by the measured delay to the pin, as the K/V
banks' were, with the product's lead of 40 ps (section 4).

The locked testbench passed the changed RTL at every run, and the layout
tool's timing was met at both levels before sign-off.

3 Sign-off
==========

Both levels were built with the RTL patch, settings and scripts of the
commit that adds this record and signed off with ``--record``
(runs/signoff.csv). The figures are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - attn_tile-q6, first pass
     - attn_tile-q6
     - mushroom_attn-q6, first pass
     - mushroom_attn-q6
   * - power_mw
     - 10.386
     - 8.588
     - 179.64
     - 161.60
   * - Setup, hold slack
     - +41.2, +14.2 ps
     - +37.5, +14.0 ps
     - +39.5, +9.8 ps
     - +51.4, +6.7 ps
   * - Cells from synthesis
     - 30,795
     - 32,290
     - 30,732
     - 30,677
   * - Die area
     - 9,010.5 um2
     - 9,010.5 um2
     - 112,380 um2
     - 112,380 um2
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - FAIL on power_mw
     - SIGNOFF PASS

attn_tile-q6 gave SIGNOFF PASS. The top's first run of the attempt, with
a lead of 25 ps at the SRAM clock pins, met the power goal at 161.81 mW and
failed only because ``signoff/pending`` still held the row of the first
pass's miss (``nothing fails under the pending row ... remove the row``).
The row was removed, the lead went back to 40 ps (section 4), and the top
was built and signed off again: SIGNOFF PASS at 161.60 mW (the figures in
the table). A sign-off of the tile's function checks with the gating bench
of the q6 tests as an extra bench followed (section 5).

The breakdown before and after, by class, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Tile, first pass
     - Tile
     - Top own cells, first pass
     - Top own cells
   * - Clock tree buffers and inverters
     - 1.607
     - 1.348
     - 3.616
     - 3.563
   * - Clock gates
     - 0.125
     - 0.111
     - 0.023
     - 0.047
   * - Flops
     - 5.088
     - 3.966
     - 11.390
     - 11.153
   * - Hold and delay cells
     - 0.112
     - 0.053
     - 0.341
     - 0.251
   * - Repair buffers
     - 0.577
     - 0.578
     - 5.075
     - 4.357
   * - Logic
     - 2.878
     - 2.533
     - 4.828
     - 4.933
   * - Total
     - 10.386
     - 8.588
     - 25.273
     - 24.305

The top's 161.60 mW are eight tiles at 8.588 mW (68.70 mW), 26.60 mW of
SRAM power by Liberty (29.28 before), the stated 42.0 mW and 24.30 mW of
own cells. The tile's flops fell by 421 and their power by 1.12 mW, and
its logic by 0.35 mW; its 32 query data flops drew 0.033 mW against
0.048 mW. The top's repair buffers fell by 0.72 mW with the Q and K/V data
buses quiet between their beats. The top now has 3,593 SLVT logic cells
against 803, and 1,903 hold cells against 1,957. The SLVT share is judged
by the own checks.

4 Flat skew
===========

The first pass's flat skew was 103.2 ps at SS, from a bias SRAM's clock
pin, led 40 ps by design, to the broadcast repeaters (review Q9). With
every SRAM behind its own gate, the tree was built anew around the gates,
and the first top of the attempt, with a lead of 25 ps, read 59.0 ps of
skew at SS. The lead costs hold repair at the SRAM inputs, so the same top
was laid out again with 25 and 40 ps and the hold cells on paths into SRAM
input pins were counted in the routed netlists:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Lead
     - SRAM input pins behind hold cells
     - Hold cells on them
     - Hold cells of the top
   * - 25 ps
     - 84
     - 109
     - 2,314
   * - 40 ps
     - 25
     - 25
     - 1,903

The lead stays 40 ps, as in the first pass, so the SRAMs need no more hold
repair. ``make q6-flat-timing`` on the sign-off netlists and parasitics of
the final top read:

.. code-block:: text

   corner      SS
   mode        func
   setup       WNS     37.5 ps  TNS        0.0 ps
   hold        WNS     26.9 ps  TNS        0.0 ps
   insertion      419.9 ps at u_load.bias_write_data[13]$_DFF_P_/CLK (limit 595)
   earliest       345.7 ps at g_bank[0].g_slice[2].u_sram.u_macro/clk
   skew            74.1 ps over 50429 sinks (limit 100)
   corner      FF
   hold        WNS      6.2 ps  TNS        0.0 ps
   insertion      247.5 ps at u_load.bias_write_data[13]$_DFF_P_/CLK (limit 595)
   skew            48.1 ps over 50429 sinks (limit 100)
   flat timing: PASS

Shift mode gave the same insertion and skew, and T0 to T11 met setup and
hold at both corners. The row ``q6_flat_skew`` left ``signoff/pending``.

5 Runs that failed
==================

Three runs of the attempt failed and decided a change.

- The tile's first sign-off of the changed RTL failed ``rtl``, ``goals``
  and ``record``. Synthesis read the value ring's entries, one array
  written under eleven clocks, as a memory (``$mem_v2 ... in no Liberty
  file``), so each entry became a register of its own generate block. The
  floorplan had sized the core from the larger synthesis again, to a die
  of 9,056.5 um2 against the goal of 9,010.5 (``die_area_um2 9056.5 (at
  most 9010.5)``), so the tile now keeps the frozen outline. ``record``
  failed only because the figures had moved from the first pass; the
  deciding run wrote them with ``--record``.
- The first top of the attempt (lead 25 ps) failed only on the stale
  pending row of the power goal (section 3).
- The first run of the q6 checks after sign-off on these layouts failed 3
  of 12: the hand-off read-back (FF setup slack 4.2 ps off sign-off's,
  because the constraints written at SS count the port budgets from
  another register than sign-off's FF run does, and the late
  clock-to-output of ``scan_out[19]`` 2.6 ps early at FF in a top model
  built on the tile's views), the spare-area probe (its 20 um2 left the
  larger tile inside its bar, 58.17% to 58.40%) and the top's equivalence
  proof (undecided after 6 minutes without the stage ladder). The
  hand-off now carries constraints for each corner and a top Liberty
  written on the flat netlist, the probe adds 100 um2 for q6, and the
  proof reads the ladder (``stage_boxes=1``). The next run passed 12 of
  12, and so did the release (run record ``release_1_5``).

A layout-only trial of the top with the 40 ps lead, in a scratch copy,
gave the 40 ps counts of section 4 before the top was built again with
that lead, and the rebuilt top came out the same (25 SRAM input pins, 1,903
hold cells).

6 Not run or left open

======================

The tile's mutants at the release bars count only the design's testbench,
which gives 29 of 30 and 14 of 20, exactly the control bar. The gating
bench catches the control survivors but one (the reset of the delay line's
first markers, which no pin or gate shows) and counts only outside a
release. The hold cells on paths into SRAM input pins were counted by
following hold cells back from each SRAM input pin in the routed netlists
(``final.v``); the first pass's count was not taken before its layout was
replaced.
