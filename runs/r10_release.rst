Run 10: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 235011c:
the base unpacked from commit 85e809c and built by its own
Makefile, the metal-only patch on its final database, the views, the whole
sign-off under the release bars with the frozen check, then our own checks.
It took 31.0 minutes and exited 0. Release 1.1 is this commit, 235011c.

::

    PASS  slack        39 of 39 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       6 of 6 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 161 s
    PASS  gatesim      20 of 20 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  lvs          12 of 12 items passed, 1773 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37
    figures: ... power_mw=31.847 period_ns=7.5 setup_slack_ns=0.23477 hold_slack_ns=0.095454 ... excepted_endpoints=2240
    SIGNOFF PASS osier_apg: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compares the final DEF with the base's: no cell was added,
removed, resized or moved, the base layers, ports, pins, pin order and outline
are unchanged, and 37 nets carry new wires. The patch changed the pins of 30
nets, and the router also rerouted 7 neighbours. The stop-restart test and
the halt cause test passed on the routed netlist in gate-level simulation,
with the cause bits checked at each of the 20 halts.

The first attempt, on a clean clone of 9e800a0, passed every check but the
record, as the two new flip-flops add four reset endpoints under the
asynchronous exceptions:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 2240, recorded as 2236 (within 0.02)
    SIGNOFF FAIL osier_apg (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures of the exceptions, timing, size, placement and routing checks
were recorded again from that build with ``--record`` (commit d3fce40). Power
and throughput keep the figures of run 08, which the release run matched
within their bands.

Against the base (run 08):

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (base)
     - run 10 (release 1.1)
   * - setup, slow, 5% OCV
     - +0.236 ns
     - +0.235 ns
   * - hold, fast
     - +0.096 ns
     - +0.095 ns
   * - shift setup, slow
     - +13.24 ns
     - +13.24 ns
   * - clk_pg insertion, slow / fast
     - 1.954 / 0.789 ns
     - 1.955 / 0.789 ns
   * - clk_pg skew, slow / fast
     - 0.366 / 0.133 ns
     - 0.366 / 0.133 ns
   * - clk_pg sinks
     - 2,585
     - 2,587
   * - recovery, slow
     - +1.938 ns
     - +1.937 ns
   * - power (workload)
     - 31.83 mW
     - 31.85 mW
   * - static IR drop
     - 1.37 mV
     - 1.37 mV
   * - wire length
     - 2.0893 m
     - 2.0925 m
   * - registers
     - 2,765
     - 2,767
   * - DRC, LVS
     - 0, match
     - 0, match

Every own check passed and every self-test refused its bad input:

::

    utilization 53.0% (cells 316007 um2, macros 664232 um2, core 1848411 um2), target 53%, band 52% to 54%
    spares: 13 groups, 169 spare cells (1.24% of 13679 logic cells), 3491 um2 with their ties, 0.19% of the core
    check_floorplan: build/osier_apg/3_3_detail_place.def meets the floorplan and scan plan
    check-floorplan-selftest: the bad floorplan was refused
    check-floorplan-selftest: the bad spare stage was refused
    clk_pg    slow     2587     1.588     1.955     1.955     0.366
    clk_pg    fast     2587     0.656     0.789     0.789     0.133
    check-clock-selftest: a skew limit of 0.1 ns was refused
    check-views: build/osier_apg/views passed
    check-views-selftest: liberty_missing was refused
    SCAN FLUSH PASS: 8 chains, 2765 flops
    SCAN FLUSH SELFTEST PASS
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    XCHECK SELFTEST PASS
    equivalent: build/osier_apg/final.v

The floorplan check is the base's own, run by its Makefile in ``build/base``.
The equivalence check proved the final netlist of release 1.1 equal to its RTL.
The kit's antenna deck, with the stricter driver count of the integration
notes, found no marker in the 31 rules on this GDS (4.7 minutes). Metal density
was not run on it.

.. image:: final_layout.png
