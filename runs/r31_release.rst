Run 31: release 1.9
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 773c30a:
the layout from the RTL by the whole flow, held to release 1.8's sums, the
views with the stuck-at and transition patterns, the whole sign-off in the
modes func, shift and atspeed under the release bars, the BIST power run,
then our own checks, both pattern checks with their fault samples and
self-tests, the timed sample and the shift power. It took 144.3 minutes
(2 h 24 min 20 s) and exited 0. Release 1.9 is this commit, 773c30a.

The layout is release 1.8's (picture of run 25, the same layout):

.. image:: r25_layout.png
   :width: 240

Verdict lines
-------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    16 of 16 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        54 of 54 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  constrained  26 of 26 items passed, 1465 s
    PASS  clocks       33 of 33 items passed, 1471 s
    PASS  sdc          31 of 31 items passed, 1637 s
    PASS  exceptions   3 of 3 items passed, 1637 s
    PASS  gatesim      24 of 24 items passed, 1896 s
    PASS  lvs          12 of 12 items passed, 2288 s
    PASS  drc          3 of 3 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 2337 s
    PASS  faults       1 of 1 items passed, 27 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=15892 ... cell_area_um2=4.0939e+05 wire_length_um=2.7737e+06 power_mw=17.146 period_ns=7.5 setup_slack_ns=0.07563 hold_slack_ns=0.096664 timed_endpoints=23528 exceptions=44 excepted_endpoints=2786 max_delays_ns=67.5
    SIGNOFF PASS osier_apg: 31 passed; not applicable: frozen, rebuilt, levels

The worst setup slack of the three modes, +0.076 ns, is the atspeed mode's
path from u_config.load_data[24] to the SRAM observation flop
u_pat_wr.u_test.observed[9] (run 30); func keeps +0.321 ns.

Our own checks on the same build:

::

    final.def: OK   final.gds: OK   final.v: OK          (flow/release18.md5)
    check-layout-sums-selftest: a wrong sum was refused
    check_floorplan: build/osier_apg/3_3_detail_place.def meets the floorplan and scan plan
    clk_pg    slow     3090     2.001     2.437     2.437     0.435     0.309
    clk_pg    fast     3090     0.831     1.024     1.024     0.193     0.143
    check-reset: 4 trees, 0 failures
    check-views: build/osier_apg/views passed      (both STIL files read back: 146 and 147 checks)
    SCAN FLUSH PASS: 8 chains, 3268 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... scan_en=0                  (final netlist against the RTL)
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... scan_en=0, scan_mode=0     (against release 1.6's RTL)
    equivalence-release16-selftest: release 1.5 without the read word change was refused at the SRAMs' data pins
    88 cases in 14.5 s, 88 passed, 0 failed      (RTL)
    88 cases in 28.7 s, 88 passed, 0 failed      (routed netlist)
    power-bist: memory BIST window 6289 to 90863 ns; power_mw=30.445
    check-em: PASS (bist VDD: worst 0.3372 of the limit)
    timing-capture_scan_en slow: clk_pg setup 8.859 ... 0 failing endpoints
    timing-capture fast: clk_pg hold 0.112 ... 0 failing endpoints
    CHECK ATSPEED MASKS PASS: 30 endpoints of at-speed exceptions, each masked at the capture pulse
    CHECK ATSPEED MASKS SELFTEST PASS
    STIL SELFTEST PASS                           (stuck-at and transition)
    PATTERN CHECK PASS: 1450 patterns, 4978599 bits compared
    FAULT SAMPLE PASS: 200 detected faults all seen, 50 chain faults all seen by the chain test, 50 untestable faults never seen
    PATTERN CHECK SELFTEST PASS
    PATTERN CHECK PASS: 2998 patterns, 9422383 bits compared
    FAULT SAMPLE PASS: 200 detected faults all seen, 50 untestable faults never seen
    PATTERN CHECK SELFTEST PASS
    SDF SAMPLE PASS: 12 patterns (10 clk_pg, clk_ref, clk_ring), 37730 bits compared of 37730, 0 mismatches, 0 window violations, 32768 probed edges, 0 delay file problems
    SDF SAMPLE SELFTEST PASS
    SHIFT POWER PASS: shift power 13.56 mW, limit 25.5 mW; shift IR drop 0.190%, block share 1.0%

Every fault check counted only a known wrong value: no sampled fault, of
either set, was seen only as an unknown. The self-test of the equivalence to
release 1.6 ends without a proof on release 1.5's RTL (exit 2), with the
designs found to differ at the SRAMs' data pins. The fault samples'
untestable faults each ran all patterns (and, for stuck-at, the chain test).
The transition sample's self-test relabels a detected fault as redundant and
a redundant one as detected and forces one fault to an unknown, and is
refused on each. The timed sample reports 55 timing-check violations outside
the launch and capture windows, all a setup check at
u_clock_control.access_write in the slow cycles, a clk_pg flop that takes
data from the clk_ring domain, whose clock pulses with clk_pg's in the shift.
The sample judges only the launch and capture windows, where there are none,
and these 55 were not analysed further. Its self-test moves clk_pg's capture
pulse 2 ns after the launch and inverts one expected bit, and both fail.

Transition coverage by class
----------------------------

The generator's result is identical to the development run of run 30 (the
same patterns file).

