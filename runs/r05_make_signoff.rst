Run 05: make signoff from a clean checkout
==========================================

``make signoff`` on a fresh clone of commit 8094d16: every stage from
synthesis to the ECO'd GDS and the views, the whole sign-off, compared with the
figures recorded in run 04, then our own checks. It took 34.5 minutes, 22 of
them in the gate-level runs and 5 in KLayout DRC.

::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=31.709 period_ns=7.5 setup_slack_ns=0.15178 hold_slack_ns=0.088001
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came out the same as in run 04, figure for figure (setup +0.152 ns,
hold +0.088 ns, 19,856 placed cells, IR drop 0.871 mV), so the flow repeats
exactly at its pinned thread count. Every own check passed and every self-test
refused its bad input:

::

    clk_pg    slow     2585     1.659     1.991     1.991     0.332
    clk_pg    fast     2585     0.658     0.848     0.848     0.191
    check-clock-selftest: a skew limit of 0.1 ns was refused
    SCAN FLUSH PASS: 8 chains, 2765 flops
    SCAN FLUSH SELFTEST PASS
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    XCHECK SELFTEST PASS
    check_floorplan: build/osier_apg/3_3_detail_place.def meets the floorplan and scan plan
    check-floorplan-selftest: the bad floorplan was refused

Not checked, as in run 04: metal density, glitch power and the insides of the
kit's SRAMs.
