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

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 8094d16 (run 05
in [runs/](runs/index.rst)), which repeated run 04 figure for figure, unless the
row says otherwise. The sign-off limits are
in `signoff/osier_apg.limits.toml`.

| target | limit | result | source |
|---|---|---|---|
| clk_pg at 7.5 ns, setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0 | +0.152 ns | sign-off slack |
| clk_ref 20 ns, clk_ring 40 ns, setup (600 ps, 1.2 ns uncertainty) | slack >= 0 | met | sign-off slack |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.088 ns (slow +0.34 ns) | sign-off slack |
| scan shift mode, all clocks 40 ns | slack >= 0 | setup +12.8 ns, hold +0.088 ns | sign-off slack |
| formatter link, east: output 3.0 ns, input 3.4 ns | budgets held | met | sign-off sdc, slack |
| ring, north: 20 ns in and out; sync_in 9 ns | budgets held | met | sign-off sdc, slack |
| clk_pg insertion from the pin | <= 2.7 ns | 1.99 ns slow, 0.85 ns fast | `make check-clock` |
| skew in each domain, registers and macro clock pins | <= 0.6 ns | clk_pg 0.33, clk_ref 0.024, clk_ring 0.052 ns (slow) | `make check-clock` |
| recovery and removal, three reset trees, both corners | slack >= 0 | recovery +2.43 / +5.41 ns, removal +0.74 / +0.26 ns (slow / fast) | sign-off slack, hand-off report |
| halt to last gated edge | <= 4 cycles | 2 cycles, on the RTL and the routed netlist | testbench `stop_restart`, sign-off gatesim |
| restart with a full-width first edge | full width | latch-based root gate, gating checks met | sign-off slack (gating) |
| stop-restart test, 20 halts in 50,000 cycles | same stream, no late refresh | pass on RTL and routed netlist | testbench, sign-off gatesim |
| sustained link throughput | 1,000 beats per 1,000 cycles | 1,000 | testbench `workload` |
| outline, 1.6:1, long edges east and west, fixed at RTL freeze | 1.6:1, die area 1,884,500 to 1,884,700 um2 | die 1,085.30 x 1,736.48 um (1,884,602 um2) | sign-off placement, goal |
| utilization, placed scan design before the tree | 53% | 53.0% | `make check-floorplan` |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | sign-off routing, `make check-floorplan` |
| static IR drop per rail | <= 3% (block share 1%) | 0.073% (0.87 mV), fed at the crossings with the chip's straps | sign-off ir |
| DRC and LVS, IHP decks without waiver | clean | 0 markers, LVS match | sign-off drc, lvs |
| coverage of lines and branches | >= 90% | 99.4% and 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| planned size | about 20,000 placed instances (limit 30,000 cells) | 19,856 placed cells, 15,082 synthesized, 13,679 logic cells | sign-off placement, size |

## Status

Signed off. `make signoff` on a clean checkout of commit 8094d16 gave SIGNOFF
PASS (run 05: 30 checks passed, none open, the recorded figures matched), and
our own checks passed on the same build: floorplan and utilization, clock
insertion and skew, scan flush through all eight chains, four-state reset on
the RTL and the final netlist, and equivalence of the stitched netlist with the
RTL, each seen to fail on a bad input. Later commits change only documents and
run records. `make ci` passes on the commit that carries this README.

The RTL is frozen at commit cb94194. A later RTL change needs a reason from a
report, a review or a failing test. The outline was fixed from the placed,
scan-inserted design at 53%: the die is 1,085.30 by 1,736.48 um (1,884,602 um2)
and the core 1,074.72 by 1,719.90 um.

Open, each with its reason:

* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns), so `make check-clock` holds them.
* Metal density was not checked, and the block has filler cells but no metal
  fill. Fill is left to the chip's final merge.
* One drawn mutant survives (the ring's MB_GO overrun flag set one cycle late
  when a MB_GO meets an answer). No legal frame sequence can observe it,
  because a status read samples four cycles later.
* Figures at the fast corner that involve SRAM pins rest on the kit's fast SRAM
  Liberty, characterized at -55 C against -40 C for the cells, and are
  estimates.
* The gate controller is placed by the placer near the middle of the block,
  not beside the root gate. Its enable path meets timing with the tree
  balanced, but it is long.

## Building and testing

The test command is `make ci`. It runs synthesis and the layout through scan
stitching with its gates (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), the equivalence
check of that netlist against the RTL, the sign-off command's early run on the
stitched layout and its function checks (lock, design, bench, coverage,
mutants), the floorplan check and the scan and four-state checks, each with its
self-test. It takes about two minutes.

`make signoff` rebuilds every stage from synthesis to the ECO'd GDS and the
hand-off views, runs the whole sign-off, then our own checks: utilization and
floorplan, clock insertion and skew, read-back of the views, scan flush,
four-state reset, equivalence. Other targets: `synth`, `place`, `cts`, `route`,
`eco` (the final GDS), `views`, `check-views`, `bench`, `check-clock`,
`scan-flush`, `xcheck-netlist`.

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2
kit under `$PDK_ROOT` (default `/opt/pdk`) and its flow platform under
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
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO and view scripts, with `settings.tcl` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | floorplan check, CI driver, layout picture, scan chain breaker for the self-test |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, GDS step |
| `doc/` | plan, interface, design review, integration notes |
