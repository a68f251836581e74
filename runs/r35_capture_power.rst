Run 35: launch and capture power of the transition patterns
============================================================

Release 1.9's transition patterns launch and capture with two pulses of one
clock at its functional period, and until now only the shift power had been
estimated. This run simulates every one of the 2,998 transition patterns on
release 1.9's routed netlist (the clean-clone build of run 31, whose
``final.v`` is identical to the development build's), counts each net's
toggles in each pattern's launch and capture window, and prices the windows
with the shift power step's method: per-pin density and duty in the layout
tool, ``report_power`` at the typical corner with sign-off's typical
parasitics, the SRAM clock edges charged edge by edge from the kit's Liberty,
and a static drop from the feed points of the power feed file.

The command was, on commit a16cb4c::

    make capture-power CAPTURE_POWER_LAYOUT=build/rel19/build/osier_apg \
        CAPTURE_POWER_SIGNOFF=build/rel19/build/signoff/full

It took 10.3 minutes (10 min 17 s): 527 s in the simulator (four runs of one
thread, 750 patterns each), 37 s to read the dumps, and about 30 s in the
layout tool for the three clocks' 24 cases and the drop. All four runs passed
their pattern check, with 9,422,383 bits compared, the same count as run 31's
transition pattern check. An earlier run, before the summary's last
lines were added, gave the same figures.

Window and method
-----------------

The window of a pattern runs from the start of the launch cycle to the end of
the capture cycle, two periods of the pattern's clock (15 ns for clk_pg, 40 ns
for clk_ref and 80 ns for clk_ring). It holds the rising and falling edges of
both pulses and everything they set off. The dead cycles are outside, so the
fall of scan_en before the launch and its rise after the capture are not
counted, and neither are the loads and unloads. The simulation has no delays,
so glitches are not seen, as in the shift power.

