Run 03: first full sign-off
===========================

``make signoff`` from a clean checkout of commit 0b33370: every stage from
synthesis to the ECO'd GDS and the views, the whole sign-off and our own
checks. The layout took about two minutes, the sign-off 36 minutes, most of it
in the gate-level runs (24 minutes) and KLayout DRC (5 minutes after the GDS
had been compared with the database).

Result
------

::

    SIGNOFF FAIL osier_apg (not signed off): 27 passed; failed: crossings, slack, record
    FAIL  crossings    12 of 14 items passed
            fail unlisted/func: 17 crossings with no [[crossing]] entry:
            u_ring_node.mailbox_target[9] (clk_ring) to u_clock_control.access_address[9] (clk_pg), ...
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.013275 ns (at least 0),
            u_mc0.u_macro/A_DOUT[35] to u_sequencer.pc[5]$_DFFE_PP_/D; 3 of 6257 endpoints miss
    ERROR record       runs/signoff.csv has no row for osier_apg
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed

Every own check passed: utilization 53.0%, clk_pg insertion 1.981 ns and skew
0.258 ns at slow, the scan flush of all eight chains on the final netlist, the
four-state check on the RTL and the final netlist, the equivalence of the
stitched netlist with the RTL, and the self-test of each of these.

Cause and fix
-------------

* Crossings. The RTL change of commit e3663d8 had split the ring's mailbox
  address register into its write flag and target, and the configuration still
  named the old register. The qualified crossing now lists both.
* Slack. The microcode loop missed by 13 ps. The path report showed the cause
  in the clock, not in the logic: u_mc0's clock arrived at 1.968 ns against
  1.722 ns at pc, because the tree gave the macro a leaf buffer of its own. The
  logic after the SRAM took 1.30 ns in 11 cells, and the ECO could not shorten
  it. The two microcode SRAMs now take their clock from the parent of that
  buffer. Paths into them only gain from an earlier capture.
* Record. No figures had been recorded. The next full run records them.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the fix (run 04)
   * - setup slack, func, slow
     - -0.013 ns
     - see run 04
   * - the flow's routed setup after the ECO
     - -0.025 ns
     - +0.129 ns
   * - clk_pg skew over registers and macro pins, slow
     - 0.258 ns
     - 0.332 ns

Not checked: the IR drop was computed with every TopMetal1 strap fed over its
whole length, because no feed points had been given. Metal density was not
checked.
