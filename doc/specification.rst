.. -----------------------------------------------------------------------------
.. specification.rst : mushroom-attn block specification
.. -----------------------------------------------------------------------------

===========================
mushroom-attn Specification
===========================

1 Design
========

mushroom-attn computes dense attention for one head over a node tile of up
to 256 graph nodes, with a head dimension of 32 and a structural bias added
to each score. Q, K and V arrive as FP8 E4M3 on a tagged load port, and the
results leave as BF16 on an output port. The softmax scale and log2(e) are
folded into Q upstream, so each weight is 2 raised to the biased score minus
the row's running maximum.

A query block of ROWS query rows is processed against the keys of one node
tile at one key per cycle. ROWS is fixed at 4 (section 11). A node tile holds
N nodes (1 to 256). Keys at or beyond N are not processed, so each row has at
least one key and a full tile takes 256 cycles per block. Every figure in
this document is for ROWS = 4 unless it is written as a formula.

1.1 Levels and instances
------------------------

The design is hardened at two levels, which are listed in the following
table. The cell counts are those reported by synthesis in the run record
first placement.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 12 44

   * - Level
     - Module
     - Instances
     - Cells
     - Contents
   * - tile
     - ``attn_tile``
     - 8 (upper row R0, lower row MX)
     - 21,012 each
     - Two Q register sets, partial Q.K sums, V delay line, P.V
       accumulators and their shadow copy for dimensions 4t to 4t+3
   * - top
     - ``mushroom_attn``
     - 1
     - 23,285 of its own
     - Center, bias gather, load and output feeders, normalizer, register
       port, reset logic and 14 SRAMs

With the tiles included the design holds 191,381 cells after synthesis,
against the plan's estimate of 224,000. With the cfg pin guard of section
7.8 the top synthesizes to 23,208 cells of its own (run record
``cfg_pin_guard``). The top's own logic lies above the
plan's estimate of 16,000, as discussed in the run record first placement.
One tile master serves all eight places, and the lower row uses mirrored
instances.

1.2 Data flow
-------------

In each cycle the top reads key j from the active K/V bank (512 bits) and
sends each tile its 32-bit K slice and 32-bit V slice. Each tile forms ROWS
partial scores over its four dimensions. The center sums the eight partial
scores of each row, adds the structural bias selected by the codes of key j,
updates the running maximum and computes the weight. Weight and shift are
broadcast back to all tiles, where they meet V of key j at the end of the
tile's delay line and are accumulated. At the end of a block the
accumulators and the running sums are copied to shadow registers, and the
normalizer divides and rounds them to BF16 while the next block runs.

2 Pipeline
==========

2.1 Stage table
---------------

Slot s is the cycle whose clock edge issues the K/V SRAM read of key j. Each
stage below is named by the edge that writes its register, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Stage
     - Edge
     - Level
     - Work
   * - rd
     - s
     - top
     - K/V read of key j in the active bank (four macros, 512 bits)
   * - ln
     - s+1
     - top
     - K/V slices registered in the band, launched towards the tiles
   * - T0
     - s+2
     - tile
     - K and V slices captured, with the valid and first markers
   * - T1
     - s+3
     - tile
     - Sign, exponent sum and 4x4 mantissa product of 16 pairs. The first
       marker switches the Q set here.
   * - T2
     - s+4
     - tile
     - Products aligned to fixed point
   * - T3
     - s+5
     - tile
     - Four products of each row summed into the partial score register
       (``ps_score``) at the inner edge
   * - T4
     - s+6
     - top
     - Partial scores captured in the center, bias words registered
   * - T5
     - s+7
     - top
     - Eight partial scores and the bias summed (x, 43 bits)
   * - T6
     - s+8
     - top
     - Running maximum, shift and exp2 argument
   * - T7
     - s+9
     - top
     - exp2 table read
   * - T8
     - s+10
     - top
     - exp2 interpolation and right shift, giving the weight p
   * - T9
     - s+11
     - top
     - Broadcast launch register and running sum update
   * - T10
     - s+12
     - top
     - Broadcast repeater registers in the band, one set per tile
   * - T11
     - s+13
     - tile
     - Weight and shift captured (``bc_`` inputs registered)
   * - T12
     - s+14
     - tile
     - Weight times V mantissa, aligned into a term
   * - T13
     - s+15
     - tile
     - Accumulator update, acc = (acc >>> shift) + term

2.2 Round trip
--------------

The round trip is counted from the edge that captures a key slice in a tile
(T0) to the edge that captures its weight and shift in every tile (T11). It
is 11 cycles against the limit of 12 (parameter ``ROUND_TRIP``, legal up to
12). V waits 11 cycles in the tile's delay line, so V of key j leaves the
delay line in the cycle in which its weight and shift leave the T11
registers. The valid and first markers travel with V. The spare cycle is
kept for one more repeater stage if placed timing asks for it, and the stage
count and the delay line length are set by the one parameter.

The running maximum update at T6 is a one-cycle loop by definition. The loop
holds only a 25-bit signed compare and a multiplexer, because the exp2
argument and the shift are formed beside the compare (section 3.4).

2.3 Bias gather
---------------

The bias gather is addressed by the key counter, not by data. The code read
of key j is issued at edge s+3, which is ``CODE_LAG`` = 3 cycles after its
K/V read. The code word is registered at s+4, and the ROWS bias replicas are
read at s+5, replica r addressed by the code byte of row r. The bias words
are registered at s+6 (T4) and are added to the partial scores at T5.

2.4 Accumulation and shadow copy
--------------------------------

At T13 a valid key updates each accumulator. The first key of a block loads
the term, and each later key adds the term to the rescaled accumulator.
Without a valid key the accumulators hold. The shadow copy (``bc_copy``)
travels with the broadcast, so at T13 the shadow takes the accumulator value
from before that edge's update. The copy may therefore coincide with the
first key of the next block. The center copies its running sums into a
shadow of its at the same point of the key stream.

3 Number formats
================

The reference model defines each bit of the data path as given in this
section. The formats are summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Quantity
     - Format
     - LSB
     - Where
   * - Q, K, V operand
     - FP8 E4M3, bias 7, subnormals, no infinity
     - 2^-9
     - load port
   * - Product
     - 37-bit two's complement, exact
     - 2^-18
     - tile T1 to T2
   * - Partial score
     - 39-bit two's complement, exact
     - 2^-18
     - tile T3
   * - Bias
     - 32-bit two's complement
     - 2^-18
     - bias table
   * - Row score x
     - 43-bit two's complement, exact
     - 2^-18
     - center T5
   * - Running maximum m
     - 25-bit signed integer
     - 1
     - center T6
   * - Shift
     - 6-bit unsigned, 63 clears
     - 1
     - center T6
   * - Weight p
     - 16-bit unsigned, 1 integer and 15 fraction bits
     - 2^-15
     - center T8
   * - Running sum l
     - 24-bit unsigned, 9 integer and 15 fraction bits
     - 2^-15
     - center T9
   * - Accumulator
     - 44-bit two's complement
     - 2^-24
     - tile T13
   * - Result
     - BF16
     - 
     - normalizer

3.1 FP8 operand
---------------

An operand byte b has the sign s = b[7], the exponent field e = b[6:3] and
the mantissa field m = b[2:0]. The integer mantissa and exponent are
defined as follows::

    M     = (e == 0) ? m : 8 + m          (0 .. 15)
    E     = (e == 0) ? -9 : e - 10        (-9 .. 5)
    value = (-1)^s * M * 2^E

The largest magnitude is 448 (0.1111.110) and the smallest is 2^-9. The
pattern S.1111.111 is NaN. A NaN operand is taken as zero, and ERRORS.NAN is
set when it is used (section 3.9).

3.2 Product and partial score
-----------------------------

For row r and dimension d the tile forms the product
P = Mq * Mk (0 to 225), shifted left by Eq + Ek + 18 (0 to 28), with the
sign sq XOR sk. The product is exact with an LSB of 2^-18, and its magnitude
is below 2^36. The partial score S(t, r) of tile t is the sum of the four
signed products of its dimensions, held exactly in 39 bits.

3.3 Row score and bias
----------------------

The center forms x(r) as the sum of S(t, r) over the eight tiles plus the
sign-extended bias word of row r. x is exact in 43 bits with an LSB of 2^-18.
The bias covers -8192 to 8192 - 2^-18. The integer and fraction parts are
defined as follows::

    floor(x) = x >>> 18        (arithmetic, 25-bit signed)
    frac(x)  = x[17:0]         (unsigned, LSB 2^-18)

3.4 Running maximum, shift and exp2 argument
--------------------------------------------

