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

## Release 1.3

Release 1.3 adds a memory BIST, because release 1.2 handed the chip eight
SRAMs that no manufacturing test reached: their BIST inputs were tied off,
scan stopped at their pins and the ring could write them but not read them.
The chip's test program now starts a run over the ring and reads the result
back, in functional mode at 133 MHz. Ports, registers other than the three
new ones, behaviour, modes, outline, pins and every release 1.2 target stay
as they were, and the workload never starts the BIST.

* `apg_mbist` runs March C- on a solid and a word-alternating background,
  then a masked-write element, on two groups of four SRAMs: 11,288 cycles,
  84.7 us. MBIST_STATUS gives a fail bit per memory and the count of failing
  reads, MBIST_FAIL the first failure (memory, element, background, address).
* `apg_mbist_collar`, one at each SRAM port, drives the port and compares
  read data one cycle after it is registered. Six SRAMs are tested through
  their functional pins, the two microcode SRAMs through their own BIST pins,
  whose A_BIST_CLK shares the A_CLK net.
* A compare test inverts one expected bit of every read, so a good part must
  count all 22,528 reads as failing: it tests every compare, fail wire and the
  counter.
* The mailbox refuses a start while beats are in flight or refresh is on, and
  every write during a run. Refreshes owed during a run wait for its end.
* Each collar is held to the rows in front of its macro's pins, by query
  from the placed pins, and the controller to a box by the configuration
  registers. The clock tree takes the new clock pins within the 2.7 ns and
  0.6 ns limits, and u_mc0's early clock is bounded by the skew limit.
* The register gates are no longer held open in reset: every register behind
  them has an asynchronous reset, and the benches start each reset with an
  edge (design review R47).
* `make mbist-faults` injects 52 faults into the project's own SRAM models
  and finds each one, with the first failure that the reference model
  predicts, on the RTL and on the routed netlist.

*Osier-APG plan*, Memory BIST, gives the design and its area, and the
integration notes the test program, its power and what it leaves uncovered.

