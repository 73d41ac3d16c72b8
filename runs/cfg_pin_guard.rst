======================================
Cfg pin guard on every handed-off top
======================================

At power-up both reset pins are low, and a core reset of its minimum length
ends before the cfg reset has acted. Without the cfg pin guard
(Specification, section 7.8) the core can then perform the cfg side's
power-up request level, with the power-up address and data of the held
buses, as a write to any writable register. Revision 3 had mended this on
``mushroom_attn-r3`` and ``mushroom_attn-q6r3`` only. The runs below bring
the guard into every top that is handed off. They were made in the working
copy after commit bdb31a1, with the build folder empty at the start.

1 The fault on the released RTL
===============================

The power-up test of the register port (``tests/powerup``) was extended to
register map revisions 0 and 1 by a separate author, from the documents,
and run on the released RTL of every revision before the guard was laid
out (``make powerup-released``). It fails as it must on each. The results
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Set
     - Result
   * - Revision 0 (``rtl/``)
     - Every directed run (NODES, BLOCKS, ERRORS, with the start state
       deposited and made at the pins) performs the spurious access, in
       core cycle 7 deposited and 210 from the pins. The four-state run
       finds the access unknown in core cycle 7 with the cfg pin low. Seed
       11 of 200 writes address 0x18, which revision 0 ignores.
   * - Revision 1 (``build/eco``)
     - As revision 0, with LOAD_WAITS and OUTPUT_WAITS written too. Seed
       11 changes LOAD_WAITS.
   * - Revision 2 and q6
     - As in run record ``revision_3``: four registers written, the access
       unknown, seed 11 changes LOAD_WAITS.

The project's own testbench of each guarded copy (``rev0g/tb.patch``,
``rev1g/tb.patch``) holds a write pending at power-up after the registers
run. Built against the released RTL of revisions 0 and 1 it fails with
``BENCH FAIL power-up write of NODES: register 04 read 0000005a, expected
000000ff`` (``make powerup-write-released``), and it passes on the guarded
RTL (``make powerup-write-guarded``). The target was seen to fail once
when it was given a guarded copy as the released one.

2 Sources and tests
===================

The guard is the access term and synchronizer of revision 3, applied to
revision 0 (``rev0g/``, on the checkout's ``rtl/``) and to revision 1
(``rev1g/``, after ``eco/``), with their register maps and IDs unchanged.
Revision 2 takes it as revision 3 (``r3/``). The results on the guarded RTL
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make powerup-guarded``
     - r0g 207 of 207 runs, r1g, r3 and q6r3 211 of 211 runs each
   * - ``make powerup-netlists-r0g``, ``-r1g`` on the synthesized netlists
       of the new tops (copies taken at 07:34)
     - 204 of 204 and 206 of 206 runs. The check failed, as it must, on
       the routed netlist of the earlier revision 0 top.
   * - ``make both-resets-100`` with sets r0g and r1g
     - 100 of 100 seeds each
   * - ``make rev0g-transfer``, ``make rev1g-transfer`` at 1176 ps
     - PASS against revision 3's ranges (Interface specification, section
       6.4)

3 Layouts
=========

The tops of revisions 0 and 1 had no spare cells, so they were laid out
afresh with the guard in the RTL: ``mushroom_attn`` by the product's flow,
``mushroom_attn-eco`` and ``mushroom_attn-r2`` (revision 3 on the spare
tile) by the same flow in the die of ``mushroom_attn``, and
``mushroom_attn-g950`` by the grade's flow. The tiles, the low-power and
q6 bases and the two metal-only changes of revision 3 were built from the
same sources as in release 1.6, and their DEFs came out identical to
release 1.6's.

The first layout of ``mushroom_attn-eco`` took the product's settings
alone. Its detailed route did not converge: after 29 minutes, in its 17th
iteration, the violations swung between 19 and 197. The cause was the
wait flops of revision 1, which sample each port's event beside its pin
register but were not held at the mouths, as the g950 grade and the
low-power base hold them. The run was stopped, and the tops with wait
counters at 850 MHz now read ``flow/grades/waits.tcl`` with those mouth
settings (``GRADE=waits``). The second layout held 134 registers at the
load mouth and 263 at the output mouth, and routed with no violation.

The first call with ``GRADE=waits`` rebuilt the product tile's synthesis,
whose stamps list the grade's settings, and stopped at its floorplan,
which refuses a grade without a released outline. The calls now take the
released tile as it stands (``make -o``). The tile was built again without
the grade: its floorplan came out identical, so nothing after it was
rebuilt, and its ``final.def`` kept the hash that its sign-off had read
(2c68c1c6).

