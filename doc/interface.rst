.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers and port behaviour of mushroom-attn
.. -----------------------------------------------------------------------------

=====================================
mushroom-attn Interface Specification
=====================================

1 Overview
==========

mushroom-attn is fed by a tagged 128-bit valid/ready load port and delivers
its results on a 128-bit valid/ready output port. Jobs are queued with a
start pulse, and a register port on its own clock sets the job sizes and
reports status, errors and the wait cycles of both ports. This document
gives what is seen at these ports and at the registers. The data formats
and the internal pipeline are given in the Specification.

All outputs of the top and of the tile are driven by flops. Each figure
here is for ROWS = 4 unless it is written as a formula. The derivative q6
(Specification, section 14) has the same ports and register map at
ROWS = 6, and its figures are given beside the product's where they differ.
Its outline, pin sides, DMA rules, hand-off views with their clock and port
tables, and its power at the workload are given in the Integration Notes,
section 13.

2 Ports
=======

2.1 Top ports
-------------

The ports of ``mushroom_attn`` are listed in the following table. The load,
output and control ports are synchronous to core_clk, and the register port
is synchronous to cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 14 16 6 8 10 46

   * - Group
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - Clocks
     - core_clk
     - in
     - 1
     -
     - 850 MHz core clock
   * -
     - cfg_clk
     - in
     - 1
     -
     - 100 MHz register port clock, asynchronous to core_clk
   * - Resets
     - core_rst_n
     - in
     - 1
     - async
     - Core domain reset, active low
   * -
     - cfg_rst_n
     - in
     - 1
     - async
     - cfg domain reset, active low
   * - Load port
     - ld_valid
     - in
     - 1
     - core
     - A beat is offered
   * -
     - ld_tag
     - in
     - 3
     - core
     - Beat type (section 3.2)
   * -
     - ld_data
     - in
     - 128
     - core
     - Beat payload
   * -
     - ld_ready
     - out
     - 1
     - core
     - A beat is taken in a cycle with ld_valid and ld_ready high
   * - Output port
     - out_valid
     - out
     - 1
     - core
     - A result beat is offered
   * -
     - out_data
     - out
     - 128
     - core
     - Eight BF16 results
   * -
     - out_ready
     - in
     - 1
     - core
     - A beat is taken in a cycle with out_valid and out_ready high
   * - Control
     - ctl_start
     - in
     - 1
     - core
     - One-cycle pulse that queues a job
   * -
     - ctl_done
     - out
     - 1
     - core
     - One-cycle pulse after the last result beat of a job is taken
   * -
     - ctl_stall
     - out
     - 1
     - core
     - High while no block issues keys and the next block cannot start
   * - Register port
     - reg_req
     - in
     - 1
     - cfg
     - Four-phase request
   * -
     - reg_write
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * -
     - reg_addr
     - in
     - 8
     - cfg
     - Byte address, bits 1:0 ignored
   * -
     - reg_wdata
     - in
     - 32
     - cfg
     - Write data
   * -
     - reg_ack
     - out
     - 1
     - cfg
     - Acknowledge
   * -
     - reg_rdata
     - out
     - 32
     - cfg
     - Read data, valid while reg_ack is high for a read
   * - Scan
     - scan_en
     - in
     - 1
     -
     - Shift enable and test enable of every clock gate
   * -
     - scan_in
     - in
     - 37
     -
     - Scan chain inputs (section 8)
   * -
     - scan_out
     - out
     - 37
     -
     - Scan chain outputs (section 8)

2.2 Tile ports
--------------

