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
tester's sync line. A memory BIST, started and read over the ring, tests its
eight kit SRAMs. It is hardened flat as `osier_apg` in IHP SG13G2.

<img src="runs/final_layout.png" width="240" alt="routed layout">

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the chip team's notes are
[doc/integration.rst](doc/integration.rst).

## Release 1.5

Release 1.5 gives the clk_pg clock tree room at hand-off, at unchanged
function: ports, registers, behaviour, modes, outline, pins and the locked
testbench are those of release 1.4, and only the layout flow changed. In
release 1.4 the tree sat at the edge of its own limits (skew 0.573 ns against
0.6 ns), and a chip team extracting the block with its own tools would land on
the other side. Run 20 traced the cause.

* Cause. The macros stand flush with the west edge and no clock layer crosses
  them from south to north, so tree nets with pins on both sides of a macro
  row were routed round the row's east end, up to 1,375 um over their length.
  Neither the tree builder nor the wire estimates see that detour. Two such
  nets on one branch put the latest register 0.5 ns after its estimate.
* Band trees. Every clock net with pins on both sides of a macro is now split
  by band at buffers in the east strip. The trunks and spines run in the strip,
  and each band's tree stays in its band.
* Balance on routed wires. Estimates missed the routed arrivals by 0.08 to
  0.23 ns per band, so the ECO counts the balance buffers again on extracted
  wires and sizes the last cell ahead of each branch for its aim.
* Useful skew by derivation. The microcode SRAMs' clock pins come 0.42 ns
  before pc, the lead that the loop needs for +0.31 ns plus 0.04 ns
  (*Osier-APG plan*, Clock plan). pc comes as late as the latest register and
  the SRAM clocks feed from pc's own clock path.
* Reset trees keep their built sizes; repair had sized the clk_pg tree down to
  0.70 ns at a buffer's input. `make check-reset` now reports the worst reset
  transitions and fails above 0.41 ns, the plan's bar from the kit's Liberty
  and the flow's slew margin.
* New cells join the fence region of the cells they connect to, since repair's
  buffers on u_mc0's read data had been legalized 200 um from the pin.

Release 1.5 is commit a5fe3ff. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it gave SIGNOFF PASS under the release bars (run 21, 39.3
minutes), and every own check passed. Later commits change only documents and
run records.

Earlier releases are named by their commits and build from their own
checkouts with `make signoff SIGNOFF_FLAGS=--release`: release 1.4 is db1621d
(run 19; reset trees and margins), release 1.3 19c5fde (run 17; the memory
BIST), release 1.2 cb32f8f (run 14), release 1.1 235011c (run 10, a
metal-only change on the base 85e809c, run 08) and release 1.0 2f2d25c (run
07). `runs/index.rst` lists each release with its run and verdict.

## Targets and results

Figures come from run 21 (release 1.5, commit a5fe3ff) unless the row names
another run; release 1.4's figures (run 19) stand in brackets where they
changed. The sign-off limits are in `signoff/osier_apg.limits.toml`. The clock
tree's bars (insertion 2.45 ns, skew 0.50 ns, registers' spread 0.35 ns) are
the release's own, 0.25 and 0.1 ns under the specification's limits, and
`make check-clock` holds them.

