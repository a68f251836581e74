Run 14: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit cb32f8f:
synthesis, the layout to the ECO, the views, the whole sign-off under the
release bars, then our own checks. It took 33.1 minutes and exited 0. Release
1.2 is this commit, cb32f8f.

::

    PASS  slack        39 of 39 items passed, 133 s
    PASS  power        5 of 5 items passed, 1518 s
    PASS  gatesim      20 of 20 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  lvs          12 of 12 items passed, 1864 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=14.626 period_ns=7.5 setup_slack_ns=0.31423 hold_slack_ns=0.13063 ... excepted_endpoints=2350
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same build:

::

    utilization 51.6% (cells 290133 um2, macros 664232 um2, core 1848411 um2), target 53%, band 50% to 54%
    spares: 14 groups, 182 spare cells (1.65% of 11005 logic cells), 3759 um2 with their ties, 0.20% of the core
    check-floorplan-selftest: the bad spare stage was refused
    clk_pg    slow     2587     1.826     2.342     2.342     0.516
    clk_pg    fast     2587     0.738     0.932     0.932     0.195
    check-clock-selftest: a skew limit of 0.1 ns was refused
    check-views-selftest: liberty_missing was refused
    SCAN FLUSH PASS: 8 chains, 2767 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    XCHECK SELFTEST PASS
    equivalent: build/osier_apg/final.v

The goal of 25.5 mW holds at 14.63 mW. Every flop is on a chain (2,767,
against 2,765 in release 1.1, whose two halt cause flops were not). The
kit's antenna deck with the stricter driver count found no marker in its 31
rules on this GDS (6.1 minutes). The kit's density rules ran on it too (34
minutes): Activ, GatPoly and Metal1 pass, and Metal2 to Metal5 and TopMetal1
are below their minimums, as the integration notes list.

Power
-----

The power check was also run on this build in the two windows of run 11,
with a scratch copy of the configuration that sets ``from_ns`` and ``to_ns``.

.. list-table:: Typical corner, mW
   :header-rows: 1

   * - group or window
     - release 1.1 (runs 10, 11)
     - release 1.2
   * - clock network (tree buffers and gates)
     - 6.34
     - 4.26
   * - registers
     - 14.67
     - 6.82
   * - combinational logic, with fill leakage
     - 1.08
     - 0.69
   * - SRAMs
     - 9.76
     - 2.85
   * - whole run
     - 31.85
     - 14.63
   * - configuration window
     - 28.10
     - 9.76
   * - pattern stream window
     - 69.23
     - 53.91
   * - the two windows, time-weighted
     - 39.31
     - 21.80

Leakage is 0.042 mW, of which 0.037 mW is the decap fill of run 12.

Worst slack by class
--------------------

.. list-table:: Sign-off, both modes, ns
   :header-rows: 1

   * - class
     - corner
     - release 1.1
     - release 1.2
   * - setup
     - slow
     - +0.235
     - +0.314
   * - hold
     - fast
     - +0.095
     - +0.131
   * - recovery
     - slow
     - +1.874
     - +1.860
   * - removal
     - fast
     - +0.217
     - +0.249
   * - clock gating, setup
     - slow
     - +4.887 (root gate)
     - +1.282 (LATENCY's gate)
   * - clock gating, hold
     - fast
     - +0.792 (root gate)
     - +0.212 (the load port's gate)
   * - output hold
     - fast
     - +0.199
     - +0.182
   * - output setup, func
     - slow
     - +1.547 (scan_out[4])
     - +1.338 (scan_out[5])

Setup rose with u_mc0's early clock (run 13), and hold with the ECO's hold
floor of 0.08 ns. The others that fell:

* Recovery, by 14 ps. The worst endpoint is now LATENCY bit 3, behind its
  clock gate and at the end of a longer branch of the reset tree. The reset
  reaches it with a 0.35 ns transition (0.16 ns at the old worst endpoint),
  which raises its recovery time by 84 ps, and the later clock of the deeper
  tree gives most of that back.
* Clock gating. In release 1.1 the root gate was the only gate, with its
  enable register beside it. The register gates' enables come from the
  mailbox decode and the write strobe, and are timed at the gate's clock pin,
  one branch ahead of its registers (design review R36).
* Output hold, by 17 ps at fast and 0.10 ns at slow (fmt_wdata[6], against
  fmt_expect[13] and fmt_row[2]). The port registers now take their clock
  through the port gate's branch.
* Output setup in func, on a scan output at 50% of the period, by 0.21 ns.
  The chains were stitched anew on the new placement, and the worst scan
  output moved from scan_out[4] to scan_out[5].

.. image:: final_layout.png
   :width: 240