The ports of the hardened tile ``attn_tile`` are listed in the following
table for integrators of that block. All ports are synchronous to core_clk,
and the widths are given for the parameter ROWS. Tile t holds dimensions
4t to 4t+3, and dimension 4t+i of a 32-bit slice is in bits 8i+7:8i.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Width
     - Function
   * - core_clk
     - in
     - 1
     - Clock
   * - core_rst_n
     - in
     - 1
     - Synchronous reset, active low, synchronized and registered by the top
   * - scan_en
     - in
     - 1
     - Shift enable and test enable of every clock gate
   * - scan_in
     - in
     - 4
     - Scan chain inputs
   * - scan_out
     - out
     - 4
     - Scan chain outputs
   * - kv_valid
     - in
     - 1
     - A processed key is on kv_k and kv_v
   * - kv_first
     - in
     - 1
     - The key is key 0 of a block (only with kv_valid)
   * - kv_k
     - in
     - 32
     - K slice of the key
   * - kv_v
     - in
     - 32
     - V slice of the key
   * - q_valid
     - in
     - 1
     - Write one row of the idle Q set
   * - q_row
     - in
     - 3
     - Row index, 0 to ROWS-1
   * - q_data
     - in
     - 32
     - Q slice of that row
   * - ps_score
     - out
     - 39 * ROWS
     - Partial score of row r in bits 39r+38:39r, two's complement, from
       the T3 register
   * - bc_weight
     - in
     - 16 * ROWS
     - Weight p of row r in bits 16r+15:16r
   * - bc_shift
     - in
     - 6 * ROWS
     - Shift of row r in bits 6r+5:6r
   * - bc_copy
     - in
     - 1
     - Copy the accumulators to the shadow registers, aligned with bc_weight
   * - acc_rd_valid
     - in
     - 1
     - Shadow readout request
   * - acc_rd_row
     - in
     - 3
     - Row of the request
   * - acc_rd_dim
     - in
     - 2
     - Dimension within the tile, 0 to 3
   * - acc_rd_data
     - out
     - 44
     - Shadow accumulator of that row and dimension, two edges after the
       request at the tile pins
   * - nan_seen
     - out
     - 1
     - Registered pulse, a NaN operand was used in this cycle

A key without ``kv_valid`` is not processed, so the delay line carries a
zero valid and the accumulators hold. The first key of a block switches the
Q set at T1 and loads the accumulators at T13. With ``bc_copy`` at T13 the
shadow takes the accumulator value from before that edge, and the copy may
coincide with the first key of the next block. The top tracks the validity
of the partial scores in its own pipeline, so ``ps_score`` has no valid.
After reset Q set 0 is active and ``q_`` writes go to set 1. The tile reset
clears the valid, marker and control flops and the Q set pointer, and the
datapath registers have no reset.

The tile of the derivative q6, ``attn_tile_q6``, has these ports at
ROWS = 6 (Specification, section 14.7).

3 Load port
===========

3.1 Handshake
-------------

A beat is taken at a rising core_clk edge at which ``ld_valid`` and
``ld_ready`` are both high. ``ld_valid``, ``ld_tag`` and ``ld_data`` may
change in any cycle in which no beat is taken. Each tag keeps its own beat
counter, so beats of one tag come in the fixed order of section 3.2 while
beats of different tags may interleave freely. A beat that is dropped as a
protocol error does not advance any counter.

3.2 Tags, beat order and lanes
------------------------------

The tags and their beats are listed in the following table. The lanes of the
K, V and Q beats hold 16 dimensions with dimension 16h+i in bits 8i+7:8i,
where h is the half given by the beat number.

.. list-table::
   :header-rows: 1
   :widths: 6 9 20 28 37

   * - Tag
     - Name
     - Beats
     - Beat n holds
     - Lane layout
   * - 0
     - K
     - 512 per bank
     - Key n>>1, dimensions 16(n&1) to 16(n&1)+15
     - Dimension 16h+i in bits 8i+7:8i
   * - 1
     - V
     - 512 per bank
     - As for K
     - As for K
   * - 2
     - Q
     - 2 * ROWS per block
     - Row n>>1, dimensions 16(n&1) to 16(n&1)+15
     - As for K
   * - 3
     - codes
     - 64 per block
     - Keys 4n to 4n+3
     - Key 4n+k in bits 32k+31:32k, and within it the code of row r in
       bits 8r+7:8r
   * - 4
     - bias
     - 64 per table
     - Codes 4n to 4n+3
     - Bias word of code 4n+k in bits 32k+31:32k
   * - 5 to 7
     - reserved
     -
     -
     - Protocol error

A code byte holds the edge type in bits 7:4 and the clipped shortest-path
distance in bits 3:0, and it is the bias table address (0 to 255). A bias
beat writes the same words to all bias replicas, one word per cycle on four
consecutive cycles. The codes layout of the table is defined for ROWS up
to 4.

