Run 20: the clk_pg clock tree
=============================

Release 1.4 (run 19, commit db1621d) signed off with clk_pg at 2.565 ns of
insertion and 0.573 ns of skew at slow, against 2.7 and 0.6 ns, and with the
registers alone spread over 0.475 ns by ``make check-clock`` (0.511 ns by the
sign-off's own extraction). This run finds where the spread and the insertion
came from, and records the layouts that were built to take them back. All
layouts start from the same synthesis. Figures are ``make check-clock`` at slow
on the routed ECO database unless a line says otherwise, and setup is the
ECO's own.

Diagnosis
---------

The clock report was extended for this run (flow/report_clock.tcl): it gives
the registers' spread apart from the macro pins, traces the earliest and latest
register back to the port with each driver's cell, load count, delay and wire,
and can estimate a routed database from placement alone, so that the stages
compare on the same wires. It was run on each saved database of release 1.4
and of release 1.3 (run 17, commit 19c5fde).

.. list-table:: clk_pg at slow, ns
   :header-rows: 1

   * - database
     - wires
     - 1.3 spread
     - 1.3 insertion
     - 1.4 spread
     - 1.4 insertion
   * - clock tree
     - placement estimate
     - 0.177
     - 2.099
     - 0.191
     - 2.116
   * - global route, after repair
     - placement estimate
     - 0.177
     - 2.089
     - 0.195
     - 2.109
   * - ECO
     - placement estimate
     - 0.177
     - 2.089
     - 0.195
     - 2.109
   * - ECO
     - extracted
     - 0.254
     - 2.340
     - 0.475
     - 2.565

No stage's repair moved the tree: from the tree stage to the ECO the estimates
agree within 0.01 ns, in both releases, and release 1.4's tree came out of the
tree builder only 0.017 ns later than release 1.3's. The spread and the
insertion grew between the estimate and the extracted wires, by 0.28 and
0.46 ns in release 1.4 and by 0.08 and 0.25 ns in release 1.3. Per sink, the
routed arrival of release 1.4 exceeds the estimate by 0.109 to 0.505 ns (median
0.167), and the largest excess sits on leaves 53 to 61 of the gated tap net.

The latest register of the routed layout, ``u_expect.e4_pattern[9]``, was at
2.077 ns at the tree stage and 2.069 ns after global-route repair, not among
the latest then. Its routed path:

::

    driver                                  cell            load    delay  arrival      wire  delay
    u_clock_control.u_root_gate.u_cell      sg13g2_slgcp_1     1    0.239    0.256     40 um  0.000
    clock_trunk30657 .. 30663               sg13g2_buf_16   1..7    0.680    0.969  2,088 um  0.062
    clkbuf_1_2__f__00616_                   sg13g2_buf_8       1    0.176    1.173    166 um  0.002
    clkbuf_leaf_4__00616_                   sg13g2_buf_8       4    0.233    1.408    279 um  0.005
    clkbuf_1_4__f__00616_                   sg13g2_buf_8       2    0.298    1.711    232 um  0.081
    clkbuf_3_2_0__00616_                    sg13g2_buf_8       2    0.295    2.087     10 um  0.003
    clkbuf_4_6__f__00616_                   sg13g2_buf_4       5    0.288    2.378    231 um  0.003
    clkbuf_leaf_61__00616_                  sg13g2_buf_2       2    0.184    2.565     32 um  0.000

``clkbuf_1_4__f`` stands below u_pat_wr at y 803 um and drives
``clkbuf_3_2_0`` above it at y 1,019 um, which drives ``clkbuf_4_5__f`` below
it again. The macros are flush with the west edge, Metal4 is blocked over
them and TopMetal1 carries the straps, so no clock layer crosses a macro from
south to north, and each of these nets went round u_pat_wr's east end:

.. list-table:: Clock nets of release 1.4 with the longest detours
   :header-rows: 1

   * - net
     - pins
     - half perimeter (um)
     - routed (um)
   * - clknet_3_0__f_clock_free30665
     - 6
     - 1,324
     - 2,699
   * - clknet_1_4__f__00616_
     - 3
     - 343
     - 1,716
   * - clknet_leaf_4__00616_
     - 5
     - 757
     - 2,033
   * - clknet_leaf_11__00616_
     - 5
     - 565
     - 1,685
   * - clknet_3_2_0__00616_
     - 3
     - 244
     - 1,325

The tree builder places its buffers where the sinks' geometry puts them and
the estimates price straight wires, so neither sees the detour. Release 1.3
had detours of the same size (``clknet_leaf_10`` and ``clknet_leaf_11`` of the
tap, 1,000 um each), but on branches with one crossing and room before the
latest sink. In release 1.4 the other placement put two crossings on one deep
branch. The earliest register, ``u_clock_control.mailbox_read_data[6]`` on the
free-running branch, moved from 1.934 ns (tree stage) to 2.090 ns, and its
branch also crosses (``clknet_3_0__f_clock_free``, 1,375 um over). So the
spread grew by the latest branch's two detours, and the 0.225 ns of insertion
over release 1.3 is the same detour: 0.017 ns at the tree stage, the rest in
the routed wires of that branch.

The microcode loop's slack at slow moves one for one with the lead of the
SRAM clock pins on pc: both arrivals are read late (derate 1.05), and the
lead sits on the launch side alone. From the paths, release 1.4 kept +0.351 ns
at a lead of 0.399 ns (u_mc0 to pc[0]), so it needed 0.358 ns for +0.31 ns.

The release 1.4 reset tree of clk_pg, with 196 of its 206 buffers sized down to
sg13g2_buf_1 by repair, left 0.696 ns at a tree buffer's input and 0.403 ns at
a reset pin at slow (report of ``make check-reset`` as now extended).

Layouts
-------

Each row changed the flow on top of the one before, unless it says otherwise.

.. list-table:: clk_pg at slow on the routed ECO database, ns
   :header-rows: 1
   :widths: 4 44 9 9 9 9 16

   * - layout
     - change
     - insertion
     - skew
     - spread
     - setup
     - outcome
   * - A
     - Every clock net with pins on both sides of a macro split by band at
       buffers in the east strip, trunks and spine in the strip, bands
       balanced at the tree stage on placement estimates
     - 2.565
     - 0.542
     - 0.305
     - +0.241
     - no detours (longest 79 um), but the bands missed their estimates by
       0.08 to 0.23 ns
   * - B
     - Tree cells sizes 4 to 16; pc as late as the latest register; SRAM
       clocks fed from pc's own clock path
     - 2.472
     - 0.378
     - 0.254
     - +0.404
     - kept; the SRAM clock net had 9 loads, one over the limit
   * - C
     - Bands balanced again on global routes
     - 2.540
     - 0.448
     - 0.318
     - +0.228
     - dropped: the global routes missed the address band by 0.14 ns
   * - D
     - Bands, pc and SRAM clocks balanced again on extracted wires in the ECO
     - 2.452
     - 0.457
     - 0.333
     - +0.129
     - the loop lost 0.23 ns to buffers on u_mc0's read data
   * - D2
     - New cells join the fence region of their neighbours
     - 2.540
     - 0.405
     - 0.333
     - +0.301
     - whole buffers (0.13 ns) left the free bands late
   * - D3
     - Gates of 64 registers or more with band buffers of their own
     - 3.350 before the ECO
     - 1.186
     - 1.154
     - -
     - dropped: the spine had 10 loads, and repair put a size-1 fanout buffer
       on it
   * - E
     - Free bands padded apart; bands within a quarter buffer above or three
       quarters below; tree aim 0.10 ns; last cell sized for the aim
     - 2.491
     - 0.468
     - 0.260
     - +0.395
     - insertion over the bar by the bands that kept buffers
   * - E2
     - Trunks of two buffers; the aim is the latest band without buffers
     - 2.407
     - 0.475
     - 0.351
     - +0.406
     - spread over its bar by 0.001 ns, from the loop counters' branches
   * - E3
     - Every register clock gate's branch brought up to the latest register
     - 2.431
     - 0.463
     - 0.302
     - +0.397
     - kept
   * - F
     - Reset tree buffers held at their sizes; lead 0.42 ns with the SRAM
       clock buffer sized in the trim; clk_ref and clk_ring built apart with
       release 1.4's cells
     - 2.399
     - 0.446
     - 0.311
     - +0.414
     - the release layout

Layout A showed that the split works: the longest clock detour fell from
1,375 to 79 um. The estimates still missed the routed arrivals by 0.08 to
0.23 ns, and by different amounts in each band, so a balance set before
routing did not hold. Layouts C and D moved the balance to the global routes
and then to the extracted wires of the routed design. Only the extracted
wires held. In layout D the loop fell because repair's new buffers on u_mc0's
read data belong to no region and were legalized 200 um east of the sequencer
fence. The ECO's capacitance repair then buffered the pin net (73 fF against
64 fF) and the loop lost 0.23 ns. From D2 on, a new cell whose connected cells
lie mostly in one region joins it.