Each row keeps a running maximum m, which is empty at the start of a block.
Keys are taken in key order j = 0 to N-1, and each key is handled as
follows::

    fl = floor(x)
    j == 0:  newmax = 1            m' = fl
             shift  = 0
    j >  0:  newmax = (fl > m)     (signed compare)
             m'     = newmax ? fl : m
             shift  = newmax ? min(fl - m, 63) : 0
    f = x[17:0]
    k = newmax ? 0 : min(m - fl, 63)

The weight of the key is 2^(f * 2^-18) * 2^-k.

3.5 exp2
--------

The exp2 table has 65 entries, generated in double precision as follows::

    TAB[i] = floor(2^(i/64) * 2^20 + 0.5)      i = 0 .. 64

TAB[0] is 1048576 and TAB[64] is 2097152. All entries fit 22 bits, and the
entries below i = 64 are below 2^21. The table is the generated module
``attn_exp2_table``, which is committed with its generator. The fraction f
is split into the index i = f[17:12] and the remainder r = f[11:0], and the
weight is formed with truncation as follows::

    y = TAB[i] + floor((TAB[i+1] - TAB[i]) * r / 4096)     (2^20 <= y < 2^21)
    p = (5 + k >= 22) ? 0 : floor(y / 2^(5 + k))

p is at most 65535, and it is at least 2^15 for the key that sets the
maximum.

3.6 Running sum
---------------

The running sum of each row is updated with a logical right shift and
truncation::

    j == 0:  l = p
    j >  0:  l = ((shift == 63) ? 0 : l >> shift) + p

l cannot overflow because each p is below 2 and a block has at most 256
keys. l is at least 2^15 at the end of a block.

3.7 Accumulator
---------------

For row r and dimension d each key gives an exact term, and a NaN V gives a
term of zero::

    term = (-1)^sv * (p * Mv) << (Ev + 9)          (LSB 2^-24)
    j == 0:  acc = term
    j >  0:  acc = ((shift == 63) ? 0 : acc >>> shift) + term

The product p * Mv has at most 20 bits and the shift is 0 to 14, so the
magnitude of a term is below 2^34. The arithmetic shift truncates towards
minus infinity. Note that a shift of 44 to 62 leaves 0 or -1, not 0. The
accumulator cannot overflow 44 bits.

3.8 Result
----------

At the end of a block each row and dimension gives the result
acc / l * 2^-9, rounded to BF16 with round to nearest, ties to even. The
rounding is defined on the exact rational value::

    acc == 0:  result = 0x0000          (+0, never -0)
    otherwise: sign = (acc < 0)
               q    = |acc| / (l * 2^9)
               E    = floor(log2(q))
               mant = round_half_even(q / 2^(E - 7))   (128 .. 256)
               mant == 256:  mant = 128, E = E + 1
               result = {sign, (E + 127)[7:0], mant[6:0]}

No overflow and no subnormal result can occur, because l is at least 2^15
and the accumulator is bounded as in section 3.7.

3.9 NaN status
--------------

ERRORS.NAN is set when a NaN operand is used. A Q NaN is used when its block
runs, and a K or V NaN is used when its key is processed (j < N). NaN
operands in keys at or beyond N, or in a Q set of a block that never starts,
do not set the bit.

4 Memories
==========

4.1 Memory list
---------------

All 14 SRAMs stand in the top's central band, each behind the wrapper
``attn_sram_256x128`` or ``attn_sram_256x32``. They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 28 32

   * - Memory
     - Macro
     - Count
     - Word
     - Use
   * - K/V
     - fakeram_256x128
     - 8
     - 16 dimensions of one key
     - Banks A and B, each with K 0-15, K 16-31, V 0-15 and V 16-31
   * - Codes
     - fakeram7_256x32
     - 2
     - The codes of key j, row r in bits 8r+7:8r
     - One bank per query block, alternating
   * - Bias
     - fakeram7_256x32
     - 4
     - Bias word of one code
     - One replica per row, all written with the same word

The macros' shipped Verilog models OR each write into the array, so the
testbench uses the project's models, which read before they write. The
macros' Liberty exists only for the typical corner, so they carry a 10%
timing derate and any figure that rests on them is an estimate.

4.2 K/V banks
-------------

A K/V bank holds all 256 keys of a node tile whatever N is, and takes 1,024
load beats. Loads go to the bank under the load pointer, which starts at
bank A and moves to the other bank when the current bank becomes full. A
job reads its bank for each of its blocks and releases it when its last block
issues its last K/V read. Loading the next node tile is hidden when a node
tile serves enough query blocks. The planned workload has 64 blocks per node
tile (every node of the tile as a query), which gives 16,384 cycles for 1,024
load beats.

4.3 Codes banks
---------------

Block b reads codes bank b mod 2. The codes banks are the tightest resource
of the design, because in each block one bank takes 256 reads and the
other takes 256 writes. The timing of a bank with blocks starting every 256
cycles is as follows, where block b starts (issues its first K/V read) in
cycle S:

1. Block b reads its codes bank in cycles S+3 to S+258 (``CODE_LAG`` after
   its K/V reads).
2. The bank is released after the read in S+258, and the fill for block b+2
   writes it from cycle S+259, one word per cycle.
3. Block b+2 starts in cycle S+512, and its first code read is in S+515.
   The fill has then had 253 cycles, so 3 words remain, and they are written
   in cycles S+512 to S+514.

Because a single-port bank is read in each cycle from a block's first code
read onwards, a word that is not written by then cannot be written later.
This is the reason for start rule 3 (section 5.2), which lets at most
``CODE_LAG`` = 3 words remain unwritten at a block start and requires them
to be in the staging FIFO already. The fill has priority on its bank and writes one word per
cycle without bubbles while the FIFO holds data. A codes beat carries four
words, so the fill consumes one beat every four cycles. The staging FIFO
holds 8 beats. Each block takes 64 codes beats whatever N is, so the codes
fill also limits short node tiles to one block per 256 cycles.

4.4 Q sets
----------

Each tile holds two Q sets. Q beats always write the idle set, and the
active set toggles when the first key of a block reaches T1. After reset
set 0 is active, so the Q of the first block is written to set 1. A Q set is
complete when all 2 * ROWS beats of its block have been written into all
tiles.

4.5 Bias tables
---------------

The bias table has 256 entries, one per code byte, and is written to all
replicas together. A bias beat writes its four words on four consecutive
cycles. The table is loaded only while no job is in the queue and is kept
through a core reset.

5 Flow control
==============

5.1 Jobs
--------

A job is one node tile (one K/V bank) against a number of query blocks.
``ctl_start`` queues a job and samples the NODES and BLOCKS registers. The
k-th job since reset uses K/V bank k mod 2, and blocks are numbered from
reset across jobs. The queue holds two jobs. A job stays in the queue from
its ``ctl_start`` until its ``ctl_done``, so a job whose blocks have all
started keeps its place while its results drain. The next block to start
belongs to the oldest job in the queue that still has blocks to start. The
port behaviour is given in the Interface specification, section 4.

5.2 Block start rule
--------------------

A block starts in a cycle only when all of the following hold:

1. Its job is the oldest job in the queue with blocks left to start, and
   its K/V bank is full.
2. Its Q is complete in the idle Q set of all tiles.
3. At most ``CODE_LAG`` words of its codes bank remain unwritten, and these
   are already in the staging FIFO (all 64 codes beats of the block have
   been taken).
4. No earlier block has started without being copied, or exactly one has
   and the shadow registers are free. The shadow is free once the
   normalizer has read all entries of the previous copy.
5. No block is issuing keys, and no block started in the previous cycle.
6. The core is not in reset.

Once started, a block issues keys 0 to N-1 on consecutive cycles and does not
stall. Rule 5 matters only for N = 1, because a longer block issues keys in
the cycle after its start. ``ctl_stall`` is high in a cycle when no block is
issuing keys, a job in the queue has blocks left to start, and the start
rule fails. It does not rise while a block is issuing keys, even if the next
block's codes are still arriving. The sustained workload (N = 256, codes
beats at one per four cycles, ``out_ready`` high) starts a block every 256
cycles.

5.3 Shadow copy and backpressure
--------------------------------

The center issues the copy for the oldest uncopied block at T9, once that
block's last key has passed T9 and the shadow is free. The copy moves all
tile accumulators and the center's running sums of that block into the
shadows at the same point of the key stream. While the shadow is busy the
copy waits, and the accumulators keep the result because rule 4 keeps the
next block from starting. A block that starts with one uncopied block ahead
of it finds the shadow free, so the copy of that earlier block cannot wait,
and a third block can never clear a result that waits for the shadow.
Output backpressure therefore delays blocks but does not overwrite a result.
Once ``out_ready`` returns, the rate recovers within one block.