At ROWS = 6 (the derivative q6) a key's code word has 48 bits and a codes
beat carries two keys. Beat n of a block holds the code word of key 2n in
bits 47:0 and that of key 2n+1 in bits 111:64, with the code of row r in
bits 8r+7:8r of each word, and bits 63:48 and 127:112 are ignored
(Specification, section 14.1). A block then takes 128 codes beats.

K and V are always loaded for all 256 keys, whatever N is. K and V beats of
one bank may interleave, and the bank becomes full when both counters reach
512. The load pointer then moves to the other bank. A 513th K (or V) beat for
one bank is dropped with ERRORS.KV. Codes are always 64 beats per block,
and 128 at ROWS = 6.

3.3 Waits
---------

Behind the pin registers the port has a buffer of three beats. A beat
enters the buffer at the edge after the one that takes it and leaves it at
the end of its first cycle at the head, or of its last cycle there if it
waits. After each core_clk edge outside reset, ``ld_ready`` is high exactly
when the buffer then holds at most one beat, or at most two if ``ld_ready``
was low at that edge. A beat that the pin registers took at that edge is not
counted. While ``ld_ready`` is low no beat of any tag is taken.

The next block to start is ready by itself when its job is queued by
``ctl_start``, its K/V bank is full, its Q is complete in the idle Q set and
all 64 of its codes beats are taken. A beat waits in the following cases:

1. Every beat, while the core is in reset (section 6).
2. A Q beat, while the Q switch of the last started block reaches all
   tiles. This lasts a few cycles after each block start.
3. A codes beat, while the staging FIFO (8 beats) is full. It stays full
   until the codes bank of its block is released.
4. A bias beat, for the four cycles in which it writes its words. When
   beats follow it back to back, the two beats behind it are taken and
   ``ld_ready`` is then low for three cycles. A stream of bias beats is
   taken at one beat every four cycles.
5. A Q beat that finds the next block's complete Q in the idle set, or a
   codes beat that finds complete codes of two unstarted blocks already
   taken, while the next block is ready by itself.

At ROWS = 6 the next block is ready by itself only when all 128 of its codes
beats are taken, and the staging FIFO of case 3 holds 16 beats.

Each of these waits ends without further action of the host. The beat of
case 5 is dropped as a protocol error only if the next block is still not
ready by itself 8 cycles after the beat reached the head of the buffer
(section 3.4). Under any output backpressure a stream in the order of the
Integration Notes, section 4.1, therefore never loses a beat.

3.4 Protocol errors
-------------------

The beats in the following table are taken, dropped and flagged in a sticky
bit of ERRORS. All but the Q and codes beats are dropped as soon as they
reach the head of the buffer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Beat
     - Error bit
   * - Tag 5, 6 or 7
     - ERRORS.TAG
   * - K or V while the bank under the load pointer is full, and the 513th
       K (or V) beat for one bank
     - ERRORS.KV
   * - Q while the idle Q set holds the next block's complete Q, and the next
       block is still not ready by itself 8 cycles after the beat reached
       the head of the buffer
     - ERRORS.Q
   * - codes while complete codes of two unstarted blocks are already
       taken, and the next block is still not ready by itself 8 cycles
       after the beat reached the head of the buffer
     - ERRORS.CODES
   * - bias while a job is in the queue
     - ERRORS.BIAS

A bias beat whose first word has been written is finished, even if a job is
queued during its four cycles.

4 Jobs and results
==================

4.1 Jobs
--------

A job runs one node tile (one K/V bank) against BLOCKS + 1 query blocks with
NODES + 1 keys each. ``ctl_start`` queues a job, and the job takes the NODES
and BLOCKS values held in the cycle of its ``ctl_start``. The k-th job since
reset uses bank k mod 2, starting with bank A. Blocks are numbered from
reset across jobs, and block b uses codes bank b mod 2.

The queue holds two jobs. A job stays in the queue from its ``ctl_start``
until its ``ctl_done``, and it leaves the queue at the edge that raises
``ctl_done``. A ``ctl_start`` that finds two jobs in the queue is ignored and
sets ERRORS.START. STATUS bit 0 is 1 while any job is in the queue, and bit 1
while two are.