In layout D3 the four largest gates (the BIST controller's, the link's three)
and the two microcode collars' took band buffers of their own, so that their
deep branches would no longer set their bands' latency. The spine then held ten
loads, and repair put a size-1 buffer on it, so the layout was dropped before
the ECO. The bands' trees in that layout came no shallower at the tree stage,
because the gates' own branches set the latency.

Layout E2's two-buffer trunks took 0.08 ns from every sink. Its spread came
from the sequencer band, where the loop counter gates' branches arrived 0.35 ns
before pc. Layout E3 brings every register clock gate's branch up, which cost
87 buffers of sg13g2_buf_2 and put the spread at 0.302 ns.

Layout F holds the reset trees' buffers at their built sizes. With the sizes
held, the worst transitions at slow are 0.24 ns at a tree buffer's input and
0.13 ns at a reset pin, against 0.70 and 0.40 ns in release 1.4. The
lead is derived in *Osier-APG plan*, Clock plan: the loop kept +0.403 ns at a
lead of 0.475 ns in layout E3, so +0.31 ns needs 0.382 ns, and 0.04 ns is
added for the trim. The trim now also sizes each SRAM clock buffer, so the pins
land within 0.02 ns of their aim (0.436 and 0.422 ns before pc). clk_ref and
clk_ring had come out at 0.012 and 0.014 ns of skew with the band tree's cells
and aim. Built apart with release 1.4's, they have 0.009 and 0.006 ns.

