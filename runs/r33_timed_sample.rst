Run 33: the timed sample's shift reports at u_clock_control.access_write
========================================================================

Run 31's timed sample reported 55 setup violations outside the launch and
capture windows, all at u_clock_control.access_write, and left them
unanalysed. This run finds where they fall and what the flop takes there. It
uses release 1.9's routed netlist, run 31's slow-corner SPEF and transition
patterns, and the sample's 12 patterns (seed 1) with a delay file written
again from them. The code is commit ecc6ff0, and the judge change below is commit f9584d8.

Cycle, clocks and pin
---------------------

Every report falls in a shift cycle, with scan_en high and all three clocks
rising together at 20 ns of the cycle. 21 fall in the first 71 cycles of a
load and 34 in the last 76. The flop's D is
``request_event ? u_ring_node.mailbox_write : access_write`` (``_23905_``,
``_23906_``), and mailbox_write is cell 72 of the 149 in the clk_ring chain.
It toggles only while captured or loaded bits pass it, and a report needs
request_event high from the clk_pg chains too. The limit of every report
(0.399 ns) is the delay file's ``SETUP (posedge D)`` of the flop. Its SCD
(0.489 and 0.476 ns) and SCE (0.409 and 0.411 ns) limits are different.

A probe in a copy of the bench gives the same time at every report, counted
from the tester edge:

.. list-table::
   :header-rows: 1

   * - event
     - time (ns)
   * - clk_ring at mailbox_write CLK
     - 0.392
   * - mailbox_write Q rises
     - 1.470
   * - access_write D rises
     - 1.984
   * - clk_pg at access_write CLK
     - 2.373

D thus moves 0.389 ns before the edge against a 0.399 ns limit. A falling
mailbox_write reaches D at 1.804 ns and meets the limit. The timer, with all
three clocks on one 40 ns edge, propagated, with the ports' driving cell and
no derate, agrees with the simulation:

::

    0.393 ^ u_ring_node.mailbox_write$_DFFE_PN0P_/CLK
    1.985 ^ u_clock_control.access_write$_DFFE_PP_/D
    2.374 ^ u_clock_control.access_write$_DFFE_PP_/CLK
   -0.399   library setup time
   -0.011   slack (VIOLATED)

Of all D pins that a path from another clock reaches, it is the only one
where both the late arrival from that edge falls after the setup limit and
the early arrival falls before the hold limit. No other D pin can report in
shift at this corner, in any pattern.

What the flop takes
-------------------

At all 55 reports the probe saw SCE at 1, and Q took SCD. At 28 of them D
(1) and SCD (0) differed. Over the sample's 6,669 shift edges Q never
differed from SCD. The kit's Verilog model of sg13g2_sdfrbpq_1
selects SCD through its scan multiplexer but checks the setup and hold of D
with no condition. The slow Liberty's D ``setup_rising`` has no ``when``
either, so the delay file's check has no COND. In the cell's transistor
netlist D drives only MN1 and MP2, whose paths to the rails run through MN2
(gate SCEb) and MP1 (gate SCE). Both are off while SCE is high, so D cannot reach the
master latch. Five of the events are D going from 0 to unknown, where
request_event is unknown from the power-up state (first load) or from
unknown captured bits being unloaded.

The reports are therefore a model artefact. In capture only one clock
pulses, so mailbox_write holds the value it took at the last shift edge, as
the capture constraints assume for this crossing. In shift the constraints
bound it to 40 ns (slack +37.928 ns at slow). Nothing changes in the
protocol, the constraints or the netlist.

The artefact does matter to a simulation whose notifiers turn violations into
unknowns. There, access_write goes unknown and the sample fails. With the D
checks of sg13g2_sdfrbpq conditioned on SCE low, in a copy of the model
outside the repository, the same run passes:

.. list-table::
   :header-rows: 1

   * - run of the 12 patterns
     - reports
     - result
   * - kit model, checks reported (run 31 and this run)
     - 55 in shift
     - pass, 37,730 bits
   * - kit model, notifiers act
     - 56, partly at other edges as the unknowns spread
     - fail, 340 mismatches (the 200 listed on scan_out 0 and 2 to 5)
   * - D checks conditioned on SCE low, notifiers act
     - 0
     - pass, 37,730 bits
   * - conditioned, capture pulse 2 ns after launch
     - 226, the same as the kit model's in the windows
     - fail, as the self-test must

The conditioned model still checks D at SCE low, because it keeps all 226
window reports of the early-capture case and drops only the 54 shift reports
at access_write.

Judge change
------------

``scripts/sdf_sample.py`` now sorts the reports outside the windows by the
cycle they fall in (test setup, shift, set, release, capture) and names the
pin and edge from the delay file's limit. It accepts setup and hold reports
on the D pin of a scan flop in a shift cycle, and any other report outside
the windows fails the sample. Before and after on the same simulation:

::

    timing checks: 55 violations in the shift and slow cycles, 0 in launch and capture windows (0 on masked cells)
      slow cycles: setup u_clock_control.access_write$_DFFE_PP_, 55 times from 18302.373 ns

    timing checks: 55 violations outside the launch and capture windows (55 in shift cycles), 0 in the windows (0 on masked cells)
      shift cycles: setup of posedge D at u_clock_control.access_write$_DFFE_PP_, 55 times from 18302.373 ns
    SDF SAMPLE PASS: 12 patterns (...), 37730 bits compared of 37730, 0 mismatches, 0 window violations, 0 other violations, 32768 probed edges, 0 delay file problems

Added reports in a set cycle (SCE), a release cycle (a limit in no check),
the test setup cycle (SCD) and a shift cycle (SCD) each failed it. ``make
sdf-sample`` and ``make sdf-sample-selftest`` pass with the change.

Not checked
-----------

Only the slow corner was simulated and timed. The stuck-at patterns were not
run with delays. The argument about the cell rests on its netlist, not on a
circuit simulation. The conditioned model was used only for this analysis,
and the flow does not use it.
