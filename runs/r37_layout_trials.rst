Run 37: layout trials for the crosstalk bound
=============================================

Run 32 left the crosstalk bound open and named a new layout as the cure: its
failing paths ran through weak drivers on long nets, and repairs on the routed
design diverged. We built seven layouts from the RTL, most of them one change
on top of the last, and timed them under the bound. Each trial is a patch under
``flow/trials`` and rebuilds with ``make trial TRIAL=NAME`` (the first five from commit cee68b3,
setup_margin and gate_drive from the commit that adds their patches). The slew_0p50 trial was rebuilt that way and gave the same DEF as
the first build. Every trial ran at 7 threads but glitch_buffers, which ran
at 4.

A trial has no sign-off run. Its base slack is this timer's own reading of the
coupled extraction with coupling grounded, and the bound's change is added to
that base. On release 1.8's layout the two readings differ by up to 0.24 ns at
an endpoint (run 32). The clock figures are ``make check-clock`` on the
flow's own extraction, as for the releases.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
   * - repeaters
     - repair before the tree repeats every net longer than 400 um
   * - clock_rule
     - as repeaters, and every clock net takes the trunk's rule of double
       width and spacing
   * - glitch_buffers
     - as clock_rule, and each net into a clock gate's enable or an SRAM
       enable gets a sg13g2_buf_8 at its driver, and each tie cell serves one
       load
   * - slew_0p50
     - as glitch_buffers, with a data slew limit of 0.5 ns, and the SRAM
       observation paths timed at clk_pg's period
   * - slew_0p75
     - as slew_0p50 with a limit of 0.75 ns
   * - setup_margin
     - as slew_0p50, with setup repaired to +1.0 ns in place of +0.35 ns
       before the ECO
   * - gate_drive
     - as slew_0p50, and each register clock gate that feeds several bands
       drives its spine through a sg13g2_buf_16 beside it; every clock gate
       enable and every SRAM enable pin takes a sg13g2_buf_4 beside its pin

Results
-------

Setup and hold are the worst slacks in func, hold at both corners. The first
row is release 1.8's layout with sign-off's base (run 32).

.. list-table::
   :header-rows: 1

   * - layout
     - setup, base (ns)
     - setup, bound (ns)
     - hold, bound, slow / fast (ns)
     - clk_pg insertion / skew / spread at slow (ns)
     - clk_pg skew under the bound (ns)
   * - release 1.8
     - +0.321
     - -2.310
     - -0.224 / -0.123
     - 2.437 / 0.435 / 0.309
     - 0.866
   * - repeaters
     - +0.334
     - -2.813
     - -0.166 / -0.211
     - 2.597 / 0.447 / 0.349
     - 1.004
   * - clock_rule
     - +0.323
     - -2.865
     - -0.132 / -0.174
     - 2.486 / 0.509 / 0.414
     - 0.832
   * - glitch_buffers
     - +0.229
     - -2.829
     - -0.117 / -0.175
     - 2.703 / 0.412 / 0.320
     - 0.774
   * - slew_0p50
     - +0.176
     - -1.520
     - -0.166 / -0.141
     - 2.866 / 0.410 / 0.303
     - 0.844
   * - slew_0p75
     - -0.020
     - -1.561
     - -0.160 / -0.173
     - 3.172 / 0.427 / 0.262
     - 0.865
   * - setup_margin
     - -0.018
     - -1.625
     - -0.235 / -0.194
     - 2.826 / 0.403 / 0.305
     - 0.828
   * - gate_drive
     - -0.167
     - -1.858
     - -0.225 / -0.120
     - 2.427 / 0.417 / 0.301
     - 0.915

Only the slew limit moves the bound: at 0.5 ns the change under it falls from
2.63 to 1.70 ns. A larger setup margin before the ECO does not keep its gain
through the extracted wires. The strong buffer behind the register clock gates
brings clk_pg's insertion back under its bar (2.427 ns), but the microcode
loop then reads -0.167 ns. No trial keeps all the release bars (insertion
2.45 ns, skew 0.50 ns, spread 0.35 ns, setup +0.31 ns in each class), and
none meets the bound, so none was adopted.

What we saw
-----------

* The first repeaters run also repeated at global route, after the tree. That
  repair took the clk_pg trunk for a long data net and put sg13g2_buf_1 cells
  into it, and the ECO stage read -2.29 ns. Repeating only before the tree
  keeps the trunk. The repair itself warns that repeaters shorter than
  1,472 um add delay on this kit's wire estimate, and at 400 um the trial
  gained nothing.
* The trunk's rule on the leaves takes the skew under the bound from 0.87 to
  0.83 ns. The skew comes mostly from the cells, not the leaf wires.
* Strong drivers at the sources of the sensitive nets take the nets over the
  20% glitch bar from 51 to 20 (fast corner, glitch_buffers). The glitch
  check names the wire's own resistance as the cause for most of the rest.
  With a buffer beside each receiver as well (gate_drive) 9 remain: seven
  SRAM enable nets, whose buffers stand outside the macro's halo and whose
  worst aggressors are the neighbouring enable nets of the same macro, and
  two clock gate enables. The nets over 30% stay near 1,100 in every trial.
* With the 0.5 ns limit the worst path under the bound runs from
  u_config.load_upper to u_pat_exp's A_BM[32] (-1.348 ns in this timer). Its
  launch clock leaves u_config.u_load_gate, a sg13g2_slgcp_1 that drives
  171 fF at a slew of 1.08 ns under the bound, and arrives 0.8 ns after the
  SRAM's clock. The data path holds ten sg13g2_buf_2 and the hold buffers of
  an SRAM input.
* Every new tree without the gate's buffer came out deeper than release
  1.8's (2.49 to 3.17 ns against 2.437 ns): the bands are balanced up to the
  deepest gated branch, and the branches behind the register clock gates
  moved with each placement.

What bounds it
--------------

The best trial still misses the bound by 1.5 ns in func at slow, with 136
endpoints under zero (slew_0p50, against 529 on release 1.8's layout in the
same reading), and no trial keeps the functional setup bar. The paths that
remain combine the clock gates' branches, the SRAM inputs' hold buffers and
long buffered nets. Under the bound the register and SRAM input classes lose
1.5 to 2.5 ns in the last four trials, while the flow leaves them 0.05 to
0.86 ns at nominal, so a layout that meets the bound must leave those paths
about twice the margin that repair now reaches. The release 1.8 layout stays, and the bound stays open with
run 32's figures.

Not checked
-----------

No trial was signed off, and their DRC, LVS, antennas, power and drop were
not looked at. The at-speed observation list was not regenerated for the two
trials that time the observation paths at clk_pg's period, so their atspeed
figures (-0.140 and -0.053 ns of base setup) are not meaningful.