Layout F at both corners, by ``make check-clock``:

::

    clock     corner  sinks  earliest    latest insertion      skew    spread
    clk_pg    slow     2994     1.953     2.399     2.399     0.446     0.311
    clk_ref   slow       41     0.853     0.863     0.000     0.009     0.009
    clk_ring  slow      149     0.421     0.428     0.000     0.006     0.006
    clk_pg    fast     2994     0.809     1.010     1.010     0.201     0.163
    clk_ref   fast       41     0.330     0.335     0.000     0.005     0.005
    clk_ring  fast      149     0.169     0.171     0.000     0.003     0.003

The picture shows layout F's routed clk_pg tree (``make clock-picture``): the
trunks in red, band nets and branches in blue, the root gate in orange at the
west edge and the SRAM clock pins in magenta.

.. image:: r20_clock_tree.png

Development build
-----------------

Layout F (commit 78e427a, development build at 8 threads) went through
``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 checks, and every own
check passed, in 51 minutes. The run wrote its figures to runs/signoff.csv.

::

    PASS  slack        39 of 39 items passed, 375 s
    PASS  clocks       22 of 22 items passed, 1516 s
    PASS  power        5 of 5 items passed, 2268 s
    PASS  drc          3 of 3 items passed, 2956 s
    figures: ... cell_area_um2=3.867e+05 wire_length_um=2.3717e+06 power_mw=16.036
             period_ns=7.5 setup_slack_ns=0.37988 hold_slack_ns=0.085356 ...
    SIGNOFF PASS osier_apg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow by class: u_pat_wr to u_background +0.380, BIST capture +0.394,
microcode loop +0.445, BIST compare +0.642 ns. Hold at fast +0.085 ns, the
SRAM input pins +0.172 ns. The reset trees keep recovery of +4.95 ns or more
at slow and removal of +0.386 ns or more at fast. Power on the workload is
16.04 mW, 0.93 mW over release 1.4, for the 148 balance buffers and the reset
trees at their built sizes. The check's clock network figure is 5.45 mW
(4.62 mW). In the two windows of the workload (the same configurations as in
run 19, ``--only power``) the build draws 10.94 mW while the ring configures it
and 55.95 mW while it streams, 23.20 mW time-weighted over 197.5 and 74.0 us
(10.19, 54.56 and 22.28 mW in release 1.4). Static IR drop is 0.84 mV (0.070%,
0.107% in release 1.4); its cause of change was not looked for. The
sign-off's own clock figures are 2.288 ns of mean latency and 0.325 ns of
register skew (2.180 and 0.511 ns in release 1.4).

.. image:: r20_layout.png

Not done or not checked
-----------------------

* The bands' estimates were not calibrated against the extracted wires; the
  ECO counts the buffers again instead.
* Layouts A to E2 were judged by ``make check-clock`` and the ECO's timing
  alone. Layout E3 passed the sign-off's slack, electrical and clock checks
  (``--only``), and layout F, before clk_ref and clk_ring were built apart,
  passed those and its placement, size, power, antenna and routing checks.
  Layout F itself went through the whole sign-off (below).
* One tree buffer of the band trees stays outside its band after
  legalization (``band branches: 1 tree buffers moved back into their bands,
  1 after legalization``); its net was not looked at.
* The ECO's balance steps can only give up buffers that an earlier stage
  inserted. A band whose own tree is late sets the latency for all, and the
  bar on insertion rests on that band (the address band, 2.39 ns at slow in layout F).
