Run 36: release 1.10
====================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 711bc90,
with an empty build folder, 7,467 s (124.5 min) at eight threads. Excerpts of
the tools' logs are in ``tools/logs/run36_excerpts.txt``.

Verdicts
--------

::

    SIGNOFF PASS osier_apg: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s
    final.def: OK
    final.gds: OK
    final.v: OK
    PATTERN CHECK PASS: 1450 patterns, 4978599 bits compared
    PATTERN CHECK PASS: 3237 patterns, 10119629 bits compared
    SDF SAMPLE PASS: 12 patterns (...), 38037 bits compared of 38037, 0 mismatches, 0 window violations, 0 other violations
    SHIFT POWER PASS: shift power 13.56 mW, limit 25.5 mW; shift IR drop 0.190%, block share 1.0%
    CAPTURE POWER FAIL: worst pattern 496 (clk_pg) 47.30 mW, limit 25.5 mW; static drop 0.730%, block share 1.0%
    COUPLING PASS
    CROSSTALK BOUND FAIL
    CROSSTALK SELFTEST PASS
    GLITCH FAIL: 5513 nets over their bar by charge sharing, 1111 by holding resistance, 0 waived
    GLITCH FAIL: 6350 nets over their bar by charge sharing, 1214 by holding resistance, 0 waived

The sign-off command passes under the release bars in the three modes with
the record of 18 figures, on the layout that carries release 1.8's sums.
Every check of ours passed except three, each a target that this release
misses and lists: the launch and capture power over the workload limit (run
35), the crosstalk bound (run 32) and the glitch bars at both capacitance
corners (run 34). Their figures equal those of the development runs. The
command ends with status 2 for them.

``make signoff`` stopped the capture power's line at its failure, so its
self-test did not run inside the release run. It was run afterwards on the
same build folder and passed (a 1 mW limit and a dump cut short inside its
third window refused); commit 6a19516 runs both parts of that line whatever
the first gives.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.10 (run 36)
     - release 1.9 (run 31)
   * - sign-off
     - SIGNOFF PASS, 31 checks, record 18 of 18
     - same
   * - layout sums
     - release 1.8's
     - same
   * - func setup, atspeed setup, hold (sign-off)
     - +0.321, +0.076, +0.097 ns
     - same
   * - clk_pg insertion, skew, spread at slow
     - 2.437, 0.435, 0.309 ns
     - same
   * - transition patterns, fill
     - 3,237, adjacent
     - 2,998, random
   * - transition test coverage
     - 89.975% (86.574% without the chain class)
     - same
   * - transition test time
     - 66.76 ms
     - 61.83 ms
   * - bits compared, transition set
     - 10,119,629
     - 9,422,383
   * - timed sample
     - 38,037 bits; 2 reports at access_write's D in shift, accepted
     - 37,730 bits; 55 reports, not analysed
   * - capture power, worst and mean clk_pg window
     - 47.30 and 27.22 mW, drop 0.730%
     - not estimated
   * - crosstalk bound, func and atspeed setup at slow
     - -2.310 and -2.907 ns
     - not analysed
   * - glitch, nets over the 20% and the 30% bar
     - 51 and 1,163
     - not analysed

The stuck-at set, its pattern check, the fault samples, the equivalence runs,
the BIST power and faults, the electromigration check, the views with the
coupled SPEF of each corner, and every other self-test passed as in run 31.