The normalizer reads the shadow row by row (row 0 dimensions 0 to 31, then
row 1) at one result per cycle at most, and frees the shadow after its last
read. It stalls without loss while the output feeder is full.

5.4 Load port waits and protocol errors
---------------------------------------

``ld_ready`` is held low only for waits that the running work ends by
itself. The next block to start is called ready by itself when its job is
queued, its K/V bank is full, its Q is complete in the idle Q set and all 64
of its codes beats are taken. It then starts without any further load beat.
The waits are the following:

1. A Q beat in the few cycles after a block start, until the Q switch has
   reached all tiles.
2. A codes beat while the staging FIFO is full.
3. The cycles in which a bias beat writes its words.
4. A Q beat that finds the next block's complete Q in the idle set, or a
   codes beat that finds complete codes of two unstarted blocks taken,
   while the next block is ready by itself.

Such a Q or codes beat is dropped only if the next block is still not ready
by itself 8 cycles after the beat reached the head of the port's buffer.
The 8 cycles cover the way of a ``ctl_start`` or a bank's last K/V beat to
the sequencer. Under any output backpressure a well-ordered stream therefore
never loses a beat. Any other beat that could only be taken after a later
load is a protocol error. It is taken, dropped and flagged in a sticky bit of
ERRORS at once, so the in-order load port cannot deadlock. The waits and the
error cases are given in the Interface specification, sections 3.3 and
3.4.

6 Floorplan
===========

6.1 Outline and arrangement
---------------------------

The die is near square, with an aspect ratio within 1:1.25. Four tiles
stand above and four below a central band of SRAMs and center logic. Tiles 0
and 1 are upper left, 2 and 3 lower left, 4 and 5 upper right and 6 and 7
lower right, so dimensions 0 to 15 lie in the west half and 16 to 31 in the
east half. The upper row is placed in R0 and the lower row in MX, so the
inner edge of each tile faces the band.

6.2 Main sizes
--------------

The sizes below were measured on the first placed layouts of both levels,
in the run record first placement.

The tile area follows from its cell count. Synthesis gives 21,012 cells of
2,960 um\ :sup:`2`, an average of 0.141 um\ :sup:`2` per cell. With every
flop swapped for its scan twin the cells take 3,240 um\ :sup:`2`, and taps
and placement repair bring the placed tile to 3,360 um\ :sup:`2`. At 58.3%
utilization the tile core is 62.586 x 92.070 um (5,762 um\ :sup:`2`), and a
margin of 1.08 um on every side gives the tile outline of
64.746 x 94.230 um (6,101 um\ :sup:`2`). The core is 1.47 times as tall as it
is wide, which keeps the die near square.

The band height follows from the K/V macros. A fakeram_256x128 macro is
16.72 um wide and 84 um tall, with all pins on one long side in M4. The
macros stand upright in the band, and about 8 um above and below them holds
the keep-outs and the band registers next to the tile edges, which gives a
band of 100.44 um. The macros block only M1 to M4, so the long buses of the
band cross them on M5 to M7.

The channel width follows from the load port, which is the widest bus that
runs between two tiles. Its 133 signals rise from the south pins through the
channel between tiles 3 and 6. The middle channels are 11.7 um wide
(11.718 um after the columns are snapped to the macro step), which gives 244
tracks on M5 (48 nm pitch) and 183 on M7 (64 nm pitch). The port takes about
31% of these vertical tracks and leaves room for power straps and the port
register set at the channel mouth. The middle channels keep 0.28 um of margin
to the limit of 12 um. The side channels, between tiles 0 and 1, 2 and 3, 4
and 5, and 6 and 7, carry only the power grid and are 1.782 um wide.

The die size follows from the tiles, the channels and the band, with an edge
margin of 2.16 um for the pins and the outer power straps. The width is
2 x 2.16 + 4 x 64.746 + 2 x 1.782 + 11.718 = 278.586 um, rounded up to
278.640 um on the 0.432 um macro step. The height is
2 x 2.16 + 2 x 94.230 + 100.44 = 293.22 um, rounded up to 293.760 um on the
2.16 um step. The die of 278.640 x 293.760 um has an aspect ratio of 1.054.

The tile pins fit the inner edge. A tile has 409 pins at ROWS = 4, and the
64.746 um inner edge gives 1,348 tracks at the M5 pitch, so the pins take
about 30% of the tracks.

6.3 Band contents
-----------------

From west to east the band holds:

1. The register port, the crossing, the wait counters with their carrier
   registers (section 7.6) and the reset logic.
2. The four K/V macros of dimensions 0 to 15.
3. The center logic with the six 256x32 macros (two codes banks and four
   bias replicas).
4. The four K/V macros of dimensions 16 to 31.

The macro pin edges face routing channels, with room for hold buffers in
front of them. The broadcast repeaters (T10) are placed one set at each tile
column.

6.4 Pins
--------

The top's pins are placed on the edges listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Group
     - Edge
     - Note
   * - Load port
     - south, middle
     - Rises through the channel between tiles 3 and 6
   * - Output port
     - north, middle
     - Leaves through the channel between tiles 1 and 4
   * - Clocks, resets, control, register port
     - west
     - Next to the register port and reset logic of the band
   * - Scan
     - east
     - All tile chains are brought to this edge

The first and last registers of the load and output ports, including
``ld_ready`` and ``out_valid``, are placed at the channel mouths next to
their pins. The wait flops of section 7.6 stand there as well. All tile pins
stand on the inner edge, with the score and broadcast pins in its middle and
the ``kv_``, ``q_``, ``acc_``, scan and remaining pins beside them.

The pin placer's choice follows the netlist, so the places of the pins are
fixed once, by the floorplan of register map revision 0 without the cfg pin
guard, which the flow builds again from its RTL (``make pin-plan``). Every
top of the 850 MHz product takes its die and every signal pin from that
floorplan, shape for shape, so all of them keep the pins of release 1.0.1.

7 Clocks and resets
===================

7.1 Clocks and modes
--------------------

The design has two clocks, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - func
     - shift
     - Domain
   * - core_clk
     - 1.176 ns (850 MHz)
     - 10 ns
     - Tiles, center, feeders, registers, core side of the crossing
   * - cfg_clk
     - 10 ns (100 MHz)
     - 10 ns
     - cfg side of the register port

The clocks are asynchronous to each other. The modes are func and shift,
and in shift ``scan_en`` is 1. The register crossing is described in the
Interface specification, section 5.

7.2 Clock gating
----------------

Clock gates are ICGx1_ASAP7_75t_L cells behind ``attn_clock_gate``, with
``scan_en`` on the test enable. The tile gates its accumulators, shadow
registers, Q registers and datapath pipeline. The top gates the clocks of
each K/V bank, the normalizer and the center datapath. The synchronized
reset is ORed into every gate enable, and valid, marker and handshake flops
are not gated, so all flops see an edge during reset. The flops of the wait
counters are not gated either, and hold their value through a load enable
(section 7.6).
Section 7.5 lists the edges at which each gated clock runs.

7.3 Clock tree
--------------

The top's tree runs from the west pin along a trunk to the middle of the
band, then branches to the eight tile clock pins, the band registers and the
14 SRAM clock pins. The insertion delay from the top clock pin to any flop
or SRAM clock pin is at most 595 ps, and the skew is at most 100 ps. The
insertion delay budget is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Planned
     - Limit
   * - Top pin to tile clock pin
     - about 250 ps
     -
   * - Tile clock pin to tile flops
     - at most 250 ps
     -
   * - Top pin to any flop or SRAM clock pin
     - at most 500 ps
     - 595 ps

The SRAM clock pins are planned about 40 ps ahead of the band registers, so
the macros' 50 ps hold time needs few buffers. The tile latency is taken
from the tile's timing views at each corner.

7.4 Resets
----------

Both reset pins are asynchronous and active low. Each passes a two-stage
synchronizer clocked in its own domain and then acts synchronously. The core
reset reaches each tile through one more pipeline register, so the tiles see
it in the same cycle as the top. The minimum lengths, the state that each
reset clears and the behaviour of the ports are given in the Interface
specification, section 6. The resets of the wait counter flops are given in
section 7.6.

7.5 Gated clocks and SRAM reads
-------------------------------

Each gated clock gives an edge at every clock edge while its level is in
reset and at the edges listed in the following table, and at no other edge.
Edges are named as in section 2.1 for a key read at edge s, and r is a row.

