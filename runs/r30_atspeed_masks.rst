Run 30: the at-speed masks narrowed to the failing observation flops
=====================================================================

Run 27 masked all 96 SRAM observation flops at the capture pulse, although only
30 miss clk_pg's period on release 1.8's layout, and the masked class then
held 5,720 transition faults. This run times the ``atspeed`` mode once more
without the observation flops' bound, takes the 30 flops that miss, gives only
them the 40 ns bound, and generates the transition patterns with only them
masked. The layout is release 1.8's: the development build from the RTL,
whose final DEF, GDS and netlist carry the sums of ``flow/release18.md5``.

Timing without the bound
------------------------

The sign-off command's slack group with the constraints of run 27's trial a
(commit 47aa4a5 with the bound taken out) gives the same 30 failures as run 27.
Sorted by setup slack at slow, the observation flops' D pins run:

::

    -2.162  u_pat_exp.u_test.observed[2]     (u_config.load_upper)
    -2.155  u_pat_wr.u_test.observed[2]
    ...
    -0.229  u_log0.u_test.observed[4]
    -0.201  u_scr_row.u_test.observed[1]     30th, the last that misses
    +0.076  u_pat_wr.u_test.observed[9]      31st, the first that meets
    +0.145  u_pat_wr.u_test.observed[15]
    ...
    +3.515  u_log1.u_test.observed[5]        96th

The 30 are u_log0 4 and 7, u_log1 6 and 7, u_mc0 and u_mc1 7 to 15,
u_pat_exp and u_pat_wr 0 and 2, u_scr_col 4, u_scr_row 0, 1 and 4. The list in
the constraints names these flops; no other endpoint of the mode is negative.

The narrowed mode (commit d24d78b)
----------------------------------

``signoff run signoff/osier_apg.toml --only slack,sdc,constrained,exceptions,clocks --record``
on the same build, which renewed these checks' figures in
``runs/signoff.csv`` (the worst setup slack and the excepted endpoints moved
beyond the record's 2%):

::

    PASS  slack        54 of 54 items passed, 111 s
    PASS  constrained  26 of 26 items passed, 179 s
    PASS  clocks       33 of 33 items passed, 179 s
    PASS  sdc          31 of 31 items passed, 179 s
    PASS  exceptions   3 of 3 items passed, 179 s
    figures: period_ns=7.5 setup_slack_ns=0.07563 hold_slack_ns=0.096664 timed_endpoints=23528 exceptions=44 excepted_endpoints=2786 max_delays_ns=67.5

.. list-table::
   :header-rows: 1

   * - figure
     - all 96 masked (runs 27, 28)
     - the 30 that miss masked (this run)
   * - atspeed setup at slow, worst
     - +0.232 ns, fmt_ready to u_link.u_port_gate (a port path)
     - +0.076 ns, u_config.load_data[24] to u_pat_wr.u_test.observed[9]
   * - atspeed hold at fast, worst
     - +0.097 ns
     - +0.097 ns (a scan data pin)
   * - excepted endpoints, three modes
     - 2,918
     - 2,786 (the D and SCD pins of 66 flops fewer)

The observation flops now set the mode's worst setup slack. The func mode's
figures are unchanged.

Transition patterns
-------------------

``make atpg-transition`` (seed 1, 8 processes, 231 s) with the masked flops
taken from the constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - all 96 masked (commit 9ab4e79)
     - 30 masked (commit d24d78b)
   * - detected, uncollapsed
     - 80,383
     - 84,576
   * - chain
     - 33,381
     - 33,141
   * - masked
     - 5,720
     - 1,496
   * - redundant
     - 2,456
     - 2,727
   * - sram, tied, unused, blocked, undetected
     - 11,618, 15,694, 1,684, 2,724, 2
     - the same
   * - test coverage, chain as detected
     - 86.774%
     - 89.975% (90.079% collapsed)
   * - test coverage, chain left out
     - 82.256%
     - 86.574% (86.405% collapsed)
   * - fault coverage, chain as detected
     - 74.04%
     - 76.608%
   * - patterns (clk_pg, clk_ref, clk_ring), cycles, test time
     - 2,979 (2,804, 74, 101), 1,540,657, 61.44 ms
     - 2,998 (2,823, 74, 101), 1,550,480, 61.83 ms

Both test coverage figures now clear the 85% target. The masked class keeps
1,444 faults that only the 30 flops observe and 52 that need one of them.

Checks on this build
--------------------

::

    CHECK ATSPEED MASKS PASS: 30 endpoints of at-speed exceptions, each masked at the capture pulse
    CHECK ATSPEED MASKS SELFTEST PASS
    STIL SELFTEST PASS                                        (transition STIL)
    PATTERN CHECK PASS: 150 patterns, 469584 bits compared    (a 5% share)
    FAULT SAMPLE PASS: 20 detected faults all seen, 10 untestable faults never seen
    PATTERN CHECK SELFTEST PASS
    SDF SAMPLE PASS: 12 patterns (...), 37730 bits compared of 37730, 0 mismatches, 0 window violations, ...
    SDF SAMPLE SELFTEST PASS

The timed sample used the parasitics of this run's sign-off extraction. The
full pattern check, the fault sample over all patterns and the rest run in
the release (run 31).
