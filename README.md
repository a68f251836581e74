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

## Release 1.2

Release 1.2 cuts the block's power on the testbench workload from 31.85 mW
(release 1.1) to 14.63 mW at the typical corner, against a goal of 25.5 mW,
at unchanged function, throughput and targets. It is a new implementation of
changed RTL on the same outline, so every mask is new. Run 11 split release
1.1's power by unit and phase. Registers that seldom load and their clock
leaves took two thirds of it, and the two read-log SRAMs a quarter, as they
read in every cycle while the ring configured the block.

* 73 clock gates of the kit, behind the project's `apg_clock_gate`, replace
  the enable multiplexers of 1,586 flops: the configuration registers and
  load port, the loop counters, pc, the return address, the stack, and the
  link's skid and port registers. Each enable is the load condition that the
  multiplexer took, and scan_en opens every gate in shift.
* The read log is read only for beats whose history is kept, and the write
  pattern SRAM only for the PATTERN background.
* Each gate is placed at its registers, and the tree is built through the
  gates: clk_pg insertion 2.34 ns and skew 0.52 ns at slow, against 2.7 and
  0.6.
* u_mc0, whose read data starts the block's longest path, takes its clock two
  levels above its leaf (0.34 ns ahead of pc at slow, 0.32 in release 1.1).
  u_mc1 stays one level up, where its paths keep +0.71 ns.
* Every flop is on a scan chain, the halt cause flops of release 1.1
  included.
* Free sites are filled with decap cells, 1,645 pF between the rails for
  37 uW of leakage. The kit's DRC deck finds no marker beside them (run 12).

*Osier-APG plan*, Clock gating and Power, gives the estimates against the
results, and the integration notes give the chip's figures.

Release 1.2 is commit cb32f8f. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it gave SIGNOFF PASS under the release bars with the power
goal met (run 14, 33.1 minutes), and every own check passed. Later commits
change only documents and run records.

Earlier releases are named by their commits and build from their own
checkouts with `make signoff SIGNOFF_FLAGS=--release`. Release 1.0 is 2f2d25c
(run 07). Release 1.1 is 235011c (run 10), a metal-only change on the base
85e809c (run 08), whose Makefile builds the base from that commit.
`runs/index.rst` lists each release with its run and verdict.

## Targets and results

Figures come from run 14 (release 1.2, commit cb32f8f) unless the row
names another run. The sign-off limits are in `signoff/osier_apg.limits.toml`.