.. list-table::
   :header-rows: 1
   :widths: 8 34 26 32

   * - Level
     - Gate
     - Registers
     - Runs at
   * - tile
     - ``u_qstore.g_row[r].u_set0_gate``, ``u_set1_gate``
     - Q set 0 or 1 of row r
     - A Q write to row r while that set is idle
   * - tile
     - ``u_delay.g_stage[k].u_gate``, k = 1 to 11
     - V delay stage k
     - Edge s+2+k of a valid key
   * - tile
     - ``g_row[r].u_score.u_product_gate``
     - T1 products
     - T1 of a valid key
   * - tile
     - ``g_row[r].u_score.u_aligned_gate``
     - T2 aligned products
     - T2 of a valid key
   * - tile
     - ``g_row[r].u_score.u_score_gate``
     - T3 partial score (``ps_score``)
     - T3 of a valid key
   * - tile
     - ``g_row[r].u_accum.u_capture_gate``
     - T11 weight and shift
     - T11 of a valid key
   * - tile
     - ``g_row[r].u_accum.u_term_gate``
     - T12 terms
     - T12 of a valid key
   * - tile
     - ``g_row[r].u_accum.u_acc_gate``
     - T13 accumulators
     - T13 of a valid key
   * - tile
     - ``g_row[r].u_accum.u_shadow_gate``
     - Shadow of row r
     - T13 of a copy (``bc_copy``)
   * - tile
     - ``u_read_gate``
     - ``acc_rd_data``
     - The second edge after ``acc_rd_valid`` at the tile pins
   * - top
     - ``g_bank[b].u_gate``
     - The four K/V macros of bank b
     - A read or a write of bank b
   * - top
     - ``u_center.u_gate``
     - Center row registers, T4 to T9
     - T4 to T9 of a valid key, and every edge while a copy waits
   * - top
     - ``u_norm.u_gate``
     - Normalizer capture and divider
     - The capture of each shadow word read from a tile, and every edge
       while a result is in the divider
   * - top
     - ``u_load.g_buffer[i].u_gate``, i = 0 to 2
     - Load buffer entry i
     - A beat written into entry i
   * - top
     - ``u_load.g_staging[i].u_gate``, i = 0 to 7
     - Codes staging entry i
     - A codes beat written into entry i
   * - top
     - ``u_out.g_queue[i].u_gate``, i = 0 and 1
     - Output queue entry i
     - A result beat written into entry i

A read is an SRAM access with ``ce_in`` high and ``we_in`` low. A block of N
keys whose first K/V read is at edge s reads the SRAMs as listed in the
following table, whatever the output backpressure. No SRAM is read at other
edges, so loads only write and no SRAM is read in a core reset.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - SRAM
     - Reads per block
     - Edges
   * - Each of the four K/V macros of the job's bank
     - N
     - s to s+N-1
   * - K/V macros of the other bank
     - 0
     -
   * - Codes bank b mod 2 of block b
     - N
     - s+3 to s+N+2
   * - The other codes bank
     - 0
     -
   * - Each bias replica
     - N
     - s+5 to s+N+4

7.6 Wait counters
-----------------

The registers LOAD_WAITS and OUTPUT_WAITS (Interface specification, section
5.4) count the cycles in which a port holds a beat that is not taken. Each
wait is sampled by a flop at its channel mouth, carried across to the west
end of the band by one carrier register and counted in ``attn_regs``, whose
read multiplexer feeds ``core_rdata``. The flops are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Flop
     - Bits
     - Placed
     - Loads
   * - ``u_load.load_wait``
     - 1
     - South channel mouth, beside the load pin registers
     - ``ld_valid & ~ld_ready`` in every cycle
   * - ``u_out.output_wait``
     - 1
     - North channel mouth, beside the output pin registers
     - ``out_valid & ~out_ready`` in every cycle
   * - ``load_wait_carrier``
     - 1
     - West end of the band, beside the register block
     - ``u_load.load_wait`` in every cycle
   * - ``output_wait_carrier``
     - 1
     - West end of the band, beside the register block
     - ``u_out.output_wait`` in every cycle
   * - ``u_regs.load_waits``
     - 32
     - Register block
     - The written value on a write, else one more when
       ``load_wait_carrier`` is high and the value is below 0xFFFFFFFF
   * - ``u_regs.output_waits``
     - 32
     - Register block
     - As ``u_regs.load_waits``, from ``output_wait_carrier``

The mouth registers of revision 0 hold only taken beats, so the wait is
formed afresh from the pin and the handshake flop at each mouth. At the load
mouth ``ld_valid`` is a pin and ``ld_ready`` a flop, and at the output mouth
``out_valid`` is a flop and ``out_ready`` a pin. Each wait flop is one gate
behind its port budget (section 10), as the existing mouth registers are.
The mouths lie on the south and north die edges, far from the register
block at the west end of the band. That distance is therefore crossed from
flop to flop without logic, and the incrementer sees only the local
carrier.

All of these are core_clk flops with a synchronous reset. They have no clock
gate and hold their value through a load enable, and like every other flop
of the top they are replaced by scan flops (section 9). Each is cleared by
the core reset and ignores the cfg reset. The counters count events of the
core domain, and a cfg reset only restarts the register port, so it must not
lose the counts of a running job. The wait and carrier flops take the core
reset too, so that no wait is counted from a power-up value or from a cycle
caught by the reset.

A write access to a counter loads all 32 written bits at the edge of the
access. A count carried to the same edge is then lost, because the write
wins. In every other cycle a counter adds one when its carrier is high, and
it stays at 0xFFFFFFFF once there, so it never wraps.

Because the counters take all 32 written bits, bits 31:16 of the register
port's input and held write data registers (``u_reg_cfg.host_wdata`` and
``u_reg_cfg.cfg_wdata``) are read for the first time. Revision 0 has no
flops for these bits, because synthesis removes them while nothing reads
them.

A wait seen at the pins in the cycle that ends at edge E reaches the
registers at the edges listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Register loaded
   * - E
     - ``u_load.load_wait`` or ``u_out.output_wait``
   * - E+1
     - ``load_wait_carrier`` or ``output_wait_carrier``
   * - E+2
     - ``u_regs.load_waits`` or ``u_regs.output_waits``
   * - E+3
     - ``core_rdata``, for an access performed at E+3 or later

An access performed at E+2 or earlier returns the count without that wait,
so the lag from the pins to ``core_rdata`` is exactly three core cycles. The
access of a transfer comes at least one cfg_clk period and two core_clk
cycles after ``reg_req`` rises, through the cfg input flop, the request
level and the request synchronizer. ``reg_ack`` rises only after the access.
Both margins cover the lag at every phase of the two clocks, which gives the
bound of the Interface specification, section 5.4.

7.7 Live wait bits
------------------

Register map revision 2 shows the two wait events live in STATUS bit 6
(``load_wait_carrier``) and bit 7 (``output_wait_carrier``), and its ID reads
0x4D410024 (Interface specification, section 5.5). The bits are the carrier
registers of section 7.6, taken into the read multiplexer of ``attn_regs``
beside the register block. No register, clock or scan flop is added.

A STATUS read performed at edge A loads ``core_rdata`` bits 7:6 with the
carriers as they stand before A, which hold the wait seen at the pins in
the cycle that ends at edge A-2. The lag from the pins to ``core_rdata`` is
therefore exactly two core cycles. The access comes at least two core
cycles after ``reg_req`` rises and before ``reg_ack`` rises, so the sampled
cycle lies between the two, which gives the bound of the Interface
specification.

Revision 2 is handed off only with the cfg pin guard, as revision 3
(section 7.8). The 950 MHz grade is at revision 1.

7.8 Register port at power-up
-----------------------------

The cfg pin guard closes a hazard of the register crossing at power-up.
The cfg side's request level ``u_reg_cfg.cfg_req`` is cleared by the cfg
reset, which acts two to three cfg_clk cycles (20 to 30 ns) after its pin.
The core side's request synchronizer ``u_regs.u_req_sync`` and
``u_regs.core_ack`` have no reset, and without the guard the core performs
an access whenever the synchronized request is high, ``core_ack`` is low
and the core is out of reset. At power-up both pins are low, and a core
reset of its minimum length (4 core_clk cycles, 4.7 ns) can end before the
cfg reset has acted. The core can then perform the power-up value of
``cfg_req`` as an access, with the power-up values of the held write,
address and data buses, which no reset clears. Such an access can write
any writable register.

With the guard the core performs a request only while the ``cfg_rst_n`` pin
reads released in core_clk. The pin itself is sampled, because the cfg
domain's synchronized reset has an unknown power-up value too. It passes a
two-stage synchronizer of its own (``u_regs.u_cfg_pin_sync``, an
``attn_sync`` without reset, output ``cfg_released``), which holds the pin's
level two core_clk edges after power-up, within the core reset's minimum
length. The access term gains one input, as follows::

   access = request_seen & ~core_ack & ~core_rst & cfg_released

