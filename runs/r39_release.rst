Run 39: release 1.11, the reset crossings
=========================================

Release 1.11 mends three reset defects at clock-domain crossings and is a
new layout from the RTL, the first since release 1.8. The release run is
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
488507a, with an empty build folder, at eight threads. Before it, eleven
layouts were built from the RTL in the development tree and two ECO settings
were tried on the first, each timed by the sign-off command's slack check
where it decided something. Excerpts of the
tools' logs are in ``tools/logs/run39_excerpts.txt``.

The mend
--------

Each defect broke a rule of *Osier-APG interface*, and each has a case in
the bench's ``resets`` or ``ring`` run that fails on release 1.10's RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - defect
     - cause
     - mend
   * - rst_ref_n 0.5 to 6.5 ns after the clk_ref edge of a refresh due lost
       it: one REF beat in place of three (7 of 13 offsets, seed 1)
     - the refresh toggle was cleared asynchronously, so its flip and the
       clear fell within one clk_pg period and the synchronizer saw neither
     - the toggle clears at a clk_ref edge while the reset is low; the sync
       pulse has no reset, so a reset never shortens one already sent
   * - after rst_ring_n the node decoded a frame running through the release
       from its middle (a write of MB_WDATA, a read of ID)
     - byte_index reset to 0, the state at a frame start
     - byte_index resets to 8; the first decodable byte 0 is at edge 4
   * - rst_pg_n just before the node took an answer changed it to NOT_READY
       and 0 while it was sampled (8 of 17 trials on a LATENCY read)
     - mailbox_result and mailbox_read_data had an asynchronous reset
     - the answer holds through rst_pg_n; the absorb window loads NOT_READY
       only where it answers a request that the reset left open

The same cause was mended wherever another domain samples a register that
its own reset cleared at once: the ring's request toggle, write flag and
halt request now clear at the first clk_ring edge of the reset. A review of
the change (R125 to R129) found that holding the answer let a write that was
answered OK be cancelled by rst_pg_n before it reached an SRAM (15 of 50
trials of a 1 ns sweep of a microcode write). The write strobe and the SRAM
write enables now have no reset, and a bench case shows the fault on the
first mend and passes on the second. The review's other fault, a clear of the
ring's toggle that an assertion near an edge can leave metastable, was first
mended with a synchronized reset level. That left the toggle unknown until
the third clk_ring edge after a power-up reset, and the four-state check of
the netlist in ``make ci`` failed (the gate controller's closing and closed
unknown from 176 ns, fmt_valid unknown). The RTL's own four-state run passed,
because an unknown condition takes the else branch there. The clear went
back to the first edge, and R126 stays listed. The equivalence run against
release 1.6 applies the mend's RTL diff to its reference, and it refused the
netlist when its reference lacked the second part of the mend.

The bench's ``resets`` runs took 0.77 s each before and about 2 s after, and
the stop-restart runs about 4 s with their new draw (two draws a run and
seeds 3 to 10 in ``make stop-restart-seeds``). The twelve runs take 20 to 25 s
together on a loaded machine.

Layouts
-------