The first fresh layouts of all four tops routed clean, but their pins had
moved. The pin placer's choice follows the netlist, and the guard gives
``cfg_rst_n`` a second load, so ``mushroom_attn`` placed its pins anew
(``core_clk`` at y = 163.344 um against the released 161.680 um, ``cfg_clk``
on M6 in place of M4; 582 lines of the PINS section differed), and every
top that copies the pins of ``mushroom_attn`` followed it. The low-power
base then came out unlike release 1.6's (``final.def`` 122fd2af against
88cb350c). These layouts were not handed on. Every product top now takes
its die and signal pins from the pin plan, the floorplan of revision 0
without the guard made again from its RTL (``make pin-plan``, whose PINS
section equals that of release 1.6's ``mushroom_attn``), and the sign-off
of ``mushroom_attn`` freezes its ports, pins, pin order and outline against
it. The floorplan script missed the first entry of a PINS section, which a
routed layout gives to a supply pin but a floorplan to ``cfg_clk`` (419 of
420 pins read); it now reads every entry. The sign-offs of the first four
tops that had started (``mushroom_attn-g950``, ``mushroom_attn-r2`` and
the low-power base) were stopped.

The figures of the layout tool at the end of each route of the layouts
with the released pins are listed in the following table. Sign-off's
figures follow in section 4.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - mushroom_attn
     - mushroom_attn-eco
     - mushroom_attn-g950
     - mushroom_attn-r2
   * - Setup, worst slack at SS
     - +72.7 ps
     - +60.6 ps
     - +42.8 ps
     - +112.5 ps
   * - Hold at FF
     - +8.1 ps
     - +10.3 ps
     - +10.2 ps
     - +10.1 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Insertion delay
     - 397.0 ps
     - 389.5 ps
     - 385.2 ps
     - 395.0 ps

The SHA-256 hashes of the final DEFs that equal release 1.6's are listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of final.def
   * - attn_tile, attn_tile-g950, attn_tile-r2
     - 2c68c1c6..., 1166bf2e..., 74cc0e14...
   * - attn_tile-lp, attn_tile-q6 (bases with spares)
     - 0265d11c..., 2b70dfbe...
   * - mushroom_attn-lp, mushroom_attn-q6 (bases)
     - 88cb350c..., 21a62917...
   * - mushroom_attn-r3, mushroom_attn-q6r3
     - 5d76bf09..., d834096b...

4 Sign-off
==========

The tiles were signed off first, in runs of their own: ``attn_tile`` under
the release bars, ``attn_tile-g950``, ``attn_tile-r2``, ``attn_tile-lp`` and
``attn_tile-q6`` at the normal bars. Every tile DEF equals release 1.6's
and the DEF that its sign-off read. A first run of ``attn_tile`` was
stopped by mistake in its bench, which emptied its report folder, and was
run again.

The first sign-off of ``mushroom_attn`` with the released pins ran under
the release bars and passed every check but one::

  FAIL  record       12 of 16 items passed, 0 s
          fail cell_area_um2: 5738.6, recorded as 5512.4 (within 110)
          fail excepted_endpoints: 400, recorded as 396 (within 0.02)
          fail setup_slack_ns: 0.084445, recorded as 0.057269 (within 0.0235)
          fail wire_length_um: 6.9358e+05, recorded as 6.6386e+05 (within 1.33e+04)

The record of ``runs/signoff.csv`` holds the figures of the layout that
the guard replaced, so a new layout moves them. The runs of the other
three new tops under the release bars were stopped, and every remaining
configuration was signed off in one ``make -k -j5 signoff-chains
SIGNOFF_FLAGS=--record`` at the normal bars, which writes the new figures
to the record. The release bars were not applied to them in this run.

The verdicts and main figures of the configurations signed off in this
run are listed in the following table, from their reports (SS setup, worst
hold at SS and FF, power at the workload, static drop on VDD, mutants
caught of all and control).

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 12 14 10 12

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Power
     - Drop
     - Mutants
   * - attn_tile
     - SIGNOFF PASS
     - +60.2 ps
     - +13.5 ps
     - 4.90 mW
     - 0.195%
     - 26/30, 14/20
   * - attn_tile-g950
     - SIGNOFF PASS
     - +53.1 ps
     - +13.3 ps
     - 5.13 mW
     - 0.198%
     - 26/30, 14/20
   * - attn_tile-r2
     - SIGNOFF PASS
     - +60.3 ps
     - +13.5 ps
     - 4.90 mW
     - 0.195%
     - 26/30, 14/20
   * - attn_tile-lp
     - SIGNOFF PASS
     - +43.1 ps
     - +13.8 ps
     - 4.56 mW
     - 0.169%
     - 26/30, 14/20
   * - attn_tile-q6
     - SIGNOFF PASS
     - +37.5 ps
     - +14.0 ps
     - 8.59 mW
     - 0.225%
     - 30/30, 19/20
   * - mushroom_attn
     - SIGNOFF PASS
     - +84.4 ps
     - +6.4 ps
     - 118.11 mW
     - 1.600%
     - 30/30, 19/20
   * - mushroom_attn-eco
     - SIGNOFF PASS
     - +75.9 ps
     - +9.8 ps
     - 116.59 mW
     - 1.975%
     - 30/30, 19/20
   * - mushroom_attn-g950
     - SIGNOFF PASS
     - +52.2 ps
     - +10.0 ps
     - 122.32 mW
     - 1.824%
     - 30/30, 19/20
   * - mushroom_attn-r2
     - SIGNOFF PASS
     - +137.6 ps
     - +9.9 ps
     - 117.40 mW
     - 1.578%
     - 30/30, 19/20
   * - mushroom_attn-lp
     - SIGNOFF PASS
     - +43.2 ps
     - +7.2 ps
     - 111.61 mW
     - 1.507%
     - 30/30, 19/20
   * - mushroom_attn-r3
     - SIGNOFF PASS
     - +43.2 ps
     - +7.1 ps
     - 111.61 mW
     - 1.507%
     - 30/30, 19/20
   * - mushroom_attn-q6
     - SIGNOFF PASS
     - +51.4 ps
     - +6.7 ps
     - 161.60 mW
     - 1.882%
     - 28/30, 17/20

The last lines of the sign-off logs (``build/signoff_*.log``) read::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile-g950: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile-lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile-q6: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile-r2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mushroom_attn: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS mushroom_attn-eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS mushroom_attn-g950: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS mushroom_attn-lp: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS mushroom_attn-q6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mushroom_attn-r2: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS mushroom_attn-r3: 31 passed; not applicable: antenna, rebuilt, record

Five sign-offs side by side ran the machine out of memory: the runs of
``mushroom_attn-r2`` and ``mushroom_attn-q6`` were killed (exit 137), and
each was run again alone beside three others. Each top's sign-off takes
about 6 GB in its own process and up to 5.5 GB more in a routing check, so
no more than four run side by side.

5 Checks after sign-off
=======================

The checks after sign-off ran in the working copy after each top's
sign-off. Their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result
   * - ``make guard-rtl-checks``
     - Every step passes (``guard RTL checks: 0 failed``): the power-up
       test on the released RTL fails as it must and passes on the guarded
       RTL, the bench's power-up write likewise, both resets in 100 seeds
       on the four guarded copies, and the transfer sweeps of revisions 0,
       1, 3 and q6 revision 3 at 1176 ps. A first call inside the sign-off
       chain failed on the bench's power-up write on the guarded RTL,
       because the check's shell ran with ``-e`` under the Makefile and a
       grep that finds nothing ended it; the grep may now find nothing.
   * - ``make release-checks`` (``mushroom_attn-eco`` with ``attn_tile``)
     - Flat timing, path comparison, own checks (floorplan and scan
       targets, scan shift, four-state reset, clock gating, total drop)
       and probes pass; the power-up test passes on both synthesized
       netlists (204 of 204 and 206 of 206 runs). The hand-off read-back
       fails on one slack: func setup at FF reads 352.7 ps on the views
       against 355.0 ps at sign-off, 2.3 ps apart where 2 ps are allowed;
       every arc (829 at SS), the other seven slacks and the pins read back
       within bounds. The miss stands in ``signoff/pending``
       (``handoff_readback_eco``). The first two calls stopped at the
       tile's floorplan, which the grade's settings had marked as changed;
       the tile's stamps no longer list ``waits.tcl``.
   * - ``make g950-checks``
     - Every step passes: read-back, flat timing, path comparison, own
       checks, probes, drop-in against ``mushroom_attn``, both proofs
       EQUIVALENT, the transfer sweeps at 1050 and 1176 ps on revision 1
       with the guard and their probe, and the power-up test on the grade's
       synthesized netlists (206 of 206 runs)
   * - ``make r2-checks``
     - Read-back, flat timing, path comparison, own checks and probes
       pass, and the proof of the placed top against revision 3's RTL is
       EQUIVALENT. The power-up test passes on its synthesized netlist
       (206 of 206 runs).


CI passed on clean clones with an empty HOME and 8 threads: in 2,377 s on
ac4c21e beside the sign-off runs, and in 1,573 s on 72876ae on an almost
idle machine, both over the bar of 1,080 s. In the second, the top's
function step took 552 s (its registers run carries the power-up write)
and the revision 2 synthesis waited for revision 3's sources in the other
lane::

  ci: top function passed in 552 s
  ci: passed in 1573 s

6 Not run
=========

- ``mushroom_attn-q6r3`` was built again on the q6 base's new sign-off
  (``make r3-q6-change``, DEF identical to release 1.6's) but not signed
  off again, and the checks after sign-off of the q6 levels, of the
  low-power base and of ``mushroom_attn-r3`` (``q6-release-checks``, ``q6-tests``,
  ``lp-release-checks``, ``r3-release-checks``) were not run in this
  session. These layouts came out identical to release 1.6's, whose
  release run signed them off and ran those checks (run record
  ``release_1_6``).
- The release bars were applied to ``attn_tile`` and to the first run of
  ``mushroom_attn`` only, and no ``make release`` ran in a clean clone.
- ``mushroom_attn`` has no checks after sign-off of its own, as before:
  the release checks run on ``mushroom_attn-eco`` with the same tile, and
  the power-up test on its synthesized netlist.

