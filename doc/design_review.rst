Design review
=============

Each row is a case that was worked through the plan step by step and failed.
The plan now carries the fix. Rows R1 to R11 come from the review of the plan
before design work, and rows R12 to R15 from a second review of the plan.
Rows R16 to R20 were found by the testbench, by review of the RTL and by
sign-off while the design was built, and rows R21 to R24 by a review of the
signed-off layout and while closing its findings. Rows R25 to R31 come from
working the halt cause bits of STATUS through each case where requests meet,
and *Osier-APG interface*, Halt and restart carries their fixes. Rows R32 and
R33 were found while the change was made in metal. Rows R34 to R36 come from
working the clock gates and SRAM read enables of release 1.2 through reset,
scan, the tree and the enables' timing, and rows R37 and R38 from the review
of release 1.1. Rows R39 to R46 come from the review of the plan for the
memory BIST of release 1.3, row R47 from the review of release 1.2, and rows
R48 to R56 from a review of the BIST's specification before its RTL. Rows R57
to R62 come from reading the paths of release 1.3 for release 1.4, and rows
R63 to R68 from tracing release 1.4's clock tree and the layouts of run 20.
Rows R69 to R72 come from reading release 1.6's read word against the
specification and from its metal-only ECO (run 22), and rows R73 to R82 from
reading release 1.7's scan test protocol against the plan, the shift mode's
constraints and the chains of the routed netlist. Rows R83 to R94 come from a
review of the plan for the SRAM test logic of release 1.8 before its RTL was
written, and rows R95 to R106 from reading release 1.9's at-speed protocol
against the plan, the atspeed mode's constraints and the routed netlist
before the transition patterns were generated. Rows R107 to R114 come from a
review of the crosstalk analysis of release 1.10 against the plan, the three
modes' constraints and the routed netlist, with the clk_pg trunk and a leaf
beside a data bus, the microcode SRAMs' address nets, the clk_pg reset tree,
the root gate's enable, the worst hold path, the atspeed mode's worst path
and a crossing's first stage worked through. Rows R115 to R124 come from a
review of the glitch check's switching windows against the plan, the three
modes' constraints and the window and required-time tables of release 1.8's
layout, with two clock gate enables, the root gate's enable, data nets that
reach a flop through logic, the exceptions, the wrap-around of windows past a
period, the slow corner's glitch width and the reset cone worked through.
Rows R125 to R129 come from a review of the reset crossing change of release
1.11, with each reset alone at every phase of each crossing handshake,
power-up from an unknown state, scan mode and clk_pg periods up to 20 ns
worked through the RTL. A run named
``+test=NAME`` is a run of the top-level testbench. The runs for R8, R10 and
R11 are flow runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - fmt_ready fell at the edge where beat n was shown, but its registered
       copy was still 1. Beat n + 1 overwrote beat n in the port registers
       and was taken twice once ready rose again.
     - serious
     - fmt_ready drives the port register hold and the skid buffer directly,
       through a tree of about 175 loads inside the input budget. The beat in
       flight goes into the two-entry skid buffer.
     - ``+test=link``
   * - R2
     - A halt whose last gated edge met fmt_ready low loaded an empty beat
       over the beat not yet taken, so the restarted stream lacked it.
     - serious
     - fmt_valid has its own register, cleared at the last gated edge. A beat
       not taken stays in the port registers and is shown first after the
       restart.
     - ``+test=stop_restart``
   * - R3
     - The synchronizer of the refresh due count was on the gated tree and
       froze during a stop. The owed flag came two or three edges after the
       restart, so newly fetched instructions left ahead of owed REF beats.
     - serious
     - Each refresh due toggles a level that the free-running branch
       synchronizes and counts, so the owed flag is current at the first
       gated edge.
     - ``+test=stop_restart``
   * - R4
     - The PRBS stepped on every accepted beat. A REF in the write pass moved
       every later word by one step, refreshes fell elsewhere in the read
       pass, and PRBS compares failed on a good device.
     - serious
     - The write PRBS steps only on beats that take a PRBS word (see R12),
       the expect PRBS only on compare beats whose logged background is PRBS.
       The reseed bit is logged.
     - ``+test=workload``
   * - R5
     - After END the sequencer went idle with the last READ_LATENCY reads
       still in the log. They were never compared, and the next START
       compared their stale entries with fmt_cmp set.
     - serious
     - READ_LATENCY drain NOP beats follow END. START clears the compare
       flags, so fmt_cmp stays low until READ_LATENCY beats are logged.
     - ``+test=limits``
   * - R6
     - The clk_pg end of the ring handshake was on the gated tree. A halt froze
       a ring write in flight, so the ring hung for the whole stop or a write
       reported as refused took effect at the restart, and a frozen ring halt
       stopped the pattern again.
     - serious
     - The clk_pg end is on the free-running branch and the ring halt goes
       straight to the gate controller. Writes are NOT_READY with no effect
       while the gate is closed or closing. STATUS is always answered.
     - ``+test=ring``
   * - R7
     - rst_ref_n alone restarted the interval count, so the next refresh fell
       due up to two intervals after the last one. Its clear of the Gray due
       count changed two bits at once, and the clk_pg side could owe
       spurious refreshes.
     - serious
     - A toggle per refresh due replaces the count. The release makes one
       refresh due at once, so a gap is at most one interval plus the reset.
       The reset can add one owed refresh and never loses one.
     - ``+test=resets``
   * - R8
     - The free-running branch was clocked at about 0.3 ns against 2.5 ns at
       the gated leaves. That is 2.2 ns of skew against the 0.6 ns limit,
       and about -2.1 ns of hold from the gate controller into gated
       registers.
     - serious
     - The free-running branch is balanced to the gated leaves. Only the root
       gate's clock pin is early, and its enable path keeps about 4.5 ns.
     - clock tree skew report over the whole clk_pg domain, and fast-corner
       hold in sign-off
   * - R9
     - REF beats count toward READ_LATENCY and fall on different beats in a
       stopped and an uninterrupted run, so a beat-by-beat comparison with
       REF removed failed on expected words.
     - moderate
     - The test compares command, address and write data of the non-REF
       beats, and checks each expected word, mask and compare flag exactly
       READ_LATENCY beats after its read, counting every beat.
     - ``+test=stop_restart``
   * - R10
     - With u_mc0 flush with the southwest corner, no rows lay within 100 um
       of a corner pin for the root gate. Metal5 is horizontal and the macros
       block Metal1 to Metal4, so the trunk could not climb north over them.
     - moderate
     - clk_pg enters on the west edge at the sequencer channel (y 150 to
       270), with the root gate at the channel's west end. The trunk runs
       east on Metal5 and north on Metal4 through the east strip.
     - floorplan check of pin sides, and the clock tree report of root gate
       distance and insertion
   * - R11
     - The core was sized from the area before scan. Scan adds 16.3 um2 a
       flop (about 45,700 um2), so the placed design read 55% and the log
       band's halo reached into the north strip.
     - moderate
     - Utilization is measured on the placed, scan-inserted design before
       the clock tree. The outline was frozen from that measurement at
       1,074.72 x 1,719.90 um of core (53.0%) and the bands recomputed.
     - placement utilization check
   * - R12
     - The write PRBS stepped on every beat whose instruction selected the
       PRBS background, reads included. In an element that reads and then
       writes each address with PRBS data, the reads moved the write words
       on while the expect PRBS did not, so the next read pass failed on a
       good device.
     - serious
     - The write PRBS steps only on WR beats whose background is PRBS. Other
       beats that select PRBS show the next write's word and do not step.
     - ``+test=link`` (a read-then-write march against a DRAM image)
   * - R13
     - ``advance`` was the registered fmt_ready. A formatter that waits for
       fmt_valid before raising fmt_ready never got a beat, so the link hung.
       After a restart the port shows no beat in the first gated cycle, the
       stale ``advance`` let one more beat into a full skid buffer, and that
       beat was lost when fmt_ready next fell.
     - serious
     - ``advance`` is 1 when the link will hold two beats or fewer after the
       edge, so the pipeline fills with fmt_ready low and the link never
       holds more than three.
     - ``+test=link`` for the hang, ``+test=stop_restart`` for the restart
   * - R14
     - rst_pg_n came while the gate was closed. The release flop of the gated
       reset synchronizer had no clock, so the clk_pg domain stayed in reset
       until a sync_in pulse, and an asynchronous reset of the gate enable
       would have cut a runt pulse.
     - serious
     - gate_en has no asynchronous reset. A two-flop synchronizer of
       rst_pg_n on the free-running clock sets it and the controller state
       synchronously, so the gate opens with a full-width edge within 3
       cycles and the gated synchronizer releases.
     - ``+test=resets``
   * - R15
     - fmt_fail was sampled as a level on the gated clock. A flag still high
       at the last gated edge was held through the stop, so the restart
       either halted again at once or was held off by the pending request.
     - serious
     - fmt_fail is sampled on the free-running clock, only its rising edge
       with the gate open is a request, and requests while closing or closed
       are ignored.
     - ``+test=limits`` (fail flag held through a restart),
       ``+test=stop_restart``
   * - R16
     - Found in implementation. After a pattern ended, LATENCY was raised
       while idle. Refresh beats inserted while idle then compared log
       entries of the ended pattern and showed stale compares.
     - serious
     - A beat compares only while the sequencer runs or drains. The
       interface states that idle beats show fmt_cmp low.
     - ``+test=link``
   * - R17
     - Found in implementation. rst_ring_n cleared the mailbox request toggle
       but kept MB_ADDR, so with the toggle at 1 the clk_pg end saw a request
       and repeated the last access, a START for example.
     - serious
     - rst_ring_n clears the write flag of MB_ADDR, so the request that a
       reset can cause is a read, which has no effect. Address and data keep
       their values, so a sample taken at the reset edge cannot mix bits.
     - ``+test=resets``
   * - R18
     - Found in implementation. The gate controller's state was cleared
       asynchronously by the free-running reset synchronizer, so an rst_pg_n
       assertion changed the gate enable flop's input between clock edges,
       next to the root gate.
     - moderate
     - The state in the cone of the gate enable is cleared synchronously
       from the reset detector. Every input of the enable flop changes only
       at clock edges.
     - ``+test=resets`` (rst_pg_n during a stop)
   * - R19
     - Found in implementation. Five scan chains ended on pipeline flops
       without a reset, so their scan outputs were unknown after reset in
       functional mode.
     - moderate
     - The stitch moves a flop without a reset away from the chain end, as
       it does a synchronizer first stage.
     - four-state check on the netlist (``make xcheck-netlist``)
   * - R20
     - Found in implementation. Sign-off missed setup at slow by 0.013 ns
       from u_mc0 read data to pc, where the SRAM's clock arrived 0.25 ns
       after pc's.
     - moderate
     - The microcode SRAMs take their clock one buffer earlier than their
       leaf buffer gave it. That helps the paths from their read data and
       costs the paths from registers into them the same amount of setup
       (R21).
     - sign-off slack on the final layout
   * - R21
     - Found in review of the layout. R20's record said the paths into u_mc0
       and u_mc1 only gain from the earlier capture. That holds for hold. In
       setup every register-to-SRAM input path loses the 0.23 to 0.32 ns.
     - minor
     - No change to the design. The plan and the record are corrected, and
       the review report gives the worst of these paths at each corner
       (+2.21 ns setup at slow, +0.053 ns hold at fast in run 06).
     - ``make review-report`` on the final layout
   * - R22
     - Found in review of the layout. The placer put the root gate's enable
       register near the middle of the block. Its 1,785 um net from a size-1
       flop reached the gate with a 1.7 ns transition at slow.
     - moderate
     - The enable register and the logic before it are held to a region
       beside the gate. The net is 236 um with a 0.21 ns transition, and the
       gating check keeps +4.74 ns setup at slow and +0.86 ns hold at fast.
     - ``make review-report``, sign-off slack and clocks
   * - R23
     - Found in implementation of R22. With the new placement one slab of
       clk_pg flops, stitched as chain 4, held only pipeline flops without a
       reset, and the stitch stopped.
     - minor
     - A slab with no flop that may end a chain takes the nearest such flop
       from another slab of its clock, in exchange for its own last flop.
     - scan flush and four-state check on the netlist
   * - R24
     - Found in implementation of R22. The new placement left a ripple-carry
       path of the X address ALU at +0.06 ns of setup, and the ECO repaired
       only failing paths.
     - minor
     - The ECO also repairs setup while it keeps less than 0.10 ns, with a
       margin of 0.15 ns.
     - sign-off slack on the final layout
   * - R25
     - A fmt_fail rise and a ring halt were taken at one edge. A cause field
       that names one source would show only the first in some fixed order,
       and software would miss the other.
     - moderate
     - Each source has its own sticky bit (STATUS[10] for fmt_fail, STATUS[11]
       for CTRL.halt), and requests from both at one edge set both.
     - ``+test=halt_cause`` (both at one edge, placed from the measured ring
       halt delay)
   * - R26
     - A ring halt arrived one or two edges after a fmt_fail halt, while the
       gate was closing or closed. A bit that followed its source's request
       would name a source that did not stop the pattern.
     - moderate
     - A bit is set only by the request the controller takes, at the edge
       where CLOSING begins. A request that meets CLOSING or CLOSED sets
       nothing.
     - ``+test=halt_cause`` (each source one and two edges behind the other,
       and each during a stop)
   * - R27
     - A halt request came at the edge where a START write is carried out. A
       START taken there would clear the bits at the edge that sets one, and
       software would be told OK for a pattern that stopped before its first
       beat.
     - serious
     - Every write is answered NOT_READY while a halt is requested, so the
       START is not taken, the source's bit is set and the other keeps its
       value.
     - ``+test=halt_cause`` sweeps the fmt_fail rise across the START. It
       checks that OK comes with STATUS[11] cleared and NOT_READY with it
       kept, but cannot tell the edge of the write from the edge after it
   * - R28
     - A halt was taken at the edge after an accepted START. A clear taken one
       edge late, from the sequencer's start pulse, would meet that set and
       lose the bit.
     - moderate
     - The accepted START write clears the bits at its own edge, as it clears
       owed_overflow.
     - ``+test=halt_cause`` (a START answered OK and then a halt must leave
       STATUS[10] set)
   * - R29
     - A reset of the ring or of clk_ref alone during a stop. Bits cleared by
       every reset would lose the cause when the host resets its own domain
       before it reads STATUS.
     - minor
     - Only a START answered OK and rst_pg_n clear the bits.
     - ``+test=halt_cause`` (rst_ring_n and rst_ref_n alone, in a stop and
       while running)
   * - R30
     - STATUS was read during a stop, the one time software needs the cause.
       A cause kept in the gated domain and read only once the pattern runs
       again would come too late to decide on the restart.
     - moderate
     - The bits sit with the gate controller on the free-running branch and
       STATUS is answered with the gate closed (as R6).
     - ``+test=halt_cause``, ``+test=stop_restart`` (each of its 20 halts)
   * - R31
     - rst_pg_n came during a stop. Bits cleared through the gated reset
       synchronizer would clear only once the gate opened, so a read in the
       first cycles after the release could show the old cause.
     - minor
     - The bits are cleared asynchronously by the free-running reset
       synchronizer of the gate controller, as rst_pg_n falls.
     - ``+test=halt_cause`` (rst_pg_n alone in a stop)
   * - R32
     - The first metal-only patch took its set term from a NOR3 read as the
       halt request. That net is the idle gate without an edge, and the final
       netlist differed from the RTL in both new registers.
     - serious
     - The RTL sets the bits from the request the controller takes (the next
       state of closing), which differs only while rst_pg_n holds them in
       reset, and the patch reads closing's D pin.
     - equivalence of the final netlist, sign-off equiv and rtl (run 09)
   * - R33
     - The patch's inverter of closing's next state stood 400 um from the
       size-1 NOR4 that drives it, and the slew at slow reached 2.534 ns
       against 2.507.
     - moderate
     - The inverter is taken from the spare group beside the NOR4 and drives
       the long net itself.
     - sign-off electrical (run 09)

   * - R34
     - The configuration registers were behind closed gates while the clk_pg
       reset was asserted. The reset is asynchronous, but the simulator saw no
       reset edge with the reset low from time zero, and LATENCY read 0 after
       reset where 8 is specified.
     - serious
     - The gates of registers with a reset are also enabled while the reset
       is asserted, so the reset values load on clock edges as well.
     - ``+test=ring`` (reset values of every register), ``+test=resets``,
       sign-off bench and gatesim
   * - R35
     - Built in one pass with the tree above them, the gates' branches were
       not balanced against the ungated registers. The tree was balanced to
       the gates' clock pins, and clk_pg reached 3.20 ns of insertion and
       1.45 ns of skew at slow.
     - serious
     - The flow places each gate at its registers and builds the gates'
       branches first, then the tree above them, which balances the gate and
       its branch: 2.32 ns and 0.29 ns.
     - ``make check-clock`` (run 13)
   * - R36
     - A gate's enable is timed at the gate's clock pin, which sees the edge
       one branch earlier than its registers, so an enable has less time
       than the multiplexer it replaces. The port registers' enable comes
       from fmt_ready, whose input budget leaves 4.1 ns of the cycle.
     - moderate
     - Each gate stands at its registers, so its branch is short. The worst
       clock-gating check keeps +0.84 ns of setup at slow (a configuration
       gate's decode) and +0.23 ns of hold at fast, in both modes (run 13),
       and +1.28 ns and +0.21 ns at release (run 14).
     - sign-off slack, gating checks in func and shift (runs 13 and 14)
   * - R37
     - The flow settings left decap cells out of the fill because they break
       M1.b, and no run showed it.
     - minor
     - A layout filled with decap cells passed the kit's DRC deck, main and
       extra rules, with no marker. The cells' Metal1 stays 0.13 um inside
       their edges and the router draws no Metal1 wire. The flow now fills
       with sg13g2_decap_8 and decap_4 where they fit: 1,645 pF between the
       rails, 36.6 uW of leakage.
     - run 12, and sign-off drc of release 1.2 (run 14)
   * - R38
     - The README and the run records named releases by tags, and the landed
       repository holds no tags.
     - minor
     - Every release is named by its commit, and the run table lists each
       release's commit, run and verdict. Each commit was checked to be in
       the landed history.
     - the release table of the run records
   * - R39
     - A pattern ended with READ_LATENCY 8 and fmt_ready low, so drain
       beats were still in the pipeline. A BIST start taken because the
       sequencer was idle raised the log SRAMs' BIST enables, the trailing
       beats' log writes were lost and their expected-side reads returned
       March data: fmt_cmp high with a garbage word, a false fail and a
       halt. Refreshes due during the run could also send REF beats.
     - serious
     - A start is accepted only with the sequencer idle, no beat in the
       pipeline, the skid buffer or the port registers, no refresh owed and
       REF_CTRL.enable clear; every write is REFUSED during a run, and owed
       refreshes are held until it ends.
     - ``+test=mbist_rules``
   * - R40
     - The collar compared read data in the read's own cycle. A 256x64
       macro spreads its read data pins over 763 um, so XOR, OR tree and
       repeaters needed about 1.9 ns against the 1.68 ns left after the
       access.
     - serious
     - The compare works from registered read data one cycle after the
       read: the functional registers beside the macros where they take the
       bit unchanged, and capture registers at the pins for the rest (193).
       The compare paths and the microcode loop are reported apart.
     - sign-off slack, run 17 (compare +0.162 ns, capture +0.221 ns,
       microcode loop +0.175 ns)
   * - R41
     - The plan claimed the BIST fit under 53% of the frozen outline; per-
       collar control registers and syndromes alone came to 53.25%.
     - serious
     - Control is registered once per group, each collar returns one fail
       bit, and only the first failure is recorded. The area is counted and
       the utilization stated against the band: 54.0% with 44,395 um2 added,
       and the band's upper edge at 55%.
     - ``make check-floorplan`` (run 17)
   * - R42
     - The macros' internal BIST multiplexer switches address, data, mask,
       enables and clock, so a BIST through it never exercises the
       functional pins: an open on A_DIN[17] of u_pat_wr or on A_CLK of
       u_log0 passes.
     - moderate
     - The six memories fed from registers are tested through their
       functional pins, with the multiplexer in the wrapper and A_BIST_EN
       tied low. u_mc0 and u_mc1 keep the internal multiplexer, and their
       functional pins are listed as covered by the chip's functional test.
     - ``make mbist-faults`` (a stuck functional pin of each of the six)
   * - R43
     - A stuck-at-0 on one XOR of a collar hides every fault in its column,
       and nothing tests the compare cone, which starts at unscanned macro
       outputs.
     - moderate
     - The compare is fed from scan flops, and the compare test inverts one
       expected bit of every read, so every read of every memory must fail
       and be counted.
     - ``+test=mbist`` (compare test), ``make mbist-faults`` (stuck XOR)
   * - R44
     - rst_pg_n during a run lowers A_BIST_EN within a cycle of an access,
       against the datasheet's one-cycle rule.
     - minor
     - Stated as the one exception, since the content is discarded; the
       wrapper's assertion is disabled while the clk_pg reset is asserted.
     - ``+test=mbist_rules``
   * - R45
     - The peak power of a run used the read energy.
     - minor
     - The write energy (63.4 pJ, 8.5 mW a memory at the typical corner) is
       used, and the run's power and IR drop are reported from its own
       activity.
     - BIST power run, run 17
   * - R46
     - The floorplan figures for the BIST's routes did not use the frozen
       core.
     - minor
     - The east strip is about 290 um wide and the longest controller to
       collar route about 2.4 mm, with a register stage at each end.
     - sign-off slack
   * - R47
     - The 73 register clock gates were held open while reset was asserted,
       for a simulator that sees no reset edge when reset is low from time
       zero. That put gates and a reset-to-enable path into silicon for a
       simulation start.
     - moderate
     - No silicon reason stands: every register behind those gates has an
       asynchronous reset. The term is dropped and the benches start each
       reset with a falling edge. Release 1.2's bench, which holds the
       resets low from time zero, fails on the new RTL (LATENCY reads 0),
       and the new bench passes.
     - run 15, every bench run
   * - R48
     - A reset of clk_ref alone during a run could make a refresh owed, and
       a REF beat would leave during the run, as would one that came due
       between the start's check and its edge.
     - serious
     - Owed refreshes are held during a run and while a start write is
       carried out, and leave after the run.
     - ``+test=mbist_rules``
   * - R49
     - A captured A_BIST_EN and read bit in scan capture would switch a
       macro's clock multiplexer and access it at one edge; the
       specification claimed shift writes no memory.
     - moderate
     - scan_en or scan_mode holds the BIST's pins low in shift and capture.
       The functional enables are not held, as in release 1.2, and the
       specification says so.
     - sign-off slack (shift mode), ``make scan-flush``
   * - R50
     - The BIST's clock gates stayed closed in reset, so with a reset low
       from time zero the BIST's registers started unknown in simulation.
     - moderate
     - The registers have asynchronous resets, and the benches start each
       reset with an edge (R47). The bench checks MBIST_STATUS and
       MBIST_FAIL read 0 after reset.
     - ``+test=mbist``
   * - R51
     - Capture registers placed at the centroid of a collar's pins would
       add about 380 um of wire to a read data pin of u_mc0, beyond its
       load limit.
     - moderate
     - Each collar is held to the rows in front of its macro's pins, so
       every capture register sits beside its pin.
     - sign-off electrical and slack
   * - R52
     - The area count left out the compare test's inversion and decode.
     - moderate
     - The area is taken from the placed design and stated with the band's
       upper limit (54.0% against 55%).
     - ``make check-floorplan`` (run 17)
   * - R53
     - A saturating fail count can never saturate, since a run has 22,528
       reads.
     - minor
     - The count does not saturate; the specification gives its maximum.
     - ``+test=mbist`` (compare test)
   * - R54
     - A_CLK of u_mc0 and u_mc1 is not reached by the BIST, and the log's
       A_REN was said to be gated although no read uses port A.
     - minor
     - A_CLK joins the listed pins of the microcode SRAMs, and the log's
       A_REN stays tied.
     - integration notes
   * - R55
     - Sections outside the BIST's still described release 1.2 (BIST inputs
       tied off, chain lengths, gate counts).
     - minor
     - Units, Clock gating and Scan chains give the BIST's wrappers, gates
       and chain lengths.
     - ``make check-floorplan``, ``make scan-flush``
   * - R56
     - The answer to a BAD write during a run, to a read of MBIST_CTRL and
       STATUS.busy during a run were not given.
     - minor
     - A write during a run is REFUSED where it would be BAD, MBIST_CTRL
       reads BAD, STATUS[0] stays 0.
     - ``+test=mbist_rules``
   * - R57
     - Setup repair after the clock tree rebuilt the clk_pg reset tree, and
       fanout and slew repair strung buffers onto it, 32 in series, so that
       recovery fell to +0.86 ns.
     - moderate
     - Each reset tree is built from its pins up by fanout and span, sized
       for pins and wire, and its nets are marked, so that repair can only
       size its buffers. A check holds each tree to its stated depth.
     - ``make check-reset``, runs 18 and 19
   * - R58
     - The trees of the gate controller's, clk_ref's and clk_ring's reset
       synchronizers were left to placement repair, with no stated depth (14
       buffers in series on the controller's).
     - minor
     - The same builder and check serve all four synchronizers.
     - ``make check-reset``
   * - R59
     - Hold repair could put a delay cell on an input that the microcode loop
       shares with a short path, and keep only positive setup (0.035 ns left
       on pc[2]).
     - moderate
     - Hold repair keeps the setup margin of its stage.
     - run 18, layout E
   * - R60
     - The fast SRAM views are characterized at -55 C against -40 C for the
       cells, which can hide a hold miss at the SRAM inputs.
     - moderate
     - The plan bounds the difference at 0.06 ns from the kit's views, and
       every SRAM clock pin carries that much more hold uncertainty wherever
       the flow repairs hold.
     - sign-off hold at the SRAM pins, run 19
   * - R61
     - u_mc0's clock pins shared a size-4 leaf buffer with five other pins, so
       A_CLK saw a 0.22 ns edge and came after pc's clock.
     - minor
     - Each microcode SRAM has its own buffer for A_CLK and A_BIST_CLK, moved
       up the tree within the skew limit.
     - sign-off slack, microcode loop
   * - R62
     - A_WEN stuck at 1 on a single-port memory behind the BIST multiplexer
       is not seen by the BIST, because the collar drives the expected word
       on the data pins during a read, so the write-through returns it.
     - minor
     - Closed in release 1.6. A BIST read drives the complement of the word
       it expects (*Osier-APG plan*, Memory BIST, Read word), so each read of
       such a memory fails. ``make mbist-faults-before`` shows the escape on
       release 1.5's RTL and routed netlist.
     - ``make mbist-faults`` on the patched RTL and the routed ECO netlist,
       run 22
   * - R63
     - Clock tree nets with pins on both sides of a macro row were routed round
       the row's east end, up to 1,375 um over their length, which neither the
       tree builder nor the estimates saw. Two such nets on one branch put the
       latest register 0.5 ns after its estimate (0.475 ns of spread).
     - moderate
     - Every clock net with pins on both sides of a macro is split by band at
       buffers in the east strip, and the trunks and spines run in the strip.
     - ``make check-clock``, run 20
   * - R64
     - A balance set on placement or global-route estimates missed the routed
       arrivals by 0.08 to 0.23 ns, by a different amount in each band.
     - moderate
     - The ECO counts the balance buffers again on extracted wires and sizes
       the last cell ahead of each branch for its aim.
     - ``make check-clock``, run 20
   * - R65
     - The microcode SRAMs' early clock took the room under the skew limit,
       not what the loop needs, so any growth of the latest sink took the
       rest of the limit.
     - moderate
     - The plan derives the lead from the loop's path (0.42 ns), pc comes as
       late as the latest register, and the SRAM clocks feed from pc's own
       clock path.
     - sign-off slack of the microcode loop, ``make check-clock``
   * - R66
     - Repair sized the clk_pg reset tree down to the smallest buffers, 0.70 ns
       at a buffer's input, and no report showed a reset transition.
     - minor
     - The reset trees keep their built sizes. ``make check-reset`` reports
       and bars the worst transitions at the reset pins and buffer inputs.
     - ``make check-reset`` and its self-test
   * - R67
     - Cells that repair added belong to no region, so the fences kept them
       out, and buffers on u_mc0's read data stood 200 um from the pin. The
       loop lost 0.23 ns to the buffering of the long pin net.
     - moderate
     - A new cell joins the region of most of the cells it connects to.
     - sign-off slack of the microcode loop, run 20
   * - R68
     - In the sequencer band the tree builder left the loop counters' gate
       branches 0.35 ns before pc, which put the spread over its bar.
     - minor
     - The ECO brings every register clock gate's branch up to the latest
       register.
     - ``make check-clock``, run 20
   * - R69
     - The ECO's first patch took the read flag for the new XOR from
       u_mbist.access_read[1], whose net also runs 430 um west to the group's
       enables. Its flip-flop then took 0.99 ns at slow, and the read word kept
       0.14 ns of setup to u_pat_exp's data pins.
     - moderate
     - A spare buffer beside the XOR takes the two far enables, which keep
       over 3.5 ns. The read word keeps 0.75 ns in the ECO's timing.
     - ``make metal-eco``, run 22
   * - R70
     - On a two-port log memory, the port A write enable (A_MEN and A_WEN
       from one net) stuck at 1 turns each port B read into a write on port A
       at the same address. Release 1.6 finds it, but the first failure rests
       on how the model resolves a write and a read of one address at one
       edge (the kit's model returns the old word, the project's model
       races), and the fault bench has no such case.
     - minor
     - None. The case is listed as open in *Osier-APG integration notes*.
     - review of the change, by simulation of both models
   * - R71
     - u_mc0 and u_mc1 are tested through their own A_BIST_* pins, and an
       A_BIST_WEN stuck at 1 had the escape of R62. Release 1.6 finds it, but
       no fault case covers it, and a part with the fault, which has no
       effect in use, now fails its BIST.
     - minor
     - None. Listed as open.
     - review of the change, by simulation
   * - R72
     - An A_WEN stuck at 1 now gives the same MBIST_STATUS and MBIST_FAIL as
       an A_WEN stuck at 0 on that memory, so the result does not tell the
       two apart.
     - minor
     - None. The result names the memory and its first failure, which is
       what the specification asks.
     - review of the change, by simulation
   * - R73
     - The capture cycle (scan_mode 1, scan_en 0) was in no timed mode. func
       holds scan_mode at 0 and shift holds scan_en at 1, and the paths
       through the reset bypass multiplexers and the root gate's test enable
       exist only in test mode. The plan said func times every capture path
       at 7.5 ns, which holds for clk_pg only.
     - major
     - Constraints of the capture state, and of it with scan_en free against
       the tester's edges, timed at both corners on the final layout. Plan and
       integration notes corrected.
     - ``make timing-capture``, run 24
   * - R74
     - The protocol's first text said that the crossings carry no capture.
       106 flops capture from another domain (synchronizer first stages and
       qualified data of the clock control, refresh timer and ring node).
     - major
     - One clock pulses per pattern, so each of those flops takes a value that
       its source has held since the last shift edge. The text says so, and
       the generator models the crossings as data.
     - pattern check on the routed netlist, run 24
   * - R75
     - The protocol gave no timing of scan_en against each clock, and no
       sign-off report timed scan_en, which the shift mode holds at 1.
     - major
     - The protocol moves scan_en while every clock is low, 20 ns from each
       rising edge. The capture run times scan_en to its 3,254 scan enable
       pins against the three clocks.
     - ``make timing-capture``, run 24
   * - R76
     - The texts said that scan leaves the six multiplexed memories undefined.
       All eight, the microcode memories included, are clocked in shift and
       clk_pg capture with their functional enables free, and their read data
       is the only unknown in capture.
     - major
     - Interface, plan and integration notes corrected. The generator treats
       the read data as unknown and the SRAM inputs as unobserved, and counts
       the faults seen only there as untestable through an SRAM.
     - ``make atpg``, run 24
   * - R77
     - The plan and the integration notes said that every flop is on a chain.
       The 30 spare flops are not; their inputs are tied and their outputs open.
     - moderate
     - Texts say every functional flop. The spare flops' faults are classed by
       the generator like any other.
     - ``make atpg``, run 24
   * - R78
     - The protocol's first text named three reset synchronizers and did not
       say what scan_mode leaves untestable. There are four bypass
       multiplexers, and u_clock_control.u_reset_seen is not bypassed.
     - moderate
     - Text corrected. The bypass multiplexers' functional inputs, the root
       gate's functional enable and the reset nets' stuck-inactive faults are
       classed tied or blocked, and left to the chip's functional test.
     - ``make atpg``, run 24
   * - R79
     - Entry into test mode was not specified: the clock gate latches take
       their test enable only while their clock is low, and raising scan_mode
       switches the reset multiplexers on an untimed path.
     - moderate
     - The setup cycle raises scan_mode and scan_en with every clock low and
       keeps the clocks low for 40 ns. The pattern check starts the netlist
       from an unknown state through that cycle.
     - pattern check on the routed netlist, run 24
   * - R80
     - The interface said scan_out is tied low. In the netlist each scan_out
       follows the last flop of its chain in every mode, and three of them
       toggle in functional use.
     - minor
     - Interface and plan corrected, and the integration notes warn the chip.
     - netlist trace, run 24
   * - R81
     - Shift power is not estimated: every gate is open in shift and all eight
       SRAMs take accesses in every shift cycle.
     - minor
     - None. Listed as open in *Osier-APG integration notes*.
     - not run
   * - R82
     - Scan capture with the BIST pins held low was listed as not simulated.
     - minor
     - None needed. Under the protocol the generator finds every BIST enable at
       the macros constant 0 (each driver's stuck-at 0 is tied or blocked),
       and the pattern check runs every capture on the routed netlist with
       the SRAM models and the netlist's own hold logic.
     - ``make atpg``, ``make pattern-check``, run 24
   * - R83
     - The bypass gate sits in series with read data classes whose margin over
       the +0.31 ns bar is less than one multiplexer: the microcode loop
       (+0.445 ns, 0.135 ns to spare), u_pat_wr to u_background (+0.380) and
       the BIST capture (+0.394). In the microcode the read data is the
       microinstruction itself, which feeds next_address directly.
     - serious
     - The select is one NAND gate kept as a cell at the macro's output, with
       the rest merged by synthesis into the logic that reads the word (a
       multiplexer cell cost the loop 0.25 ns). The next-address fields of
       u_mc0 (bits 37 to 22) take no bypass, since the loop stayed under its
       bar with it.
     - flow trials and the review report of run 25; sign-off timing of run 25
   * - R84
     - The added area was not budgeted. About 24,000 um2 of cells in the fixed
       outline take utilization past the floorplan check's 50-55% band.
     - serious
     - The plan gives the cost. The band's top moves to 57% with its reason in
       the flow's settings, and the floorplan check reports the figure.
     - ``make check-floorplan``, run 25
   * - R85
     - Nets that feed two wrappers (microcode address, read enable and load
       data; the pattern memories' data) are observed twice. Flops with the
       same data input could be merged by synthesis, leaving the two
       microcode words with few independent bypass values.
     - moderate
     - Synthesis keeps every register of the text, so the 96 flops stay apart
       and each bypass takes its own wrapper's flops, which are loaded through
       the chains. The double taps cost a load on each shared net and are kept.
     - netlist flop count (3,268) in synthesis, run 25
   * - R86
     - The bypass leg is a short path from an observation flop to registers
       that take read data directly, and a hold buffer there would also delay
       the functional read path.
     - moderate
     - The functional mode times the bypass out by case analysis, and the flow
       times it with scan_mode free. The capture timing checks it at the fast
       corner.
     - ``make timing-capture``, run 25
   * - R87
     - Buffers that the flow puts between a tap and the macro pin stay
       unobservable, as do mask multiplexer cells that synthesis does not
       merge.
     - moderate
     - None in the RTL. The generator's report lists what stays in the SRAM
       class, and the integration notes give the count.
     - ``make atpg``, run 25
   * - R88
     - The decision on the macro enables in shift was left to a power
       estimate after routing, although with the bypass no access serves a
       pattern.
     - moderate
     - A_MEN and B_MEN are held low at scan_mode 1 behind the taps. The
       estimate on release 1.7 gave 17.74 mW in shift, 5.28 mW of it macro
       accesses, and 12.47 mW without them.
     - ``make shift-power``, run 25
   * - R89
     - The bypass gives full freedom only to pairs of bits. The sixteen bits
       that next_address reads have rank 15 in u_mc0's bypass.
     - minor
     - Those bits take no bypass after R83. Other fields keep the pairwise
       guarantee, and the generator sees the XOR structure in the netlist.
     - ``make atpg``, run 25
   * - R90
     - The observed lists count signals that are constant at scan_mode 1
       (mask pins held at 1 when the BIST select is low, the microcode's BIST
       enables), which overstates the trees.
     - minor
     - They stay on purpose: each is observed for the stuck-at fault that
       would turn it on in functional use. The plan says so.
     - plan, Test logic at the SRAMs
   * - R91
     - 96 flops make the clk_pg chains 513 long, and the observation flops
       have no reset, so a chain must not end on one.
     - minor
     - The stitcher already keeps chains within one flop of each other and
       ends each on a flop with a reset. Plan, interface and integration notes
       give 513.
     - chain report and ``make scan-flush``, run 25
   * - R92
     - The observation flops clock in every functional cycle only to load 0.
     - minor
     - None. A clock gate held shut in functional mode would leave 96 flops
       without a clock in that mode's timing. Their power is in the workload
       figure.
     - power on the workload, run 25
   * - R93
     - The scope of the flow's 20 ns bound into the observation flops was not
       stated, and written through the macro input nets it would relax
       A_ADDR.
     - minor
     - The bound is written -to the observation flops alone, found by name,
       in the flow's constraints only, with its reason. The functional and
       capture constraints carry no such line.
     - CI constraint gates; sign-off exceptions check, run 25
   * - R94
     - The equivalence at scan_mode 0 compares designs with different
       registers, and the macro legs of the select are not tested by scan.
     - minor
     - The proof runs with registers free and finds the designs equal. The
       macro legs are passed by every BIST read at scan_mode 0, so the memory
       BIST tests them.
     - ``make equivalence-release16``; ``make mbist-faults``, run 25
   * - R95
     - The protocol sets the free inputs and scan_in at two different times.
       The integration notes change them at 0 ns of the set cycle, after the
       last shift edge. The generator's modelling rules set them during the
       last shift cycle, where scan_in is the bit that the last shift edge
       loads into the first flop of each chain. A pattern's scan_in value
       then cannot differ from its first load bit, and the stuck-at protocol
       holds the free inputs at 0 in shift.
     - major
     - One rule in the notes, the generator, the pattern check and the STIL.
       The free inputs take the pattern's values at 0 ns of the last shift
       cycle, where scan_en still masks them, and scan_in at 0 ns of the set
       cycle, after the last shift edge has taken its load bit. Both hold to
       the end of the capture cycle.
     - ``make pattern-check-transition`` and ``make check-stil-transition``,
       run 31
   * - R96
     - clk_ring's capture pulse is high for half of 40 ns from 60 ns, so it
       falls at 80 ns. That is the end of the 80 ns cycle, where the release
       cycle raises scan_en. scan_en then changes at a clock edge, against
       the rule of Pins in test mode, and a tester cannot place an edge at
       the end of its own period. The launch and capture is also one 80 ns
       cycle among 40 ns ones, so the STIL needs a second timing set, which
       the notes do not name.
     - minor
     - The launch and capture cycles are each one functional period long,
       in a waveform table of their own for each clock, and the pulse is
       high from a quarter to three quarters of the period. clk_ring's
       capture pulse then falls 10 ns before the release cycle raises
       scan_en. The notes name the tables.
     - ``make check-stil-transition`` and its self-test, run 31
   * - R97
     - The notes bound the two pulses' period and width only for a clock
       controller on the chip. Nothing is said for a tester that drives the
       pins. The mode keeps 0.225 ns of setup uncertainty on clk_pg and the
       worst register path has +0.321 ns, so the tester's edge placement and
       the chip's path from pad to block pin decide whether a good part
       passes.
     - minor
     - The notes state the requirement for any source of the pulses. The two
       rising edges at the block's pin are at least the period less the
       setup uncertainty apart (7.275, 19.4 and 38.8 ns), with the tester's
       edge placement accuracy and the chip's clock path counted in.
     - integration notes, At-speed test
   * - R98
     - The generator's rule counts a detection only at a captured flop "with
       its gate enabled at pulse 2". Case u_config.u_load_gate, whose GATE
       is the free-running flop u_clock_control.write_strobe with 41 flops
       behind it (load_address, load_data, load_upper). write_strobe falls at
       the launch pulse, so the gate is closed for the capture pulse in the
       good machine. A slow-to-fall fault keeps it open, and the 41 flops
       take D in the faulty machine where they hold in the good one. The
       rule excludes exactly these flops. In the slow-to-rise case it does
       not say that the faulty flop holds its value because the fault closes
       its gate. The timing side is right.
       The mode times GATE setup and hold at the functional period
       (u_config.g_select[14] gate +0.593 ns setup at slow,
       u_sequencer.g_loop[0] counter gate +0.443 ns hold at fast), and each
       latch takes the loaded state for the launch and the state after it
       for the capture.
     - major
     - At the capture pulse every gate enable is also evaluated in the
       faulty machine, and a flop's faulty next state is D or its second
       frame value by that enable. A fault is detected at an unmasked flop
       of the pulsing domain whose good and faulty next states are both
       known and differ. The SCE pins of the 82 register gates carry
       scan_en, constant in both frames, and their faults are tied.
     - ``make atpg-selftest`` (a detectable slow-to-fall at a gate's GATE
       claimed redundant is refused); transition fault sample, run 31
   * - R99
     - u_mc0's read bits 37 to 22 spread further in two frames than in the
       stuck-at capture. With every macro output unknown at scan_mode 1,
       every other bit stops at its NAND gate. In one frame these 16 reach 73
       pins: the D of u_mc0's collar flops g_bit[37:22], u_sequencer.pc[7:0],
       g_loop[11:0].consumed, draining, running, pop_held, push_held and
       stack_underflow, and through microcode_address the A_ADDR pins of
       u_mc0 and u_mc1 and the D of their observed[14:7]. What the launch
       pulse takes from them is the state of the second frame. At the
       capture pulse the unknown can then reach the D of up to 238 flops and
       the GATE of 15 register gates in u_sequencer (u_pc_gate,
       u_push_address_gate, u_stack_gate and the 12 u_counter_gate), with
       348 flops behind them. The notes call the bits unknown "as in the
       stuck-at capture", and the rules say that every observation flop's
       launch value is good. Both are wrong wherever a pattern lets the
       fields through.
     - major
     - The notes now describe the spread. The generator carries every such
       value as unknown and evaluates each gate's enable in both machines,
       and a flop behind a gate with an unknown enable takes an unknown even
       where its data equals its state, because the kit's flop models turn
       Q unknown when D moves while their clock is unknown (the timed sample
       found 64 such bits before the rule). The pattern check simulates the
       idle macros' outputs as unknown, since they are never written or
       read, so a compared bit that depends on them fails it.
     - ``make pattern-check-transition`` and ``make sdf-sample``, run 31
   * - R100
     - The plan and the notes give every port half of its clock's period in
       the mode, while the functional mode gives fmt_ready and fmt_fail
       3.4 ns, the ``fmt_`` outputs 3.0 ns and sync_in 9 ns. With 3.75 ns on
       fmt_ready, the mode's worst setup at slow is +0.232 ns at the GATE of
       u_link.u_port_gate (+0.582 ns in func), under the +0.31 ns class bar,
       on a path that no pattern exercises.
     - minor
     - None. The specification's budgets for the formatter link, the ring
       and sync_in hold in functional mode only, and every other mode takes
       its catch-all entry, at least half of the clock's period, so 3.75 ns
       is the least the mode may give. The +0.31 ns class bars are the
       functional mode's. The port paths meet their budget, and the worst
       register path in the mode was +0.321 ns, as in func. Since the masks
       were narrowed to the 30 observation flops that miss, the mode's worst
       is +0.076 ns at a compared observation flop
       (u_pat_wr.u_test.observed[9]); it meets the mode's bar of 0, and no
       class bar of +0.31 ns applies to a test mode.
     - sign-off timing of the atspeed mode, runs 27 and 30
   * - R101
     - Three comments in the at-speed constraints are wrong or loose. The
       scan_mode comment says the root gate and the register clock gates are
       held open by their test enables. Only u_clock_control.u_root_gate
       takes scan_mode. The other 82 gates take scan_en, which is 0 in this
       mode, and they follow their enables as the plan's Modes table says.
       The same comment says the SRAMs are read through the bypass, which
       u_mc0's bits 37 to 22 are not. The observation exception gives the
       compaction trees 11.2 ns, but that is the arrival from the clock
       source. The data path from the launching flop's output
       (u_config.load_upper, clocked at 2.41 ns) takes 8.4 ns. Its cell
       pattern also matches 12 tiehi cells that synthesis named after
       observation flops (u_log0.u_test.observed[4]$_SDFF_PP0__29540 and
       others). Timing has no endpoint on them and the mask check keeps
       flops only, but a repair buffer named the same way would be taken
       in.
     - minor
     - Comments corrected, and the pattern is narrowed to names that end in
       an underscore, which only the flops have.
     - sign-off exceptions check and ``make check-atspeed-masks``, run 27
   * - R102
     - The plan says the mode times the functional paths "plus those through
       the reset bypass multiplexers, the root gate's test enable". With
       scan_mode and the resets held by case analysis, both carry constants
       and no path through them is timed. The mode does time the shift paths
       (Q to SCD) at the functional periods, because case analysis on
       scan_en leaves the SCD checks in. Its worst hold, +0.097 ns at fast,
       is the shift path from u_mc0.u_test.observed[9] to the SCD of
       u_mc0.u_collar.g_bit[34]. The worst on a D pin is +0.128 ns
       (u_sequencer.s4_command[2] to u_link.skid[340]), and +0.164 ns on the
       read bypass.
     - minor
     - Plan corrected. The bypass multiplexers and the root gate's test
       enable are timed by the capture timing run. The README gives the
       mode's hold on a D pin beside its worst hold, which is on a scan data
       pin.
     - sign-off timing of the atspeed mode
   * - R103
     - The notes say that ``make check-atspeed-masks`` shows every endpoint
       of the exception masked "in every pattern". The plan says in every
       pattern of its domain, and the check compares only the patterns whose
       capture clock is the chain's clock. In clk_ref and clk_ring patterns
       the observation flops take no pulse and keep their loaded values,
       which are rightly compared.
     - minor
     - The notes and the plan say "in every pattern of its clock", which is
       clk_pg for every observation flop.
     - ``make check-atspeed-masks``
   * - R104
     - All 96 observation flops are masked at the capture pulse, but only 30
       miss the period (worst -2.162 ns at u_pat_exp.u_test.observed[2]) and
       8 more lie under +0.31 ns. The other 58 meet it with margin and still
       lose their at-speed observation of the macro inputs. In the trial
       without the exception no other endpoint is negative, so the
       exception covers every failing path.
     - minor
     - First none: a list taken from one layout's report would have to be
       rebuilt at each layout. Then changed, since release 1.9 holds one
       layout to its sums: the exception names the 30 flops that miss, the
       generator masks the flops that the exception names, and the other 66
       are timed at 7.5 ns (worst +0.076 ns) and compared. A stale list fails
       sign-off's setup check or the mask check. Test coverage rose from
       86.77% to 89.98% (82.26% to 86.57% without the chain class).
     - sign-off timing without the bound and with the 30 named, ``make
       atpg-transition`` and ``make check-atspeed-masks``, run 30; release
       run 31
   * - R105
     - The rules define detection but no class for sites that no pattern can
       launch or observe under the protocol. These are the nets held by case
       analysis (scan_en, scan_mode, the resets, the bypass multiplexers and
       the test pins of every clock gate), the root gate's GATE from
       u_clock_control.gate_enable, which scan_mode masks, the data nets of
       the 106 crossing flops, the input port paths, the paths that reach
       only outputs, and the clock network (flop CLK, gate CLK and GCLK, tree
       buffers), which has no value in either frame. The notes' list of what
       the patterns do not cover still says that no transition patterns
       were generated.
     - minor
     - The generator classes them. Nets constant in test mode or in the
       capture are tied, and sites that only held inputs, constants or a
       clock that does not pulse could launch are redundant by SAT. The
       clock network, the scan enables and the scan path form the chain
       class, which the coverage is given with and without. The notes list
       what the chip's own test must cover.
     - ``make atpg-transition`` coverage report, run 31
   * - R106
     - The notes give 30 spare flops, in Scan and in what the patterns do
       not cover. The routed netlist holds 34 (spare_g00 to spare_g16, two
       each), all with their clock tied low and off the chains.
     - minor
     - Figure corrected from the netlist.
     - netlist trace
   * - R107
     - The kit's extraction rules give coupling only at the minimum spacing
       and fold a neighbour at any wider spacing into the fringe to ground.
       The first extraction therefore held no coupling on 335,510 of 594,252
       pairs of wires and none on any double-spaced clock trunk, and the
       bound doubled too little: with the fringe's growth counted as
       coupling, clk_pg's latest clock pin under the bound moves from 2.658
       to 2.871 ns and its skew from 0.499 to 0.866 ns at slow.
     - major
     - The extraction runs on a copy of the rules that keeps the fringe's
       growth over its isolated value as coupling, with each net's total
       unchanged. The coupling check refuses a double-spaced clock net
       without coupling.
     - run 32
   * - R108
     - The factors 2 and 0 bound a victim only while it is as fast as its
       aggressor. A circuit simulation at slow of net38022 (buf_2, 333 fF)
       beside a clk_pg leaf with a 0.215 ns ramp gives an effective factor
       of 3.2 against an opposite edge and -1.1 against one in the same
       direction, 0.094 ns later and 0.086 ns earlier than the bound. The
       failing setup paths carry slews of 0.9 to 1.8 ns.
     - major
     - Not changed. The figures are called a bound in the usual sense of the
       static factors, and the plan says that they are not an upper bound
       for a victim slower than its aggressor. A factor for each coupling
       from a table of slew ratios is listed open.
     - listed
   * - R109
     - The layout tool's slack without the bound differs from sign-off's at
       1,387 of 17,766 endpoints by more than 5 ps in func at slow, by up to
       0.239 ns (fmt_expect[57]); an SRAM read bit reads 0.150 ns better
       than in sign-off, because the gate after the SRAM output sees a
       sharper slew.
     - major
     - Each endpoint's change under the bound is added to sign-off's own
       slack, and the report gives how far the two timers lie apart.
     - run 32
   * - R110
     - u_clock_control.gate_enable, the root gate's enable, peaks at 19.2% of
       the supply under the holding model with the first extraction, just
       under its 20% bar, and at 29.2% with the fringe's coupling and the
       slow corner's capacitance. A glitch there passes a pulse to the whole
       clk_pg tree if it meets the latch open.
     - major
     - Listed open with the other clock gate enables over the bar (run 34).
       A stronger driver or spacing is a new layout.
     - listed
   * - R111
     - The glitch check ran only with the fast corner's capacitance
       (0.88). With the slow corner's (1.12) on the fast devices 1,163 data
       nets exceed their bar against 1,060.
     - minor
     - The check runs with both, and the worse is reported.
     - run 34
   * - R112
     - The totals check compared sign-off's file with itself: every
       coupling threshold from 0.0001 to 1 fF gave the same SPEF body, so it
       could not fail.
     - minor
     - With the rules' copy the totals differ from sign-off's in the
       coupling split, and the check now compares two extractions; it also
       refuses the other corner's file (crosstalk self-test).
     - run 32
   * - R113
     - The reset tree nets took clk_pg switching windows from the
       synchronous release alone, although rst_pg_n asserts without a
       clock; 11.3% of their coupling was counted quiet.
     - minor
     - Nets from a reset pin back through its buffers and inverters get no
       window.
     - run 32
   * - R114
     - The report keeps each endpoint's worst path, so an endpoint whose
       worst path changes under the bound loses its class's own path: at
       u_mc0.u_macro/A_ADDR[4] the microcode loop's path (+0.517 ns) gives
       way to the configuration write (-0.798 ns).
     - minor
     - Not changed; listed.
     - listed
   * - R115
     - The required times took arrival plus slack at each load, which
       includes the victim's own clock reconvergence credit, while an
       aggressor's window has none. At _01456_, a loop on one flop, the
       credit of 0.606 ns widened the interval past the period (1.795 to
       9.454 ns); 824 nets in func at slow had such intervals, and about
       half the cleared nets went back over their bar without the credit.
     - major
     - The required times are written without reconvergence credit.
     - run 38
   * - R116
     - Many aggressors were dropped with margins of a few picoseconds
       (_02695_ beside u_mbist.compare_address[11], +0.003 ns), inside the
       bound's own error.
     - minor
     - Both requirements keep a guard band of 0.1 ns at fast and 0.25 ns at
       slow.
     - run 38
   * - R117
     - The slow sessions took the glitch's width three times over, from
       the insertion ratio of 2.4. The kit's slow transitions and holding
       slopes reach 2.58 and 2.52 times the fast ones, and with the fast
       corner's wire capacitance the width needs about 3.2.
     - minor
     - The slow width is taken 3.5 times over.
     - run 38
   * - R118
     - The plan gave as the reason for the enable's bar that a glitch while
       the latch is open passes to the gated clock. sg13g2_slgcp_1 holds
       GCLK low while its latch is open, so only a glitch across the rising
       edge is captured, which is what the windows rely on.
     - minor
     - The plan's reason is corrected.
     - plan
   * - R119
     - u_clock_control.gate_enable keeps every aggressor, and its interval
       comes from its data loads rather than from the root gate. With the
       root gate's own requirement in its place the net still peaks at
       24.9%, so the verdict holds.
     - minor
     - No change; the net stays over its bar and listed.
     - listed
   * - R120
     - For a data net that reaches a flop through logic, the windows assume
       that a glitch passes with a transition's delay. That holds to first
       order for the cleared peaks (30 to 41% of the supply), but some were
       dropped within 0.02 ns of a requirement.
     - minor
     - Covered by the guard band of R116.
     - run 38
   * - R121
     - Where a victim's late requirement comes from a multi-period exception
       (atspeed's 40 ns bound on the observation flops), its interval spans
       several periods and any aggressor passes there; only the other modes
       kept those nets.
     - minor
     - A victim whose requirements lie further apart than the period keeps
       every aggressor in that session.
     - run 38
   * - R122
     - Windows and requirements are both absolute from the launch edge, and
       a glitch between them stays between the sensitive intervals in every
       later period. The check holds.
     - minor
     - No change.
     - review
   * - R123
     - The reset cone stopped at buffers, inverters and delay cells, so the
       synchronizers' outputs ahead of the bypass multiplexers and 86 reset
       tree nets had windows and required times from their recovery checks.
     - minor
     - The cone passes the bypass multiplexers, and its nets get neither a
       window nor required times.
     - run 38
   * - R124
     - Only the worse quiet state's dropped aggressors were written, so a net
       cleared by the other state (_12400_) had no evidence in the report.
     - minor
     - The aggressors dropped in either state are reported.
     - run 38
   * - R125
     - With the mailbox answer held through rst_pg_n, a reset falling in the
       two cycles between the answer and an SRAM's write edge cleared the
       write strobe and the write enable, so a microcode write was answered
       OK and not written (15 of 50 trials of a 1 ns sweep).
     - major
     - The write strobe and the four SRAM write enables have no reset, so a
       write answered OK lands. They clear at the next edge in reset.
     - ``+test=resets``
   * - R126
     - The ring's request toggle, write flag and halt request were cleared
       from the reset synchronizer's output, which falls asynchronously. An
       assertion inside a flop's setup window could leave the toggle
       metastable and show the clk_pg end an extra change with the write
       flag still set, which repeats the last write.
     - minor
     - Not taken. A clear from a two-flop synchronizer came at the third or
       fourth clk_ring edge, after the clk_pg end's absorb window of a
       power-up reset, and the netlist's four-state check then saw the gate
       controller take the unknown toggles. The clear stays at the first
       edge, and the weakness is listed. The refresh toggle's metastable
       clear gives both changes or neither, which the refresh rule allows.
     - four-state check of the netlist
   * - R127
     - Plan, Reset lengths said that every register another domain samples
       clears at a clock edge. REF_CTRL, which clk_ref samples, clears at
       once. That is harmless, since the interval is taken only while the
       synchronized enable is 0.
     - minor
     - The sentence names the toggles, pulses and request levels that
       another domain takes as events.
     - review
   * - R128
     - Interface, Ordering said that rst_ring_n alone keeps the gate's state
       and that rst_ref_n alone keeps a closed gate closed, while Resets now
       carries out a CTRL.halt or a sync_in edge taken just before the reset.
     - minor
     - Both rows name the exception.
     - ``+test=resets``
   * - R129
     - Plan, Mailbox said a write lands on the next edge. SRAM loads land one
       edge later.
     - minor
     - Corrected together with R125.
     - review

Considered and not taken
------------------------

rst_pg_n clears fmt_valid asynchronously, so the formatter can see fmt_valid
fall between its own clock edges. We keep this. Holding the formatter in reset
with the pattern generator, or having it ignore the link while rst_pg_n is
low, is part of the chip's reset ordering. *Osier-APG interface*, Resets states
the behaviour, and *Osier-APG integration notes* gives the ordering.