The first layout from the mended RTL, with release 1.8's flow, missed func
setup at slow by 0.019 ns at sign-off on an SRAM read data path
(``u_scr_row`` A_DOUT[6] to ``u_scramble.s4_row_low[6]``), where the ECO had
seen +0.16 ns. The capacitance of the path's last net agreed within 1%, but
its resistance at sign-off was 1,463 ohm against the flow's 846, and over
the layout's nets above 400 ohm sign-off reads 1.75 to 2.1 times the flow's
resistance (the median of each band), because it counts the vias. Two ECO
settings tried on that layout (a setup margin of 0.50 ns and twice the area
price) ended worse in the flow's own timing and were not kept. The flow now
scales the resistance of its corner parasitics by 1.8, and the clock and
reset checks read the same copies. By that measure release 1.8's layout has
2.535 ns of clk_pg insertion (2.437 ns before) and 0.475 ns at the clk_pg
reset tree's top buffer input, over the tree's bar of 0.41 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - layout
     - change
     - result
   * - 1
     - release 1.8's flow on the first mend
     - func -0.019 ns, atspeed 35 observation flops unlisted, hold
       +0.003 ns; insertion 2.522 ns
   * - 2
     - resistance spread 1.8
     - func +0.276, hold +0.045 ns; insertion 2.613 ns; clk_pg reset top
       input 0.477 ns; a fourth tree level counted at a gate input
   * - 3
     - reset top nets on the trunks' wide rule; depth counted at reset pins
     - insertion 2.510 ns; reset top input 0.436 ns
   * - 4
     - the second RTL mend
     - insertion 3.118 ns: the SRAM load gate, a sg13g2_slgcp_1, drove 178 fF
       of spine with 1.12 ns of slew, and one band tree took 14 levels
   * - 5
     - a sg13g2_buf_16 behind each clock gate split by band
     - gated bands 1.9 to 2.1 ns at the clock tree stage; insertion
       2.507 ns; reset top input 0.472 ns
   * - 6, 7
     - a reset top level over 800 um takes two buffers, at their halves'
       centroids, then at the middle of the nodes
     - 0.589 ns (the multiplexer drove long wires), then 0.360 ns; sign-off
       func +0.408, hold +0.116 ns; register spread 0.382 ns
   * - 8
     - early leaves padded to within 0.25 ns (was 0.30)
     - spread 0.315 ns, insertion 2.475 ns, func +0.407, hold +0.106 ns; the
       netlist's four-state check failed (above)
   * - 9
     - the ring's clear at the first edge again
     - func +0.354, hold +0.102 ns at sign-off; insertion 2.572, skew 0.494,
       spread 0.338 ns; clk_ref reset tree 0.466 ns at one buffer input;
       56 observation flops miss at speed
   * - 10
     - the two reset top buffers at the synchronizer
     - every reset buffer input under 0.26 ns, insertion 2.457 ns, but func
       -0.007 ns on the next-address loop: the ECO trimmed the microcode
       SRAMs' clock buffer to sg13g2_buf_1, a 0.40 ns edge at A_CLK
   * - 11
     - that buffer kept at sg13g2_buf_4 or larger
     - -0.155 ns in the flow's own timing at pc[2], after the ECO's second
       round rerouted 1,872 nets; not kept

Layout 9 is release 1.11's, built again from the release commit with equal
sums. Every change of the RTL or the clock tree moved the clock tree stage's
result by up to 0.6 ns, and the ECO's rounds then moved setup by up to
0.5 ns, so three of the last five layouts missed a bar that another met. The
last two changes were taken back. We did not find a setting that holds the
next-address loop's margin across such moves.

Verdicts
--------

The run took 8,110 s (135.2 min) and ended with status 2. The sign-off
command passes under the release bars in the three modes, and the layout is
held to the sums of ``flow/release111.md5``.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS osier_apg: 31 passed; not applicable: frozen, rebuilt, levels
    FAIL: clk_pg insertion 2.572 ns at slow exceeds 2.450 ns
    check-reset: 4 trees, 1 failures
    equivalence-release16: equal to release 1.6 with the reset crossing mend, scan_mode and scan_en at 0
    MBIST FAULTS PASS
    netlist stop_restart seed 3        PASS    7.67 s
    netlist stop_restart seed 4        PASS    6.80 s
    netlist stop_restart seed 5        PASS    7.43 s
    netlist stop_restart seed 6        PASS    6.29 s
    netlist stop_restart seed 7        PASS    9.07 s
    netlist stop_restart seed 8        PASS   10.01 s
    netlist stop_restart seed 9        PASS    8.57 s
    netlist stop_restart seed 10       PASS   13.97 s
    check-em: PASS
    final.def: OK
    final.gds: OK
    final.v: OK
    CHECK ATSPEED MASKS PASS: 56 endpoints of at-speed exceptions, each masked at the capture pulse
    PATTERN CHECK PASS: 1443 patterns, 4955508 bits compared
    FAULT SAMPLE FAIL: 200 of 200 detected faults seen, 49 of 50 chain faults seen by the chain test, 50 of 50 untestable faults never seen, 1 disagreements
    PATTERN CHECK PASS: 3281 patterns, 10054942 bits compared
    SDF SAMPLE FAIL: 12 patterns (clk_ring clk_pg clk_pg clk_pg clk_pg clk_pg clk_pg clk_pg clk_pg clk_ref clk_pg clk_pg), 36357 bits compared of 36357, 0 mismatches, 0 window violations, 4 other violatio
    SHIFT POWER PASS: shift power 13.40 mW, limit 25.5 mW; shift IR drop 0.300%, block share 1.0%
    CAPTURE POWER FAIL: worst pattern 1680 (clk_pg) 45.30 mW, limit 25.5 mW; static drop 1.250%, block share 1.0%
    COUPLING FAIL

