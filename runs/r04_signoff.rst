Run 04: sign-off pass
=====================

The layout of commit 35e8ab9 from a clean checkout, with the microcode SRAMs
clocked one buffer early (run 03), and the whole sign-off with ``--record``.
The IR-drop check was run again on commit 7168d82, which only adds the feed
points where the chip's TopMetal2 straps cross ours. The design and the layout
are the same in both.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  crossings    14 of 14 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=31.709 period_ns=7.5 setup_slack_ns=0.15178 hold_slack_ns=0.088001
    SIGNOFF PASS osier_apg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 306 points of power.sources;
            VSS at the 306 points of power.sources

Our own checks on the same build passed: utilization 53.0% on the placed scan
design, clk_pg insertion 1.991 ns and skew 0.332 ns at slow (0.848 and 0.191 ns
at fast), the scan flush of all eight chains on the final netlist, the
four-state check on the RTL and on the final netlist, the equivalence of the
stitched netlist with the RTL, and each self-test.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup, func, slow
     - -0.013 ns
     - +0.152 ns
   * - hold, fast
     - +0.102 ns
     - +0.088 ns
   * - setup, shift, slow
     - +12.86 ns
     - +12.80 ns
   * - clk_pg skew, registers and macro pins, slow
     - 0.258 ns
     - 0.332 ns
   * - recovery / removal, slow
     -
     - +2.43 / +0.74 ns
   * - recovery / removal, fast
     -
     - +5.41 / +0.26 ns
   * - static IR drop per rail
     - 0.07% (every strap fed)
     - 0.073% (0.87 mV, fed at the crossings)
   * - power on the workload, typical corner
     - 31.7 mW
     - 31.7 mW
   * - placed cells, utilization at the end
     - 19,866, 53.8%
     - 19,856, 53.7%

.. image:: final_layout.png
   :width: 300

Not checked: metal density (the sign-off DRC notes that it was not checked),
glitch power (the activity comes from a run without cell delays), and the
insides of the kit's SRAMs, which DRC and LVS take as black boxes. The fast
corner's SRAM timing rests on the kit's fast Liberty, characterized at -55 C
against -40 C for the cells, so the fast-corner figures that involve SRAM
pins are estimates.