Release 1.3 is commit 19c5fde. `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it gave SIGNOFF PASS under the release bars (run 17,
32.8 minutes), and every own check passed, `make mbist-faults`
included. Later commits change only documents and run records.

Run 16 built an earlier commit of release 1.3 (c923f1e) and passed under the
same bars, but left the BIST controller spread over the die, so it is not the
release. Earlier releases are named by their commits and build from their own
checkouts with `make signoff SIGNOFF_FLAGS=--release`: release 1.2 is cb32f8f
(run 14), release 1.1 235011c (run 10, a metal-only change on the base
85e809c, run 08) and release 1.0 2f2d25c (run 07). `runs/index.rst` lists
each release with its run and verdict.

## Targets and results

Figures come from run 17 (release 1.3, commit 19c5fde) unless the row
names another run. The sign-off limits are in `signoff/osier_apg.limits.toml`.

| target | limit | result | source |
|---|---|---|---|
| power on the workload, typical corner, whole run | <= 25.5 mW | 15.15 mW (release 1.2: 14.63); 22.32 mW by the configuration and stream windows | sign-off power and goal; windows: run 17 |
| clk_pg at 7.5 ns, setup at slow (1.08 V, 125 C), 5% OCV, 225 ps uncertainty | slack >= 0 | +0.126 ns (release 1.2 +0.314); microcode loop +0.175, BIST compare +0.162, capture +0.221 ns | sign-off slack |
| clk_ref 20 ns, clk_ring 40 ns, setup (600 ps, 1.2 ns uncertainty) | slack >= 0 | met | sign-off slack |
| hold at fast, 50 ps uncertainty | slack >= 0 | +0.094 ns (release 1.2 +0.131), at an SRAM input | sign-off slack |
| clock-gating checks, func and shift | slack >= 0 | setup +0.760 ns at slow, hold +0.323 ns at fast (82 register gates and the root gate) | sign-off slack |
| scan shift mode, all clocks 40 ns | slack >= 0 | setup +14.31 ns, hold +0.094 ns | sign-off slack |
| formatter link, east: output 3.0 ns, input 3.4 ns | budgets held | met | sign-off sdc, slack, clocks |
| ring, north: 20 ns in and out; sync_in 9 ns | budgets held | met | sign-off sdc, slack |
| clk_pg insertion from the pin, over every clock pin (A_BIST_CLK included) | <= 2.7 ns | 2.340 ns slow, 0.993 ns fast | `make check-clock` |
| skew in each domain, registers and macro clock pins, gated and ungated | <= 0.6 ns | clk_pg 0.317, clk_ref 0.022, clk_ring 0.008 ns (slow) | `make check-clock` |
| recovery and removal, three reset trees, both corners | slack >= 0 | recovery +0.86 / +4.73 ns, removal +0.79 / +0.29 ns (slow / fast) | sign-off slack |
| halt to last gated edge | <= 4 cycles | 2 cycles, on the RTL and the routed netlist | testbench `stop_restart`, sign-off gatesim |
| stop-restart test, 20 halts in 50,000 cycles | same stream, no late refresh | pass on RTL and routed netlist | testbench, sign-off gatesim |
| halt cause in STATUS[11:10] | as specified | pass on RTL and routed netlist | testbench `halt_cause`, sign-off gatesim |
| memory BIST result, compare test, refused requests, halts and resets in a run | as specified | pass on RTL and routed netlist | testbench `mbist`, `mbist_rules`, sign-off gatesim |
| memory BIST finds each injected fault with its memory and first failure | 52 of 52 | 52 of 52 on RTL and routed netlist | `make mbist-faults` |
| memory BIST run | as specified | 11,288 cycles, 84.7 us; 29.9 mW by the power check (42 mW estimated), IR drop 0.160% | run 17 |
| sustained link throughput | 1,000 beats per 1,000 cycles | 1,000 | testbench `workload`, sign-off goal |
| outline, 1.6:1, fixed at RTL freeze | die area 1,884,500 to 1,884,700 um2 | die 1,085.30 x 1,736.48 um (1,884,602 um2) | sign-off goal |
| utilization, placed scan design before the tree | stated | 54.0% (51.6% in release 1.2; the BIST adds 44,395 um2), spare cells 0.22% apart | `make check-floorplan` |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as stated | met | sign-off routing, `make check-floorplan` |
| static IR drop per rail | <= 3% (block share 1%) | 0.073% (0.88 mV) on the workload | sign-off ir |
| DRC and LVS, IHP decks without waiver | clean | 0 markers, LVS match | sign-off drc, lvs |
| antennas, kit rules and the stricter driver count | ratio <= 200 | no marker (31 rules, 6.5 min, run 17) | sign-off antenna; the kit's antenna deck with the stricter count |
| coverage of lines and branches | >= 90% | 99.5% and 99.3% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the mutants drawn in the BIST were caught | sign-off mutants |
| scan chains | every flop on a chain, flush through all | 8 chains, 3,172 flops, flush passes | `make scan-flush` |
| planned size | about 20,000 placed instances (limit 30,000 cells) | 20,114 placed cells, 14,095 synthesized, 13,041 logic cells | sign-off placement, size |

## Status

Signed off as release 1.3 (run 17): 30 checks passed, none open, no
`signoff/pending`, and our own checks passed on the same build: floorplan,
utilization and spare cells, clock insertion and skew, read-back of the
hand-off views, scan flush through all eight chains, four-state reset on the
RTL and the final netlist, equivalence of the final netlist with the RTL, and
memory BIST fault injection on the RTL and the routed netlist, each seen to
fail on a bad input. `make ci` passes on the commit that carries this README.

The outline was fixed at RTL freeze from the placed, scan-inserted design of
release 1.0 at 53%: the die is 1,085.30 by 1,736.48 um (1,884,602 um2). The
design places about 20,000 instances with LOOP_COUNT at 12 and the memory BIST, the largest the
specification allows. The first estimate of 31,000 assumed twice the logic
for each flop that the design needs, and nothing was added to reach it
(*Osier-APG plan*, Core size).

Open or not checked, each with its reason:

* The whole-run power figure counts SRAM accesses low. The check weighs an
  SRAM's access energy by the product of its enable pins' duties, which come
  from one net, so over a partly idle run an access counts at about the
  square of its duty. Measured in two windows (the ring configuration and the
  pattern stream), release 1.3 draws 22.32 mW and release 1.2 21.80 mW. The
  goal holds by either figure, and the integration notes budget the chip by
  the windows. The BIST run's own figure (29.9 mW) is low for the same
  reason; the integration notes give an estimate of 42 mW.
* The sign-off configuration does not list the spare cells under `[[allow]]`.
  Its structure check finds no constant output or unread input in them, and
  an entry that matches no finding fails that check, so a comment in the
  configuration describes them instead.
* Metal density is not part of the block's sign-off, and the block has no
  metal fill. On release 1.3's GDS the kit's density rules pass on Activ,
  GatPoly and Metal1 and fail on Metal2 to Metal5 and TopMetal1 (Metal5 10.3%
  against 35%, run 17). The chip's fill must bring them into range, and timing with
  fill was not extracted.
* Releases 1.0 and 1.1 still build from their commits, but their sign-off's
  lock check now fails: it compares their limits with today's locked limits,
  which gained the power goal in release 1.2. Release 1.2's commit passes it
  (checked on clean clones of 2f2d25c, 235011c and cb32f8f).
* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns), so `make check-clock` holds them.
* One drawn mutant survives, the same as in release 1.1 (the mailbox busy
  flag cleared one clk_ring edge late when a MB_GO meets the answer). No read
  can see the difference, as *Osier-APG interface*, Mailbox shows. Every
  mutant drawn in the BIST was caught.
* The memory BIST does not reach the functional pins of u_mc0 and u_mc1,
  A_CLK among them; only the chip's functional test covers them.
* The fault list has no stuck enable or clock pin and no stuck A_BM at 0,
  whose result would depend on the SRAMs' power-up content; only one compare
  XOR is forced, the others rest on the compare test's count. No fault case
  meets a halt or a reset.
* The benches bound the BIST's run length by polling from the ring (about
  17 cycles); the fault bench reads the exact 11,288 cycles inside the
  design. Scan capture with the BIST pins held low is not simulated.
* A refresh that comes due while a start write is carried out, which the RTL
  holds, cannot be produced from the ring and is not tested.
* Setup fell from +0.314 ns to +0.126 ns, and the microcode loop to +0.175 ns:
  its read data carry the capture registers' loads, and the larger tree
  leaves u_mc0 less lead on pc within the skew limit (runs 15 and 17).
* Recovery fell from +1.86 ns to +0.86 ns at slow: repair strung 12 buffers
  in series on one branch of the clk_pg reset tree. It passes, and the branch
  was not rebuilt (run 17).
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
checks, each with its self-test, and the memory BIST fault injection on the
RTL with its self-test. It takes about two minutes.

`make signoff` builds the layout from synthesis to the ECO, writes the
hand-off views, runs the whole sign-off, then our own checks: utilization,
floorplan and spare cells, clock insertion and skew, read-back of the views,
scan flush, four-state reset, equivalence, and the memory BIST fault
injection on the RTL and the routed netlist (`make mbist-faults`). `make signoff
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
| `model/` | reference model of the beat stream and of the memory BIST |
| `tests/cases/` | case files and their generator, and a bad floorplan for the floorplan check |
| `tests/mbist/` | the project's SRAM models with injectable faults, and the fault bench |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's SDC |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, spare cells, clock tree, routing, ECO and view scripts, with `settings.tcl` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | floorplan check, CI driver, layout picture, power breakdown, scan chain breaker for the self-test, memory BIST fault injection |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, GDS step |
| `doc/` | plan, interface, design review, integration notes |
