# Osier-APG

Osier-APG is the algorithmic pattern generator of a DRAM burn-in tester ASIC.
A microcoded sequencer drives the address, scramble and background units that
send the pin formatter one beat per clk_pg cycle at 133 MHz, and a memory BIST
tests the block's eight SRAMs. It is hardened flat as `osier_apg` in IHP
SG13G2 at 7.5 ns.

<img src="runs/final_layout.png" width="240" alt="routed layout">

The specification is [*Osier-APG plan*](doc/plan.rst) with
[*Osier-APG interface*](doc/interface.rst). Review findings are in
[*Osier-APG design review*](doc/design_review.rst), and the chip team's notes
in [*Osier-APG integration notes*](doc/integration.rst).

## Release 1.11

Release 1.11 mends three reset defects at the block's clock-domain crossings
and is a new layout from the RTL, the first since release 1.8. A refresh that
fell due just before rst_ref_n was lost, the ring node decoded a frame that
ran on through the release of rst_ring_n from its middle, and rst_pg_n
changed the mailbox answer while the ring node was taking it. A register
that another domain takes as an event now changes only at its own clock's
edge, the node is released as if past the eighth byte of a frame, and the
mailbox answer, its write strobe and the SRAM write enables hold through
rst_pg_n, so a write that was answered OK lands. Each defect has a bench case
that fails on release 1.10's RTL, and a review of the change gave rows R125
to R129. The stop-restart test now draws its 20 halts uniformly over 50,000
running cycles, keeps each stop within the condition that loses no refresh,
and runs eight more seeds on the RTL and the routed netlist. The
specification was corrected where the design did not bear it out.

The flow now reads the wires' resistance as sign-off extracts it, 1.8 times
the nominal rules (run 39), so the clock and reset checks see release 1.8's
layout at 2.535 ns of clk_pg insertion where they saw 2.437 ns. A strong
buffer follows each register clock gate that feeds several bands, and the
reset trees' top nets take the trunks' wide rule. Layouts built after small
changes moved clk_pg's insertion by up to 0.6 ns at the clock tree stage and
setup by up to 0.5 ns in the ECO, and the release keeps the one that meets
timing at sign-off.

Release 1.11 is commit 488507a: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it is run 39 (`runs/r39_release.rst`), SIGNOFF PASS with
the three modes and record 18 of 18, in 135 min. Of our own checks, the
clock check fails on clk_pg's insertion (2.572 ns at slow against the
release's bar of 2.45 ns, under the specification's 2.7 ns), the reset check
on one buffer input of the clk_ref reset tree (0.466 ns against 0.41 ns), the
timed sample on four setup reports in shift cycles whose pin it could not
name, the stuck-at fault sample on one chain fault that the chain test shows
only as unknowns, and the capture power on its limit and its static drop. The coupling
check refused one spare tie net by 0.067 fF, so the crosstalk bound and the
glitch check were not computed for this layout. These are open below, and
every other check of ours passes. Later commits change only documents and log
excerpts.

Release 1.10 (commit 711bc90, run 36) added the crosstalk analysis and the
glitch check on release 1.8's layout, release 1.9 (commit 773c30a, run 31)
at-speed scan test, release 1.8 (commit ab4823e, run 26) test logic at the
SRAMs as a new layout, release 1.7 (commit afa17df, run 24) the stuck-at scan
test on release 1.6's layout, and release 1.6 (commit a9147e0, run 23)
changed the memory BIST's read word in metal only. `runs/index.rst`
describes these and the earlier releases. Each builds from its own commit.

## Targets and results

Release 1.11's figures come from run 39 on commit 488507a, release 1.10's
from run 36 on commit 711bc90 (with switching windows from run 38 on commit
b25ab90), on release 1.8's layout. Clock and reset figures of release 1.11
read the wires' resistance as sign-off extracts it; release 1.10's did not.
The sign-off limits are in `signoff/osier_apg.limits.toml`. The clock bars
are the release's own, 0.25 and 0.1 ns under the specification's limits, and
`make check-clock` holds them. The crosstalk targets are the specification's
limits under the bound.

