# Osier-APG

Osier-APG is the algorithmic pattern generator of a DRAM burn-in tester ASIC.
A microcoded sequencer with twelve nested loop counters, a call stack and
refresh insertion drives X and Y address ALUs, an address scramble with lookup
SRAMs, a background generator (fixed, address, checkerboard, PRBS-31 and pattern
SRAM words) and an expected-data pipeline with a read log. The block sends the
pin formatter one beat per clk_pg cycle at 133 MHz: a command, the physical row
and column, a 64-bit write word and, READ_LATENCY beats after each read, its
expected word and byte mask. It is configured over the chip's 8-bit register
ring, halts on the formatter's fail flag or a ring command and restarts from the
tester's sync line. It is hardened flat as `osier_apg` in IHP SG13G2 with eight
kit SRAMs.

<img src="runs/final_layout.png" width="240" alt="routed layout">

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the chip team's notes are
[doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 adds the source of the last halt to STATUS: bit 10 for the
formatter's fail flag and bit 11 for a ring write of CTRL.halt, so that the
tester's software knows whether to read the formatter's fail log before it
restarts (*Osier-APG interface*, Halt and restart). The change is made in
metal only. It is wired in spare cells of the base tagged `v1.1-base`, which is
release 1.0's RTL and flow with 13 groups of spare cells placed after
detailed placement (run 08), so a chip built on the base takes release 1.1 as
new metal masks. No cell of the base moves, changes size, comes or goes, and
the sign-off command's frozen check holds ports, base layers, placement, pins,
pin order and outline against the base.

Release 1.1 is commit 235011c, tagged `v1.1`. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it gave SIGNOFF PASS under the
release bars, with the frozen check passing (run 10, 31.0 minutes), and every
own check passed. Later commits change only documents and run records.

`make signoff` unpacks the base commit (`BASE_COMMIT` in the Makefile, the
commit tagged `v1.1-base`) into `build/base`, builds it there with its own
Makefile to its final layout, makes the patch of `eco/status_cause.tcl` on that
database (`make metal-eco`), writes the views and runs the sign-off and our
checks. The base keeps its own scripts, so later flow edits cannot change it.

| spare cells | value |
|---|---|
| groups | 13: one in the root gate's region, one by the mailbox, the rest so that every register lies within 250 um of a group |
| per group | 2 scan flip-flops with asynchronous reset, 2 NAND2, 2 NOR2, 2 inverters, a MUX2, 2 AND-OR, an XOR2, a BUF4 |
| population | 169 spare cells, 1.24% of the 13,679 logic cells, with 52 tie cells, 3,491 um2 (0.19% of the core) |
| utilization | functional design 53.0%, spares apart, as `make check-floorplan` reports them |
| used by release 1.1 | 12 cells of three groups (spare_g00 by the root gate, spare_g08 by the halt logic, spare_g01 by the mailbox), 30 nets with new pins |

Release 1.0 is commit 2f2d25c, tagged `v1.0` (run 07), and the base is commit
85e809c, tagged `v1.1-base` (run 08). Both build from their own checkouts.

## Targets and results

Figures come from run 10 (release 1.1, commit 235011c) unless the row names
another run. The sign-off limits are in `signoff/osier_apg.limits.toml`.

| target | limit | result | source |
|---|---|---|---|
| clk_pg at 7.5 ns, setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0 | +0.235 ns | sign-off slack |
| clk_ref 20 ns, clk_ring 40 ns, setup (600 ps, 1.2 ns uncertainty) | slack >= 0 | met | sign-off slack |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.095 ns (slow +0.340 ns) | sign-off slack |
| scan shift mode, all clocks 40 ns | slack >= 0 | setup +13.24 ns, hold +0.095 ns | sign-off slack |
| formatter link, east: output 3.0 ns, input 3.4 ns | budgets held | met | sign-off sdc, slack |
| ring, north: 20 ns in and out; sync_in 9 ns | budgets held | met | sign-off sdc, slack |
| clk_pg insertion from the pin | <= 2.7 ns | 1.955 ns slow, 0.789 ns fast | `make check-clock` |
| skew in each domain, registers and macro clock pins | <= 0.6 ns | clk_pg 0.37, clk_ref 0.004, clk_ring 0.010 ns (slow) | `make check-clock` |
| recovery and removal, three reset trees, both corners | slack >= 0 | recovery +1.94 / +5.18 ns, removal +0.62 / +0.22 ns (slow / fast) | sign-off slack, hand-off report |
| halt to last gated edge | <= 4 cycles | 2 cycles, on the RTL and the routed netlist | testbench `stop_restart`, sign-off gatesim |
| restart with a full-width first edge | full width | latch-based root gate | sign-off slack |
| stop-restart test, 20 halts in 50,000 cycles | same stream, no late refresh | pass on RTL and routed netlist, halt cause bits checked at every halt | testbench, sign-off gatesim |
| halt cause in STATUS[11:10] | as specified | pass on RTL and routed netlist | testbench `halt_cause`, sign-off gatesim |
| metal-only change on the base | no base cell added, removed, resized or moved | 0, 0, 0, 0; 37 nets routed again | sign-off frozen |
| sustained link throughput | 1,000 beats per 1,000 cycles | 1,000 | testbench `workload`, sign-off goal |
| outline, 1.6:1, long edges east and west, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | die 1,085.30 x 1,736.48 um (1,884,602 um2) | sign-off goal |
| utilization, placed scan design before the tree | 53% | 53.0%, spare cells 0.19% apart (run 08) | `make check-floorplan` of the base |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | sign-off routing, `make check-floorplan` |
| static IR drop per rail | <= 3% (block share 1%) | 0.114% (1.37 mV), fed at the crossings with the chip's straps | sign-off ir |
| DRC and LVS, IHP decks without waiver | clean | 0 markers, LVS match | sign-off drc, lvs |
| antennas, kit rules and the stricter driver count | ratio <= 200 | no marker | sign-off antenna; the kit's antenna deck with the stricter count on the release GDS (31 rules, 4.7 min) |
| coverage of lines and branches | >= 90% | 99.4% and 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| planned size | about 20,000 placed instances (limit 30,000 cells) | 20,875 placed cells, 15,065 synthesized, 13,653 logic cells | sign-off placement, size |
| power on the workload | reported | 31.85 mW | sign-off power |

## Status

Signed off as release 1.1 (run 10): 31 checks passed, none open, no
`signoff/pending`, and our own checks passed on the same build: floorplan,
utilization and spare cells (by the base's own Makefile), clock insertion and
skew on the ECO'd layout, read-back of the hand-off views, scan flush through
all eight chains, four-state reset on the RTL and the final netlist, and
equivalence of the final netlist with the RTL, each seen to fail on a bad
input. `make ci` passes on the commit that carries this README.

The outline was fixed from the placed, scan-inserted design at 53%: the die is
1,085.30 by 1,736.48 um (1,884,602 um2) and the core 1,074.72 by 1,719.90 um.
The design places about 21,000 instances with LOOP_COUNT at 12, the largest
the specification allows. The first estimate of 31,000 assumed twice the logic
for each flop that the design needs, and nothing was added to reach it
(*Osier-APG plan*, Core size).

Open or not checked, each with its reason:

* The sign-off configuration does not list the spare cells under `[[allow]]`.
  Its structure check finds no constant output or unread input in them, and an
  entry that matches no finding fails that check, so a comment in the
  configuration describes them instead.
* The two new flip-flops are not on a scan chain, so that the chains and the
  base's shift patterns stay valid. They and the ten gates around them (at
  most 80 stuck-at faults) are covered only by functional tests.
* Metal density is not part of the block's sign-off. The block has no metal
  fill, and the kit's density rules, run once on release 1.0's GDS, found
  Metal2 to Metal5 and TopMetal1 below their minimums (Metal5 9.2%, TopMetal1
  7.2% against 35% and 25%) and two Metal1 windows at 24.3%. They were not run
  again on release 1.1. The chip's fill must bring them into range on the
  merged GDS, and the integration notes give each layer's figures. Timing with
  fill was not extracted.
* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns), so `make check-clock` holds them.
* One drawn mutant survives (the mailbox busy flag cleared one clk_ring edge
  late when a MB_GO meets the answer). The ring test sweeps that case with
  frames at the tightest legal spacing, and no read can see the difference,
  as *Osier-APG interface*, Mailbox shows.