The next block to start belongs to the oldest job that still has blocks to
start. It starts when its bank is full, its Q and codes are loaded and the
shadow registers allow it, following the start rule of the Specification,
section 5.2. The bank of a job is released when its last block issues its
last K/V read, and K or V beats for it are dropped with ERRORS.KV up to that
point. A host loads a bank again only after the ``ctl_done`` of the job that
used it, because the release is not marked at the ports.

4.2 Control outputs
-------------------

The control outputs are defined in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Behaviour
   * - ctl_done
     - High for one cycle, in the second cycle after the edge that takes the
       last result beat of a job's last block
   * - ctl_stall
     - High in a cycle when no block is issuing keys, a job in the queue has
       blocks left to start, and the start rule fails. It does not rise while
       a block is issuing keys (cycles t to t + N - 1, below), even if the
       next block's codes are still arriving. It is low in the sustained
       workload.

A block issues key j (0 to N-1) in cycle t + j. Cycle t is the latest of
the second cycle after the edge that takes its job's ``ctl_start``, the
fourth after the edge that takes the last K/V beat of its bank, the third
after its last Q beat, the fourth (third at ROWS = 6) after its last codes
beat, and the cycle after the last key of the block ahead. The figures for
beats are for a beat that does not wait and finds no beat waiting ahead of
it (section 3.3). A block starts later only while the codes fill has not
caught up with its codes beats (Specification, section 4.3), or while the
shadow copy is busy (Specification, section 5.3). With ``out_ready`` high
its first result beat is offered in cycle t + N + 40, or in the 17th cycle
after the edge that takes the last result beat of the block ahead if that
is later.

4.3 Output port
---------------

Each block gives 4 * ROWS beats, and blocks are delivered in the order in
which they started. Beat 4r+g of a block holds row r, dimensions 8g to
8g+7, with the BF16 result of dimension 8g+i in bits 16i+15:16i.
``out_valid`` stays high until the beat is taken, and ``out_data`` is stable
while it waits. At ROWS = 6 a block gives 24 beats, beats 0 to 23 for rows
0 to 5.

5 Register port
===============

5.1 Protocol
------------

The register port uses a four-phase handshake, in which the host performs
the following steps:

1. It raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. It waits for ``reg_ack`` to rise, and for a read it takes ``reg_rdata``.
3. It drops ``reg_req``.
4. It waits for ``reg_ack`` to fall before it raises ``reg_req`` again.

Every ``reg_`` pin is registered in cfg_clk flops. Inside, the cfg side
holds write, address and data and raises a request level. The core side
synchronizes the request in two flops, performs the access once, loads its
held read data register and raises an acknowledge level. The cfg side
synchronizes the acknowledge in two flops, captures the read data into the
``reg_rdata`` flops and raises ``reg_ack``. The request and acknowledge
levels then fall in the same order. The held buses cross with a maximum
delay of one core_clk period, are not reset by either reset, and stay
stable until their handshake ends.

``reg_rdata`` is loaded only by a read and is stable while ``reg_ack`` is
high. After a write transfer it keeps the data of the last read, and the cfg
reset clears it to 0.

5.2 Register map
----------------

The registers are 32 bits wide and live in the core_clk domain. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - By top (below)
     - 0x4D41_0000 with the register map revision in bits 7:4 and ROWS in
       bits 3:0
   * - 0x04
     - NODES
     - RW
     - 0x000000FF
     - Bits 7:0 hold N-1 (reset N = 256)
   * - 0x08
     - BLOCKS
     - RW
     - 0x00000000
     - Bits 15:0 hold the query blocks per job minus 1
   * - 0x0C
     - STATUS
     - RO
     - 0x00000000
     - Live state (table below)
   * - 0x10
     - ERRORS
     - RW1C
     - 0x00000000
     - Sticky error bits (table below)
   * - 0x14
     - BLOCKS_DONE
     - RO
     - 0x00000000
     - Blocks whose last result beat was taken since reset, wrapping
   * - 0x18
     - LOAD_WAITS
     - RW
     - 0x00000000
     - Load port wait cycles, saturating (section 5.4). From revision 1.
   * - 0x1C
     - OUTPUT_WAITS
     - RW
     - 0x00000000
     - Output port wait cycles, saturating (section 5.4). From revision 1.