Each pattern is ranked by an estimate: its toggles weighed by each net's energy
a toggle (the switching energy of the wire and pin capacitance, plus the
internal energy of the pins on the net from the Liberty tables, with the
conditional tables weighed at the nets' duties), plus its SRAM clock edges.
The layout tool then ran, for each clock, the five highest patterns by the
estimate, the median and the lowest, and the mean activity over all the
clock's patterns. Only the pulsing clock is defined in the tool, at its
functional period, because the timer charges a clock tree pin that no
annotation reaches at the clock's own rate.

Results
-------

::

    clock    case     pattern    estimate sequential     comb    clock    macro     tool  counted    error
    clk_pg   top1     1048         59.589     16.306   14.821   10.978   11.839   53.944   54.118    10.1%
    clk_pg   median   1928         36.566     12.187    8.372    8.647    3.263   32.469   32.626    12.1%
    clk_pg   lowest   868          17.472      4.834    2.974    6.052    1.507   15.368   15.420    13.3%
    clk_pg   mean     all 2823     36.465     11.255    8.968    8.190    4.139   32.552   32.654    11.7%
    ...
    Static IR drop at pattern 1048 (clk_pg) from the feed points (block share 1.0% of 3.0% per rail):
    VDD       54.100    10.000    0.840     0.2960  load_slew31861 (8.6, 163.0 um)
    VSS       54.100     5.920    0.490     0.2960  fanout30973 (810.7, 967.5 um)
    CAPTURE POWER FAIL: worst pattern 1048 (clk_pg) 54.12 mW, limit 25.5 mW; static drop 0.840%, block share 1.0%

.. list-table::
   :header-rows: 1

   * - capture clock
     - patterns
     - window
     - worst pattern
     - mean
   * - clk_pg
     - 2,823
     - 15 ns
     - 54.12 mW (pattern 1048)
     - 32.65 mW
   * - clk_ref
     - 74
     - 40 ns
     - 0.25 mW (pattern 2957)
     - 0.22 mW
   * - clk_ring
     - 101
     - 80 ns
     - 0.30 mW (pattern 1429)
     - 0.25 mW
   * - reference
     -
     -
     - functional workload 17.15 mW, limit 25.5 mW
     -

The clk_pg windows fail the limit. The worst draws 54.12 mW, the mean 32.65 mW,
and even the lowest 15.42 mW. Scaled to the tool's figure of the mean, the
estimate puts about 2,540 of the 2,823 clk_pg patterns above 25.5 mW. The clk_ref
and clk_ring domains are small and draw well under 1 mW in their windows. The
static drop at the worst pattern's power is 0.840% on VDD, inside the block's
share of 1.0%.

Of the worst pattern's 54 mW, the clock tree takes 11.0 mW and the flops 16.3
mW, while the logic takes 14.8 mW and the SRAMs' pins 11.8 mW. The last two follow the loaded values, and so do the clock gates'
enables, which is why the lowest pattern's clock tree draws 6.1 mW against the
worst's 11.0 mW. A low-toggle fill of the free bits is the usual remedy, and the next section
tries it; the lowest pattern shows that a window of clk_pg pulses still draws
about 15 mW whatever is loaded.

Note that the window is short against the pattern. A clk_pg pattern lasts
20.6 us, of which the window is 15 ns, and the stuck-at shift drew 13.56 mW
(run 31); the transition patterns' shift was not measured here. The window
figure matters for the supply's current at the two pulses, which a dynamic
drop analysis would judge. The tools here
solve the grid for average currents only, so no dynamic drop was computed.

The estimate reads 10 to 13% above the tool on clk_pg and within 10% on the
others, over 21 single patterns and the three means (mean absolute error 7.3%).
Its ordering held: its highest pattern is the tool's highest of those run for
every clock. On clk_pg the five highest by the estimate read 10.0 to 11.3%
high, and the sixth highest estimate lies 9.3% below the highest.

Adjacent fill
-------------

The generator's targeted patterns leave bits free, which release 1.9 filled
at random. With ``--fill adjacent`` (commit c258396) each free bit of a chain
repeats the care bit before it in shift order, and free input bits are 0. The
random stage's patterns are random by design and keep their bits. Random fill
still gives release 1.9's 2,998 patterns byte for byte. The same run of the
capture power on the adjacent set (``CAPTURE_POWER_PATTERNS`` set to it):

.. list-table::
   :header-rows: 1

   * - fill
     - patterns
     - test coverage
     - test time
     - clk_pg worst
     - clk_pg mean
     - static drop at the worst
   * - random (release 1.9)
     - 2,998
     - 89.975%
     - 61.83 ms
     - 54.12 mW
     - 32.65 mW
     - 0.840%
   * - adjacent
     - 3,237
     - 89.975%
     - 66.76 ms
     - 47.30 mW
     - 27.22 mW
     - 0.730%

Every fault keeps its class, so coverage is unchanged, at 239 more patterns
(8%). The worst window falls by 13% and the mean by 17%, and the estimate now
puts about 1,840 of 3,056 clk_pg patterns above 25.5 mW. All 3,237 patterns
passed their pattern check in the four runs (10,119,629 bits). The flops and
the clock tree alone draw about 27 mW at the worst pattern, more than the
limit, so no fill of the loaded bits brings the windows under it. Release
1.10 takes the adjacent fill.

Self-test
---------

``make capture-power-selftest`` on the same run refused a limit of 1 mW
(``CAPTURE POWER FAIL: worst pattern 1048 (clk_pg) 54.12 mW, limit 1.0 mW``) and
the first simulator run's dump cut short in its third window (``CAPTURE POWER
FAIL: the dump ends after 3 of 750 windows``), and passed.

Not run
-------

* No dynamic drop, and no power at the slow or fast corner.
* Glitches are not counted (no delays in the simulation).
* The layout tool ran 24 cases, not every pattern. A pattern below the five
  highest by the estimate could exceed the reported worst only if its
  estimate erred by about 9 points less than those of the five.
* The SRAM clock edges are charged both in the tool's figure with the enables
  held and edge by edge, as in the shift power. In these windows that
  overlap is at most the counted edge energy (0.46 mW at the worst pattern).
  272 edges had unknown enables and were not charged.
* Fill was tried in its adjacent form only, not as constant 0.