.. list-table::
   :header-rows: 1

   * - class
     - faults
     - collapsed
   * - detected
     - 84,576
     - 60,183
   * - chain (exercised only by the shift)
     - 33,141
     - 25,796
   * - unused
     - 1,684
     - 1,574
   * - tied
     - 15,694
     - 13,300
   * - blocked
     - 2,724
     - 1,254
   * - masked
     - 1,496
     - 876
   * - untestable through an SRAM
     - 11,618
     - 8,591
   * - redundant
     - 2,727
     - 2,414
   * - undetected
     - 2
     - 2
   * - total
     - 153,662
     - 113,990
   * - test coverage, chain as detected / left out / as undetected
     - 89.975% / 86.574% / 64.644%
     - 90.079% / 86.405% / 63.053%
   * - fault coverage, chain as detected
     - 76.608%
     - 75.427%
   * - patterns, cycles, test time
     - 2,998 (2,823 clk_pg, 74 clk_ref, 101 clk_ring), 1,550,480, 61.83 ms
     -

Stuck-at coverage by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.9 (run 31)
     - release 1.8 (run 26)
   * - detected
     - 100,320
     - 103,708
   * - chain
     - 35,732
     - 31,316
   * - unused
     - 1,684
     - 1,684
   * - tied
     - 8,519
     - 8,519
   * - blocked
     - 1,129
     - 1,129
   * - redundant
     - 194
     - 194
   * - untestable through an SRAM
     - 5,683
     - 5,680
   * - undetected
     - 401
     - 1,432
   * - total
     - 153,662
     - 153,662
   * - test coverage
     - 95.720% (96.176% collapsed), target met
     - 94.996% (95.324% collapsed)
   * - fault coverage
     - 88.540%
     - 87.871%
   * - patterns, cycles
     - 1,450, 746,840
     - 1,447, 745,298

The chain test is now simulated from the state that the first load leaves,
with the flops that stay unknown split at 0 and 1. Undetected falls from
1,432 to 401; a fault that the chain test shows is classed as chain before
any pattern is tried, so the chain class grows and the detected class
shrinks.

Against release 1.8
-------------------

The final DEF, GDS and netlist carry release 1.8's sums, so every layout
figure is release 1.8's (run 26): func setup +0.321 ns, hold +0.097 ns, SRAM
pin hold +0.167 ns, clk_pg insertion 2.437 ns, skew 0.435 ns, spread
0.309 ns at slow, power 17.15 mW, IR drop 0.083%, BIST run 30.45 mW and
0.15%, grid electromigration 0.337, capture cycle +8.859 / +0.112 ns, DRC
and LVS clean, 22,873 placed cells. The sign-off adds the atspeed mode
(setup +0.076 ns at slow, hold +0.097 ns at fast). Shift power is 13.56 mW
against 13.57 mW, from the new stuck-at set's first 20 patterns.

Not run in this release: the stricter antenna deck, the metal density deck and
the power windows of the ring configuration and pattern stream.