| target | limit | result (release 1.4) | source |
|---|---|---|---|
| power on the workload, typical corner, whole run | <= 25.5 mW | 16.04 mW (15.11 mW), +0.93 mW for 148 balance buffers and the reset trees at their built sizes; clock network 5.45 mW (4.62); 23.20 mW by the configuration and stream windows (22.28 mW) | sign-off power and goal; windows: run 20 |
| clk_pg at 7.5 ns, setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0, each class >= +0.31 ns | +0.380 ns (+0.351); microcode loop +0.445 (+0.351), u_pat_wr to u_background +0.380 (+0.369), BIST compare +0.642 (+0.523), BIST capture +0.394 (+0.453) | sign-off slack |
| clk_ref 20 ns, clk_ring 40 ns, setup (600 ps, 1.2 ns uncertainty) | slack >= 0 | met | sign-off slack |
| hold at fast, 50 ps uncertainty | slack >= 0, the ECO's floor of 0.08 ns | +0.085 ns (+0.125), a scan input of a collar capture register | sign-off slack |
| hold at the SRAM input pins, fast | >= +0.14 ns (*Osier-APG plan*, Hold at the SRAM pins) | +0.172 ns at u_mc0 A_ADDR[7] (+0.185) | sign-off slack |
| clock-gating checks, func and shift | slack >= 0 | setup +1.001 ns at slow (+0.603); hold +0.336 ns at fast (+0.286) | sign-off slack |
| scan shift mode, all clocks 40 ns | slack >= 0 | setup +14.38 ns, hold +0.085 ns | sign-off slack |
| formatter link, east: output 3.0 ns, input 3.4 ns | budgets held | met | sign-off sdc, slack, clocks |
| ring, north: 20 ns in and out; sync_in 9 ns | budgets held | met | sign-off sdc, slack |
| clk_pg insertion from the pin, over every clock pin (A_BIST_CLK included) | <= 2.7 ns; release bar 2.45 ns at slow | 2.399 ns slow (2.565), 1.010 ns fast (1.074) | `make check-clock` |
| skew in each domain, registers and macro clock pins, gated and ungated | <= 0.6 ns; release bar 0.50 ns at both corners | clk_pg 0.446 slow (0.573), 0.201 fast (0.265); clk_ref 0.009 (0.012), clk_ring 0.006 (0.009) ns at slow | `make check-clock` |
| clk_pg registers' spread, gated and ungated, BIST capture included | release bar 0.35 ns at slow | 0.311 ns slow (0.475), 0.163 ns fast (0.255); the sign-off's own figure 0.325 ns (0.511) | `make check-clock`; sign-off clocks |
| recovery and removal, four reset trees, both corners | slack >= 0; recovery >= +1.86 ns at slow, removal >= +0.289 ns at fast | recovery +4.95 / +6.24 ns (+4.28 / +6.14), removal +1.03 / +0.386 ns (+1.11 / +0.378) (slow / fast) | sign-off slack |
| reset trees: longest buffer chain, worst transition at slow | depth 4 for clk_pg, 3 for the others; <= 0.41 ns (*Osier-APG plan*, Reset trees) | 4, 3, 3 and 3; 0.24 ns at a buffer input, 0.13 ns at a reset pin (0.70 and 0.40 ns on release 1.4's layout) | `make check-reset` |
| halt to last gated edge | <= 4 cycles | 2 cycles, on the RTL and the routed netlist | testbench `stop_restart`, sign-off gatesim |
| stop-restart test, 20 halts in 50,000 cycles | same stream, no late refresh | pass on RTL and routed netlist | testbench, sign-off gatesim |
| halt cause in STATUS[11:10] | as specified | pass on RTL and routed netlist | testbench `halt_cause`, sign-off gatesim |
| memory BIST result, compare test, refused requests, halts and resets in a run | as specified | pass on RTL and routed netlist | testbench `mbist`, `mbist_rules`, sign-off gatesim |
| memory BIST finds each injected fault with its memory and first failure | every case | 88 of 88 on RTL and routed netlist | `make mbist-faults` |
| memory BIST run | as specified | 11,288 cycles, 84.7 us; power and IR drop of the BIST run not measured again (release 1.4: 29.7 mW, 0.140%) | testbench; run 19 |
| sustained link throughput | 1,000 beats per 1,000 cycles | 1,000 | testbench `workload`, sign-off goal |
| outline, 1.6:1, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | die 1,085.30 x 1,736.48 um (1,884,602 um2) | sign-off goal |
| utilization, placed scan design before the tree | in the band, <= 54.0% | 54.0% (54.0%), spare cells apart | `make check-floorplan` |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | sign-off routing, `make check-floorplan` |
| static IR drop per rail | <= 3% (block share 1%) | 0.070% (0.84 mV) on the workload (0.107%) | sign-off ir |
| DRC and LVS, IHP decks without waiver | clean | 0 markers, LVS match | sign-off drc, lvs |
| antennas, kit rules and the stricter driver count | ratio <= 200 | no marker | sign-off antenna; the kit's antenna deck with the stricter count |
| coverage of lines and branches | >= 90% | 99.5% and 99.3% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| scan chains | every flop on a chain, flush through all | 8 chains, flush passes | `make scan-flush` |
| planned size | about 20,000 placed instances (limit 30,000 cells) | 21,023 placed cells (19,902), 14,095 synthesized, 13,041 logic cells | sign-off placement, size |

## Status

Signed off as release 1.5 (run 21): 30 checks passed, none open, no
`signoff/pending` rows, and our own checks passed on the same build:
floorplan, utilization and spare cells, the clock tree against the release's
bars, the reset trees with their transitions, read-back of the hand-off views,
scan flush through all eight chains, four-state reset on the RTL and the final
netlist, equivalence of the final netlist with the RTL, and memory BIST fault
injection on the RTL and the routed netlist, each seen to fail on a bad input.
`make ci` passes on the commit that carries this README.

The outline was fixed at RTL freeze from the placed, scan-inserted design of
release 1.0 at 53%: the die is 1,085.30 by 1,736.48 um (1,884,602 um2). The
design places about 20,000 instances with LOOP_COUNT at 12 and the memory
BIST, the largest the specification allows. The first estimate of 31,000
assumed twice the logic for each flop that the design needs, and nothing was
added to reach it (*Osier-APG plan*, Core size).

Open or not checked, each with its reason:

* The insertion keeps 0.05 ns under its bar of 2.45 ns. It is set by the
  latest band without balance buffers, the address band (2.39 ns), whose
  tree waits for the BIST controller's gate and its 203 registers; the ECO
  can only give up buffers that an earlier stage inserted. One tree buffer of
  the band trees stays outside its band after legalization (run 20).
* The balance is set on extracted wires by the ECO, in whole buffers of about
  0.12 ns with a last cell sized to within 0.01 to 0.05 ns. The band
  estimates before routing were not calibrated against the extracted wires.
* Power rose by 0.93 mW to 16.04 mW for the 148 balance buffers and the
  reset trees at their built sizes. The whole-run figure counts SRAM accesses
  low: the check weighs an SRAM's access energy by the product of its enable
  pins' duties, which come from one net, so over a partly idle run an access
  counts at about the square of its duty. Measured in two windows (the ring
  configuration and the pattern stream), release 1.5 draws 10.94 and
  55.95 mW, 23.20 mW time-weighted (22.28 mW in release 1.4, run 20 on the
  development build of the release layout). The goal holds by either figure,
  and the integration notes budget the chip by the windows. The BIST run's
  power and IR drop were not measured for release 1.5 (release 1.4: 29.7 mW by
  the check, an estimate of 42 mW).
* The fault bench cannot see A_WEN stuck at 1 on u_scr_row, u_scr_col,
  u_pat_wr and u_pat_exp: the collar drives the expected word on the data
  pins during a read, so the write-through returns it (design review R62).
  Driving its complement would find it, which is an RTL change and not part of
  releases 1.4 and 1.5. The other stuck-active enables are redundant by the
  wrappers' wiring. Results of A_WEN and A_MEN stuck at 0 on the logs are
  identical, as are those of B_MEN and B_REN, and the bench tells them apart
  only by its own lines. The halt cases' latencies (100 cycles from the ring,
  60 from fmt_fail) were calibrated on this design; if they change, the cases
  end as undecided, not as passing.