Of our own checks these fail: the clock check on clk_pg's insertion, the
reset check on one clk_ref tree buffer input (0.466 ns), the stuck-at fault
sample on one chain fault, the timed sample, the capture power, and the
coupling check, after which the crosstalk bound and the glitch check did not
run. Every other check of ours and every self-test passes.

* Fault sample: the chain fault u_mc1.u_test.observed[13] SCE stuck at 0 is
  seen by the chain test only as unknowns (1,026 unknown bits, no known wrong
  one), from the unknown start, and with a known wrong value from both the
  all-0 and the all-1 start. By the sample's rule only a known wrong value
  counts, so the fault is a disagreement.
* Timed sample: four setup reports at u_clock_control.access_address[3] in
  shift cycles, 0.102 ns short, whose pin the sample could not name from the
  delay file. The other 57 reports in shift cycles are on D pins of scan flops
  and accepted as before (run 33).
* Coupling: one net, spare_g00_low_1 (a spare group's tie net), has 2.292 fF
  against sign-off's 2.359 fF, beyond both 2% and 0.05 fF.
* Capture power: the worst clk_pg window draws 45.30 mW (47.30 mW on
  release 1.8's layout), and its static drop is 1.25%, over the block's 1%
  share (0.73% before).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.11 (run 39)
     - release 1.10 (run 36)
   * - func setup at slow, hold at fast, atspeed setup (sign-off)
     - +0.354, +0.102, +0.006 ns
     - +0.321, +0.097, +0.076 ns
   * - setup by class at slow (this timer, sign-off's parasitics)
     - register +0.443, microcode loop +0.343, SRAM read data +0.456, SRAM
       inputs +0.630 ns
     - +0.321, +0.353, +0.424, +0.669 ns
   * - hold at the SRAM input pins, fast
     - +0.158 ns
     - +0.167 ns
   * - clk_pg insertion, skew, spread at slow
     - 2.572, 0.494, 0.338 ns (resistance as sign-off reads it)
     - 2.437, 0.435, 0.309 ns (2.535 ns of insertion by this run's measure)
   * - power on the workload, BIST run, IR drop
     - 17.27, 30.71 mW, 0.100%
     - 17.15, 30.45 mW, 0.083%
   * - placed instances, cells after synthesis, wire length
     - 22,773, 15,896, 2.73 m
     - 22,873, 15,892, 2.77 m
   * - stuck-at test coverage, patterns, test time
     - 95.42%, 1,443, 29.7 ms
     - 95.72%, 1,450, 29.9 ms
   * - transition test coverage (shift-only faults counted, left out),
       patterns
     - 88.95%, 85.26%, 3,281
     - 89.98%, 86.57%, 3,237
   * - observation flops masked at speed
     - 56 of 96
     - 30 of 96
   * - shift power, static drop
     - 13.40 mW, 0.30%
     - 13.56 mW, 0.19%
   * - electromigration, worst share of the limit
     - 0.296
     - 0.337
   * - coverage of lines and branches, mutants
     - 99.5%, 99.3%; 29 of 30, 20 of 20
     - same

Open after this run
-------------------

* clk_pg's insertion over the release's bar, one clk_ref reset tree buffer
  input over the tree's bar, the fault sample's chain fault, the timed
  sample's four unnamed reports, the capture power and its drop, and the
  coupling check's spare net, as above. The crosstalk bound and the glitch
  check were not computed for this layout.
* The ring's crossing registers' clear from the reset level (R126), and the
  testbench weaknesses listed in *Osier-APG integration notes*, Open items.
* The flow's layouts vary by up to 0.6 ns of insertion and 0.5 ns of setup
  after small changes (Layouts, above).
