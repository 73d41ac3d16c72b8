.. -----------------------------------------------------------------------------
.. integration.rst : cluster integration notes for mushroom-attn
.. -----------------------------------------------------------------------------

===============================
mushroom-attn Integration Notes
===============================

1 Block in the cluster
======================

Each compute cluster holds one mushroom-attn engine. The cluster DMA feeds
its load port with K, V, Q, codes and bias tables, and the FFN block takes
its BF16 results from the output port. A host on the register port sets the
job sizes and reads status and errors. The ports and registers are given in
the Interface specification, and this document gives the rules that the
cluster must follow around them.

2 Clocks
========

core_clk (850 MHz) clocks the load, output and control ports, and cfg_clk
(100 MHz) clocks the register port. The two clocks may have any phase relation,
because the crossing inside the block is synchronized. Both clocks enter on the west edge.

The insertion delay of core_clk from the block's pin to any flop or SRAM
clock pin is capped at 595 ps, with a skew of at most 100 ps
(Specification, section 7.3). The cluster tree therefore treats the block's
core_clk pin as a sink whose latency is given by the block's Liberty view,
and that latency lies inside the cluster's common latency. The port budgets
are counted from the mean clock arrival at the block's port registers, so
the cluster's skew to the pin comes on top of them.

In scan shift both clocks run at 100 MHz.

3 Resets
========

Both reset pins may be asserted asynchronously, in any order and together.
Each must stay low for at least 4 cycles of its own clock while that clock
runs (Interface specification, section 6.1). A reset pulse without a running
clock is not seen.

After a core reset the K/V banks are empty, and K/V, Q and codes must be
loaded again before the next ``ctl_start``. The bias table survives a core
reset and need not be reloaded. The next job after a core reset uses bank A.

A register transfer caught by a cfg reset may or may not have been
performed, and it is acknowledged only if ``reg_ack`` had reached the host.
The host drops ``reg_req`` during a cfg reset and repeats the transfer
afterwards if it still needs it. A ``reg_req`` held high through the reset
counts as a new request, so a write can then be performed twice. A transfer
caught by a core reset alone is completed, but a write performed before the
reset is lost, so the host writes NODES and BLOCKS again after a core reset.
The outcome at each point of a transfer is given in the Interface
specification, section 6.4.

4 Load port
===========

4.1 Beat order
--------------

The DMA must offer the beats of a tag in the order of the Interface
specification, section 3.2. Tags may interleave, but the following order
for each job keeps the blocks running at full rate and avoids the protocol
errors under any output backpressure (section 4.4):

1. The 1,024 K and V beats of the job's bank, in any interleaving of K and V.
2. The job's ``ctl_start``.
3. For each block, its 64 codes beats followed by its 2 * ROWS Q beats.

4.2 Codes rate
--------------

During the fill of a codes bank the DMA must keep codes flowing at one beat
every four cycles on average, which is the rate at which the fill writes the
bank. The staging FIFO (8 beats) absorbs short gaps and bursts. A slower
codes stream is not an error, but the next block then starts late and the
throughput falls below one block every 256 cycles. The DMA may offer codes
faster, and ``ld_ready`` then holds it back.

4.3 Next node tile
------------------

The K and V of the next node tile are loaded into the other bank while the
current job runs. The bank may be loaded once the job that used it before
has ended, which the host sees as that job's ``ctl_done``. K or V beats for
a bank that is still in use are dropped with ERRORS.KV. The next job's
``ctl_start`` is given after its bank is loaded. A job stays in the queue
until its ``ctl_done`` and the queue holds two jobs, so the host gives the
``ctl_start`` of job k+2 only after the ``ctl_done`` of job k.

4.4 Q of the next block
-----------------------

The tile holds only the active and the idle Q set, so the Q of block b+1
can be written only after block b has started. The DMA need not track block
starts. When ``out_ready`` is held low, block b waits for the shadow
registers, and the Q beats of block b+1 and the codes beats of block b+2
wait at the port with ``ld_ready`` low. They are taken once block b starts.

This wait holds only while block b is ready by itself, that is, its job's
``ctl_start`` has been given, its bank is full and its Q and codes beats are
all taken (Interface specification, section 3.3). The order of section 4.1
ensures this. A Q beat of block b+1 or a codes beat of block b+2 that finds
block b not ready by itself is dropped as a protocol error after 8 cycles.

4.5 Bias tables
---------------

The bias table (64 beats) is loaded only while no job is in the queue,
that is before a ``ctl_start`` and after the ``ctl_done`` of the last job. A
bias beat in the cycle of a ``ctl_start`` or while a job is in the queue is
dropped with ERRORS.BIAS. Each bias beat takes four cycles to write, so the
port takes a stream of bias beats at one beat every four cycles.

5 Output port
=============

The output port carries 4 * ROWS beats per block, in block start order. The
FFN block may hold ``out_ready`` low for any time. No result is lost, the
engine stops starting blocks while the shadow registers are full, and
``ctl_stall`` is then high. When ``out_ready`` returns, the rate recovers
within one block. ``ctl_done`` marks the last beat of each job.

6 Register port
===============

The host follows the four-phase handshake of the Interface specification,
section 5.1, and raises ``reg_req`` again only after ``reg_ack`` has fallen.
All ``reg_`` pins are registered in the block, and the port budget is given
in the Specification, section 10. A transfer takes a few cfg_clk
cycles for the two synchronizers in each direction. ``reg_rdata`` keeps the
data of the last read after a write. ERRORS is sticky and is
cleared by writing 1 to its bits. BLOCKS_DONE counts completed blocks and
can be polled for progress.

7 Scan
======

The block has 37 scan chains with their inputs and outputs on the east edge,
and ``scan_en`` (Interface specification, section 8). Chains 0 to 35 are
clocked by core_clk and chain 36 by cfg_clk. ``scan_en`` must be held at 0
in functional operation. The chains invert, because the scan flops have only
a QN output, and their lengths are reported by the flow after stitching.

8 Hand-off views
================

``make handoff`` builds the views of the top in the following table into
build/handoff/, from the routed top of the same build. None of them is
committed. Each Liberty corner is written in a session of its own from the
constraints without port drivers, so that no corner takes another's delays
and no arc counts the clock driver. Views
that carry timing rest on the typical-only Liberty of the SRAM macros, with
the 10% derate of the Specification, section 10, so their figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Corner
     - Contents
   * - GDS
     -
     - Full layout, with the tiles and the SRAM macros merged
   * - LEF
     -
     - Abstract of the top with pins, blockages and supply pins
   * - Liberty
     - SS, TT and FF
     - Timing model of the top for the cluster's timing
   * - Netlist
     -
     - Final Verilog netlist with scan
   * - SDC
     - func and shift
     - Constraints of the top, written out flat by the timer with the port
       drivers, so that they need none of the project's scripts
   * - SPEF
     -
     - Extracted parasitics of the routed top, one set from the kit's
       extraction rules

9 Power
=======

The block has one supply (VDD, VSS), reached through its M9 mesh. Its
static drop limit of 3% per rail (Specification, section 8) is counted from
the block's supply pins, so the drop of the cluster grid up to those pins comes
on top. The SRAM powers used for IR analysis are those of the Specification,
section 8, and the standard cell activity comes from the sustained workload
run of the testbench.