Nothing else in the handshake changes. ``core_ack`` still falls once the
synchronized request falls, and a request that the core has not performed
when it sees the pin low is not performed. By the time the core sees the pin
rise, the cfg side has cleared ``cfg_req``, and it keeps it clear for two to
three more cfg_clk cycles, so the core sees no request until the host makes
a new one. The two resets can therefore be released in any order. A
transfer caught by a cfg reset is performed in fewer cases than without the
guard, and the outcomes of a core reset do not change (Interface
specification, sections 6.3 and 6.4). The pin's constraint of section 10
(maximum delay of one core_clk period, no hold check) covers the new first
stage as it covers that of the cfg domain's synchronizer.

Every top that is handed off carries the guard, as listed in the following
table. Register map revision 3 is revision 2 with the guard. Revisions 0
and 1 take the guard with their register maps and IDs unchanged, so only
revision 3's ID shows it (Interface specification, section 5.2). The tiles
do not change.

.. list-table::
   :header-rows: 1
   :widths: 24 14 42 20

   * - Top
     - Register map
     - Guard
     - Tile
   * - ``mushroom_attn``
     - 0
     - In the RTL, laid out by the flow
     - ``attn_tile``
   * - ``mushroom_attn-eco``
     - 1
     - In the RTL, laid out by the flow in the die and floorplan of
       ``mushroom_attn``
     - ``attn_tile``
   * - ``mushroom_attn-g950``
     - 1
     - In the RTL, laid out by the flow at 1.050 ns (section 12)
     - ``attn_tile-g950``
   * - ``mushroom_attn-r2``
     - 3
     - In the RTL, laid out by the flow in the die of ``mushroom_attn``,
       with spare islands (section 13.1)
     - ``attn_tile-r2``
   * - ``mushroom_attn-r3``
     - 3
     - In metal alone, on the low-power base ``mushroom_attn-lp``
     - ``attn_tile-lp``
   * - ``mushroom_attn-q6r3``
     - 3
     - In metal alone, on the q6 base ``mushroom_attn-q6``
     - ``attn_tile-q6``

The bases ``mushroom_attn-lp`` and ``mushroom_attn-q6`` are register map
revision 2 without the guard. They are signed off as the start of the
metal-only changes and are not handed off. In the tops laid out by the flow
the synchronizer is part of the RTL and is implemented like the register
port's other synchronizers.