Bits that are not listed read 0 and ignore writes. Addresses 0x20 to 0xFF
read 0 and ignore writes, and a write to a read-only register is ignored.

The register map revision and the ID of each top that is handed off are
listed in the following table. Every one of these tops carries the cfg pin
guard of section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Top
     - Revision
     - ID
     - Note
   * - ``mushroom_attn``
     - 0
     - 0x4D410004
     - ID as without the guard
   * - ``mushroom_attn-eco``
     - 1
     - 0x4D410014
     - ID as without the guard
   * - ``mushroom_attn-g950``
     - 1
     - 0x4D410014
     - ID as without the guard
   * - ``mushroom_attn-r2``
     - 3
     - 0x4D410034
     -
   * - ``mushroom_attn-r3``
     - 3
     - 0x4D410034
     -
   * - ``mushroom_attn-q6r3``
     - 3
     - 0x4D410036
     - Derivative q6, ROWS = 6

Revision 0 has no LOAD_WAITS and OUTPUT_WAITS. There, addresses 0x18 and
0x1C read 0 and ignore writes like the other unused addresses, so a host
reads ID bits 7:4 before it uses them. In revision 1 STATUS bits 7:6 read
0. Revision 2 has the map of this section without the guard, and its ID
reads 0x4D410024, or 0x4D410026 at ROWS = 6. Revision 3 is revision 2 with
the guard. It adds no register and changes only the register port's
behaviour at power-up and in a cfg reset (section 6.3).

Revisions 0 and 1 take the guard with their register maps and IDs
unchanged. The ID of a revision 0 or 1 part therefore does not show
whether it carries the guard, and the Integration Notes, section 3, give
the releases that lack it. Revision 3's ID shows the guard.

The STATUS bits are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - At least one job is in the queue
   * - 1
     - Two jobs are in the queue
   * - 2
     - Bank A is full
   * - 3
     - Bank B is full
   * - 4
     - The shadow registers are busy
   * - 5
     - ctl_stall
   * - 6
     - The load port waits (revision 2, section 5.5)
   * - 7
     - The output port waits (revision 2, section 5.5)

The ERRORS bits are listed in the following table. Writing 1 to a bit
clears it, and writing 0 leaves it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Name
     - Set by
   * - 0
     - TAG
     - A beat with tag 5 to 7
   * - 1
     - KV
     - A K or V beat for a full bank, or a 513th K or V beat for one bank
   * - 2
     - Q
     - A Q beat dropped after its wait for the next block (section 3.4)
   * - 3
     - CODES
     - A codes beat dropped after its wait for the next block (section 3.4)
   * - 4
     - BIAS
     - A bias beat while a job is in the queue
   * - 5
     - START
     - A ctl_start while two jobs are in the queue
   * - 6
     - NAN
     - A NaN operand used in a processed key or a running block

5.3 Access timing
-----------------

The core performs each access in one core cycle. A read returns the register
value held at the start of that cycle, so an update at the same edge is seen
by the next read. NODES and BLOCKS written during a job take effect at the
next ``ctl_start``.

5.4 Wait counters
-----------------

LOAD_WAITS and OUTPUT_WAITS count the core_clk cycles in which a port holds
a beat that is not taken. Their wait conditions are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - A cycle is counted when
     - Typical cause
   * - LOAD_WAITS
     - ``ld_valid`` is high and ``ld_ready`` is low
     - The waits of section 3.3
   * - OUTPUT_WAITS
     - ``out_valid`` is high and ``out_ready`` is low
     - Backpressure of the receiver

Each counter adds one per counted cycle and stops at 0xFFFFFFFF. It never
wraps. A write loads the written 32-bit value, so writing 0 clears a counter
and writing a value near 0xFFFFFFFF presets it for a test of the
saturation. Cycles in which the core is in reset are not counted, although
``ld_ready`` is low in them (section 6.3).

