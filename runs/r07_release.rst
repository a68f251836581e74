Run 07: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 2f2d25c:
every stage from synthesis to the ECO'd GDS and the views, the whole sign-off
under the release bars with nothing open, compared with the figures recorded
in run 06, then our own checks. It took 27.8 minutes, 20 of them in the
gate-level runs, and exited 0. Release 1.0 is this commit, 2f2d25c.

::

    PASS  slack        39 of 39 items passed, 115 s
    PASS  gatesim      18 of 18 items passed, 1232 s
    PASS  coverage     3 of 3 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  lvs          12 of 12 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=31.668 period_ns=7.5 setup_slack_ns=0.13897 hold_slack_ns=0.067705
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came out the same as in run 06, figure for figure: setup +0.139 ns
at slow, hold +0.068 ns at fast, 19,894 placed cells, IR drop 1.17 mV, power
31.67 mW, coverage 99.4% of lines and branches, 29 of 30 and 20 of 20
mutants. Every own check passed and every self-test refused its bad input:

::

    check_floorplan: build/osier_apg/3_3_detail_place.def meets the floorplan and scan plan
    check-floorplan-selftest: the bad floorplan was refused
    clk_pg    slow     2585     1.652     2.029     2.029     0.377
    clk_pg    fast     2585     0.645     0.808     0.808     0.163
    check-clock-selftest: a skew limit of 0.1 ns was refused
    check-views: build/osier_apg/views passed
    check-views-selftest: lef_pin was refused
    check-views-selftest: netlist_cell was refused
    check-views-selftest: sdc_port was refused
    check-views-selftest: liberty_missing was refused
    SCAN FLUSH PASS: 8 chains, 2765 flops
    SCAN FLUSH SELFTEST PASS
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    XCHECK SELFTEST PASS
    equivalent: build/osier_apg/3_2_scan_stitch.v

A release of over 10,000 cells leaves the kit's extra DRC rules out, and
sign-off said so. They passed in run 06. Metal density was not checked by
sign-off; the kit's density rules, run once on the run 06 GDS, are recorded
there. ``make ci`` passed on a clean clone of the same commit in 73 s.