In the two metal-only changes the synchronizer takes the two spare scan
flops of one island beside the register block (section 13.1). The first
samples the pin's net and the second samples the first. The scan flop has
a QN output only, so the access term takes the second stage with the
polarity that the two inversions give.
Both flops are clocked from the ungated leaf that clocks ``u_req_sync``
or ``core_ack``, whichever has the more hold slack at its sinks. A gated
leaf (section 7.5) stops its clock and would freeze the synchronizer. The
flops are stitched into the nearest link of a core_clk chain whose two ends
sit on that leaf, so the chain grows by two flops and keeps its clock order.
The access term takes the synchronized pin through a NAND2 of it and the
core's out-of-reset term (with an inverter in the product, whose term is an
AND3), and ID bit 4 through a NAND2 of its other words' term and the
complement of the word 0 decode, which bit 5 of revision 2 already reads.
The figures of both changes are listed in the following table (run record
``revision_3``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - mushroom_attn-r3
     - mushroom_attn-q6r3
   * - Island and spares used
     - spare_00: 2 SDFHx1, 2 NAND2x1, 1 INVx1
     - spare_02: 2 SDFHx1, 2 NAND2x1
   * - Nets rerouted
     - 14
     - 14
   * - Leaf that takes the flops
     - clknet_leaf_44 (request synchronizer), worst sink hold 15.4 ps at
       FF against 14.8 ps on core_ack's leaf
     - clknet_leaf_69 (request synchronizer's second stage), 15.0 ps
       against 13.1 and 12.5 ps
   * - Chain that takes the flops
     - scan_in[32], 1,859 to 1,861 flops
     - scan_in[32], 2,441 to 2,443 flops
   * - Hold at FF of the leaves' sinks, both modes
     - 81 sinks, worst 14.8 ps before and after, largest loss 1.4 ps
     - 99 sinks, worst 12.5 ps before and after, largest loss 3.0 ps

8 Power
=======

The design has one supply (VDD, VSS). The tile grid uses M1 to M6 with its
supply pins on M6 straps. The top has a mesh on M8 and M9, M7 straps down to
the tiles' M6 pins and the band's grid, and M5 straps across the macros' M4
rails. Signal routing uses M1 to M6 in the tiles and M1 to M7 at the top.

The band's M5 and M6 straps have a pitch of 10.8 um. The middle channel
between the tile columns (11.7 um) gets one more M5 pair at a quarter of its
width, because the port mouths at its ends draw more current than the rest
of the channel and a single pair left its west side 9 um of M2 rail away.

The static drop limit of 3% per rail is split between the levels because
their drops add, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Static drop limit
   * - attn_tile
     - 1.0%
   * - mushroom_attn
     - 2.0%

IR analysis takes 3.5 mW per fakeram_256x128 and 1.5 mW per fakeram7_256x32,
which is 37 mW of macro power. These powers are estimates, because the SRAM
models exist only for the typical corner. The sign-off command adds them to
the power that the macros' Liberty gives for the workload (23.7 mW in the run
record ``signoff_pass``), so its drop figures count 60.7 mW of macro power
and err on the high side. The standard cell activity comes
from the sustained workload run of the testbench.

8.1 Power at the workload
-------------------------

Power is signed off at TT on the sustained workload of the testbench, at
core_clk of 1.176 ns, with the activity of a run without cell delays. The
power of the spare tile and its top by cell class is listed in the
following table, from the sign-off runs of ``attn_tile-r2`` and
``mushroom_attn-r2`` (run record ``cfg_pin_guard``), summed by ``make
power-breakdown`` (``scripts/power_breakdown.py``). The top's figure counts
each tile at its own run's 4.897 mW and each SRAM at its Liberty power plus
the power that section 8 states for the IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - attn_tile-r2 (mW)
     - mushroom_attn-r2, own cells (mW)
     - Cells (tile, top)
   * - Clock tree buffers and inverters
     - 0.768
     - 2.783
     - 223, 427
   * - Clock gates
     - 0.237
     - 0.035
     - 48, 17
   * - Flops SDFHx1
     - 2.135
     - 2.702
     - 3,613, 4,047
   * - Flops SDFHx2 to x4
     - 0.226
     - 5.399
     - 233, 3,510
   * - Hold and delay cells
     - 0.059
     - 0.239
     - 916, 1,739
   * - Repair buffers
     - 0.296
     - 3.878
     - 668, 7,809
   * - Logic, LVT
     - 1.044
     - 2.185
     - 15,906, 15,700
   * - Logic, SLVT
     - 0.132
     - 0.505
     - 1,161, 1,763
   * - Spare and tie cells
     - 0.000
     - 0.000
     - 210, 316
   * - Total of the own cells
     - 4.897
     - 17.725
     -
   * - Internal, switching, leakage
     - 3.050, 1.805, 0.042
     - 10.090, 7.548, 0.087
     -

The top's power_mw of 117.399 mW adds to its own cells the eight tiles
(39.176 mW), the SRAMs' Liberty power (23.498 mW) and the stated SRAM power
(37.000 mW). Leakage is under 1% of the own cells at TT, so the threshold
voltage of a cell is chosen for speed and not for power. Every flop of the
tile is clocked in every cycle of the workload, since its registers are
gated only where they hold data, so the tile's 2.36 mW of flops is set by
the RTL.

The low-power base ``mushroom_attn-lp`` keeps revision 2's function and the
outlines, pins, macro places and grid of the released block, and lays both
levels out afresh to spend setup slack on power. It lacks the cfg pin guard
and is handed off only as ``mushroom_attn-r3``, with the guard in metal
(section 7.8). Scan flops stay at SDFHx1 and clock gates at ICGx1 and
ICGx2, the tile is synthesized with power weighed
against area, placement and repair price power, cells are placed at 88%
density, the tile's leaf clusters take up to 30 sinks, and only its scan
outputs keep port buffers. It draws 4.563 mW a tile and 111.61 mW in total
at the workload, the top's own cells 14.61 mW (run record ``lp_power``).
Its workload issues a key in 51% of the core cycles, and a result (one
query row against a 256-node tile) costs 16.4 nJ. Section 14.11 compares
this with the derivative q6 at its own workload.

9 Test
======

Scan is full. Flops are replaced by scan flops after the floorplan and
stitched by location after the first global placement. The ASAP7 scan flop
has only a QN output, so the chains invert. No scan flop has an asynchronous
reset, which the synchronous resets allow. The chains are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Chains
     - Count
     - Clock
     - scan_in and scan_out index
   * - Tile t, chain c
     - 32
     - core_clk
     - 4t + c (0 to 31)
   * - Top logic
     - 4
     - core_clk
     - 32 to 35
   * - Register port, cfg side
     - 1
     - cfg_clk
     - 36

The top therefore has 37 scan inputs, 37 scan outputs and ``scan_en``. The
RTL drives ``scan_out`` to 0, and the flow stitches the chains. A lockup
latch is placed where a chain crosses a clock domain or a tile boundary and
hold timing asks for one. No chain ends on the first stage of a
synchronizer.

10 Timing targets
=================

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and at
the slow and fast corners for hold, with extracted parasitics. The targets
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Clock uncertainty, setup
     - 35 ps
   * - Clock uncertainty, hold
     - 8 ps
   * - OCV derate, cells and nets, early and late
     - 5%
   * - Derate on the SRAM macros
     - 10%
   * - Load port (ld\_), external delay
     - 600 ps on core_clk
   * - Output port (out\_), external delay
     - 500 ps on core_clk
   * - Control (ctl\_), external delay
     - 450 ps on core_clk
   * - Register port (reg\_), external delay
     - 4 ns on cfg_clk
   * - Every port in shift mode
     - 4 ns
   * - Reset pins and crossing buses, maximum delay
     - 1.176 ns
   * - SLVT cells, per level and in total
     - at most 28%
   * - Tile utilization
     - 58%
   * - Channels between tiles
     - at most 12 um
   * - Outline aspect ratio
     - within 1:1.25

The port budgets are counted from the mean clock arrival at the port
registers. Input and output budgets are the same for each group, with a
minimum delay of 0. Port drivers are modelled as BUFx2_ASAP7_75t_R
(BUFx4_ASAP7_75t_R on the clocks) with a load of 10 fF. The reset pins and
the held buses of the register crossing are bounded by the maximum delay of
one core_clk period. Their hold checks are not applied, because these paths
are asynchronous.

11 Sizing parameter ROWS
========================

ROWS is the number of query rows per block, and the throughput scales with
it. It is fixed at 4. The RTL is parameterized by ROWS, and the ID register
reports it (Interface specification, section 5.2).

The value was chosen by trial synthesis of the tile, recorded in the run
record rows_trial. Its cell counts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20

   * - ROWS
     - Tile cells
   * - 2
     - 12,301
   * - 4
     - 23,335
   * - 5
     - 28,931
   * - 6
     - 33,639

ROWS = 4 lies nearest to the plan's tile estimate of 26,000 cells. These
counts come from an earlier synthesis run than those of section 1.1, so the
tile count at ROWS = 4 differs between the two. The memory list of section
4.1 is the one for ROWS = 4, with 8 K/V macros (fakeram_256x128), 2 codes
banks and 4 bias replicas (fakeram7_256x32), 14 SRAMs in all.

The rule for other values is kept as background. It is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - ROWS
     - Codes banks
     - Bias replicas
     - K/V
     - SRAMs
   * - 2
     - 2 x fakeram7_256x32
     - 2 x fakeram7_256x32
     - 8
     - 12
   * - 3
     - 2 x fakeram7_256x32
     - 3 x fakeram7_256x32
     - 8
     - 13
   * - 4
     - 2 x fakeram7_256x32
     - 4 x fakeram7_256x32
     - 8
     - 14
   * - 5
     - 2 x fakeram_256x64
     - 5 x fakeram7_256x32
     - 8
     - 15
   * - 6
     - 2 x fakeram_256x64
     - 6 x fakeram7_256x32
     - 8
     - 16

At ROWS of 5 or 6 a code word needs 40 or 48 bits, so the codes banks use
the 64-bit macro. The codes beat layout of the Interface specification,
section 3.2, is defined for ROWS up to 4. The layout at ROWS = 6, which the
derivative q6 uses, is given in section 14.1, and ROWS = 5 has none.

12 Speed grade g950
===================

The g950 grade implements the function of register map revision 1 with the
cfg pin guard (sections 7.6 and 7.8) with core_clk at 1.050 ns (952 MHz). It
comes from the same RTL and fits the released outlines, so it drops into the
cluster's floorplan unchanged. The tile and die outlines, the pins with
their places and order, the places of the tiles and SRAMs and the power grid
are those of the 850 MHz product. Inside the outlines the grade has its own
synthesis, cell mix, placement, clock trees, scan order and routing.

Every target of section 10 holds at the grade except the period of
core_clk, which is given with the other values that follow from it in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - 850 MHz product
     - g950
   * - core_clk period in func mode
     - 1.176 ns
     - 1.050 ns
   * - Reset pins and crossing buses, maximum delay (one core_clk period)
     - 1.176 ns
     - 1.050 ns
   * - Tile port budget outside the tile (45% of the period)
     - 529 ps
     - 473 ps
   * - Load input, time inside the block after the setup uncertainty
     - 541 ps
     - 415 ps
   * - Output port, time inside the block after the setup uncertainty
     - 641 ps
     - 515 ps

The port budgets of the top keep their absolute times, as do cfg_clk and
shift mode at 100 MHz. The round trip keeps its eleven cycles, T0 to T11,
each hop within one period at the grade. At 1.050 ns against cfg_clk's 10
ns, the two clocks return to the same phase every 21 cfg_clk cycles, so a
testbench that runs both clocks at their periods meets the register
crossing at 21 phases.

The grade's levels are signed off as ``attn_tile-g950`` and
``mushroom_attn-g950``, with the same clocks, modes and port names as the
product. The top reads each tile through timing views written on the
tile's sign-off parasitics.

13 Spare cells and metal-only changes
=====================================

13.1 Spare islands
------------------

The spare tile ``attn_tile-r2`` and its top ``mushroom_attn-r2`` carry spare
cells in their base layers, so that a later fix can be made in metal alone.
The low-power base (Integration Notes, section 12.3) and the derivative q6
(section 14.9) carry islands of the same recipe. The spares stand in
islands of 14 cells each, listed in the following table, in LVT, the flavor
that both levels use most. Every island has its own tie cells.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Inputs tied to
   * - SDFHx1 (scan flop)
     - 2
     - Low (CLK, D, SI, SE)
   * - NAND2x1
     - 2
     - High
   * - NOR2x1
     - 2
     - Low
   * - AOI22x1
     - 1
     - High
   * - OAI22x1
     - 1
     - Low
   * - XOR2x1
     - 1
     - High
   * - INVx1
     - 2
     - Low
   * - BUFx4
     - 1
     - Low
   * - TIEHIx1, TIELOx1
     - 1 each
     - None

An island takes 1.82 um\ :sup:`2`. The small xp cells are not used, since
the flow bars them for pin access. Spare instances are named
``spare_NN_ROLE``, with NN the island's number, and their outputs are open.
The spare flops hold no state and are on no scan chain. The scan flop has
a QN output only, so each flop that a change uses inverts. Its clock goes
to an ungated leaf that clocks the logic it joins, chosen where the leaf's
sinks have the most hold slack at FF, never to a gated or SRAM leaf, whose
clock stops or runs early. It is stitched into the nearest link of a chain
of its clock whose two ends sit on that leaf, takes its scan enable from
that link, and the chain's length in the stitching log that the scan checks
read grows by one (``flow/r3/change.tcl``). The metal-only changes of
revision 3 follow this procedure.

The spare tile has 15 islands on a grid of 3 by 5 over the core (210 cells,
0.9% of the tile's cells), so that every register lies within 14 um of an
island's centre. The top has 22 islands in the band (308 cells, 0.9% of
the top's cells): three within 20 um of the register block, one at each
channel mouth beside the wait flops, and the rest along the band's edges
and between its macros.
The islands go into the routed layout of each level where fill stood, the
tile's into that of ``attn_tile`` and the top's into the layout of
``mushroom_attn-r2`` itself, and no cell of that layout is moved, resized
or removed. A spare is placed only where no signal wire of the routed
layout crosses it on M2, so that its pins can be reached later around the
held wires. The spare map is given in the Integration Notes, section 11.

The tile's utilization is judged as the placed cells of the released tile
plus the spares, over the core. It comes to 58.72%, within the one point
above 58% that section 6.2 allows, which caps the tile's spares at
40 um\ :sup:`2` (22 islands).

13.2 Metal-only changes
-----------------------

A metal-only change keeps every cell, its place and the fill of the base
exactly. Spare gates are connected in place of the gates that a change
replaces, whose outputs are then left open. Only the nets whose pins change,
the new nets and the tie nets that lose pins are routed again. Every other
net keeps its wires, the clock nets included, so that hold is not moved by
the router. A change is proved equal to its RTL, and its hold is read at FF
in both modes after the reroute. A hold miss is repaired with spare buffers.

The metal-only changes that are handed off are those of revision 3 on the
bases ``mushroom_attn-lp`` and ``mushroom_attn-q6`` (section 7.8). They use
spare flops as well as gates. Each flop's clock pin leaves its tie net for
a leaf of the core tree, and the flop is stitched into a scan chain, so the
leaf's clock net and the chain's scan nets are routed again with the
changed nets. Each change takes one island beside the register block (five
spares in ``mushroom_attn-r3``, four in ``mushroom_attn-q6r3``) and reroutes
14 nets.

14 Derivative q6
================

The derivative q6 is the engine of this specification at ROWS = 6. It runs
one six-row query block against a node tile of 256 nodes every 256 cycles
at 850 MHz, which gives a cluster 1.5 times the attention throughput of the
product at the same clock. It is a new design of the family, with its own
module names, memories, outlines and pins, and it does not drop into the
product's floorplan. The hardened modules are ``attn_tile_q6`` and
``mushroom_attn_q6``. Both default to ROWS = 6 and are instantiated without
a parameter override, and the other modules keep their names.

The function is that of register map revision 2 (section 7.7), and every
rule of this specification that is written as a formula in ROWS holds at 6.
The round trip (T0 to T11, 11 cycles), the delay line, the number formats,
the waits and protocol errors, the resets, the register transfers, the wait
counters and the live wait bits are those of revision 2. The ID register
reads 0x4D410026, with ROWS = 6 in bits 3:0 and revision 2 in bits 7:4. The
sections below give what differs from the product.

The derivative is handed off as ``mushroom_attn-q6r3``, register map
revision 3 made in metal alone on the base ``mushroom_attn-q6``
(section 7.8), and its ID then reads 0x4D410036. The base lacks the cfg pin
guard and is not handed off.

14.1 Code word and codes beats
------------------------------

The code word of key j has 48 bits, with the code byte of row r in bits
8r+7:8r (distance in bits 3:0, edge type in bits 7:4). A codes beat carries
two keys. Beat i of a block holds keys 2i and 2i+1 as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 47:0
     - Code word of key 2i
   * - 63:48
     - Ignored
   * - 111:64
     - Code word of key 2i+1
   * - 127:112
     - Ignored

A block takes 128 codes beats whatever N is. Start rule 3 (section 5.2)
counts these 128 beats, and rule 2 counts the block's 12 Q beats
(2 * ROWS).

14.2 Codes fill and staging
---------------------------

The codes banks are filled and read in the cycles of section 4.3. The fill
writes one word a cycle, and a beat carries two words, so the fill takes
one codes beat every two cycles. The staging FIFO holds 16 beats, which is
32 words or 32 cycles of the fill, as the product's 8 beats of four words
are. Each staging entry has its own clock gate, as in section 7.5
(i = 0 to 15).

The K and V beats of the next node tile share the load port with the codes.
No codes beat is taken in the cycle of another beat, while the fill goes on
drawing one word a cycle from the FIFO. A burst is a run of beats other than
codes (K, V and Q together). Bursts may hold at most 24 beats, and each is
followed by at least as many codes beats back to back, those of the next
block included. A full FIFO lasts 32 cycles, so it covers a burst of 24
beats with 8 cycles to spare and holds 8 words (4 beats) at its end. The codes beats that follow bring two words a cycle
against the fill's one, and 24 of them refill the FIFO (4 + 24 - 12 = 16
beats) before the next burst. Five such bursts carry 120 beats, more than
the 116 load cycles that a block leaves for K/V (section 14.3), and 120 of
the block's 128 codes beats follow them.

The q6 limit cases (``make q6-limits`` and ``q6-limit-probes``) check the rule at its edge: two
43-block jobs with every burst exactly 24 beats keep 256 cycles between
blocks, and bursts of 25 beats are a probe that the stream check of the
testbench rejects. The FIFO held the block time at 256 in scratch runs up
to bursts of 30 beats and lost 4 cycles a block at 31, so the rule keeps 6
beats in hand.

14.3 Load cycles and job length
-------------------------------

In each block of 256 cycles the load port takes the 128 codes beats and the
12 Q beats of the next block. About 256 - 128 - 12 = 116 cycles are left for
K/V, against 256 - 64 - 8 = 184 at ROWS = 4.

The next node tile's bank can be loaded only after the ``ctl_done`` of the
job that used it (Interface specification, section 4.1). At one block
every 256 cycles the last block of that job issues its last key in the
cycle before the running job's first block starts. Its copy and the
shadow's 192 reads follow, so this ``ctl_done`` comes more than 200 cycles
into the running job's first block.
A job of n blocks therefore leaves about 116 (n - 1) load cycles for the
next tile's 1,024 K/V beats. This needs n - 1 >= 1,024 / 116 = 8.8, so
10 blocks are the least by this count, with about 60 cycles to spare. The
q6 limit cases (``make q6-limits`` and ``q6-limit-probes``) measured 270
cycles between blocks at the boundary of 10-block jobs (job10_late) and 256
at 11 blocks (job11). Their DMA puts one K, V or Q beat before each codes
beat, with a block's Q beats first after its last codes beat, and offers
the next tile's first K/V beat after the ``ctl_done`` at the times listed
in the Integration Notes, section 13.2. The smallest job that hides the
next tile's load is therefore 11 blocks, and 10 blocks serve only a host
that starts the load within about 60 cycles of the ``ctl_done``. A shorter job
is allowed, but the next job's first block then starts late. A job of 8
blocks leaves about 7 x 116 = 812 load cycles, and the testbench's probe of
such jobs (``make q6-short-job-probe``) measured 610 cycles between blocks
at the boundary. Its DMA follows the same schedule until the codes of the
second job run out, and then offers the third tile's last 124 K/V beats in
one burst, beyond the burst rule.

14.4 Last block of a job
------------------------

The 256 queries of a node tile fill 43 blocks, 42 full ones and a last
block with 4 used rows (256 = 42 x 6 + 4). A job whose query count is not a
multiple of six loads the unused rows of its last block as zero rows, in
which every Q byte is zero. Their results are computed and output like any
other and are dropped by the consumer. The testbench checks them against the
reference model like the other results.

A 256-node tile thus carries 256 / 43 = 5.95 useful rows a block. Its
queries take 43 blocks against the product's 64, which is 1.49 times the
product's rate.

14.5 Normalizer and output
--------------------------

The normalizer reads the shadow at one result a cycle. It holds 32 credits,
one for each result that the output feeder can still take, and the feeder's
output queue holds four beats. The eight credits of a beat return from the
feeder about 16 cycles after the beat's eighth read, so at least 16 + 8 = 24
credits keep the reads going in every cycle. The product's 16 credits do not
cover this loop (design review Q1), and 32 match the four-beat queue. Each
queue entry has its own clock gate, as in section 7.5 (i = 0 to 3).

With ``out_ready`` high the shadow is busy at most 200 cycles a block, which
are the 192 reads and the cycles of the start after the copy and of the
release. A block gives 6 x 32 = 192 results in 24 output beats (4 * ROWS),
in block start order and in the layout of the Interface specification,
section 4.3. With ``out_ready`` held high the 24 beats of a block leave
within 200 cycles of its first beat.

14.6 Memories
-------------

The derivative holds 16 SRAMs in the top's band, listed in the following
table. The codes banks use the 64-bit macro behind the wrapper
``attn_sram_256x64``, and the other memories are those of section 4.1 with
two more bias replicas.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 13 27 26

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Word
     - Use
   * - K/V
     - fakeram_256x128
     - 8
     - 16.72 x 84
     - 16 dimensions of one key
     - Banks A and B, as in section 4.1
   * - Codes
     - fakeram_256x64
     - 2
     - 16.72 x 42
     - Code word of key j in bits 47:0, bits 63:48 written as zero and never
       read
     - One bank per query block, alternating
   * - Bias
     - fakeram7_256x32
     - 6
     - 8.36 x 42
     - Bias word of one code
     - One replica per row, all written with the same word

The testbench's model of fakeram_256x64 is the project's own and reads
before it writes, as those of section 4.1 do. Like the other two macros it
has Liberty for the typical corner only, so it carries the same 10% timing
derate and any figure that rests on it is an estimate.

The drop analysis takes 2.5 mW for each fakeram_256x64, beside the 3.5 mW
and 1.5 mW of section 8. A line between 1.5 mW at 8 kbit (fakeram7_256x32)
and 3.5 mW at 32 kbit (fakeram_256x128) gives
1.5 + 2.0 x (16 - 8) / (32 - 8) = 2.17 mW at the 16 kbit of the 256x64
macro. The 2.5 mW taken lies above this line, so the drop figures err on
the high side as those of the product do. The stated SRAM power is
8 x 3.5 + 2 x 2.5 + 6 x 1.5 = 42.0 mW, against the product's 37.0 mW.

14.7 Tile pins
--------------

The pins of ``attn_tile_q6`` are the tile ports of the Interface
specification, section 2.2, at ROWS = 6. They are listed in the following
table, 248 inputs and 283 outputs, 531 pins against the product's 409.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Group
     - Ports
     - Width
     - Direction
   * - Clock and reset
     - ``core_clk``, ``core_rst_n``
     - 1 each
     - in
   * - Scan
     - ``scan_en``
     - 1
     - in
   * -
     - ``scan_in``
     - 4
     - in
   * -
     - ``scan_out``
     - 4
     - out
   * - Keys
     - ``kv_valid``, ``kv_first``
     - 1 each
     - in
   * -
     - ``kv_k``, ``kv_v``
     - 32 each
     - in
   * - Q load
     - ``q_valid``
     - 1
     - in
   * -
     - ``q_row``
     - 3
     - in
   * -
     - ``q_data``
     - 32
     - in
   * - Partial scores
     - ``ps_score``
     - 234 (39 x 6)
     - out
   * - Broadcast
     - ``bc_weight``
     - 96 (16 x 6)
     - in
   * -
     - ``bc_shift``
     - 36 (6 x 6)
     - in
   * -
     - ``bc_copy``
     - 1
     - in
   * - Shadow readout
     - ``acc_rd_valid``
     - 1
     - in
   * -
     - ``acc_rd_row``
     - 3
     - in
   * -
     - ``acc_rd_dim``
     - 2
     - in
   * -
     - ``acc_rd_data``
     - 44
     - out
   * - Status
     - ``nan_seen``
     - 1
     - out

``q_row`` and ``acc_rd_row`` keep their 3 bits and carry rows 0 to 5.

14.8 Planned sizes
------------------

The cell counts planned before the first synthesis are listed in the
following table, with the ceilings of the sign-off limits, twice the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Part
     - Planned cells
     - Ceiling
   * - Tile ``attn_tile_q6``
     - 30,000 each
     - 60,000
   * - Top ``mushroom_attn_q6``, own cells
     - 29,000
     - 58,000
   * - Design with its eight tiles
     - about 269,000 (8 x 30,000 + 29,000)
     -

The tile's figure lies near the trial synthesis's 33,639 cells at ROWS = 6
(section 11) scaled by the ratio that the product's synthesis found at
ROWS = 4 (21,012 against 23,335), which gives about 30,300. The first
synthesis of the q6 RTL gave 30,795 cells a tile and 30,732 of the top's
own, 277,092 in all (run record q6_first_pass). These counts replace the
planned ones, and the outlines follow from them: a tile of
78.894 x 114.210 um and a die of 335.664 x 334.800 um (Integration Notes,
section 13.4).

14.9 Floorplan
--------------

The derivative keeps the product's topology (section 6): tiles 0, 1, 4 and
5 above a central band and 2, 3, 6 and 7 below it in mirrored instances,
dimensions 0 to 15 on the west half, every tile pin on the edge that faces
the band. The tile is 78.894 x 114.210 um, its core sized from the first
synthesis at 58% with the spare islands counted. The die is 335.664 x
334.800 um, with side channels of 2.16 um and middle channels of 11.826 um
that carry the load port (south) and the output port (north), their pin
registers at the channel mouths.

The band is 100.44 um high, as the K/V macros set it. From west to east it
holds the register port, the four K/V macros of dimensions 0 to 15 in pairs
that face a channel, the center, and the four K/V macros of dimensions 16
to 31. The center's eight small macros stand in one row across the middle
of the band, in pairs that face a shared channel with their pins: bias 0
and 1, the codes banks, bias 2 and 3, bias 4 and 5. The center logic lies
in the strips of about 29 um above and below the row, which carry the
horizontal traffic between the center and the tiles (1,872 bits of partial
scores, the broadcast and the readout) on every layer. The macros block
M1 to M4, and stacked two high in columns they left that traffic only M6
(run record q6_first_pass).

The tile holds 20 spare islands on a grid of 4 x 5 over its core, so that
no point of it lies more than 15 um from one, and the top 27 in the band:
three beside the register block, one at each channel mouth and the rest
along the band's edges, in the K/V channels and beside the center's row.
Each island's box is kept free of cells and M2 wires until the islands go
in after routing.

14.10 Sign-off levels and goals
-------------------------------

The derivative is signed off at the levels listed in the following table,
with the clocks, uncertainties and port budgets of section 10.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Level
     - Module
     - Cell ceiling
     - Static drop share
   * - attn_tile-q6
     - ``attn_tile_q6``
     - 60,000
     - 1.0%
   * - mushroom_attn-q6
     - ``mushroom_attn_q6``
     - 58,000 own cells
     - 2.0%

The sign-off of mushroom_attn-q6 holds two goals. FIGURE ``block_cycles`` of
the testbench's workload run must be at most 256. That run takes jobs of 43
blocks on 256-node tiles, at least two, with the codes at the fill rate and
the next tile's K/V beside them in the order of the Integration Notes,
section 13. The top's ``power_mw`` must be at most 166 mW, so that a useful
result costs no more energy than in the low-power base, which draws
111.6 mW for four rows every 256 cycles (section 8.1, run record
``lp_power``). The derivative carries 256 / 43 = 5.953 useful rows in the
same time, so equal energy a result allows 111.6 x 5.953 / 4 = 166.1 mW,
and the goal is rounded down to 166 mW. Both figures count the stated SRAM power of
section 8 and are estimates.

14.11 Power at the workload
---------------------------

The first pass drew 179.64 mW at the workload against the goal of 166 mW,
with 10.39 mW in each tile (run record ``q6_first_pass``). Four changes to
the RTL took the power down at its causes, each keeping the function and
the cycle timing at every port. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change
   * - SRAMs
     - Every SRAM is clocked through a clock gate of its own, enabled in
       cycles with a read or a write. A macro's Liberty charges its clock
       pin in every cycle, and the bias replicas and codes banks were
       clocked in every cycle, the K/V slices of a bank being filled
       together whenever one of them was written.
   * - Load feeder
     - The K/V write data, the Q data towards the tiles and the bias write
       data are loaded only with a beat of their own kind. They had loaded
       every beat, so the Q bus to the eight tiles and the data pins of the
       K/V macros switched with every codes and K/V beat.
   * - Tile score stage T2
     - The stage holds the two pair sums of the four aligned products (38
       bits each) instead of the four products (37 bits each), 76 flops a
       row instead of 148. T3 adds the two sums. The score is the same.
   * - Tile value delay
     - The value of a key stays in one of 11 entries for 11 cycles instead
       of moving through 11 registers, so only the entry written is
       clocked. A one-hot slot register steps every cycle and selects the
       entry that is read and then written.

With these changes the derivative draws 161.60 mW at the workload, within
the goal of 166 mW: 8.588 mW in each tile, 26.60 mW of SRAM power from
Liberty, the stated 42.0 mW and 24.30 mW in the top's own cells (run record
``q6_power``). Setup slack is +37.5 ps in the tile and +51.4 ps at the
top, and the tile's outline stays that of the RTL freeze. The tile's delay
line gates are ``u_delay.g_entry[i].u_gate`` here, one for each entry,
where section 7.5 names the product's ``g_stage[k]``. The gates of the
three load feeder data registers and of the SRAMs are enabled by their
beats and accesses alone, with the reset ORed in only at the SRAMs, since
those data registers have no reset and hold nothing that a reset must
clear; every other flop still sees an edge during reset, as section 7.2
requires.

The energy of a result, one query row against a 256-node tile, is compared
at each design's own workload in the following table. The two workloads
keep the engine busy to different degrees, as the share of core cycles in
which a key is issued shows, so the two designs are compared by the energy
of a result and not by their power.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Low-power base (ROWS = 4)
     - q6, first pass
     - q6, final
   * - Power at the workload
     - 111.61 mW
     - 179.64 mW
     - 161.60 mW
   * - Workload run
     - 2 jobs of 6 blocks, 5,995 cycles
     - 2 jobs of 43 blocks, 25,128 cycles
     - 2 jobs of 43 blocks, 25,128 cycles
   * - Keys issued, share of cycles
     - 3,072, 51%
     - 22,016, 88%
     - 22,016, 88%
   * - Results (useful rows)
     - 48
     - 512
     - 512
   * - Energy of a result
     - 16.4 nJ
     - 10.4 nJ
     - 9.3 nJ

The energy is the power times the run's length at 1.176 ns a cycle,
divided by the results. The base's figure comes from the run record
``lp_power`` and the testbench log of its sign-off, the derivative's from
``q6_first_pass`` and ``q6_power``. The goal of 166 mW scales the base's
power by the useful rows a block (section 14.10), which keeps its energy a
result only at equal activity.
