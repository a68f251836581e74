Run 12: decap cells in the fill
===============================

Since run 02 the free sites of the routed layout have been filled with plain
filler cells only, because decap cells were thought to break M1.b (Metal1 space
or notch, 0.18 um). No run had shown this. We built the layout of the current
flow to GDS twice with ``make gds`` (the route stage as the final stage), using
4 threads on a development build of 4719bfc. The first build used the plain fill
list. The second used ``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2
sg13g2_fill_1``, largest first, as the platform does. Both builds gave the same
DEF at every stage up to global routing, so the two layouts differ from the
route stage on only. The sign-off command then ran its routing check and the DRC
deck of the kit (main and extra rules, 862 rules) on each GDS:

::

    plain fill
    PASS  routing      6 of 6 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 2088 s

    decap fill
    PASS  routing      6 of 6 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 2174 s

Both layouts have no marker at all, M1.b included, and no router violation.
Both GDS files match their databases cell for cell and wire for wire.

The ECO stage places its fill after the detailed route of each round, so 818
decap cells land in new places after routing. We also built that stage with the
decap fill (``make eco``, two rounds, setup +0.247 ns) and ran the deck on its GDS
through a copy of the configuration that points at that build:

::

    decap fill after the ECO stage
    PASS  drc          3 of 3 items passed, 2958 s

Cause
-----

There is no fault to fix. M1.b holds beside the decap cells for two reasons:

- The Metal1 of a decap cell (its rails and the straps of its two gate
  capacitors) stays at least 0.13 um inside the left and right edges. In the
  library's layouts the Metal1 of every cell stays at least 0.105 um inside its
  edges (``sg13g2_and2_1``). Any two neighbours are therefore at least
  0.235 um apart.
- The router draws no Metal1 wire in this block (0 um). It only lands Via1 on
  cell pins, inside their cells.

For the same reason it makes no difference whether the fill is placed before or
after the detailed route. Apart from two nets, the route stage drew the same
wires with either fill. For those two nets antenna repair used jumpers instead of
diodes, because the decap fill left it no free sites. The ECO stage places its
fill after each round's detailed route. We built it once as it is and once with
the fill moved ahead of the route, and the two GDS files were identical.

The current flow already places one decap cell. When antenna repair inserts a
diode, the router fills the gap beside it from the whole library. It put a
``sg13g2_decap_4`` (``FILLER_ANT_4``) there, and because that cell is not in the
fill list, the final netlist carries it as an empty instance. With the new list,
the netlist leaves it out with the rest of the fill.

Fix
---

The fill list in ``flow/settings.tcl`` becomes the decap list above. Its comment
gives the reason. The route stage already places the fill before the detailed
route and needs no change. The final netlist and the hand-off netlist leave out
the cells of the fill list, which now include the decap cells.

Figures
-------

Capacitance was found with the circuit simulator on the kit's SPICE netlist of
each cell, using the kit's typical models at 25 C. The supply was 1.2 V with a
small AC signal from 1 MHz to 1 GHz, and the capacitance stayed flat across that
band. Leakage is from the kit's typical Liberty (1.20 V, 25 C). The DC current of
the same simulation gives 396 pW and 803 pW. Per cell:

.. list-table::
   :header-rows: 1

   * - cell
     - area
     - capacitance
     - leakage
   * - ``sg13g2_decap_4``
     - 7.26 um2
     - 17.9 fF
     - 395.6 pW
   * - ``sg13g2_decap_8``
     - 12.70 um2
     - 35.5 fF
     - 791.2 pW

For the block:

.. list-table::
   :header-rows: 1

   * - figure
     - plain fill
     - decap fill
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 0 / 1
     - 43,136 / 3,968
   * - ``sg13g2_fill_8`` / ``_4`` / ``_2`` / ``_1``
     - 37,275 / 4,519 / 5,162 / 5,671
     - 0 / 0 / 4,629 / 5,199
   * - decap area
     - 7 um2
     - 576,660 um2 (31.2% of the core)
   * - decap capacitance at 1.2 V
     - 0.02 pF
     - 1,601 pF
   * - decap leakage, typical
     - 0.4 nW
     - 35.7 uW
   * - DRC markers, main and extra rules
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - route stage setup WNS / TNS, the flow's timing
     - -0.27 / -0.54 ns
     - -0.28 / -0.60 ns
   * - DRC deck, wall time
     - 6.2 min
     - 9.3 min
   * - routing and DRC checks, wall time
     - 34.8 min
     - 36.3 min

The sign-off command compares the GDS with the database before the deck runs,
and that comparison takes most of the wall time. The machine was running other
jobs during both runs. The DRC of the ECO stage took 49.3 minutes in all, and its
deck took 11.1 minutes on 3 threads.

Release 1.2
-----------

The fill list took effect in commit cb32f8f. On release 1.2's layout the free
sites hold 44,708 ``sg13g2_decap_8`` and 3,214 ``sg13g2_decap_4`` (591,153 um2,
32.0% of the core), which put 1,645 pF between the rails and leak 36.6 uW at
the typical corner. The sign-off power check counts that leakage (0.04 mW of
the 14.63 mW of run 14), although the final netlist leaves the fill out. The
sign-off
DRC, LVS and routing checks of release 1.2 (run 14) ran on the filled layout.

Not run
-------

LVS, power and IR drop, timing sign-off and ``make signoff`` were not run on
the decap fill of release 1.1's layout, only on release 1.2's (run 14).
