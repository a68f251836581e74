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
