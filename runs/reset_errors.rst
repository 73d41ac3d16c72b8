======================
Reset test of ERRORS
======================

With the reset of the K/V error flag removed from the load port
(``error_kv <= 1'b0;`` in the reset branch of ``rtl/attn_load.sv``), the
flag keeps its value through a core reset. A K/V error raised in the cycles
just before the reset then sets ERRORS.KV after it, where the Interface
specification, section 6.2, has the reset clear ERRORS. No test of CI
reset the core while an error was on its way to ERRORS. With the fault
planted in the guarded RTL of ``mushroom_attn``, the twelve runs of the
design list passed (``signoff run signoff/mushroom_attn.toml --only
design,bench`` at 88f2f80).

1 Fix
=====

The testbench ``tests/reset_errors/reset_errors_tb.sv`` applies a
minimum-length core reset at every cycle from two cycles before each
protocol error is taken to past its documented way to ERRORS, and reads
ERRORS after the reset. It raises each of the seven ERRORS bits, and its
error beats also wait behind a bias beat, so that the flag is still on its
way when the reset starts. Its README gives the cases and the sweep. No
RTL changed.

A first version of the testbench swept the reset from d = 0 with the error
beats on an idle port alone, and it passed on the faulty copy: there the
bit reaches ERRORS about three cycles after its beat is taken, before a
reset whose pin falls at that beat acts inside the block, so the reset
clears ERRORS itself. The beats behind a bias beat and the points d = -2
and -1 were added for that reason.

``make reset-errors`` runs it in the project's simulator on the top's RTL,
and ``make reset-errors-probe`` on a copy with the fault
(``tests/faults/error_kv_reset.patch``), where it must fail in the kv case.
CI runs both. The sign-off configuration of ``mushroom_attn`` names the
testbench as an extra bench and lists the fault with ``make reset-errors``
as its test.

2 Runs
======

The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Commit
     - Result
   * - The design list's testbench (``--only design,bench``) with the
       fault planted in build/rev0g
     - 88f2f80
     - 12 of 12 runs passed: the fault is not caught
   * - ``make reset-errors``
     - 88f2f80
     - PASS, 7 cases, 519 resets after an error, ERRORS 0 after each
   * - ``make reset-errors-probe``
     - 88f2f80
     - PASS, the kv run failed as it must
   * - Sign-off of ``mushroom_attn``, ``--only
       lock,design,bench,coverage,mutants``
     - 88f2f80
     - PASS, 649 s at 4 threads beside the tile's sign-off
   * - Whole sign-off of ``attn_tile`` and ``mushroom_attn``
       (``make signed-mushroom_attn THREADS=4``) on layouts built again
       from the checkout
     - 88f2f80
     - SIGNOFF PASS for both, in 5,248 s
   * - ``.ci/run``, clean clone, empty HOME, 8 threads, beside the
       sign-off runs
     - 88f2f80
     - Passed in 2,344 s, over the bar of 1,080 s

The probe printed the following line::

  error_kv_reset: failed as it must (BENCH FAIL kv (513th K beat) d=-1: ERRORS read 00000002 after the core reset, expected 00000000)

The layouts were built again with ``make tile pin-plan top-gds THREADS=4``
in an empty build folder. The tile's ``final.def`` kept its hash
(2c68c1c6...), and the top's sign-off gave the figures of release 1.7 and
passed its record check. Lines of the top's sign-off::

  PASS  mutants      2 of 2 items passed, 3085 s
  PASS  faults       3 of 3 items passed, 145 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=118.11 period_ns=1.176 setup_slack_ns=0.084445 hold_slack_ns=0.006365 ...
  SIGNOFF PASS mushroom_attn: 32 passed; not applicable: antenna, rebuilt

``make pictures`` on these layouts wrote the committed pictures of the
top and tile again byte for byte (``doc/images/mushroom_attn_final.png``,
``attn_tile_final.png``, ``attn_tile_pins.png``), so none changed.

The faults check gave ``error_kv_reset``: "the command exited with 2 and
printed 'BENCH FAIL kv'". The mutants caught 30 of 30 and 19 of 20 control
mutants, as in release 1.7. Its draw held no lost reset of an error flag,
so the extra bench caught nothing that the design's testbench missed.

3 Cost and open points
======================

A second ``.ci/run`` on a clean clone of 1dbc36d (this record and the
README only changed), with an empty HOME and 8 threads on an idle machine,
passed in 2,078 s, over the bar of 1,080 s. The reset test's step took 17
s. The top's function step took 626 s, against 535 s at 031ca16 (run
record ``q6_load_start``). The extra bench, which coverage and mutants
build and run besides the design's testbench, is the only change to that
step's inputs, but step times also vary between runs: the q6 function
step, which nothing here touched, took 916 s against 797 to 803 s there::

  ci: reset errors passed in 17 s
  ci: top function passed in 626 s
  ci: q6 function passed in 916 s
  ci: passed in 2078 s

In the first CI run, beside the sign-off, the reset test's step took 23 s
and the top's function step 664 s.

The sign-off's bench check runs only the design list's runs, and its gate
simulations do not run the extra bench, so the testbench has not run on a
netlist. The other tops carry the same error flags, but their
configurations do not name the testbench. While the testbench was written,
a scratch simulation that watched the design inside saw the Q bit reach
ERRORS at the tenth edge after its beat was taken, so the test cases'
protocol case, which reads ERRORS as the next command after a Q error beat,
has about one core cycle in hand.
