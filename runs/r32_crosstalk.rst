Run 32: crosstalk on release 1.9's layout
==========================================

Release 1.9 was signed off with each coupling capacitance grounded at its
nominal value. This run bounds what crosstalk does to it, on release 1.9's
layout (the sums of ``flow/release18.md5``) with run 31's sign-off results as
the base. The analysis ran twice: first as written in commit fcf55f9, then,
after its review (*Osier-APG design review*, R107 to R114), as corrected in
commit 0896898. The figures below are the corrected ones, from ``make
crosstalk`` and ``make crosstalk-selftest`` on that commit. The repair
attempts were judged with the first analysis, which counts less coupling, so
they were judged leniently.

Extraction
----------

The kit's extraction rules give coupling only at the minimum spacing. At
every wider spacing the neighbour's share is folded into the fringe to
ground, so the first analysis saw no coupling at all on 335,510 of 594,252
pairs of wires and on every double-spaced clock trunk. The corrected
extraction runs on a copy of the rules in which the growth of the fringe over
its isolated value is coupling. Each net's total stays sign-off's (24 nets
under 1.7 fF differ by more than 2%, by 0.043 fF at most), and coupling rises
from 43.1% to 53.0% of the wire capacitance (289.3 of 545.8 pF at slow). The
layout tool's own extraction was tried first and refused by the totals check
(a median of +6.3% a net), so OpenROAD's extraction, the one that sign-off
runs, makes these parasitics.

::

    nets                                  count    mean  0-10% ... 60-70%  70-80%  80-90%
    signal nets                           22137   44.2%   1357 ...   3423    1449     195
    clock nets with a non-default rule      285   15.7%     73 ...      1       0       0
    clock nets without one                  637   23.5%     35 ...      1       1       0

The double-spaced trunks couple 23 to 29% (clock_free33685 69 fF of 242 fF).

The bound
---------

Late paths see every coupling twice and early paths none, clock paths
included. The layout tool times each mode and corner twice, with sign-off's
reading and with the bound, and each endpoint's change is added to sign-off's
own slack, because the layout tool's slack differs from sign-off's by up to
0.239 ns at an endpoint (1,387 of 17,766 endpoints by more than 5 ps in func
at slow).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off (ns)
     - setup, bound (ns)
     - hold, sign-off (ns)
     - hold, bound (ns)
   * - func, slow
     - +0.321
     - -2.310
     - +0.362
     - -0.224
   * - func, fast
     - +2.586
     - +2.122
     - +0.097
     - -0.123
   * - shift, slow
     - +14.688
     - +14.167
     - +0.362
     - +0.073
   * - shift, fast
     - +17.199
     - +17.040
     - +0.097
     - -0.099
   * - atspeed, slow
     - +0.076
     - -2.907
     - +0.362
     - +0.073
   * - atspeed, fast
     - +2.294
     - +1.927
     - +0.097
     - -0.099

In func at slow, 644 setup endpoints fail: 303 register to register
(u_pat_wr.u_collar.fail, -2.310 ns), 273 SRAM inputs (u_log1.u_macro/B_ADDR[7],
-2.086 ns), 49 SRAM read data, 14 in the microcode loop (-0.164 ns) and 5
ports. Hold fails at 100 endpoints at fast, most on SRAM data inputs
(u_log0.u_macro/A_DIN[18], -0.123 ns). Recovery and removal hold on all four
reset trees (worst removal +0.273 ns at fast). The clock bars fail: clk_pg's
latest clock pin 2.871 ns at slow (2.659 with sign-off's reading, bar 2.7),
its skew 0.866 ns (bar 0.6); clk_ref 0.155 and clk_ring 0.028 ns of skew.

The failing paths run through long nets with weak drivers. The worst crosses
_22154_, an or2_2 driving 299 fF at a slew of 0.95 ns, and loses 2.6 ns over
nine such stages. The SRAM input class fails on the BIST's address and select
nets into u_log0 and u_log1, the atspeed mode on the observation flops'
compaction trees and on u_link's skid registers.

Attempts
--------

1. Switching windows. A coupling counts at the bound only where the
   aggressor's window can meet the victim's. The windows are wide (3.1 ns
   mean in clk_pg), and only 1.3% to 2.1% of the coupled capacitance falls
   out: func at slow -2.296 ns, atspeed -2.905 ns.
2. The ECO stage with the bound. The routed design's ECO ran from the
   routed stage with each corner's parasitics read at factor 2 late and 0
   early in every round. Its clock balancing then measured the tree under the
   bound: after two rounds sign-off's reading gave func setup -1.271 ns and a
   clk_pg insertion of 2.872 ns. Stopped as diverging.
3. Repair under the bound on the final layout, with the flow's constraints.
   Three rounds of setup and hold repair on release 1.9's final database
   inserted 2,337 buffers and 831 hold buffers and resized 427 cells in the
   first round, most of them on paths from scan_mode that no sign-off mode
   times. The endpoints under 0 fell from 304 to 19 in func at slow, but
   sign-off's reading fell to -0.094 ns there, under the release bar of
   +0.31 ns. Not adopted.
4. A new layout from the RTL with a data-path slew limit of 0.5 ns (the
   library allows 2.5 ns), a tie cell for each load, and the observation
   paths timed at clk_pg's period. The bound improved to -0.93 ns (19
   endpoints) with the limit on every net, and to -1.27 ns with it on data
   paths only, but the clock tree grew deeper: clk_pg insertion 3.26 and
   2.77 ns at slow by ``make check-clock`` (release bar 2.45 ns), and
   sign-off's reading of func setup +0.175 and +0.204 ns (bar +0.31 ns).
   Without the tie cells the same limit gave -1.09 ns of func setup with
   sign-off's reading. Not adopted.
5. Repair under the bound on the final layout with the func constraints, by
   sizing and buffering without cell moves: 1,880 buffers and 909 hold
   buffers in the first round, and the flow's bound figure fell from -2.76 to
   -5.01 ns. Stopped as diverging.
6. A slew limit of 0.5 ns on the data paths, repaired in the ECO on the final
   layout: 1,949 buffers and 1,263 resized cells in the first round, and the
   flow's setup with nominal coupling fell from +0.328 to -2.641 ns. Stopped.

The scripts of attempts 2, 3, 5 and 6 were scratch copies of the ECO stage,
and attempt 4 ran on scratch copies of the flow; none is kept in the
repository, and the figures above are all that remains of them.

What bounds it
--------------

Half of the block's wire capacitance is coupling, and the paths that fail
are those whose drivers were sized for nominal coupling, the clock trunks
among them once their coupling is counted. A repair on the routed design
reaches the bound only with thousands of cells, which costs the release's
own margins. A new layout with a slew limit gains most of the bound back but
moves the clock tree off its bars. The cure is a new layout in which the
tree is built for it, with spacing on the long SRAM address and compaction
nets; it was not reached here, and the target stays open with the figures
above.

Self-tests
----------

``make crosstalk-selftest``: the slow extraction was refused against
sign-off's fast one; u_expect.prbs_state[23], +0.202 ns under the bound,
went to -0.209 ns with the couplings of its data net _11138_ raised tenfold.
The extraction with the kit's own rules was refused for clock nets under a
non-default rule without coupling. ``make crosstalk-ci``: the fixture passes,
and fails at capture/D with its coupling five times higher.