A count reaches the register a few core cycles after the cycle at the
pins, and the access of a transfer is performed at a core cycle that
depends on the phase between the clocks (section 5.1). A host can therefore
rely on the following bound, which holds at every phase. Base is the value
of the last write to the register, or 0 after a core reset.

1. A read returns base plus the number of counted cycles, saturated at
   0xFFFFFFFF.
2. Every wait cycle that ended after ``reg_ack`` of the last write rose (or
   after the last core reset) and before ``reg_req`` of the read rose is
   counted.
3. No wait cycle that ended before ``reg_req`` of the last write rose is
   counted, and no wait cycle that began after ``reg_ack`` of the read rose
   is counted.

Wait cycles inside the two transfers themselves may or may not be counted.
The exact number of core cycles from the pins to the register is given in
the Specification, section 7.6.

5.5 Live wait bits
------------------

From revision 2, STATUS bit 6 shows the wait condition of LOAD_WAITS and
bit 7 that of OUTPUT_WAITS (section 5.4), as sampled in one core cycle of
the read's transfer. A monitor can then see which port holds an engine
without reading both counters twice. The cycle depends on the phase between
the clocks, so a host can rely on the following bound for each bit.

1. The bit reads 1 if its port waited in every core cycle from the rise of
   ``reg_req`` to the rise of ``reg_ack`` of the read.
2. The bit reads 0 if its port waited in none of these cycles.
3. Otherwise it may read either value.

The exact cycle is given in the Specification, section 7.7.

6 Resets
========

6.1 Minimum length
------------------

Each reset pin is asynchronous and active low, and its clock must run while
it is asserted. The minimum lengths are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum low time
     - Made up of
   * - core_rst_n
     - 4 core_clk cycles
     - Two synchronizer stages, the register to the tiles, one cycle in
       reset
   * - cfg_rst_n
     - 4 cfg_clk cycles
     - Two synchronizer stages, the reset register, one cycle in reset

A reset starts and ends inside the block two to three cycles of its clock
after the pin edge. At the minimum length each flop of the domain, the tiles
included, sees at least one active clock edge in reset.

6.2 What each reset clears
--------------------------

The state cleared by each reset is listed in the following table. When both
resets are asserted together, each clears its own domain as listed, and the
registers return to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Cleared
     - Kept
   * - core_rst_n
     - Job queue, bank full flags and load pointer, beat counters, staging
       FIFO, pipeline valids and markers, Q set pointer, running maxima,
       shadow and output state, all registers (ERRORS, BLOCKS_DONE, NODES,
       BLOCKS, LOAD_WAITS and OUTPUT_WAITS included), the errors on their way
       to ERRORS and the wait cycles on their way to the wait counters
     - SRAM contents (the bias table stays usable, the K/V banks are marked
       empty), held read data and an acknowledge already raised (section
       6.4)
   * - cfg_rst_n
     - reg_ack, reg_rdata (to 0), the request level and the input flops of
       the register port
     - Held write, address and data buses, and every register of the map
       (the wait counters keep counting)

After a core reset the next job uses bank A, the next block is block 0 and
uses codes bank 0, and Q, codes and K/V must be loaded again. Results of
blocks in flight are lost.

6.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset ``ld_ready``, ``out_valid``, ``ctl_done`` and ``ctl_stall``
are 0 from the first cycle of the reset, and ``ctl_start`` is ignored
without an error. While the cfg side is in reset no request is taken and
``reg_ack`` is 0. During a core reset ``reg_ack`` rises only for an access
that the core performed before the reset (section 6.4). In the first cycle
after a reset ends the ports work normally.

Every top that is handed off carries the cfg pin guard (Specification,
section 7.8), so no register request is performed while ``cfg_rst_n`` reads
low in core_clk. The core reads the pin through a two-stage synchronizer of
its own, so it sees each edge two to three core_clk cycles after the pin,
from power-up on and before the cfg reset has acted inside the block. A
request that the core has not performed when it sees the pin low is not
performed. A top without the guard performs any request that it sees
outside a core reset, including the power-up state of the cfg side, and
needs the bring-up order of the Integration Notes, section 3.

6.4 Register transfer caught by a reset
---------------------------------------

