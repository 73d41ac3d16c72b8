==========================
CI in two lanes: 801 s
==========================

CI passed on a clean clone of c7cf686 in 1,155 s against its bar of
1,200 s, close enough to the bar that the machine's noise could break it
(run record ``q6_first_pass``). The bar is now 1,080 s. Its 26 steps ran
one after the other at 8 threads, and two of them, the testbench, coverage
and mutants of the product's top and of the q6 top, took 700 s together.

1 Cause and change
==================

A step at 4 threads takes far less than twice its time at 8: the q6
function took 591 s against 394 s and the top function 418 s against
306 s, timed alone. ``make ci`` therefore runs the same 26 steps, with
unchanged commands, in two lanes of one step at a time, each at 4 threads,
so that at most 8 are pinned. Lane 1 holds the revision 2 and q6 sources,
the q6 tile flow, the q6 function and five early checks; lane 2 the model,
the generated files, the product's top and tile functions, the flows and
the other early checks. A step that needs the other lane's results waits
for them, through order-only prerequisites. Each step's output is held
until it ends, and each step prints its start, its time and its verdict;
a failing step fails CI with its log. ``.ci/run`` pins THREADS to 8 unless
it is given. No step, check, run or bar was dropped or changed: the run
below has the same 50 PASS lines as the serial one.

A first version let make pick the order from a list of priorities under
``-j``, which make does not follow; that run took 1,045 s.

2 Result
========

On a clean clone of 7862534 with an empty HOME and THREADS=8, installing
what it uses, ``.ci/run`` printed ``ci: passed in 801 s``. The time of each
step before (serial, 8 threads, the clone of c7cf686) and after, with its
lane and start in the run of 7862534, is listed in the following table, in
seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Serial at 8 threads
     - Lane at 4 threads
     - Lane, start
   * - model
     - 1
     - 1
     - 2, 0
   * - generated files
     - 4
     - 4
     - 2, 1
   * - top function
     - 306
     - 423
     - 2, 5
   * - tile function
     - 71
     - 93
     - 2, 428
   * - tile flow
     - 9
     - 10
     - 2, 521
   * - tile equivalence
     - 6
     - 6
     - 2, 774
   * - tile early
     - 23
     - 30
     - 2, 744
   * - top synthesis
     - 18
     - 20
     - 2, 531
   * - top early
     - 18
     - 23
     - 2, 721
   * - revision 2 sources
     - 8
     - 8
     - 1, 0
   * - revision 2 synthesis
     - 7
     - 9
     - 2, 589
   * - revision 2 early
     - 17
     - 22
     - 2, 656
   * - tile base early
     - 24
     - 33
     - 1, 737
   * - top base early
     - 18
     - 21
     - 2, 678
   * - low-power tile early
     - 23
     - 31
     - 1, 770
   * - low-power top early
     - 16
     - 22
     - 2, 699
   * - q6 sources
     - 18
     - 18
     - 1, 8
   * - q6 tile flow
     - 44
     - 59
     - 1, 26
   * - q6 tile early
     - 31
     - 36
     - 1, 701
   * - q6 top synthesis
     - 4
     - 3
     - 1, 671
   * - q6 top early
     - 22
     - 27
     - 1, 674
   * - q6 function
     - 394
     - 586
     - 1, 85
   * - grade tile flow
     - 30
     - 38
     - 2, 551
   * - grade tile early
     - 24
     - 32
     - 2, 624
   * - grade top synthesis
     - 3
     - 3
     - 2, 598
   * - grade top early
     - 16
     - 23
     - 2, 601
   * - Total
     - 1,155
     - 801
     -

Lane 1 ends at the low-power tile's early check and lane 2 at the tile's
equivalence, within a minute of each other, so a step that grows by more
than that moves the balance. Other work kept the machine loaded during the
run, and the two clean-clone trials of the change beside it took 810 s and
824 s.