* The memory BIST does not reach the functional pins of u_mc0 and u_mc1,
  A_CLK among them; only the chip's functional test covers them. Only one
  compare XOR is forced in the fault bench, the others rest on the compare
  test's count, and no fault case meets a reset.
* The benches bound the BIST's run length by polling from the ring (about
  17 cycles); the fault bench reads the exact 11,288 cycles inside the
  design. Scan capture with the BIST pins held low is not simulated.
* A refresh that comes due while a start write is carried out, which the RTL
  holds, cannot be produced from the ring and is not tested.
* The sign-off configuration does not list the spare cells under `[[allow]]`.
  Its structure check finds no constant output or unread input in them, and
  an entry that matches no finding fails that check, so a comment in the
  configuration describes them instead.
* Metal density is not part of the block's sign-off, and the block has no
  metal fill. On release 1.4's GDS the kit's density rules passed on Activ,
  GatPoly and Metal1 and failed on Metal2 to Metal5 and TopMetal1 (Metal5
  10.6% against 35%, run 19); they were not run on release 1.5's. The chip's
  fill must bring them into range, and timing with fill was not extracted.
* Releases 1.0, 1.1 and 1.2 still build from their commits, but their
  sign-off's lock check now fails, since it compares them with today's locked
  files: the power goal of release 1.2 and the testbench of release 1.3.
  Release 1.3's and 1.4's commits passed it when they were released.
* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns). `flow/settings.tcl` keeps them beside the release's bars, but
  `make check-clock` tests the bars alone, which lie below them, so the limits
  hold through the bars.
* One drawn mutant survives, the same as in release 1.1 (the mailbox busy
  flag cleared one clk_ring edge late when a MB_GO meets the answer). No read
  can see the difference, as *Osier-APG interface*, Mailbox shows.
* The halt cause test cannot tell a START taken at the edge of a halt request
  from one taken an edge earlier (design review R27).
* A gate on `busy` for the 778 pipeline registers, estimated at 4.10 mW, was
  not built, since the goal was met without it.
* Figures at the fast corner that involve SRAM pins rest on the kit's fast
  SRAM Liberty, characterized at -55 C. The flow holds those pins 0.06 ns
  above the other endpoints for it; the bound assumes that an input's hold
  time does not grow faster with temperature than from the fast to the
  typical view.
* scan_mode has no timing arc in any Liberty model, because it is static in
  test mode. The integration notes state when it must settle.

## Building and testing

The test command is `make ci`. It runs synthesis and the layout through scan
stitching with its gates (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), the equivalence
check of that netlist against the RTL, the sign-off command's early run on the
stitched layout and its function checks (lock, design, bench, coverage,
mutants), the floorplan and spare cell check, and the scan and four-state
checks, each with its self-test, and the memory BIST fault injection on the
RTL with its self-test. It takes about two minutes.

`make signoff` builds the layout from synthesis to the ECO, writes the
hand-off views, runs the whole sign-off, then our own checks: utilization,
floorplan and spare cells, the clock tree against the release's bars
(`make check-clock`), the reset trees (`make check-reset`), read-back of the
views,
scan flush, four-state reset, equivalence, and the memory BIST fault
injection on the RTL and the routed netlist (`make mbist-faults`). `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `synth`,
`place`, `cts`, `route`, `eco` (the routed and repaired layout), `views`,
`check-views`, `bench`, `check-clock`, `clock-picture` (the routed clk_pg
tree, `runs/clock_tree.png`), `scan-flush`, `xcheck-netlist`, and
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
| `model/` | reference model of the beat stream and of the memory BIST |
| `tests/cases/` | case files and their generator, and a bad floorplan for the floorplan check |
| `tests/mbist/` | the project's SRAM models with injectable faults, and the fault bench |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's SDC |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, spare cells, clock tree, routing, ECO and view scripts, with `settings.tcl` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | floorplan check, CI driver, layout and clock tree pictures, power breakdown, scan chain breaker for the self-test, memory BIST fault injection, the SRAM pins' hold margin |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, GDS step |
| `doc/` | plan, interface, design review, integration notes |
