Runs
====

Each run that decided something has a record beside this table. Setup is the
worst slack at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's
uncertainty, hold the worst at the fast corner. Sign-off figures are from the
sign-off command on the extracted layout, the others from the flow's own
timing. Area is the core. The stop-restart test on the routed netlist of run
06 has a record of its own, `r06_stop_restart.rst <r06_stop_restart.rst>`_. Overflow "none" means no gcell edge over its
real capacity; the global router leaves 285 edges over the adjusted capacity
that the settings hold back, all with free tracks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core (mm2)
   * - `01 <r01_first_placement.rst>`_
     - b22113e
     - detailed placement, ideal clocks
     - -0.757
     - -37.5
     -
     -
     -
     - 2.230
   * - `02 <r02_outline_tree_route.rst>`_
     - cb94194 (development build)
     - ECO, sign-off timing subset
     - +0.066
     - 0
     - +0.106
     - none
     - 0 (router)
     - 1.848
   * - `03 <r03_first_full_signoff.rst>`_
     - 0b33370
     - full sign-off, FAIL
     - -0.013
     - -0.030
     - +0.102
     - none
     - 0 (KLayout)
     - 1.848
   * - `04 <r04_signoff.rst>`_
     - 35e8ab9
     - full sign-off
     - +0.152
     - 0
     - +0.088
     - none
     - 0 (KLayout)
     - 1.848
   * - `05 <r05_make_signoff.rst>`_
     - 8094d16
     - make signoff, clean checkout
     - +0.152
     - 0
     - +0.088
     - none
     - 0 (KLayout)
     - 1.848
   * - `06 <r06_closure.rst>`_
     - 54ac49e (development build)
     - full sign-off with ``--record``, corrected limits
     - +0.139
     - 0
     - +0.068
     - none
     - 0 (KLayout)
     - 1.848
   * - `07 <r07_release.rst>`_
     - 2f2d25c (release 1.0)
     - make signoff with ``--release``, clean checkout
     - +0.139
     - 0
     - +0.068
     - none
     - 0 (KLayout)
     - 1.848
   * - `08 <r08_base.rst>`_
     - 3a6b270 (build files of the base, commit 85e809c)
     - make signoff with ``--record``, clean checkout, spare cells
     - +0.236
     - 0
     - +0.096
     - none
     - 0 (KLayout)
     - 1.848
   * - `09 <r09_metal_eco.rst>`_
     - 9e800a0 (development build)
     - metal-only ECO on the base, sign-off frozen, equiv, electrical, slack
     - +0.235
     - 0
     - +0.095
     - none
     - router 0
     - 1.848
   * - `10 <r10_release.rst>`_
     - 235011c (release 1.1)
     - make signoff with ``--release``, clean checkout, metal-only ECO
     - +0.235
     - 0
     - +0.095
     - none
     - 0 (KLayout)
     - 1.848
   * - `11 <r11_power_baseline.rst>`_
     - 235011c (release 1.1's build)
     - sign-off power in two windows, breakdown by group, unit and phase
     -
     -
     -
     -
     -
     - 1.848
   * - `12 <r12_decap.rst>`_
     - 4719bfc (development build)
     - route stage with and without decap fill, sign-off routing and drc
     - -0.28 (route stage)
     - -0.60
     -
     - none
     - 0 (KLayout)
     - 1.848
   * - `13 <r13_clock_gating.rst>`_
     - fb8f3f2, then a051182 (development builds)
     - full sign-off of build A, then timing, power and record of build B
     - +0.184, then +0.315
     - 0
     - +0.090, then +0.131
     - none
     - 0 (KLayout)
     - 1.848
   * - `14 <r14_release.rst>`_
     - cb32f8f (release 1.2)
     - make signoff with ``--release``, clean checkout
     - +0.314
     - 0
     - +0.131
     - none
     - 0 (KLayout)
     - 1.848
   * - `15 <r15_mbist.rst>`_
     - c7a7c81 to 44080d8 (development builds)
     - ECO, flow timing, clock and floorplan checks, sign-off timing subset
     - -0.168, then +0.068
     - -1.362, then 0
     - +0.199, then +0.101
     - none
     -
     - 1.848
   * - `16 <r16_release.rst>`_
     - e614c22, then c923f1e
     - make signoff with ``--release``, clean checkout, superseded
     - +0.078
     - 0
     - +0.095
     - none
     - 0 (KLayout)
     - 1.848
   * - `17 <r17_release.rst>`_
     - 19c5fde (release 1.3)
     - make signoff with ``--release``, clean checkout
     - +0.126
     - 0
     - +0.094
     - none
     - 0 (KLayout)
     - 1.848
   * - `18 <r18_margins.rst>`_
     - 85c37f9 and its development builds
     - diagnosis of run 17's layout, five layouts to the ECO, sign-off timing
       subset of three
     - +0.316, then +0.351
     - 0
     - +0.123, then +0.125
     - none
     -
     - 1.848
   * - `19 <r19_release.rst>`_
     - db1621d (release 1.4)
     - make signoff with ``--release``, clean checkout
     - +0.351
     - 0
     - +0.125
     - none
     - 0 (KLayout)
     - 1.848
   * - `20 <r20_clock_tree.rst>`_
     - 083598d to 78e427a and their development builds
     - diagnosis of run 19's clock tree, ten layouts to the ECO, make signoff
       with ``--record`` on the last
     - +0.380
     - 0
     - +0.085
     - none
     - 0 (KLayout)
     - 1.848
   * - `21 <r21_release.rst>`_
     - a5fe3ff (release 1.5)
     - make signoff with ``--release``, clean checkout
     - +0.380
     - 0
     - +0.085
     - none
     - 0 (KLayout)
     - 1.848
   * - `22 <r22_metal_eco.rst>`_
     - c8f9030 (layout), a3590ff (record)
     - metal-only ECO on release 1.5, make signoff with ``--record``
     - +0.380
     - 0
     - +0.085
     - none
     - 0 (KLayout)
     - 1.848
   * - `23 <r23_release.rst>`_
     - a9147e0 (release 1.6)
     - make signoff with ``--release``, clean checkout
     - +0.380
     - 0
     - +0.085
     - none
     - 0 (KLayout)
     - 1.848
   * - `24 <r24_release.rst>`_
     - afa17df (release 1.7)
     - make signoff with ``--release``, clean checkout, release 1.6's layout
       with its stuck-at patterns
     - +0.380
     - 0
     - +0.085
     - none
     - 0 (KLayout)
     - 1.848
   * - `25 <r25_test_logic.rst>`_
     - d985c12 (development builds)
     - trial layouts of the SRAM test logic, sign-off timing subset
     - +0.382 (trial l)
     - 0
     - +0.082 (trial l)
     - none
     -
     - 1.848
   * - `26 <r26_release.rst>`_
     - ab4823e (release 1.8)
     - make signoff with ``--release``, clean checkout, new layout with the
       SRAM test logic
     - +0.321
     - 0
     - +0.097
     - none
     - 0 (KLayout)
     - 1.848
   * - `27 <r27_atspeed_mode.rst>`_
     - f733ebc (release 1.8's layout)
     - the atspeed mode, sign-off timing subset, with and without the
       observation flops' bound
     - +0.232 (atspeed), -2.162 without the bound
     - 0
     - +0.097
     -
     -
     - 1.848
   * - `28 <r28_record.rst>`_
     - 043c397 (release 1.8's layout)
     - sign-off with ``--record``, three modes
     - +0.232 (atspeed), +0.321 (func)
     - 0
     - +0.097
     - none
     - 0 (KLayout)
     - 1.848
   * - `29 <r29_stopped.rst>`_
     - 47aa4a5
     - make signoff with ``--release``, clean checkout, stopped after the
       layout and the stuck-at patterns
     -
     -
     -
     -
     -
     - 1.848
   * - `30 <r30_atspeed_masks.rst>`_
     - d24d78b, 773c30a (release 1.8's layout)
     - the atspeed mode without the observation flops' bound, then with the
       30 that miss named; transition patterns with only them masked;
       sign-off record renewed
     - +0.076 (atspeed), -2.162 without the bound
     - 0
     - +0.097
     -
     -
     - 1.848
   * - `31 <r31_release.rst>`_
     - 773c30a (release 1.9)
     - make signoff with ``--release``, clean checkout, release 1.8's
       layout with the transition patterns
     - +0.076 (atspeed), +0.321 (func)
     - 0
     - +0.097
     - none
     - 0 (KLayout)
     - 1.848
   * - `32 <r32_crosstalk.rst>`_
     - fcf55f9, 0896898 (release 1.8's layout); trials not kept
     - crosstalk: extraction with coupling, the delta-delay bound in the
       three modes at both corners, switching windows, six repair attempts
       (three ECOs on the routed design, two new layouts from the RTL)
     - -2.310 (func), -2.907 (atspeed) under the bound; +0.321 by sign-off
     - -
     - -0.224 (slow), -0.123 (fast) under the bound
     -
     -
     - 1.848
   * - `33 <r33_timed_sample.rst>`_
     - ecc6ff0, f9584d8
     - the timed sample's 55 shift reports analysed, the sample's judge
       sorting reports by cycle
     - -
     - -
     - -
     -
     -
     - 1.848
   * - `34 <r34_glitch.rst>`_
     - 92d6eef, 0896898
     - glitch noise at the fast corner with both capacitance corners
     - -
     - -
     - -
     -
     -
     - 1.848
   * - `35 <r35_capture_power.rst>`_
     - a16cb4c, c258396
     - launch and capture power of every transition pattern, random and
       adjacent fill
     - -
     - -
     - -
     -
     -
     - 1.848
   * - `36 <r36_release.rst>`_
     - 711bc90 (release 1.10)
     - make signoff with ``--release``, clean checkout, release 1.8's
       layout with the crosstalk, glitch and capture power checks
     - +0.076 (atspeed), +0.321 (func); -2.907 under the crosstalk bound
     - 0
     - +0.097
     - none
     - 0 (KLayout)
     - 1.848
   * - `37 <r37_layout_trials.rst>`_
     - cee68b3 and later (seven trial layouts from the RTL, ``make trial``)
     - ECO, clock check and the crosstalk bound, no sign-off
     - -1.520 to -2.865 under the bound (func); +0.334 to -0.167 in this
       timer's own reading
     - -
     - -0.117 to -0.235 (slow), -0.120 to -0.211 (fast) under the bound
     -
     -
     - 1.848
   * - `38 <r38_windows.rst>`_
     - b25ab90 (release 1.8's layout)
     - make signoff with ``--release``, clean checkout, constant nets in the
       bound's windows and the glitch check's switching windows
     - +0.076 (atspeed), +0.321 (func); -2.150 (func) and -2.585 (atspeed)
       with the windows
     - 0
     - +0.097; -0.169 (slow), -0.102 (fast) with the windows
     - none
     - 0 (KLayout)
     - 1.848
   * - `39 <r39_release.rst>`_
     - 488507a (release 1.11, a new layout, after eleven development
       layouts)
     - make signoff with ``--release``, clean checkout
     - +0.006 (atspeed), +0.354 (func)
     - 0
     - +0.102
     - none
     - 0 (KLayout)
     - 1.848

Releases
--------

Releases are named by their commits. The repository carries no tags, and each
release builds from a checkout of its commit with ``make signoff
SIGNOFF_FLAGS=--release``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - verdict
   * - 1.0
     - 2f2d25c
     - `07 <r07_release.rst>`_
     - SIGNOFF PASS under the release bars
   * - base of 1.1 (spare cells)
     - 85e809c
     - `08 <r08_base.rst>`_
     - SIGNOFF PASS with ``--record``, not a release
   * - 1.1
     - 235011c
     - `10 <r10_release.rst>`_
     - SIGNOFF PASS under the release bars, frozen check against 85e809c
   * - 1.2
     - cb32f8f
     - `14 <r14_release.rst>`_
     - SIGNOFF PASS under the release bars, power goal met (14.63 mW)
   * - 1.3
     - 19c5fde
     - `17 <r17_release.rst>`_
     - SIGNOFF PASS under the release bars, power goal met (15.15 mW), memory
       BIST faults found on RTL and routed netlist
   * - 1.4
     - db1621d
     - `19 <r19_release.rst>`_
     - SIGNOFF PASS under the release bars, power goal met (15.11 mW), every
       setup class at +0.31 ns or more, reset trees within their depth
   * - 1.5
     - a5fe3ff
     - `21 <r21_release.rst>`_
     - SIGNOFF PASS under the release bars, power goal met (16.04 mW), clk_pg
       insertion 2.399 ns, skew 0.446 ns, registers' spread 0.311 ns at slow
   * - 1.6
     - a9147e0
     - `23 <r23_release.rst>`_
     - SIGNOFF PASS under the release bars, frozen check against release 1.5
       (a5fe3ff) with no cell added, removed, resized or moved and 13 nets
       routed again; the four A_WEN stuck-at-1 faults found
   * - 1.7
     - afa17df
     - `24 <r24_release.rst>`_
     - SIGNOFF PASS under the release bars, release 1.6's layout held to its
       sums, 1,472 stuck-at patterns matching on the routed netlist, test
       coverage 89.27% against a 95% target
   * - 1.8
     - ab4823e
     - `26 <r26_release.rst>`_
     - SIGNOFF PASS under the release bars (31 checks, record 18 of 18),
       release 1.6's function proven at scan_mode 0, every setup class at
       +0.31 ns or more, 1,447 stuck-at patterns matching on the routed
       netlist, test coverage 94.996% against a 95% target
   * - 1.9
     - 773c30a
     - `31 <r31_release.rst>`_
     - SIGNOFF PASS under the release bars with three modes, release 1.8's
       layout held to its sums, 2,998 transition and 1,450 stuck-at patterns
       matching on the routed netlist, transition test coverage 89.98%
       (86.57% without the shift-only faults), stuck-at 95.72%
   * - 1.10
     - 711bc90
     - `36 <r36_release.rst>`_
     - SIGNOFF PASS under the release bars with three modes, release 1.8's
       layout held to its sums, 3,237 transition patterns with adjacent fill
       matching on the routed netlist; the crosstalk bound, the glitch bars
       and the capture power limit missed and listed
   * - 1.11
     - 488507a
     - `39 <r39_release.rst>`_
     - SIGNOFF PASS under the release bars with three modes (31 checks,
       record 18 of 18), a new layout held to its sums, the reset crossing
       mend with a failing-then-passing bench case for each defect, 1,443
       stuck-at and 3,281 transition patterns matching on the routed
       netlist; clk_pg insertion and one reset tree input over the release's
       bars, the timed sample, the crosstalk bound, the glitch bars and the
       capture power limit missed and listed

Release notes
-------------

Release 1.11
~~~~~~~~~~~~

Release 1.11 (488507a, run 39) mends three reset defects at the clock-domain
crossings (a refresh lost to rst_ref_n, a frame decoded from its middle after
rst_ring_n, the mailbox answer cleared by rst_pg_n while the ring node took
it) and a fourth that the first mend exposed (a write answered OK and then
cancelled by rst_pg_n). It is a new layout from the RTL. The flow reads wire
resistance as sign-off extracts it, gives each clock gate split by band a
strong buffer and the reset trees' top nets the wide rule, and pads early
clock leaves to within 0.25 ns. The stop-restart test draws its halts as the
requirement states them, and the specification was corrected in sixteen
places. Five review rows (R125 to R129) come with it.

Release 1.10
~~~~~~~~~~~~

Release 1.10 (711bc90, run 36) keeps release 1.8's layout and adds the
crosstalk analysis (run 32), the glitch check (run 34) and the launch and
capture power (run 35), each with its self-test in ``make signoff``, and the
coupled SPEF of each corner in the views. The layout misses the crosstalk
bound, the glitch bars and the capture power limit, and six repair attempts
did not close the bound within the release's own bars, so the three stay
open. The transition patterns take the adjacent fill, and the timed sample
accepts only the model's data-pin reports in shift (run 33). Eight review
rows (R107 to R114) come with it.

Release 1.9
~~~~~~~~~~~

Release 1.9 (773c30a, run 31) keeps release 1.8's layout, held to its sums,
and adds launch-on-capture transition patterns with the ``atspeed`` mode that
times their capture at the functional periods. The 30 SRAM observation flops
that miss clk_pg's period (runs 27 and 30) are masked at the capture pulse,
and the other 66 are timed and compared at speed.
The stuck-at chain test is simulated from the state that the first load
leaves, and stuck-at coverage reaches 95.72%. Every fault check counts only a
known wrong value. The sign-off record was taken on this layout with the three
modes (run 28), and twelve review rows (R95 to R106) come with it.

Release 1.8
~~~~~~~~~~~

Release 1.8 (ab4823e, run 26) adds test logic at the eight SRAMs: the
macros' inputs are compacted into 96 observation flops on the scan chains, the
read data comes from those flops at scan_mode 1 (bits 37 to 22 of u_mc0
excepted), and the macros are idle in scan test. It is a new layout from the
RTL at release 1.6's outline, floorplan, pins, grid and clock structure, with
release 1.6's function proven unchanged at scan_mode 0. The chain test is
simulated with known data, the patterns set scan_in in capture, and test
coverage rises from 89.27% to 94.996%, six faults short of the 95% target. Twelve review rows (R83 to R94) come with
it, and the trial layouts are run 25.

Release 1.7
~~~~~~~~~~~

Release 1.7 (afa17df, run 24) is release 1.6's layout with its scan test in
the hand-off: the test protocol, 1,472 stuck-at patterns from the project's
own generator as STIL, the fault list with every fault's class and the
coverage report. The patterns match on the routed netlist in a serial
simulation, and a sample of forced faults agrees with the generator. Test
coverage is 89.27%, under its 95% target, because the SRAMs' shadow logic is
reached only through macro pins. A timing run of the capture cycle and ten
review rows of the protocol (R73 to R82) come with it.

Release 1.6
~~~~~~~~~~~

Release 1.6 (a9147e0, run 23) is release 1.5 with the memory BIST's read word
changed in three spare cells and the metal of 13 nets: a BIST read drives the
complement of the word it expects, so a write enable stuck at 1 is found
(R62). The ECO, its spares and the slack of each touched path are in run 22.
The release adds the grid's electromigration check and measures the BIST run's
power and drop and the fill allowance on the ECO layout.

Release 1.5
~~~~~~~~~~~

Release 1.5 (a5fe3ff, run 21) gives the clk_pg clock tree room at hand-off.
Ports, registers, behaviour, modes, outline, pins and the locked testbench are
those of release 1.4, and only the layout flow from the clock tree on changed.
Release 1.4's tree sat at the edge of its limits (skew 0.573 ns against
0.6 ns), so a chip team extracting the block with its own tools would land on
the other side. Run 20 traced the cause and made the changes below.

* The macros stand flush with the west edge and no clock layer crosses them
  from south to north, so tree nets with pins on both sides of a macro row
  were routed round the row's east end, up to 1,375 um over their length. Two
  such nets on one branch put the latest register 0.5 ns after its estimate.
  Every clock net with pins on both sides of a macro is now split by band at
  buffers in the east strip, where the trunks and spines run.
* The estimates missed the routed arrivals by 0.08 to 0.23 ns per band, so the
  ECO counts the balance buffers again on extracted wires and sizes the last
  cell ahead of each branch for its aim.
* The microcode SRAMs' clock pins come 0.42 ns before pc, the lead that the
  loop needs for +0.31 ns plus 0.04 ns (*Osier-APG plan*, Clock plan). pc comes
  as late as the latest register, and the SRAM clocks feed from pc's own clock
  path.
* The reset trees keep their built sizes. Repair had sized the clk_pg reset
  tree down to 0.70 ns at a buffer's input, and ``make check-reset`` now fails
  a transition above 0.41 ns, the plan's bar from the kit's Liberty and the
  flow's slew margin.
* New cells join the fence region of the cells they connect to, because
  repair's buffers on u_mc0's read data had been legalized 200 um from the pin.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of a5fe3ff gave
SIGNOFF PASS under the release bars in 39.3 minutes, with 30 checks passed,
none open and no ``signoff/pending`` rows. Our own checks passed on the same
build, each of them seen to fail on a bad input: floorplan, utilization and
spare cells, the clock tree against the release's bars, the reset trees with
their transitions, read-back of the hand-off views, scan flush through all
eight chains, four-state reset on the RTL and the final netlist, equivalence
of the final netlist with the RTL, and the memory BIST fault injection on the
RTL and the routed netlist. ``make ci`` passed on the commit that carried
release 1.5's README, and the commits after a5fe3ff up to 18a511e changed only
documents and run records.

Run 21 gives the setup classes and clock figures beside release 1.4's. The
other figures that moved are below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - power on the workload, whole run (mW)
     - 16.04 (run 21), +0.93 for 148 balance buffers and the reset trees at
       their built sizes
     - 15.11 (run 19)
   * - clock network power (mW)
     - 5.45 (run 20)
     - 4.62 (run 19)
   * - configuration and stream windows, time-weighted (mW)
     - 23.20 (10.94 and 55.95), run 20 on the development build of the
       release layout
     - 22.28 (10.19 and 54.56), run 19
   * - clock gating hold at fast (ns)
     - +0.336
     - +0.286
   * - recovery, slow / fast (ns)
     - +4.95 / +6.24
     - +4.28 / +6.14
   * - removal, slow / fast (ns)
     - +1.03 / +0.386
     - +1.11 / +0.378
   * - worst reset transition, buffer input / reset pin (ns)
     - 0.24 / 0.13
     - 0.70 / 0.40
   * - static IR drop on the workload
     - 0.070% (0.84 mV)
     - 0.107%
   * - placed cells
     - 21,023
     - 19,902

Not measured for release 1.5: the BIST run's power and IR drop (release 1.4:
29.73 mW by the check, about 42.2 mW at the SRAMs' real access rate, 0.140%
on VSS, run 19) and the metal density deck.

Earlier releases
~~~~~~~~~~~~~~~~

* Release 1.4 (db1621d, run 19) changed the reset trees, the microcode SRAMs'
  clock buffers and the repair margins, at the function of release 1.3.
* Release 1.3 (19c5fde, run 17) added the memory BIST.
* Release 1.2 (cb32f8f, run 14) replaced enable multiplexers by clock gates
  and read the read log and the write pattern SRAM only where their words are
  used, which brought the workload's power below half of release 1.1's.
* Release 1.1 (235011c, run 10) added the halt cause bits of STATUS as a
  metal-only change on the base 85e809c (run 08).
* Release 1.0 (2f2d25c, run 07) is the first release.

The outline was fixed at RTL freeze from the placed, scan-inserted design of
release 1.0 at 53%: the die is 1,085.30 by 1,736.48 um (1,884,602 um2). The
design places about 20,000 instances with LOOP_COUNT at 12 and the memory
BIST, the largest the specification allows. The first
estimate of 31,000 assumed twice the logic for each flop that the design
needs, and nothing was added to reach it (*Osier-APG plan*, Core size).

Releases 1.0, 1.1 and 1.2 still build from their commits, but their
sign-off's lock check now fails, since it compares them with today's locked
files: the power goal of release 1.2 and the testbench of release 1.3.
Release 1.3's and 1.4's commits passed it when they were released.
