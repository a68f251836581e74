Run 16: first release build of 1.3 (superseded by run 17)
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit c923f1e:
synthesis, the layout to the ECO, the views, the whole sign-off under the
release bars, then our own checks. It took 36.1 minutes and exited 0 with
SIGNOFF PASS. It is not the release: the layout left the BIST controller's
registers spread from x 107 to 908 um, where the plan keeps the controller by
the configuration registers (mean x 863, y 678), so commit 19c5fde holds it
there, and run 17 is the release. The figures below are this build's.

::

    PASS  bench        17 of 17 items passed, 140 s
    PASS  slack        39 of 39 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1869 s
    PASS  power        5 of 5 items passed, 1870 s
    PASS  coverage     3 of 3 items passed, 1875 s
    PASS  lvs          12 of 12 items passed, 2008 s
    PASS  ir           2 of 2 items passed, 2016 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  mutants      2 of 2 items passed, 2038 s
            note: survivor 1 (all): rtl/apg_ring_node.sv:232: the value after 'if (answered) begin' stuck at 1 in 'overrun <= 1'b1;', in the logic of u_ring_node.outstanding
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14095 ... power_mw=15.328 period_ns=7.5 setup_slack_ns=0.077942 hold_slack_ns=0.094782 timed_endpoints=17165 ...
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same build:

::

    utilization 54.0% (cells 334374 um2, macros 664232 um2, core 1848411 um2), target 53%, band 50% to 55%
    check-floorplan-selftest: the bad spare stage was refused
    clk_pg    slow     2994     1.859     2.351     2.351     0.491
    clk_pg    fast     2994     0.734     0.982     0.982     0.248
    SCAN FLUSH PASS: 8 chains, 3172 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    Verdict: EQUIVALENT (exit 0)
    MBIST FAULTS PASS            (52 cases on the RTL, 52 on the routed netlist)
    MBIST FAULTS SELFTEST PASS   (the switched-off case failed on MBIST_STATUS 0x00000002, expected 0x00041002)

The same layout was built first from commit e614c22, whose sign-off failed
only its record check: the recorded figures were release 1.2's. The figures
were recorded from that build (commit e61e153), and the bench then gained the
held-refresh check (commit b060bf5), which changes no design file. Run 16
repeats that build's layout figure for figure. The BIST run's power, the
workload windows, the stricter antenna deck and the density rules below were
run on the build of e614c22.

Placement of the controller
---------------------------

The plan keeps the controller by the configuration registers. On this layout
the controller's 204 registers lay from x 107 to 908 um and y 163 to 1009 um
(mean x 400, y 654), its control and compare registers drawn towards the
collars, while the configuration registers' mean was x 863, y 678. Nothing
failed for it, but the controller was not where the plan puts it, and the
reset and control nets spread over the die.

Memory BIST figures
-------------------

* A run is 11,288 clk_pg cycles (84.7 us). The benches bound it from the
  ring; the fault bench reads it exactly on the RTL and the routed netlist.
* The power check with the BIST run as workload (a scratch copy of the
  configuration, window from the bench's FIGURE lines ``mbist_start_ns`` 6,289
  and ``mbist_end_ns`` 90,863): 30.79 mW, of which SRAMs 12.44, registers 8.83,
  clock network 7.17 and logic 2.35 mW. The check counts an SRAM access at the
  product of its enable pins' duties, about half the real rate here, so we
  estimate 43.2 mW with the SRAMs at their real rate.
* Static IR drop at that activity: 1.27 mV (0.106%) on VDD and 1.01 mV on VSS,
  against 3%.

Power on the workload
---------------------

.. list-table:: Typical corner, mW
   :header-rows: 1

   * - window
     - release 1.2 (run 14)
     - release 1.3
   * - whole run, as the sign-off check measures it
     - 14.63
     - 15.33
   * - configuration window (0 to 197,459 ns)
     - 9.76
     - 10.23
   * - pattern stream window (197,459 ns to the end)
     - 53.91
     - 55.23
   * - the two windows, time-weighted
     - 21.80
     - 22.49

The bench's resets now fall at 200 ns, so the windows of run 11 move by
200 ns. The BIST's registers are behind gates that stay closed in the
workload. The rise comes from the clock tree (4.76 mW against 4.26), which
drives 2,994 clock pins and nine more gates, and from the registers (6.89 mW
against 6.82).

Worst slack by class
--------------------

.. list-table:: Sign-off, both modes, ns
   :header-rows: 1

   * - class
     - corner
     - release 1.2
     - release 1.3
   * - setup, microcode loop (u_mc0 read data to pc)
     - slow
     - +0.314
     - +0.078
   * - setup, microcode address pins
     - slow
     -
     - +2.056 (hold +0.177 at fast)
   * - setup, BIST capture (read data to capture registers)
     - slow
     -
     - +0.278
   * - setup, BIST compare (to the collars' fail registers)
     - slow
     -
     - +0.329
   * - setup, BIST fail bits to the controller
     - slow
     -
     - +4.198
   * - hold
     - fast
     - +0.131
     - +0.095 (u_log0 A_DIN[20])
   * - recovery
     - slow
     - +1.860
     - +2.182
   * - removal
     - fast
     - +0.249
     - +0.260
   * - clock gating, setup
     - slow
     - +1.282
     - +0.644 (the link's port gate, from fmt_ready)
   * - clock gating, hold
     - fast
     - +0.212
     - +0.273
   * - output hold
     - fast
     - +0.182
     - +0.190
   * - output setup, func
     - slow
     - +1.338
     - +0.996 (scan_out[1])

The causes of those that fell:

* Setup, microcode loop. The read data bits of u_mc0 each carry a capture
  register's D pin, and the larger tree leaves u_mc0 less lead on pc within
  the skew limit (run 15): u_mc0 now takes its clock two levels up, bounded by
  the skew limit, and arrives 1.859 ns at slow.
* Hold, by 36 ps, on an input of u_log0 whose data now passes the BIST
  multiplexer. The ECO's floor is 0.08 ns.
* Clock gating, setup. The link's port gate takes its enable from fmt_ready
  through a size-1 input buffer loaded with 0.10 pF and a chain of repair
  buffers. The gate's clock pin sits high in the tree (1.27 ns at slow) while
  the input budget counts from the registers' mean arrival (2.25 ns), so the
  enable has about 1 ns less than the registers it gates.
* Output setup, func. scan_out[1] now ends a chain on a BIST controller
  register in the east strip, farther from the south scan pins.

Layout checks beyond the sign-off
---------------------------------

* The kit's antenna deck with the stricter driver count (*signoff help
  closing*) found no marker in its 31 rules on the GDS (7.3 minutes).
* The kit's density rules (34 minutes): Activ 43.8%, GatPoly 52.9% and Metal1
  59.3% pass; Metal2 18.8%, Metal3 22.9%, Metal4 22.8%, Metal5 10.5% and
  TopMetal1 7.2% are below their minimums (35%, 25% for TopMetal1), as in
  release 1.2. The block has no metal fill; the integration notes leave it to
  the chip.
