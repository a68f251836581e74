Run 13: clock gates and SRAM read enables
=========================================

Development builds of the RTL of commit 3bd237d on the flow of fb8f3f2 and
then a051182, each from synthesis to the routed and repaired layout, with the
sign-off command on the result. The RTL change follows the measures of run 11:
the read log is read only for beats whose history is kept, the write pattern
SRAM only for the PATTERN background, and 73 clock gates replace the enable
multiplexers of the configuration registers, the load port, the loop
counters, pc, the return address, the stack and the link's skid and port
registers (*Osier-APG plan*, Clock gating and Power).

What failed on the way
----------------------

* The bench failed 8 of its 10 runs on the first RTL. The ring test read
  LATENCY as 0 after reset, where 8 is specified, and the pattern runs went
  wrong from the first beat. The configuration registers' gates were closed
  while the reset was asserted, and the simulator saw no reset edge with the
  reset low from time zero. The gates of registers with a reset are now also
  enabled in reset (design review R34). All 10 runs then passed.
* The floorplan stage stopped in the region step, which took the sequencer's
  new clock gates for registers and looked for their D pins. It now skips
  cells without one.
* The first tree left the gates' outputs without a tree (the tree builder
  builds only the nets it is given) and warned of 6.2 ns slews on them.
* Given the gates' nets in the same call as the nets above them, the builder
  balanced the upper tree to the gates' clock pins. ``make check-clock``
  failed:

  ::

      FAIL: clk_pg skew 1.454 ns at slow exceeds 0.600 ns
      FAIL: clk_pg insertion 3.203 ns at slow exceeds 2.700 ns

  Built first, the gates' branches are part of the balance of the call that
  follows (R35): 2.320 ns and 0.289 ns at slow.

Build A: first whole sign-off
-----------------------------

``make signoff`` on the working tree of fb8f3f2 (36.6 minutes) gave SIGNOFF
PASS, 30 checks, and every own check passed. Its figures were recorded with
``--record --only`` on the same build.

::

    PASS  mutants      2 of 2 items passed, 1748 s
            note: survivor 0 (all): rtl/apg_ring_node.sv:232: the value after 'if (answered) begin' stuck at 1 in 'overrun <= 1'b1;', in the logic of u_ring_node.outstanding
    PASS  drc          3 of 3 items passed, 2119 s
    figures: ... synth_cells=11972 ... power_mw=14.622 period_ns=7.5 setup_slack_ns=0.18404 hold_slack_ns=0.090127 ...
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup fell from +0.235 ns (release 1.1) to +0.184 ns, on the path from
u_mc0's read data to pc. With pc behind its gate, u_mc0 and u_mc1 took their
clock only 0.120 and 0.077 ns ahead of the mean of pc at slow, against 0.318
and 0.197 ns in release 1.1, so most of their useful skew was gone.

Build B: useful skew back, and a hold floor
-------------------------------------------

The early macro clocks now move up to two levels above their leaves where the
fanout limit leaves room (f5e50a3). u_mc0 goes two levels up and arrives
0.338 ns ahead of pc. The net above u_mc1 then holds 8 loads, so u_mc1 stays
one level up (0.066 ns ahead), and its worst path from its read data keeps
+0.71 ns at slow. Moving both gave a fanout of 9 on that net, which the ECO
could not mend.

The ECO then stopped with hold at +0.051 ns at fast on u_log1's data input,
just above its floor of 0.05 ns. That pin's fast Liberty is an estimate, so
the floor is now 0.08 ns (a051182), and another round took hold to +0.140 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 10)
     - build A
     - build B
   * - setup, slow, 5% OCV (sign-off)
     - +0.235 ns
     - +0.184 ns
     - +0.315 ns
   * - hold, fast (sign-off)
     - +0.095 ns
     - +0.090 ns
     - +0.131 ns
   * - u_mc0, u_mc1 ahead of pc, slow
     - 0.318, 0.197 ns
     - 0.120, 0.077 ns
     - 0.338, 0.066 ns
   * - clk_pg insertion, skew, slow
     - 1.955, 0.366 ns
     - 2.320, 0.289 ns
     - 2.341, 0.515 ns
   * - power on the workload
     - 31.85 mW
     - 14.62 mW
     - 14.59 mW
   * - synthesized cells
     - 15,065
     - 11,972
     - 11,972

The earliest clk_pg sink of build B is u_mc0's clock pin, so its skew holds
that macro's early clock. Build B's figures were recorded (f1fe665). With the decap fill of run 12
added (cb32f8f), setup and hold moved by 1 ps or less, and run 14 is the
release run of that commit from a clean checkout.

.. image:: r13_layout.png
   :width: 240
