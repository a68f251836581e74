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
     - 2f2d25c (tag v1.0)
     - make signoff with ``--release``, clean checkout
     - +0.139
     - 0
     - +0.068
     - none
     - 0 (KLayout)
     - 1.848
   * - `08 <r08_base.rst>`_
     - 3a6b270 (record commit tagged v1.1-base)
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
     - 235011c (tag v1.1)
     - make signoff with ``--release``, clean checkout, metal-only ECO
     - +0.235
     - 0
     - +0.095
     - none
     - 0 (KLayout)
     - 1.848