| target | limit | result | source |
|---|---|---|---|
| power on the workload, typical corner, whole run | <= 25.5 mW (release 1.1: 31.85) | 14.63 mW; 21.80 mW by the configuration and stream windows | sign-off power and goal; windows: run 14 |
| clk_pg at 7.5 ns, setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0 | +0.314 ns (release 1.1 +0.235) | sign-off slack |
| clk_ref 20 ns, clk_ring 40 ns, setup (600 ps, 1.2 ns uncertainty) | slack >= 0 | met | sign-off slack |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.131 ns (release 1.1 +0.095) | sign-off slack |
| clock-gating checks, func and shift | slack >= 0 | setup +1.28 ns at slow, hold +0.21 ns at fast (73 register gates and the root gate) | sign-off slack |
| scan shift mode, all clocks 40 ns | slack >= 0 | setup +13.14 ns, hold +0.131 ns | sign-off slack |
| formatter link, east: output 3.0 ns, input 3.4 ns | budgets held | met, port skew 0.087 ns | sign-off sdc, slack, clocks |
| ring, north: 20 ns in and out; sync_in 9 ns | budgets held | met | sign-off sdc, slack |
| clk_pg insertion from the pin | <= 2.7 ns | 2.342 ns slow, 0.932 ns fast | `make check-clock` |
| skew in each domain, registers and macro clock pins, gated and ungated | <= 0.6 ns | clk_pg 0.516 (u_mc0's early clock sets its earliest end), clk_ref 0.005, clk_ring 0.019 ns (slow) | `make check-clock` |
| recovery and removal, three reset trees, both corners | slack >= 0 | recovery +1.86 / +5.23 ns, removal +0.71 / +0.25 ns (slow / fast) | sign-off slack |
| halt to last gated edge | <= 4 cycles | 2 cycles, on the RTL and the routed netlist | testbench `stop_restart`, sign-off gatesim |
| restart with a full-width first edge | full width | latch-based root gate, unchanged | sign-off slack |
| stop-restart test, 20 halts in 50,000 cycles | same stream, no late refresh | pass on RTL and routed netlist, halt cause bits checked at every halt | testbench, sign-off gatesim |
| halt cause in STATUS[11:10] | as specified | pass on RTL and routed netlist | testbench `halt_cause`, sign-off gatesim |
| sustained link throughput | 1,000 beats per 1,000 cycles | 1,000 | testbench `workload`, sign-off goal |
| outline, 1.6:1, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | die 1,085.30 x 1,736.48 um (1,884,602 um2) | sign-off goal |
| utilization, placed scan design before the tree | stated | 51.6% (53.0% in release 1.1; the gates replaced multiplexers), spare cells 0.20% apart | `make check-floorplan` |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | sign-off routing, `make check-floorplan` |
| static IR drop per rail | <= 3% (block share 1%) | 0.058% (0.70 mV), fed at the crossings with the chip's straps | sign-off ir |
| DRC and LVS, IHP decks without waiver | clean | 0 markers, LVS match | sign-off drc, lvs |
| antennas, kit rules and the stricter driver count | ratio <= 200 | no marker (31 rules, 6.1 min) | sign-off antenna; the kit's antenna deck with the stricter count |
| coverage of lines and branches | >= 90% | 99.4% and 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the mutants drawn in the new enables were caught | sign-off mutants |
| scan chains | every flop on a chain, flush through all | 8 chains, 2,767 flops, flush passes | `make scan-flush` |
| planned size | about 20,000 placed instances (limit 30,000 cells) | 17,150 placed cells, 11,972 synthesized, 11,005 logic cells | sign-off placement, size |

## Status

Signed off as release 1.2 (run 14): 30 checks passed, none open, no
`signoff/pending`, and our own checks passed on the same build: floorplan,
utilization and spare cells, clock insertion and skew, read-back of the
hand-off views, scan flush through all eight chains, four-state reset on the
RTL and the final netlist, and equivalence of the final netlist with the RTL,
each seen to fail on a bad input. `make ci` passes on the commit that carries
this README.

The outline was fixed at RTL freeze from the placed, scan-inserted design of
release 1.0 at 53%: the die is 1,085.30 by 1,736.48 um (1,884,602 um2). The
design places about 17,000 instances with LOOP_COUNT at 12, the largest the
specification allows. The first estimate of 31,000 assumed twice the logic
for each flop that the design needs, and nothing was added to reach it
(*Osier-APG plan*, Core size).

Open or not checked, each with its reason:

* The whole-run power figure counts SRAM accesses low. The check weighs an
  SRAM's access energy by the product of its enable pins' duties, which come
  from one net, so over a partly idle run an access counts at about the
  square of its duty. Measured in two windows (the ring configuration and the
  pattern stream), release 1.2 draws 21.80 mW and release 1.1 39.31 mW. The
  goal holds by either figure, and the integration notes budget the chip by
  the windows.
* The sign-off configuration does not list the spare cells under `[[allow]]`.
  Its structure check finds no constant output or unread input in them, and
  an entry that matches no finding fails that check, so a comment in the
  configuration describes them instead.
* Metal density is not part of the block's sign-off, and the block has no
  metal fill. On release 1.2's GDS the kit's density rules pass on Activ,
  GatPoly and Metal1 and fail on Metal2 to Metal5 and TopMetal1 (Metal5 8.9%
  against 35%). The chip's fill must bring them into range, and timing with
  fill was not extracted.
* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns), so `make check-clock` holds them.
* One drawn mutant survives, the same as in release 1.1 (the mailbox busy
  flag cleared one clk_ring edge late when a MB_GO meets the answer). No read
  can see the difference, as *Osier-APG interface*, Mailbox shows.
* The halt cause test cannot tell a START taken at the edge of a halt request
  from one taken an edge earlier (design review R27).
* A gate on `busy` for the 778 pipeline registers, estimated at 4.10 mW, was
  not built, since the goal was met without it.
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
mutants), the floorplan and spare cell check, and the scan and four-state
checks, each with its self-test. It takes about two minutes.

`make signoff` builds the layout from synthesis to the ECO, writes the
hand-off views, runs the whole sign-off, then our own checks: utilization,
floorplan and spare cells, clock insertion and skew, read-back of the views,
scan flush, four-state reset, equivalence. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `synth`,
`place`, `cts`, `route`, `eco` (the routed and repaired layout), `views`,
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
| `flow/` | floorplan, macros, pins, power grid, scan, placement, spare cells, clock tree, routing, ECO and view scripts, with `settings.tcl` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | floorplan check, CI driver, layout picture, power breakdown, scan chain breaker for the self-test |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, GDS step |
| `doc/` | plan, interface, design review, integration notes |
