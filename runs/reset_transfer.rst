==================================
Transfers caught by a reset
==================================

The table of the Interface specification, section 6.4, gives the outcome of
a register transfer caught by a minimum-length reset. Release 1.1's table
came from a simulation that was not kept, and the grade needed the same
table at its own clock ratio. The testbench of tests/transfer sweeps each
reset over every cycle of a write and a read of NODES, at one phase of
core_clk in every class of phase against cfg_clk (39 at 1176 ps, 21 at
1050 ps), on the RTL of register map revision 1, and writes the ranges of
rel for each outcome (``make reset-transfer``). The runs below were made in
the working copy at commit 3df4dea with the testbench as later committed in
fcf6f2a.

1 Released table as expectation
===============================

The released table was given to the testbench as its expectation at 1176
ps. The run failed on all ten rows, as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
     - Released table
     - Measured
   * - core_rst_n alone
     - performed after the reset
     - 0 to 16
     - 0 to 15
   * -
     - performed in the first cycle after the reset
     - 17 to 20
     - 15 to 20
   * -
     - performed before the reset, acknowledge kept
     - 20 to 51
     - 20 to 52
   * -
     - performed before, acknowledged before
     - 51 and later
     - 52 and later
   * - cfg_rst_n alone, and both
     - not performed
     - 1 to 3
     - 0 to 2
   * -
     - performed, no acknowledge
     - 4 to 6
     - 3 to 5
   * -
     - performed, acknowledged
     - 7 and later
     - 6 and later

At rel 15 and 16 the 4-cycle core reset ends just as the request is seen,
so the access lands in the first core cycle after the reset. At rel 51 the
host samples ``reg_ack`` inside the reset's first cycle, which the
testbench counts as after the reset began. At rel 3 of a cfg reset the
request level has already risen and the core performs the access, which
the released table called not yet raised. No single count of rel gives the
released core and cfg rows together. The interface now holds the measured
table (commit 2d7683c).

2 Grade
=======

At 1050 ps the core_rst_n rows are 0 to 17, 17 to 22, 22 to 58 and 58 and
later, and the cfg rows are unchanged. A transfer without a reset ends 12
cfg_clk cycles after ``reg_req`` rises (114 to 115 core cycles). The
release run of 1.2 gave the same tables (run record release_1_2).

3 Probe and what was not run
============================

``make reset-transfer-probe`` gives a short sweep a wrong expectation
(cfg not performed at rel 0 to 1) and fails as it must. With a host at
falling cfg_clk edges the core rows at 1176 ps are 0 to 10, 10 to 15, 15 to
43 and 43 and later. A host that drops ``reg_req`` as the cfg reset pin
falls sees ``reg_ack`` rise for the dropped request at rel 6 and 7, which
no row describes, and that run fails with 3,120 runs unclassified. The
simulation has no delays, so metastability is not modelled. Longer resets,
a request held through a cfg reset and registers other than NODES were not
run.
