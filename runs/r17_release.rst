Run 17: release 1.3
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 19c5fde:
synthesis, the layout to the ECO, the views, the whole sign-off under the
release bars, then our own checks. It took 32.8 minutes and exited 0. Release
1.3 is this commit, 19c5fde.

The one change from run 16 is a region that keeps the BIST controller by the
configuration registers in the east strip (x 800 to 1070, y 610 to 790 um
from the core origin). Its 204 registers now lie within that box (mean x 899,
y 707); the configuration registers' mean is x 743, y 701. The figures were
recorded from a development build of the same commit before this run, and the
record check compares against them.

::

    PASS  bench        17 of 17 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        5 of 5 items passed, 1500 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    PASS  coverage     3 of 3 items passed, 1707 s
    PASS  lvs          12 of 12 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 1848 s
            note: survivor 1 (all): rtl/apg_ring_node.sv:232: the value after 'if (answered) begin' stuck at 1 in 'overrun <= 1'b1;', in the logic of u_ring_node.outstanding
    PASS  drc          3 of 3 items passed, 1850 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14095 ... power_mw=15.151 period_ns=7.5 setup_slack_ns=0.12589 hold_slack_ns=0.094317 timed_endpoints=17165 ...
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same build:

::

    utilization 54.0% (cells 334528 um2, macros 664232 um2, core 1848411 um2), target 53%, band 50% to 55%
    spares: 15 groups, 195 spare cells (1.50% of 13041 logic cells), 4028 um2 with their ties, 0.22% of the core
    clk_pg    slow     2994     2.023     2.340     2.340     0.317
    clk_pg    fast     2994     0.796     0.993     0.993     0.197
    SCAN FLUSH PASS: 8 chains, 3172 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    Verdict: EQUIVALENT (exit 0)
    MBIST FAULTS PASS            (52 cases on the RTL, 52 on the routed netlist)
    MBIST FAULTS SELFTEST PASS

The layout holds 20,114 cells, the eight SRAMs and the spare groups
included, and 51,899 fill cells, of which 43,645 are decap cells.

Memory BIST figures
-------------------

On the development build of 19c5fde, whose layout is this run's:

* A run is 11,288 clk_pg cycles (84.7 us).
* The power check with the BIST run as workload (a scratch copy of the
  configuration, window from the bench's FIGURE lines ``mbist_start_ns`` 6,289
  and ``mbist_end_ns`` 90,863): 29.94 mW, of which SRAMs 12.44, registers
  8.78, clock network 6.36 and logic 2.36 mW. The check counts an SRAM access
  at the product of its enable pins' duties, about half the real rate in this
  run, so with the SRAMs at their real rate we estimate 42.4 mW (35.3 mA a
  rail).
* Static IR drop at the check's activity: 1.38 mV (0.115%) on VDD and 1.92 mV
  (0.160%) on VSS, against 3%. The worst VSS point lies at the controller's
  clock leaves by the east edge.

Power on the workload
---------------------

.. list-table:: Typical corner, mW
   :header-rows: 1

   * - window
     - release 1.2 (run 14)
     - release 1.3
   * - whole run, as the sign-off check measures it
     - 14.63
     - 15.15
   * - configuration window (0 to 197,459 ns)
     - 9.76
     - 10.05
   * - pattern stream window (197,459 ns to the end)
     - 53.91
     - 55.08
   * - the two windows, time-weighted
     - 21.80
     - 22.32

The bench's resets now fall at 200 ns, so the windows of run 11 move by
200 ns. The BIST's registers are behind gates that stay closed in the
workload. The rise comes from the clock network (4.64 mW against 4.26), which
drives 2,994 clock pins and nine more gates. Static IR drop on the workload is
0.88 mV (0.073%).

Worst slack by class
--------------------

.. list-table:: Sign-off, both modes, ns
   :header-rows: 1

   * - class
     - corner
     - release 1.2
     - release 1.3
   * - setup, all
     - slow
     - +0.314
     - +0.126 (u_pat_wr read data to u_background's stage 4)
   * - setup, microcode loop (u_mc0 read data to pc)
     - slow
     - +0.314
     - +0.175
   * - setup, microcode address pins
     - slow
     -
     - +1.727
   * - setup, BIST capture (read data to capture registers)
     - slow
     -
     - +0.221
   * - setup, BIST compare (to the collars' fail registers)
     - slow
     -
     - +0.162
   * - setup, BIST control to the SRAM pins
     - slow
     -
     - +0.928
   * - setup, BIST fail bits to the controller
     - slow
     -
     - +5.320
   * - hold
     - fast
     - +0.131
     - +0.094 (u_mc0 A_ADDR[7])
   * - recovery
     - slow
     - +1.860
     - +0.861
   * - removal
     - fast
     - +0.249
     - +0.289
   * - clock gating, setup
     - slow
     - +1.282
     - +0.760 (a link skid gate, from advance)
   * - clock gating, hold
     - fast
     - +0.212
     - +0.323
   * - output hold
     - fast
     - +0.182
     - +0.152 (ring_out_frame)
   * - output setup, func
     - slow
     - +1.338
     - +1.333 (scan_out[4])
   * - scan shift, setup and hold
     - slow, fast
     - +13.14, +0.131
     - +14.31, +0.094

The causes of those that fell:

* Setup. The worst path now ends on u_background's stage 4 pattern register,
  which takes u_pat_wr's read data and is also the compare register of the
  BIST. The microcode loop keeps +0.175 ns: u_mc0's read data bits each carry
  a capture register's D pin, and the larger tree leaves u_mc0 less lead on
  pc within the skew limit (run 15). u_mc0 moved one level up here, as the
  net two levels up had no room under the fanout limit.
* Hold, by 37 ps, on an address pin of u_mc0 fed from the return stack, at
  the ECO's floor of 0.08 ns plus the sign-off's spread.
* Recovery, by 1.0 ns. The clk_pg reset reaches u_config.scramble_select[33]
  through a string of 12 repair buffers in series after the tree's own
  buffers (6.77 ns of 7.5 in our own report). The reset tree carries about
  110 more pins than in release 1.2, and the repair that added the string
  did not rebuild the branch.
* Clock gating, setup. The link's skid gates take their enable from advance,
  and their clock pins sit high in the tree, one branch before the registers
  they gate.
* Output hold. clk_ring's tree is shorter on this layout (0.44 ns insertion
  at slow, 1.20 ns in run 16), so ring_out_frame changes earlier after the
  edge. The output's minimum delay of 0 is still met.

Layout checks beyond the sign-off
---------------------------------

On the GDS of the development build of 19c5fde, whose layout is this run's:

* The kit's antenna deck with the stricter driver count (*signoff help
  closing*) found no marker in its 31 rules (6.5 minutes).
* The kit's density rules (31 minutes): Activ 43.8%, GatPoly 52.8% and Metal1
  59.3% pass; Metal2 19.2%, Metal3 22.9%, Metal4 22.6%, Metal5 10.3% and
  TopMetal1 7.2% are below their minimums (35%, 25% for TopMetal1), as in
  release 1.2. The block has no metal fill; the integration notes leave it to
  the chip.

Not run: timing with metal fill, and a scan capture simulation.
