==========================================
q6 load start figures and CI on 031ca16
==========================================

Two runs were made for the documents' correction of the q6 load start
figures (Integration Notes, section 13.2, and Specification, section 14.3)
and of the open items of the Integration Notes, section 14.4. No RTL,
test, layout or flow file changed.

1 q6 limit cases
================

``make q6-limits`` and ``make q6-limit-probes`` were run again in the
working copy at 8d585bb, to read the cycles from a ``ctl_done`` to the next
tile's first K/V beat that the stream watch prints. The verdicts are those
of release 1.7::

  burst_limit: PASS (FIGURE block_cycles 256)
  job11: PASS (FIGURE block_cycles 256)
  job10_prompt: PASS (FIGURE block_cycles 256)
  burst_over: failed as it must (BENCH FAIL stream rule: burst of 25 beats at core cycle 1612, more than 24 (86 in all))
  job10_late: failed as it must (BENCH FAIL block_cycles 270 exceeds 256)

The figures are listed in the following table. The Integration Notes,
section 13.2, give those of the cases of ``make q6-limits`` and of
job10_late; burst_over is the burst probe, with bursts beyond the rule.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Next tile's load offered after a ``ctl_done`` (cycles)
   * - job11
     - 77, 77
   * - job10_late
     - 77 at the first boundary, 91 at the second
   * - job10_prompt
     - 47, 47
   * - burst_limit
     - 93 (one load after a ``ctl_done``)
   * - burst_over
     - 97 (one load after a ``ctl_done``)

2 CI
====

``.ci/run`` passed on a clean clone of 031ca16 with an empty HOME and 8
threads, on a machine otherwise idle, in 1,740 s: over the bar of 1,080 s,
as in release 1.7. The longest steps were the q6 function (797 s, against
571 s in run record ``release_1_6``) and the top function (535 s)::

  ci: top function passed in 535 s
  ci: q6 function passed in 797 s
  ci: passed in 1740 s

The cause of the q6 function step's spread between runs was not traced.

A second run on a clean clone of b84d381 (the run record and README only
changed) passed in 1,488 s, the q6 function step taking 803 s::

  ci: q6 function passed in 803 s
  ci: passed in 1488 s