The outcome of a transfer caught by a reset depends on how far the transfer
had gone. It is counted as rel, the number of cycles from the cycle in which
``reg_req`` rose to the first cycle of the internal reset (section 6.1), in
that reset's own clock. A write that the core performed before a core reset is
returned to its reset value by that reset. The core performs no request
while it sees ``cfg_rst_n`` low (section 6.3), so a request that it has not
performed by then is dropped.

The outcomes are listed in the following table, for a host that drives
``reg_req`` and samples ``reg_ack`` at rising cfg_clk edges and drops
``reg_req`` before a cfg reset ends. Neighbouring ranges share their end
values, because the exact boundary moves with the phase between the two
clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Reset
     - rel
     - State of the transfer
     - Outcome
   * - core_rst_n alone
     - 0 to 15
     - Request not yet seen by the core, or seen as the reset ends
     - Performed once after the reset, acknowledged
   * -
     - 15 to 20
     - Seen by the core, not yet performed
     - Performed once in the first core cycle after the reset,
       acknowledged
   * -
     - 20 to 52
     - Performed, acknowledge not yet at the host
     - Performed once before the reset, acknowledged. The acknowledge and
       the read data are kept, and a write is then cleared by the reset.
   * -
     - 52 and later
     - Acknowledged or ended
     - Performed once, acknowledged
   * - cfg_rst_n alone
     - 0 to 4
     - Not yet performed when the core sees the pin low
     - Not performed, no acknowledge
   * -
     - 5
     - Performed, ``reg_ack`` not yet at the host
     - Performed once, no acknowledge
   * -
     - 6 and later
     - ``reg_ack`` has reached the host
     - Performed once, acknowledged, then ``reg_ack`` falls with the reset
   * - Both, at minimum length
     - 0 to 5
     - As for cfg_rst_n alone
     - Not performed, no acknowledge
   * -
     - 5
     - As for cfg_rst_n alone
     - Performed once before the core reset, no acknowledge
   * -
     - 6 and later
     - As for cfg_rst_n alone
     - Performed once before the core reset, acknowledged

The table comes from the sweeps at 1176 ps of ``make rev0g-transfer`` and
``make rev1g-transfer`` on the RTL of revisions 0 and 1 with the guard, and
of ``make r3-transfer`` and ``make q6r3-transfer`` on the RTL of revision 3
of the product and of q6, with the phases of the two clocks drifting
against each other, and not from a proof. Each sweep gives the same ranges
for a write and a read. With both resets, an access at rel 5 is performed
before the core reset at most phases and not at all at the others (48 of
1,248 runs in the sweep of ``make r3-transfer``), and a write performed
before the core reset is cleared by it. No access is performed after the
core reset, because the core still sees the cfg pin low when it leaves its
reset.

The guard does not move the core_rst_n rows, since the sweep of ``make
r3-transfer`` gives the same core_rst_n outcome at every rel on the RTL of
revision 2 as on that of revision 3. A host that acts at falling cfg_clk
edges moves these rows by about half a cfg_clk cycle (0 to 10, 10 to 15, 15
to 43 and 43 and later), a figure of the sweep of ``make reset-transfer``
on the RTL of revision 1 without the guard, which was not repeated for a
host at falling edges with it. The core_rst_n
rows at the 950 MHz grade's clock ratio are given in the Integration Notes,
section 10.3.

A ``reg_req`` that is still high when a cfg reset ends is a new request. It
is taken in the first cfg_clk cycle after the reset, but its request level
is raised only after the core's acknowledge of any older transfer has
fallen. A write can therefore be performed twice, once for the lost
transfer and once for the new one. A host that needs an access performed at
most once must drop ``reg_req`` during a cfg reset.

7 Requests that meet
====================

7.1 Load port and control
-------------------------

