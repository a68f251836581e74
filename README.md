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

## Release 1.10

Release 1.10 keeps release 1.8's layout, held to its sums, and says what
crosstalk does to it. The routed layout is extracted with each coupling kept
between its nets at every spacing (coupling is 53% of the wire capacitance),
and every mode is timed at both corners under the delta-delay bound, each
coupling twice on late paths and not at all on early ones (run 32). The layout
fails that bound in func and atspeed at slow and in hold, clk_pg's insertion
and skew exceed the specification's limits under it, and 51 nets at
sensitive pins and 1,163 others exceed their glitch bars (run 34). Six repair
attempts, on the routed design and in two new layouts, did not close it
without moving the clock tree and the functional setup off the release's
bars, so the targets stay open. The views gain the coupled SPEF of each corner
for the chip's own crosstalk analysis. The transition patterns now fill their
free bits with the care bit before them on the chain, which cuts the launch
and capture power by 13% at the worst window for 8% more patterns (run 35),
and the timed sample's shift reports proved an artefact of the cell model
(run 33). The method is in *Osier-APG plan*, Signal integrity, the figures
and what the chip must apply in *Osier-APG integration notes*, Crosstalk, and
its review in *Osier-APG design review*, R107 to R114.

Release 1.10 is commit 711bc90: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it is run 36 (`runs/r36_release.rst`), SIGNOFF PASS with
the three modes and record 18 of 18, and every check of ours passing but the
crosstalk bound, the glitch bars and the capture power limit, which are the
open targets above.

## Since release 1.10

Seven trial layouts from the RTL (run 37, `make trial`) tried repeaters on
long nets, the trunk's wire rule on every clock net, strong drivers and
receiver buffers on the sensitive nets, data slew limits, a larger setup
margin and a strong buffer behind each register clock gate. A slew limit of
0.5 ns took the bound in func at slow from -2.31 to -1.52 ns and the gate's
buffer brought clk_pg's insertion back to 2.427 ns, but no trial met the
bound or kept every release bar, so the layout stays release 1.8's.

The analysis gained two refinements, each with a self-test that must fail
(run 38). In the bound's switching windows a net that the mode's case
analysis holds constant no longer switches, which leaves 20 to 24% of the
coupling at its nominal value (func at slow -2.150 ns). The glitch check
drops an aggressor whose glitch cannot reach a capture of its victim, from
each net's required times in every mode and corner; after its review (R115
to R124) that clears few nets, and 50 nets at sensitive pins and 1,077
others stay over their bars. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of b25ab90 is run 38 (`runs/r38_windows.rst`, 155.5 min):
SIGNOFF PASS as in run 36 with every figure unchanged, and the same three
targets failing. Later commits change only documents and log excerpts.

Release 1.9 (commit 773c30a, run 31) added at-speed scan test, release 1.8
(commit ab4823e, run 26) test logic at the SRAMs as a new layout, release 1.7
(commit afa17df, run 24) the stuck-at scan test on release 1.6's layout, and
release 1.6 (commit a9147e0, run 23) changed the memory BIST's read word in
metal only. `runs/index.rst` describes these and the earlier releases. Each
builds from its own commit.

## Targets and results

Release 1.10's figures come from run 36 on commit 711bc90, which repeated
those of runs 32 to 35 (crosstalk, glitch, capture power) and of run 31 (the
layout, the same); the figures with switching windows come from run 38 on
commit b25ab90, which repeated every other figure of run 36; release 1.9's
from run 31 on commit 773c30a. The sign-off limits are in
`signoff/osier_apg.limits.toml`. The clock bars are the release's own, 0.25
and 0.1 ns under the specification's limits, and `make check-clock` holds
them. The crosstalk targets are the specification's limits under the bound.

