Run 02: outline at 53%, clock trees, routing and ECO
====================================================

The layout was taken from placement to GDS on the RTL of commit cb94194, and
the outline was sized from its placed cell area.

Outline
-------

The placed cells take 316,032 um2 and the macros 664,232 um2. At 53% the core
is (316,032 + 664,232) / 0.53 = 1,849,555 um2, which at 1.6:1 and on the site
grid is 1,074.72 by 1,719.90 um (2,239 sites by 455 rows). check-floorplan
reads 53.0%.

Global routing did not pass on the first bands. The congestion map showed three
causes, each fixed in the floorplan:

- The loop counters, their zero flags and reload registers were pulled into the
  sequencer region. With LOOP_COUNT at 12 they sent 1,041 nets through the
  east end of the microcode channel. They now stay outside the region, and 632
  nets cross there.
- The region over the full channel width let the placer spread the
  next-address logic 400 um from the read-data pins, and the microcode loop
  failed. The region now spans x 200 to 660 um.
- The placer filled the data channel with configuration and ring logic (1,085
  nets across its mouth). A soft blockage keeps the global placer out of it. A
  hard fence pushed the crowding into the east strip and was dropped.

Clock trees
-----------

Three buf_16 cells carry the clk_pg trunk at double width and spacing from the
root gate east along the channel and north through the east strip to the
centroid of the gated sinks. The free-running branch first started at the
controller's centroid, but the port then drove about 1 mm of wire and routed
skew was 0.50 ns. Starting it beside the gate and padding it to the gated
leaves' mean arrival gave 0.26 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold, fast (ns)
     - overflow
     - router DRC
     - cells
   * - placement, ideal clock, before repair
     - -3.005 / -17.60
     -
     -
     -
     - 18,571
   * - after the tree
     - +0.032 / 0
     - +0.102
     -
     -
     - 19,427
   * - global route
     - 0.000 / 0
     - +0.07
     - none
     -
     - 19,755
   * - detailed route
     - -0.252 / -0.30
     - -0.016
     -
     - 0
     - 19,755
   * - ECO, two rounds
     - +0.043 / 0
     - +0.094
     -
     - 0
     - 19,974

The ECO figures are the flow's own. The flow scales each corner's extracted
capacitance (1.12 at slow, 0.88 at fast) to read routed timing as sign-off
does. Before that scaling, sign-off found -0.079 ns of setup and 67.5 fF on a
log SRAM read pin against its 64 fF limit, which the flow had reported as met.

Sign-off timing subset on this layout::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    figures: period_ns=7.5 setup_slack_ns=0.065709 hold_slack_ns=0.10554

.. list-table:: Clocks, routed and extracted
   :header-rows: 1

   * - clock
     - corner
     - insertion (ns)
     - skew (ns)
   * - clk_pg
     - slow
     - 2.098
     - 0.257
   * - clk_pg
     - fast
     - 0.852
     - 0.116
   * - clk_ref
     - slow / fast
     -
     - 0.021 / 0.015
   * - clk_ring
     - slow / fast
     -
     - 0.044 / 0.009

Recovery and removal pass at both corners (worst recovery +1.71 ns at slow,
worst removal +0.31 ns at fast).

Not checked in this run: KLayout DRC (stopped after 22 minutes in sign-off's
comparison of the GDS with the database), LVS and static IR drop. The gate
controller was placed near (480, 720) um, away from the root gate. Its enable
path still meets timing.
