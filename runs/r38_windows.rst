Run 38: constant nets and glitch windows
========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
b25ab90, with an empty build folder, 9,331 s (155.5 min) at eight threads. The
layout is release 1.8's, and the run adds two refinements of the crosstalk
analysis to what release 1.10 (run 36) ran. Excerpts of the tools' logs are in
``tools/logs/run38_excerpts.txt``.

Verdicts
--------

::

    SIGNOFF PASS osier_apg: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s
    final.def: OK
    final.gds: OK
    final.v: OK
    PATTERN CHECK PASS: 1450 patterns, 4978599 bits compared
    PATTERN CHECK PASS: 3237 patterns, 10119629 bits compared
    SDF SAMPLE PASS: 12 patterns (...), 38037 bits compared of 38037, 0 mismatches, 0 window violations, 0 other violations
    SHIFT POWER PASS: shift power 13.56 mW, limit 25.5 mW; shift IR drop 0.190%, block share 1.0%
    CAPTURE POWER FAIL: worst pattern 496 (clk_pg) 47.30 mW, limit 25.5 mW; static drop 0.730%, block share 1.0%
    CAPTURE POWER SELFTEST PASS
    COUPLING PASS
    CROSSTALK BOUND FAIL
    CROSSTALK SELFTEST PASS
    GLITCH FAIL: 5513 nets over their bar by charge sharing, 1111 by holding resistance, 85 harmless by switching windows, 0 waived
    GLITCH FAIL: 6350 nets over their bar by charge sharing, 1214 by holding resistance, 87 harmless by switching windows, 0 waived

Every figure that run 36 gave is unchanged, and the same three targets fail:
the capture power limit, the crosstalk bound and the glitch bars. The
capture power's self-test now runs inside ``make signoff`` and passes. The
command ends with status 2. Every phase took about a fifth longer than in
run 36 on the same machine, and the two refinements add about two minutes,
so the run is five minutes over the two and a half hours that ``make
signoff`` aims at.

Constant nets in the bound's windows
------------------------------------

A net that the mode's case analysis holds constant now has no window and
never switches. Its couplings keep their nominal value on both sides of the
windowed bound. These are the test controls and the logic they hold, the
tie cells, and in atspeed the reset ports: 2,394 nets in func, 2,881 in shift
and 3,159 in atspeed, beside which lie 20.1%, 22.8% and 24.4% of the coupled
capacitance.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - windows, run 32
     - windows with constant nets
   * - func setup at slow
     - -2.310
     - -2.296
     - -2.150
   * - atspeed setup at slow
     - -2.907
     - -2.905
     - -2.585
   * - func hold at slow / fast
     - -0.224 / -0.123
     - -0.218 / -0.120
     - -0.169 / -0.102
   * - clk_pg insertion / skew at slow
     - 2.871 / 0.866
     -
     - 2.842 / 0.816

In func at slow, 497 setup endpoints stay under zero, against 644 under the
bound: 253 register paths (u_pat_wr.u_collar.fail, -2.150 ns), 205 SRAM
inputs (u_log0.u_macro/B_ADDR[0], -1.879 ns), 26 SRAM read data, 10 in the
microcode loop and 3 ports. ``make crosstalk-ci`` checks on its fixture that
a coupling to a constant net keeps its value and one to a switching net
doubles, and it failed with the rule weakened to count only couplings between
two constant nets.

Glitch windows
--------------

The glitch check now drops an aggressor whose glitch cannot reach a capture
of its victim in any mode or corner (*Osier-APG plan*, Signal integrity). The
bound's sessions write each net's required times, and the check reads the
six sessions' windows and required times.

.. list-table::
   :header-rows: 1

   * - bar
     - over, holding model (fast C / slow C)
     - harmless by windows (fast C / slow C)
     - over in either
   * - 20%
     - 51 / 51
     - 3 / 1
     - 50
   * - 30%
     - 1,060 / 1,163
     - 82 / 86
     - 1,077

Only u_sequencer.g_loop[0]'s counter gate enable (_02723_) leaves the 20%
list. At the slow corner most aggressors keep their place because their
windows, widened by 3.5 times the fast corner's glitch, exceed the period
less the width. The 5 tie-held resets are never refined, and the root gate's
enable keeps every aggressor.

The first version of the windows cleared 12 and 186 nets (slow C). Its review
(*Osier-APG design review*, R115 to R124) found that the required times
carried each victim's own clock reconvergence credit, which widened 824
intervals in func at slow past the period, and four smaller faults: no guard
band, too small a width at slow, a reset cone that stopped at the bypass
multiplexers, and one quiet state's aggressors reported. The figures above
are those of the corrected check. Its self-test moved a cleared net's
aggressor 0.377 ns later in func at slow and saw u_addr_alu.s1_ximm[5]
refused by name, and ``make glitch-ci`` runs 41 fixture cases, among them
the guard band, the width scale, a blocked victim and each rule that keeps
an aggressor.

Not done
--------

No layout change was made; run 37 records seven trial layouts. The
constant-net refinement of the bound was not reviewed apart from its
fixture. The per-class report at an endpoint (R114) and a factor for slow
victims (R108) stay open.