| target | limit | release 1.10 (run 36) | release 1.9 (run 31) |
|---|---|---|---|
| layout | release 1.8's, held to its sums | final DEF, GDS and netlist equal | same |
| power on the workload, typical corner | <= 25.5 mW | 17.15 mW | same |
| clk_pg setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0, each class >= +0.31 ns | +0.321 ns; register to register +0.321, microcode loop +0.353, SRAM read data +0.424, SRAM inputs +0.669 | same |
| clk_ref 20 ns, clk_ring 40 ns, setup | slack >= 0 | met | same |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.097 ns | same |
| hold at the SRAM input pins, fast | >= +0.14 ns | +0.167 ns | same |
| scan shift, all clocks 40 ns | slack >= 0 | setup +14.69, hold +0.097 ns | same |
| at-speed capture (atspeed mode), scan_mode 1, scan_en 0, functional periods | setup at slow and hold at fast >= 0 | setup +0.076 ns (u_config.load_data[24] to SRAM observation flop u_pat_wr.u_test.observed[9], run 30), hold +0.097 ns (+0.128 ns on a D pin, run 27); the 30 observation flops that miss bound to 40 ns and masked | same |
| stuck-at capture cycle at 40 ns | slack >= 0 | setup +8.859 ns slow, hold +0.112 ns fast | same |
| formatter link, ring, sync_in budgets | held | met | same |
| clk_pg insertion, every clock pin | <= 2.7 ns; release bar 2.45 ns at slow | 2.437 ns slow, 1.024 ns fast | same |
| skew in each domain | <= 0.6 ns; release bar 0.50 ns | clk_pg 0.435 slow, 0.193 fast; clk_ref and clk_ring under 0.02 ns | same |
| clk_pg registers' spread | release bar 0.35 ns at slow | 0.309 ns slow, 0.143 ns fast | same |
| reset trees: depth, worst transition | 4 for clk_pg, 3 for the others; <= 0.41 ns | 4, 3, 3, 3; 0.31 ns at a buffer input | same |
| stop-restart test, halt, memory BIST benches | as specified | pass, RTL and routed netlist | same |
| memory BIST injected faults | every case | 88 of 88 on the RTL and on the routed netlist | same |
| functional mode equal to release 1.6 | proven | equal with scan_mode and scan_en at 0; release 1.5 refused | same |
| memory BIST run, its power and IR drop | reported | 30.45 mW, 0.15% | same |
| link throughput | 1,000 beats per 1,000 cycles | 1,000 | same |
| outline, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | 1,884,602 um2 | same |
| utilization after placement | in the floorplan band, 50% to 57% | 55.3% | same |
| static IR drop per rail | <= 3% (block share 1%) | 0.083% | same |
| power grid electromigration, average current | <= 1.0 of the technology LEF's limit | 0.337 (VDD, BIST run) | same |
| DRC and LVS | clean | clean | same |
| coverage of lines and branches | >= 90% | 99.5%, 99.3% | same |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same |
| scan chains | every flop on a chain, flush through all | 8 chains, 3,268 flops, 513 on each clk_pg chain | same |
| stuck-at test coverage | >= 95% | 95.72% (96.18% collapsed), met | same |
| stuck-at fault coverage, patterns, test time | reported | 88.54%; 1,450 patterns, 746,840 cycles with the chain test, 29.9 ms at 25 MHz | same |
| transition test coverage, launch on capture | >= 85% | 89.98% with the shift-only faults counted as detected, as the usual tools count; 86.57% with them left out; met | same |
| transition fault coverage, patterns, test time | reported | 76.61%; 3,237 patterns with adjacent fill (3,056 clk_pg, 75 clk_ref, 106 clk_ring), 1,674,043 cycles, 66.8 ms | 76.61%; 2,998 patterns, random fill, 1,550,480 cycles, 61.8 ms |
| patterns on the routed netlist, serially | 0 mismatches | stuck-at: chain test and 1,450 patterns, 4,978,599 bits; transition: 3,237 patterns at the protocol's timing, 10,119,629 bits | transition: 2,998 patterns, 9,422,383 bits |
| fault samples on the routed netlist | every fault as classed, only a known wrong value counts | stuck-at: 200 detected, 50 untestable, 50 chain faults; transition: 200 detected seen one cycle late, 50 untestable never seen | same |
| transition patterns with slow-corner delays | a sample, 0 mismatches | 12 patterns from the sign-off parasitics; clk_pg's capture 2 ns after the launch fails; outside the windows only a scan flop's D in shift is accepted (2 reports at access_write with the new set; release 1.9's 55 shown a model artefact, run 33) | 55 reports outside the windows not analysed |
| shift power at 25 MHz, static drop | reported | 13.56 mW (the new stuck-at set's first 20 patterns), static drop 0.19% | same |
| launch and capture power, every transition pattern, typical corner | <= 25.5 mW; static drop within the 1% share | worst clk_pg window 47.30 mW, mean 27.22 mW; drop 0.73% (run 35); over the limit, no dynamic drop computed | not estimated (54.12 mW worst with random fill, run 35) |
| coupling extracted and checked | each net's total within 2% of sign-off's | 53% of the wire capacitance coupled; 0 nets beyond 2% and 0.05 fF (run 32) | not extracted |
| setup under the crosstalk bound, each mode and corner | >= 0 | func -2.310 ns slow, +2.122 fast; shift +14.167, +17.040; atspeed -2.907, +1.927 (run 32); with switching windows and constant nets func -2.150, atspeed -2.585 ns at slow (run 38); not met | not analysed |
| hold under the crosstalk bound | >= 0 | func -0.224 ns slow, -0.123 fast; shift and atspeed -0.099 fast (run 32); with the windows func -0.169 slow, -0.102 fast (run 38); not met | not analysed |
| recovery and removal under the bound, four reset trees | met | removal +0.273 ns at fast at least (run 32) | not analysed |
| clk_pg insertion and skew under the bound | <= 2.7 ns, <= 0.6 ns | 2.871 ns, 0.866 ns at slow (run 32); 2.842, 0.816 ns with the windows (run 38); not met | not analysed |
| glitch at clock pins, clock gate enables, async resets, SRAM clock and enables | <= 20% of the supply | 51 nets over (44 enables, the root gate's at 29.2%; 5 tie-held resets; 2 SRAM read enables) (run 34); 50 after the switching windows (run 38); not met | not analysed |
| glitch at every other receiver | <= 30% of the supply | 1,163 nets over (run 34); 1,077 after the switching windows (run 38); not met | not analysed |
| size | about 20,000 placed instances (limit 30,000 cells) | 22,873 placed (15,892 cells after synthesis) | same |

## Open

In order of what each costs the chip team. *Osier-APG integration notes*,
Open items, gives the detail of each.

* The layout fails the crosstalk bound: setup by up to 2.91 ns (2.59 ns with switching windows) and hold by up to 0.22 ns, clk_pg's insertion and skew over the limits under it, and 50 nets at sensitive pins over their glitch bar after the windows, the root gate's enable among them (runs 32, 34 and 38). Seven trial layouts did not close it (run 37); the paths that cross the die need about twice the margin at nominal that repair reaches (Crosstalk). The bound's factors do not bound victims much slower than their aggressors.
* The launch and capture windows draw up to 47.30 mW, over the 25.5 mW limit, and no dynamic drop was computed (Scan test).
* The port paths are not tested at speed, and 30 SRAM observation flops are masked at the capture pulse by a list that follows this layout; the SRAM class bounds transition coverage at 86.57% without the shift-only faults (Scan test).
* 1,077 data nets exceed their 30% glitch bar after the switching windows (run 38) (Crosstalk).
* Fast SRAM views are characterized at -55 C, and the SRAM pins' hold figures rest on them (Sign-off and models).
* There is no metal fill, density is outside the sign-off, and timing with fill was not extracted (Metal fill and density).
* The memory BIST does not reach the microcode SRAMs' functional pins, and bits 37 to 22 of u_mc0 have no scan bypass (Memory BIST, Scan test).
* 401 stuck-at faults have neither a test nor a proof (Scan test).
* The whole-run power check counts SRAM accesses low; the chip should budget by the windows (Power).
* The grid is held to average current limits only, and the analysis's Metal1 currents do not balance (Electromigration).
* The stricter antenna deck, the density deck and the power windows were not run on this layout.
* clk_pg insertion is 0.013 ns under its bar, and the tree moved by up to 0.3 ns between trial layouts (Clock trees).
* The timed sample covers 12 transition patterns without the derate, and no STIL reader other than our own has read either pattern file; a simulation whose notifiers turn the kit model's D checks into unknowns fails at access_write in shift (Scan test).
* A fault seen only as unknown is simulated again from all-0 and all-1 starts, not from mixed ones (Scan test).
* An A_WEN stuck at 1 gives the same BIST result as one stuck at 0; a log's port A write stuck at 1 rests on the SRAM model; the microcode SRAMs' A_BIST_WEN stuck at 1 has no fault case; the benches bound the BIST's run length by polling (Memory BIST).
* The halt cause test cannot tell a START's edge, and one drawn mutant survives (Testbench).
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
the floorplan, the layout's sums against release 1.8, the clock tree against
the release's bars, the reset trees, read-back of the views, scan flush,
four-state reset, both equivalence runs and the self-test of the second,
`make mbist-faults`, electromigration, the capture timing, the at-speed masks,
the generator's and both STIL self-tests, both pattern checks with their fault
samples and self-tests, the timed sample with slow-corner delays and its
self-test, the shift power, the launch and capture power, the crosstalk
analysis with its switching windows and the glitch check with its own, each
check of ours seen failing on a bad input by its self-test. The capture power
limit, the crosstalk bound and the glitch bars fail on this layout, so `make
signoff` ends with status 2 there, as the open list says. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Releases 1.6 to 1.10
build from their own commits. `make trial TRIAL=NAME` builds one of the trial
layouts of `flow/trials` on a copy of the committed tree and times it under
the crosstalk bound (run 37).

The project needs the `signoff` command (the project's sign-off), OpenROAD
(the extraction of the crosstalk analysis), git, patch,
the IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`) and its flow
platform under `$FLOW_HOME` (default `/opt/orfs/flow`), KLayout's Python
module, Python 3 and GNU make. The tools, their versions and the step each
runs are in [tools/README.rst](tools/README.rst). `build/` is never committed.
