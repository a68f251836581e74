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

## Release 1.6

Release 1.6 is release 1.5 with one metal-only change: during a memory BIST
read the collars now drive the complement of the expected word, so a write
enable stuck at 1 writes a word that the compare refuses (*Osier-APG design
review*, R62). The RTL change is a patch in `eco/` that make applies to a copy
of the RTL. In the layout it takes three spare cells and new metal on release
1.5's routed database, and the sign-off's frozen check holds the placement,
base layers, clock tree, pins and outline to release 1.5. The release also
adds an electromigration check of the power grid, and measures the BIST run's
power and IR drop and the timing with the fill allowance again. Release 1.6 is
commit a9147e0: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
it gave SIGNOFF PASS (32 checks, the frozen check and the fault table among
them) and passed every own check, `make check-em` too, in 50.9 minutes (run 23,
`runs/r23_release.rst`). Its DEF and GDS are those of the development build
whose figures were recorded (run 22, `runs/r22_metal_eco.rst`). Later commits
change only documents. `runs/index.rst` describes
the earlier releases.

## Targets and results

Release 1.6's figures come from runs 22 and 23 (commit a9147e0, the same layout), release 1.5's from
run 21 (commit a5fe3ff) unless another run is named. The sign-off limits are in
`signoff/osier_apg.limits.toml`. The clock bars are the release's own, 0.25 and
0.1 ns under the specification's limits, and `make check-clock` holds them.

| target | limit | release 1.6 | release 1.5, where it differs |
|---|---|---|---|
| power on the workload, typical corner | <= 25.5 mW | 16.04 mW (+0.001 mW) | 16.04 mW; 23.20 mW by the two windows (run 20, not run again) |
| clk_pg setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0, each class >= +0.31 ns | +0.380 ns; microcode loop +0.445, BIST compare +0.642, BIST capture +0.394, BIST control to collars +0.650 (+0.661) | +0.380 ns; microcode loop +0.445, BIST compare +0.642, BIST capture +0.394 |
| clk_ref 20 ns, clk_ring 40 ns, setup | slack >= 0 | met | same |
| hold at fast, 50 ps uncertainty | slack >= 0, the ECO's floor of 0.08 ns | +0.085 ns | same |
| hold at the SRAM input pins, fast | >= +0.14 ns | +0.172 ns | same |
| clock-gating checks | slack >= 0 | setup +1.005, hold +0.336 ns | setup +1.001, hold +0.336 ns |
| scan shift, all clocks 40 ns | slack >= 0 | setup +14.38, hold +0.085 ns | same |
| formatter link: output 3.0 ns, input 3.4 ns | budgets held | met | same |
| ring 20 ns in and out, sync_in 9 ns | budgets held | met | same |
| clk_pg insertion, every clock pin | <= 2.7 ns; release bar 2.45 ns at slow | 2.399 ns slow, 1.010 ns fast | same |
| skew in each domain | <= 0.6 ns; release bar 0.50 ns | clk_pg 0.446 slow, 0.201 fast; clk_ref 0.010, clk_ring 0.006 ns at slow | clk_ref 0.009 ns |
| clk_pg registers' spread | release bar 0.35 ns at slow | 0.311 ns slow, 0.163 ns fast | same |
| recovery and removal, slow / fast | slack >= 0; recovery >= +1.86 ns at slow, removal >= +0.289 ns at fast | removal +1.03 / +0.386 ns; recovery at the four trees +5.07 ns or more at slow (`make check-reset`) | recovery +4.95 / +6.24, removal +1.03 / +0.386 ns |
| reset trees: buffer chain, worst transition | depth 4 for clk_pg, 3 for the others; <= 0.41 ns | 4, 3, 3, 3; 0.24 ns | same |
| halt to last gated edge | <= 4 cycles | pass | same |
| stop-restart test | same stream, no late refresh | pass, RTL and routed netlist | same |
| halt cause in STATUS[11:10] | as specified | pass | same |
| memory BIST benches | as specified | pass | same |
| memory BIST injected faults | every case | 92 of 92 with the four A_WEN stuck at 1, RTL and routed netlist | 88 of 88 |
| release 1.5's R62 escapes, on release 1.5 | good-memory result | 4 of 4 undetected on release 1.5's RTL and netlist, as the model predicts | in the 88 cases, listed as not detectable |
| memory BIST run, its power and IR drop | as specified | 11,288 cycles; 29.12 mW, 0.150% | 11,288 cycles; not measured (29.73 mW, 0.140% in release 1.4, run 19) |
| link throughput | 1,000 beats per 1,000 cycles | 1,000 | same |
| outline, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | 1,884,602 um2 | same |
| utilization before the tree | in the band, <= 54.0% | 54.0% (spares apart; no cell added) | same |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | same |
| static IR drop per rail | <= 3% (block share 1%) | 0.070% | same |
| power grid electromigration, average current | <= 1.0 of the technology LEF's limit | 0.351 (Metal1, BIST run); clock nets 0.117 by bound | not checked |
| timing with 10% more wire capacitance, for fill | reported | +0.215 ns setup, +0.075 ns hold (estimate) | not run (run 06: +0.108, +0.054 ns) |
| DRC and LVS | clean | clean | same |
| antennas, with the stricter driver count | ratio <= 200 | no marker (31 rules, run 22) | same |
| coverage of lines and branches | >= 90% | 99.5%, 99.3% | same |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same |
| scan chains | every flop on a chain, flush through all | 8 chains pass | same |
| size | about 20,000 placed instances (limit 30,000 cells) | 21,023 placed | same |