The outcome wherever two requests can meet on one address or resource is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - K or V beat aimed at a bank in use (full)
     - Dropped, ERRORS.KV
   * - K or V beat in the cycles around the release of its bank
     - Either dropped with ERRORS.KV or written. The release is not marked
       at the ports, and the Integration Notes, section 4.3, give the order
       that avoids it.
   * - K and V beats of one bank, or beats of different tags, interleaved
     - Free order, each tag follows its own counter
   * - Q beat in the few cycles after a block start
     - Waits with ``ld_ready`` low, then is written to the new idle set
   * - Q beat for the block after next (idle set complete), with the next
       block ready by itself
     - Waits with ``ld_ready`` low until the next block starts, then is
       written to the new idle set
   * - Q beat for the block after next, with the next block not ready by
       itself 8 cycles after the beat reached the head of the buffer
     - Dropped, ERRORS.Q
   * - codes beat while the staging FIFO is full
     - Waits with ``ld_ready`` low
   * - codes beat for a third unstarted block, with the next block ready by
       itself
     - Waits with ``ld_ready`` low until the next block starts
   * - codes beat for a third unstarted block, with the next block not
       ready by itself 8 cycles after the beat reached the head of the
       buffer
     - Dropped, ERRORS.CODES
   * - Q or codes beat in the few cycles in which the ``ctl_start`` or the
       last K/V beat of the next block's job is still on its way to the
       sequencer
     - Waits, because the 8 cycles cover that way
   * - Codes fill and code reads on one bank
     - Never meet. A block starts only when at most 3 words of its fill
       remain, all of them staged, and these are written before its first
       code read.
   * - bias beat while a job is in the queue
     - Dropped, ERRORS.BIAS
   * - bias beat taken before the cycle of ``ctl_start``, with the queue
       empty and no beat waiting ahead of it
     - Written, and the job uses it
   * - bias beat in the cycle of ``ctl_start``
     - Dropped, ERRORS.BIAS, because the job is in the queue before the
       beat reaches the head of the buffer
   * - bias beat in the cycle of the last ``ctl_done`` or later
     - Written
   * - ``ctl_start`` with two jobs in the queue
     - Ignored, ERRORS.START
   * - ``ctl_start`` with two jobs in the queue, in the cycle before the
       oldest job's ``ctl_done`` or later
     - Queued, because that job leaves the queue at the edge that raises
       ``ctl_done``
   * - ``ctl_start`` while the core is in reset
     - Ignored, no error
   * - Shadow copy while the shadow is busy (output backpressure)
     - The copy waits, the accumulators and running sums hold, and no
       further block starts. No result is lost or repeated, and the output
       order is kept.

The "cycles around" an internal event are the cycles in which a beat taken
at the pins is still on its way to the logic that checks it. A host that
follows the Integration Notes does not offer a beat in such a window.

7.2 Registers
-------------

The outcome of register accesses that meet other activity is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - NODES or BLOCKS written while a job is in the queue
     - The jobs in the queue keep their values, and the next
       ``ctl_start`` takes the new value
   * - NODES or BLOCKS written in the same core cycle as ``ctl_start``
     - The job takes the value from before the write
   * - Read during a job
     - Value at the start of the core cycle in which the access is
       performed
   * - An ERRORS bit set and cleared in the same cycle
     - The bit stays set
   * - BLOCKS_DONE read in the cycle of an increment
     - The value before the increment
   * - LOAD_WAITS or OUTPUT_WAITS read in the cycle of a count
     - The value before the count
   * - LOAD_WAITS or OUTPUT_WAITS written in the cycle of a count
     - The register takes the written value, and that wait cycle is not
       counted
   * - Wait cycle while LOAD_WAITS or OUTPUT_WAITS holds 0xFFFFFFFF
     - Not counted, the register keeps 0xFFFFFFFF
   * - Wait cycle during a read or write transfer of the same register
     - May or may not be counted (section 5.4)
   * - Wait cycle during a core reset, or a count on its way when a core
       reset starts
     - Not counted, and the register is cleared
   * - Wait cycles during a cfg reset
     - Counted as in any other cycle

8 Scan ports
============

The scan chains are mapped onto ``scan_in`` and ``scan_out`` as given in the
following table. The same index is used at both ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Index
     - Clock
     - Chain
   * - 4t + c
     - core_clk
     - Chain c (0 to 3) of tile t (0 to 7)
   * - 32 to 35
     - core_clk
     - Top logic
   * - 36
     - cfg_clk
     - Register port, cfg side

``scan_en`` selects shift and enables the clock gates. It must be 0 in
functional operation. The chains invert, because the scan flops have only a
QN output.