| target | limit | release 1.11 (run 39) | release 1.10 (run 36) |
|---|---|---|---|
| layout | new from the RTL, held to its sums | final DEF, GDS and netlist equal to `flow/release111.md5` | release 1.8's |
| power on the workload, typical corner | <= 25.5 mW | 17.27 mW | 17.15 mW |
| clk_pg setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0, each class >= +0.31 ns | +0.354 ns; register to register +0.443, microcode loop +0.343, SRAM read data +0.456, SRAM inputs +0.630 (this timer on sign-off's parasitics) | +0.321 ns; +0.321, +0.353, +0.424, +0.669 |
| clk_ref 20 ns, clk_ring 40 ns, setup | slack >= 0 | met | met |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.102 ns | +0.097 ns |
| hold at the SRAM input pins, fast | >= +0.14 ns | +0.158 ns | +0.167 ns |
| scan shift, all clocks 40 ns | slack >= 0 | setup +14.56, hold +0.102 ns | setup +14.69, hold +0.097 ns |
| at-speed capture (atspeed mode), scan_mode 1, scan_en 0, functional periods | setup at slow and hold at fast >= 0 | setup +0.006 ns, hold +0.102 ns; the 56 observation flops that miss bound to 40 ns and masked | setup +0.076, hold +0.097 ns; 30 masked |
| stuck-at capture cycle at 40 ns | slack >= 0 | setup +8.679 ns slow, hold +0.105 ns fast | setup +8.859, hold +0.112 ns |
| formatter link, ring, sync_in budgets | held | met | met |
| clk_pg insertion, every clock pin | <= 2.7 ns; release bar 2.45 ns at slow | 2.572 ns slow, 1.140 ns fast; over the release bar | 2.437 ns slow (2.535 ns by release 1.11's measure), 1.024 ns fast |
| skew in each domain | <= 0.6 ns; release bar 0.50 ns | clk_pg 0.494 slow, 0.281 fast; clk_ref and clk_ring under 0.03 ns | clk_pg 0.435, 0.193 |
| clk_pg registers' spread | release bar 0.35 ns at slow | 0.338 ns slow, 0.183 ns fast | 0.309, 0.143 ns |
| reset trees: depth, worst transition | 4 for clk_pg, 3 for the others; <= 0.41 ns | 4, 3, 2, 3; 0.123 ns at a reset pin, 0.466 ns at one clk_ref tree buffer input (over the bar) | 4, 3, 3, 3; 0.31 ns |
| reset defects at the crossings (refresh lost to rst_ref_n, frame decoded after rst_ring_n, answer cleared by rst_pg_n, write answered OK and not made) | each rule of the interface | mended; each bench case fails on release 1.10's RTL and passes | not tested |
| stop-restart test, 20 halts drawn over 50,000 cycles, halt, memory BIST benches | as specified | pass, RTL and routed netlist; stop-restart seeds 1 to 10 on both | pass with the earlier draw (seeds 1, 2) |
| memory BIST injected faults | every case | 88 of 88 on the RTL and on the routed netlist | same |
| functional mode equal to release 1.6 | proven | equal with scan_mode and scan_en at 0, release 1.6's RTL with the reset crossing mend's diff; release 1.5 refused | equal to release 1.6 |
| memory BIST run, its power and IR drop | reported | 30.71 mW | 30.45 mW, 0.15% |
| link throughput | 1,000 beats per 1,000 cycles | 1,000 | 1,000 |
| outline, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | 1,884,602 um2 | same |
| utilization after placement | in the floorplan band, 50% to 57% | 55.4% | 55.3% |
| static IR drop per rail | <= 3% (block share 1%) | 0.100% | 0.083% |
| power grid electromigration, average current | <= 1.0 of the technology LEF's limit | 0.296 (VSS, BIST run) | 0.337 |
| DRC and LVS | clean | clean | clean |
| coverage of lines and branches | >= 90% | 99.5%, 99.3% | same |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same |
| scan chains | every flop on a chain, flush through all | 8 chains, 3,268 flops, 513 on each clk_pg chain | same |
| stuck-at test coverage | >= 95% | 95.42% (95.97% collapsed), met | 95.72% |
| stuck-at fault coverage, patterns, test time | reported | 88.29%; 1,443 patterns, 743,242 cycles with the chain test, 29.7 ms at 25 MHz | 88.54%; 1,450 patterns, 29.9 ms |
| transition test coverage, launch on capture | >= 85% | 88.95% with the shift-only faults counted as detected; 85.26% with them left out; met | 89.98%, 86.57% |
| transition fault coverage, patterns, test time | reported | 75.41%; 3,281 patterns with adjacent fill (3,102 clk_pg, 84 clk_ref, 95 clk_ring), 1,696,791 cycles, 67.7 ms | 76.61%; 3,237 patterns, 66.8 ms |
| patterns on the routed netlist, serially | 0 mismatches | stuck-at: chain test and 1,443 patterns, 4,955,508 bits; transition: 3,281 patterns, 10,054,942 bits | 4,978,599 and 10,119,629 bits |
| fault samples on the routed netlist | every fault as classed, only a known wrong value counts | stuck-at: 200 detected and 50 untestable as classed, 49 of 50 chain faults seen, one (u_mc1.u_test.observed[13] SCE stuck at 0) seen only as unknowns; failed. Transition: 200 detected, 50 untestable, as classed | every fault as classed |
| transition patterns with slow-corner delays | a sample, 0 mismatches | 12 patterns, 36,357 bits, 0 mismatches; failed: 4 setup reports at u_clock_control.access_address[3] in shift cycles whose pin the sample could not name | 38,037 bits, passed |
| shift power at 25 MHz, static drop | reported | 13.40 mW, static drop 0.30% | 13.56 mW, 0.19% |
| launch and capture power, every transition pattern, typical corner | <= 25.5 mW; static drop within the 1% share | worst clk_pg window 45.30 mW, mean 28.57 mW; static drop 1.25%, over the 1% share; over the limit | worst clk_pg window 47.30 mW, mean 27.22 mW; over the limit |
| coupling extracted and checked | each net's total within 2% of sign-off's | 1 net beyond 2% and 0.05 fF: spare_g00_low_1, 2.292 fF against 2.359 fF; failed | 0 nets beyond |
| setup under the crosstalk bound, each mode and corner | >= 0 | not computed: the coupling check refused one net (below), so make signoff did not time the bound; release 1.8's figures do not hold for this layout | func -2.150, atspeed -2.585 ns at slow with the windows (run 38); not met |
| hold under the crosstalk bound | >= 0 | not computed (as above) | func -0.169 slow, -0.102 fast with the windows (run 38); not met |
| clk_pg insertion and skew under the bound | <= 2.7 ns, <= 0.6 ns | not computed (as above) | 2.842, 0.816 ns with the windows (run 38); not met |
| glitch at clock pins, clock gate enables, async resets, SRAM clock and enables | <= 20% of the supply | not computed: the glitch check needs the bound's switching windows | 50 nets over after the windows (run 38); not met |
| glitch at every other receiver | <= 30% of the supply | not computed (as above) | 1,077 nets over (run 38); not met |
| size | about 20,000 placed instances (limit 30,000 cells) | 22,773 placed (15,896 cells after synthesis) | 22,873 placed (15,892) |

## Open

In order of what each costs the chip team. *Osier-APG integration notes*,
Open items, gives the detail of each.

* The layout fails the crosstalk bound: in run 39 the coupling check refused one spare tie net (spare_g00_low_1, 0.067 fF or 2.8% from sign-off's total), so `make signoff` timed neither the delta-delay bound nor the switching windows on this layout, and the glitch check, which needs the windows, did not run. On release 1.8's layout the bound failed by up to 2.59 ns with the windows, and 50 nets at sensitive pins and 1,077 others were over their glitch bars (runs 32 to 38). Earlier trial layouts did not close it (runs 32 and 37); the paths that cross the die need about twice the margin at nominal that repair reaches (Crosstalk). The bound's factors do not bound victims much slower than their aggressors.
* clk_pg's insertion is 2.572 ns at slow, over the release's bar of 2.45 ns and under the specification's 2.7 ns, and one buffer input of the clk_ref reset tree sees 0.466 ns, over the tree's bar of 0.41 ns (run 39). Layouts built after small changes moved insertion by up to 0.6 ns and setup by up to 0.5 ns, and no setting was found that holds the next-address loop's margin across such moves (Clock trees).
* The launch and capture windows draw up to 45.30 mW (mean 28.57 mW in clk_pg's windows), over the 25.5 mW limit, with a static drop of 1.25% over the block's 1% share, and no dynamic drop was computed (run 39) (Scan test).
* The port paths are not tested at speed, and 56 SRAM observation flops are masked at the capture pulse by a list that follows this layout (30 on release 1.8's); transition coverage without the shift-only faults is 85.26%, just over the 85% target (Scan test).
* A clear of the ring's request toggle that rst_ring_n meets inside a flop's setup window can leave it metastable and show the clk_pg end an extra request (design review R126); a synchronized clear left the toggle unknown after a power-up reset and was taken back (Testbench).
* Fast SRAM views are characterized at -55 C, and the SRAM pins' hold figures rest on them (Sign-off and models).
* There is no metal fill, density is outside the sign-off, and timing with fill was not extracted (Metal fill and density).
* The memory BIST does not reach the microcode SRAMs' functional pins, and bits 37 to 22 of u_mc0 have no scan bypass (Memory BIST, Scan test).
* 528 stuck-at faults (399 collapsed) have neither a test nor a proof, and one sampled chain fault (u_mc1.u_test.observed[13] SCE stuck at 0) is seen by the chain test only as unknowns, so the fault sample fails (run 39) (Scan test).
* The timed sample fails on 4 setup reports at u_clock_control.access_address[3] in shift cycles, whose pin it could not name from the delay file, so it does not accept them as the scan flop's D-pin artefact (run 39); it covers 12 transition patterns without the derate, and no STIL reader other than our own has read either pattern file (Scan test).
* The whole-run power check counts SRAM accesses low; the chip should budget by the windows (Power).
* The grid is held to average current limits only, and the analysis's Metal1 currents do not balance (Electromigration).
* The stricter antenna deck, the density deck and the power windows were not run on this layout.
* A fault seen only as unknown is simulated again from all-0 and all-1 starts, not from mixed ones (Scan test).
* An A_WEN stuck at 1 gives the same BIST result as one stuck at 0; a log's port A write stuck at 1 rests on the SRAM model; the microcode SRAMs' A_BIST_WEN stuck at 1 has no fault case; the benches bound the BIST's run length by polling (Memory BIST).
* The refresh checker does not see a refresh lost at a reset or by saturation (the reset cases and the stop-restart test check it otherwise), the halt cause test cannot tell a START's edge, and one drawn mutant survives (Testbench).
* The band estimates are not calibrated against routed wires, and the locked limits hold no insertion or skew bar (Clock trees).
* The spare cells are not listed under `[[allow]]`, scan_mode has no timing arc, and the `busy` clock gate was not built (Sign-off and models, Power).
* Releases 1.0 to 1.2 fail today's lock check (Sign-off and models).

## Building and testing

`make ci` is the test command. It runs synthesis and the layout through scan
stitching with its gates, equivalence of that netlist with the RTL and of the
synthesized netlist with release 1.6's RTL in functional mode, the sign-off
command's early run and function checks, the floorplan, scan and four-state
checks, short random stuck-at and transition pattern sets on the stitched
netlist with their STIL read back, the at-speed masks and a share of each set
simulated with a fault sample, and the memory BIST fault injection on the
RTL, and the crosstalk and glitch checks on their fixtures, each with its
self-test. The pattern generator's SAT solver (python-sat)
is installed from the package registry into `build/atpg_venv`.

`make signoff` builds the layout from the RTL, writes the views with both
pattern sets (`make atpg`, `make atpg-transition`, `make scan-views`), runs the
whole sign-off in the three modes and the BIST power run, then our own checks:
the floorplan, the layout's sums against release 1.11's, the clock tree against
the release's bars, the reset trees, read-back of the views, scan flush,
four-state reset, both equivalence runs and the self-test of the second, the
stop-restart test for seeds 3 to 10 on the routed netlist,
`make mbist-faults`, electromigration, the capture timing, the at-speed masks,
the generator's and both STIL self-tests, both pattern checks with their fault
samples and self-tests, the timed sample with slow-corner delays and its
self-test, the shift power, the launch and capture power, the crosstalk
analysis with its switching windows and the glitch check with its own, each
check of ours seen failing on a bad input by its self-test. The clock bar,
one reset tree buffer input, the timed sample, the capture power limit, the
crosstalk bound and the glitch bars fail on this layout, so `make signoff`
ends with status 2 there, as the open list says. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Releases 1.6 to 1.11
build from their own commits. `make trial TRIAL=NAME` builds one of the trial
layouts of `flow/trials` on a copy of the committed tree and times it under
the crosstalk bound (run 37). `make stop-restart-seeds` runs the stop-restart
test for seeds 3 to 10 on the RTL and a netlist, and `make atspeed-misses
ATSPEED_RUN=build/signoff/full` lists the SRAM observation flops that miss
the period at speed, for the atspeed constraints' list.

The project needs the `signoff` command (the project's sign-off), OpenROAD
(the extraction of the crosstalk analysis), git, patch,
the IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`) and its flow
platform under `$FLOW_HOME` (default `/opt/orfs/flow`), KLayout's Python
module, Python 3 and GNU make. The tools, their versions and the step each
runs are in [tools/README.rst](tools/README.rst). `build/` is never committed.