* The halt cause test cannot tell a START taken at the edge of a halt request
  from one taken an edge earlier, because both answer OK with the same bits
  (design review R27).
* Figures at the fast corner that involve SRAM pins rest on the kit's fast SRAM
  Liberty, characterized at -55 C against -40 C for the cells, and are
  estimates. The worst hold of the block is on such a pin.
* scan_mode has no timing arc in any Liberty model, because it is static in
  test mode. The integration notes state when it must settle.

## Building and testing

The test command is `make ci`. It runs synthesis and the layout through scan
stitching with its gates (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), the equivalence
check of that netlist against the RTL, the sign-off command's early run on the
stitched layout and its function checks (lock, design, bench, coverage,
mutants), the floorplan and spare cell check, the base built from its commit
with the metal-only change on it and the sign-off command's frozen and
structure checks of the result, and the scan and four-state checks, each with
its self-test. It takes about three minutes.

`make signoff` builds the base from its commit, makes the metal-only change,
writes the hand-off views, runs the whole sign-off, then our own checks:
utilization, floorplan and spare cells, clock insertion and skew, read-back of
the views, scan flush, four-state reset, equivalence. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `base`,
`metal-eco` (the final GDS of release 1.1), `synth`, `place`, `cts`, `route`,
`eco` (the flow's own routed and repaired layout of the current RTL), `views`,
`check-views`, `bench`, `check-clock`, `scan-flush`, `xcheck-netlist`, and
`review-report` (the microcode SRAM inputs, the root gate's enable and the
worst endpoints by class on the final layout).

The project needs the `signoff` command (the project's sign-off), git, the IHP
SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`) and its flow platform under
`$FLOW_HOME` (default `/opt/orfs/flow`), KLayout's Python module for pictures,
Python 3 and GNU make. Synthesis, layout, simulation and equivalence run on the
tools listed, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/` | top-level testbench (`osier_apg_tb`), scan flush and four-state benches |
| `model/` | reference model of the beat stream |
| `tests/cases/` | case files and their generator, and a bad floorplan for the floorplan check |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's SDC |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, spare cells, clock tree, routing, ECO, metal-only ECO and view scripts, with `settings.tcl` |
| `eco/` | the patch of release 1.1, a list of spare cells and connections |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | floorplan check, CI driver, layout picture, scan chain breaker for the self-test |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, GDS step |
| `doc/` | plan, interface, design review, integration notes |