## Open

Each item is detailed in *Osier-APG integration notes*, Open items, unless
noted.

* clk_pg insertion is only 0.05 ns under its bar (runs 20 and 21).
* The band estimates are not calibrated against routed wires (run 20).
* The whole-run power check counts SRAM accesses low.
* A log's port A write stuck at 1 is found, but the result rests on the SRAM model.
* The microcode SRAMs' A_BIST_WEN stuck at 1 has no fault case.
* An A_WEN stuck at 1 gives the same BIST result as one stuck at 0.
* The memory BIST does not reach the microcode SRAMs' functional pins.
* The benches bound the BIST's run length by polling, and a few cases are not simulated.
* The halt cause test cannot tell a START's edge (*Osier-APG design review*, R27).
* There is no metal fill, and density is outside the sign-off (run 19).
* Releases 1.0 to 1.2 fail today's lock check.
* The locked limits hold no insertion or skew bar.
* One drawn mutant survives (*Osier-APG interface*, Mailbox).
* Fast SRAM views are characterized at -55 C (*Osier-APG design review*, R60).
* The spare cells are not listed under `[[allow]]`.
* scan_mode has no timing arc, and the `busy` clock gate was not built.
* The grid is held to average current limits only, at no stated temperature, and the analysis's Metal1 currents do not balance (Power feed, Average current).
* The three spare cells that release 1.6 connects are on no scan chain.

## Building and testing

`make ci` is the test command. It applies the patch in `eco/` to a copy of the
RTL in `build/eco_rtl`, then runs synthesis and the layout through scan
stitching with its gates, equivalence of that netlist, the sign-off command's
early run and function checks, the floorplan, scan and four-state checks, and
the memory BIST fault injection on the RTL, each with its self-test.

`make metal-eco` builds release 1.5 from its commit (a5fe3ff) in `build/base`
with that commit's own Makefile, holds its DEF and GDS to the sums in
`eco/base.md5`, and makes the change on it. `make signoff` runs that, writes
the views, runs the whole sign-off, then our own checks: the base's floorplan
and spare cells, the clock tree against the release's bars, the reset trees,
read-back of the views, scan flush, four-state reset, equivalence,
`make mbist-faults` on the RTL and routed netlist, and
`make mbist-faults-before`, where each fault that release 1.5 misses must give
the result of good memories on release 1.5's RTL and netlist.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars.
`make check-em` checks the power grid for electromigration, and
`make power-bist` measures a BIST run's power and IR drop.

The project needs the `signoff` command (the project's sign-off), git, patch,
the IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`) and its flow
platform under `$FLOW_HOME` (default `/opt/orfs/flow`), KLayout's Python
module, Python 3 and GNU make. The tools, their versions and the step each
runs are in [tools/README.rst](tools/README.rst). `build/` is never committed.
