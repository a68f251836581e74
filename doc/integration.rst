Osier-APG integration notes
===========================

Osier-APG is delivered as one flat hard block, ``osier_apg``, of 1,085.30 x
1,736.48 um in IHP SG13G2, with its long edges east and west. It sits between
the timing generator and the pin formatter of the tester ASIC and holds one
supply pair, VDD and VSS, on TopMetal1. Its signals use Metal2 to Metal5, and
TopMetal2 over the block belongs to the chip. Ports, registers and behaviour
are specified in *Osier-APG interface*, and the floorplan, budgets and their
derivations in *Osier-APG plan*.

Coordinates below are in um from the core origin, which lies at (5.28, 7.56)
in the block's own frame.

Release 1.11
------------

Release 1.11 (commit 488507a, run 39) is a new layout from the RTL, with the
outline, floorplan, macro and pin placement, power grid and clock structure
of release 1.8. Its RTL mends three reset defects at the crossings between
the clock domains (*Osier-APG interface*, Resets and Mailbox), so the block
no longer equals release 1.6 at scan_mode 0: the equivalence run applies the
mend's RTL diff to release 1.6's RTL. The chip sees the mend at the ports as
stated there: a refresh is never lost to rst_ref_n, a frame that runs on
through the release of rst_ring_n is forwarded unchanged, and the mailbox
answer holds through rst_pg_n. The flow reads wire resistance as sign-off
extracts it, so clock and reset figures of this release are not comparable
with earlier ones: by the same measure release 1.8's clk_pg insertion is
2.535 ns where 2.437 ns was given. The views, the pattern files and the
SRAM observation flops masked at speed (56 of 96) are new. Figures in the
sections below name their release or run, and those of earlier layouts were
not measured again on this one unless this section or Open items says so.

Release 1.10
------------

Release 1.10 (commit 711bc90, run 36) keeps release 1.8's layout, held to
its sums, and adds what crosstalk does to it, with the coupled SPEF of each
corner in the views (Crosstalk). Under the delta-delay bound the layout fails: setup by up to
2.31 ns in func and 2.91 ns in atspeed at slow, hold by up to 0.22 ns, and
clk_pg's insertion and skew bars. 51 nets at sensitive pins and 1,163 others
are over their glitch bars. None of this was fixed in the layout, and the
chip team must treat the block's margins as those of a block without a
crosstalk sign-off. The release also gives the launch and capture power of
the transition patterns, and shows the timed sample's shift reports to be an
artefact of the cell model (At-speed test).

Since release 1.10 the analysis counts nets that a mode holds constant as
quiet in the bound's switching windows, and the glitch check drops an
aggressor whose glitch cannot reach a capture of its victim (run 38). With
both, setup under the bound is -2.15 ns in func and -2.59 ns in atspeed at
slow, and 50 nets at sensitive pins and 1,077 others stay over their glitch
bars. The views and the layout are release 1.10's.

Release 1.9
-----------

Release 1.9 keeps release 1.8's layout: the final DEF, GDS and netlist built
from the RTL carry release 1.8's sums (``flow/release18.md5``, ``make
check-layout-sums``), so ports, pins, outline, timing in the functional and
shift modes, power and every mask are release 1.8's. It adds transition
patterns, launched and captured by the functional clocks, with the
``atspeed`` mode that times their capture state, its SDC and its two Liberty
models in the views (Scan, At-speed test). The stuck-at set keeps its
protocol and reaches 95.72% test coverage, with the chain test's simulation
split at power-up. The transition set reaches 89.98% test coverage as the
usual tools count, 86.57% with the shift-only faults left out.

Release 1.8
-----------

Release 1.8 is a new layout, built from the RTL by the whole flow, with test
logic at the eight SRAMs (*Osier-APG plan*, Test logic at the SRAMs). At
scan_mode 1 each macro's inputs are observed in scan flops, its read data comes
from those flops and its enables are held low. At scan_mode 0 the block does
exactly what release 1.6 does, which an equivalence proof shows. Outline,
floorplan, macro and pin placement, power grid and clock structure are release
1.6's. The clk_pg chains are 513 flops long, the patterns reach 94.996% test
coverage against the 95% target (89.27% in release 1.7), and the scan protocol
gains a chain test and scan_in values in the capture cycle (Scan). The views' pin names, modes and constraints are those of
release 1.7.

Release 1.7
-----------

Release 1.7 is release 1.6's layout with its scan test. The GDS, LEF,
netlist, SPEF, Liberty and SDC are release 1.6's (their sums are held), and
the views add the stuck-at patterns as STIL, the fault list and the coverage
report (Scan). The test protocol, the patterns and the faults that the chip's
own test must cover are in Scan. The capture cycle is now timed (run 24).

Release 1.6
-----------

Release 1.6 is release 1.5 with one functional change, made as a metal-only ECO
on release 1.5's routed database: during a memory BIST read the collars drive
the complement of the expected word on the SRAM data pins (*Osier-APG
interface*, Memory BIST, Algorithm), so that a write enable stuck at 1 is found.
Ports, registers, modes, outline, pins, placement, the clock and reset trees
and every cell are those of release 1.5 (sign-off's frozen check: no cell
added, removed, resized or moved, 13 nets routed again). Three spare cells of
the spare groups by the BIST controller now carry logic, two XOR gates and one
buffer (run 22).

.. list-table:: Views of release 1.6 against release 1.5
   :header-rows: 1
   :widths: 26 74

   * - view
     - change
   * - GDS
     - the metal and vias of 13 nets on Metal1 to Metal5; every base layer,
       cell and fill cell as in release 1.5
   * - LEF
     - same outline, pins, pin layers and supply straps; obstructions and
       antenna figures from the new wiring
   * - netlist
     - the same cells; spare_g02_xor2_1_0, spare_g04_xor2_1_0 and
       spare_g04_buf_4_0 connected into the BIST controller's read word and
       read flag
   * - SPEF, Liberty, recovery and removal reports
     - new values for the touched nets; the clock arrivals and port timing are
       those of release 1.5
   * - SDC, both modes
     - none (the same files)

Power on the testbench workload is 16.04 mW by the sign-off check and static
IR drop 0.84 mV (0.070%), as in release 1.5. The BIST run draws 29.12 mW by
the check (29.73 mW in release 1.4), of which SRAMs 11.16 mW, and static IR
drop is 1.80 mV (0.150%) at its worst (run 22). With the SRAM accesses at their
real rate, which the check counts at about half, the run draws about 40.3 mW. The data pins now toggle less
in a run, because a read and the write that follows it at the same address
drive the same word.

Release 1.5
-----------

Release 1.5 keeps the ports, registers, behaviour, modes, outline, pins and
timing budgets of release 1.4 and changes only the layout from the clock tree
on: the clk_pg tree is built by band, its balance is set on routed wires, the
reset trees keep their sizes and the microcode SRAMs' early clock is derived
from the loop's path (*Osier-APG plan*, Clock plan and Reset trees). The cells'
placement before the tree is nearly that of release 1.4, but every metal and
via layer and the buffers are new, so the chip takes it as a new block.

.. list-table:: Views of release 1.5 against release 1.4
   :header-rows: 1
   :widths: 26 74

   * - view
     - change
   * - GDS
     - every metal and via layer, and the buffer and fill cells
   * - LEF
     - same outline, pins, pin layers and supply straps; new obstructions and
       antenna figures
   * - netlist
     - same registers and logic; new clock, reset and repair buffers, 148
       clock balance buffers
   * - SPEF, Liberty, recovery and removal reports
     - new values. clk_pg insertion is 2.399 ns at slow and 1.010 ns at fast
       (2.565 and 1.074 in release 1.4), skew 0.446 and 0.201 ns; the mean
       clk_pg arrival at the 179 link port registers is 2.42 ns at slow and
       1.10 ns at fast (2.18 and 0.90 ns), read on the sign-off's extraction
       (``make review-report``)
   * - SDC, both modes
     - none (the same files)

The link budgets count from the mean clock arrival at our registers, so the
later arrival moves the formatter's view of our output and input edges by
0.24 ns at slow; the budgets of *Osier-APG interface* hold as before, and
the Liberty models carry the new arrivals.

Power on the testbench workload is 16.04 mW by the sign-off check (15.11 mW in
release 1.4), 10.94 mW in the ring configuration window and 55.95 mW in the
pattern stream window (23.20 mW time-weighted, 22.28 mW in release 1.4), and
static IR drop 0.84 mV (0.070%). The BIST run's
power was not measured again; release 1.4's figures stand as an estimate.

Release 1.4
-----------

Release 1.4 keeps the ports, registers, behaviour, modes, outline, pins and
timing budgets of release 1.3 and changes only the layout from the clock tree
on: the reset trees, the microcode SRAMs' clock buffers and the repair
margins (*Osier-APG plan*, Reset trees, Repair margins and Hold at the SRAM
pins). The cells' placement before the tree is that of release 1.3, but every
metal and via layer and the buffers are new, so the chip takes it as a new
block.

.. list-table:: Views of release 1.4 against release 1.3
   :header-rows: 1
   :widths: 26 74

   * - view
     - change
   * - GDS
     - every metal and via layer, and the buffer and fill cells
   * - LEF
     - same outline, pins, pin layers and supply straps; new obstructions and
       antenna figures
   * - netlist
     - same registers and logic; new clock, reset and repair buffers
   * - SPEF, Liberty, recovery and removal reports
     - new values. clk_pg insertion is 2.565 ns at slow and 1.074 ns at fast
       (2.340 and 0.993 in release 1.3); the mean clk_pg arrival at the 179
       link port registers is 2.18 ns at slow and 0.90 ns at fast (``make
       review-report``)
   * - SDC, both modes
     - none (the same files)

Power on the testbench workload is 15.11 mW (15.15 mW in release 1.3) by the
sign-off check, 10.19 mW in the ring configuration window and 54.56 mW in the
pattern stream window (22.28 mW time-weighted, 22.32 in release 1.3), and
static IR drop 1.29 mV (0.107%). A BIST run gives 29.73 mW by the check
(about 42.2 mW with the SRAM accesses at their real rate) and 1.68 mV (0.140%)
of drop on VSS, against 29.9 mW and 0.160% in release 1.3.

Release 1.3
-----------

Release 1.3 adds a memory BIST of the eight SRAMs, which the chip's test
program starts and reads back over the ring in functional mode at 133 MHz
(*Osier-APG interface*, Memory BIST, and *Osier-APG plan*, Memory BIST).
Nothing else of the ports, registers, behaviour, modes, outline or pins
changes, and the workload never starts the BIST. It is a new implementation of
changed RTL, so every mask is new.

Test program
~~~~~~~~~~~~

Each step is a mailbox access over the ring (MB_ADDR, MB_WDATA, MB_GO, then
MB_STATUS and MB_RDATA).

#. Let the last pattern end and its beats leave: STATUS[0] (busy) reads 0, the
   owed count STATUS[7:4] reads 0, and the formatter takes the beats in the
   link (fmt_ready high).
#. Write REF_CTRL with bit 31 clear and the interval kept. Refresh of the DRAM
   stops for the run.
#. Write MBIST_CTRL (0x0040) with 0x1. The answer is OK, or REFUSED while a
   beat or a refresh is still in flight; poll and write again.
#. Poll MBIST_STATUS (0x0041) until bit 0 (busy) is 0 and bit 1 (done) is 1.
   A run takes 11,288 clk_pg cycles, 84.7 us, plus any time the gate is
   stopped by a halt. A poll every 10 us is enough.
#. A good part reads MBIST_STATUS 0x0000_0002 and MBIST_FAIL (0x0042)
   0x0000_0000. A failing part shows each failing memory's bit in
   MBIST_STATUS[15:8] (bit 8 for u_mc0 up to bit 15 for u_log1), the number of
   failing reads in [31:16], and the first failure in MBIST_FAIL.
#. The compare test: write MBIST_CTRL with 0x3 and poll as above. A good part
   reads MBIST_STATUS 0x5800_FF02 (every one of 22,528 reads failed in one
   bit, in every memory) and MBIST_FAIL 0x0000_0008. Any other count shows a
   broken compare, fail wire or counter.
#. Load the microcode, pattern and lookup SRAMs again, since a run leaves them
   undefined, then write REF_CTRL and START as after power-up.

rst_pg_n stops a run at once and clears both registers. rst_ring_n and
rst_ref_n alone leave it going. A refresh that falls due during a run is owed
and leaves as the first beat after it.

The BIST tests u_scr_row, u_scr_col, u_pat_wr, u_pat_exp, u_log0 and u_log1
through their functional pins. u_mc0 and u_mc1 are tested through their own
BIST pins, so their functional pins A_ADDR, A_DIN, A_BM, A_WEN, A_MEN, A_REN
and A_CLK are covered only by the chip's functional test, which loads
microcode and runs a pattern.

.. list-table:: Power during a BIST run, typical corner (1.2 V, 25 C), clk_pg at 7.5 ns
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - mW
     - mA per rail
     - source
   * - the sign-off power check over the run (SRAMs 12.44 mW)
     - 29.9
     - 25.0
     - run 17
   * - with the SRAM accesses at their real rate (estimate)
     - 42.4
     - 35.3
     - run 17
   * - peak, four SRAMs written in every cycle (estimate)
     - 52
     - 43
     - *Osier-APG plan*, Memory BIST

The check counts an SRAM access at the product of its enable pins' duties,
which is about half the real rate in a run where each memory is busy half the
time, so the estimate adds the check's SRAM figure once more. Static IR drop at
the check's activity is 1.38 mV (0.115%) on VDD and 1.92 mV (0.160%) on
VSS, against 3%. The SRAM figures rest on the kit's typical SRAM models and are estimates.

.. list-table:: Power on the testbench workload
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - testbench workload
     - release 1.2, mW
     - release 1.3, mW
     - release 1.3, mA per rail
     - source
   * - whole run, as the sign-off check measures it
     - 14.63
     - 15.15
     - 12.6
     - run 17
   * - ring configuration, sequencer idle (197 us)
     - 9.76
     - 10.05
     - 8.4
     - run 17
   * - pattern stream, one beat a cycle (74 us)
     - 53.91
     - 55.08
     - 45.9
     - run 17
   * - the two windows, time-weighted
     - 21.80
     - 22.32
     - 18.6
     - run 17

The BIST's registers are behind nine clock gates that stay closed unless a
run goes. The workload's power rises by the larger clock tree and the wider
SRAM input nets.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 26 74

   * - view
     - change
   * - GDS
     - every layer, from a new placement and routing
   * - LEF
     - same outline, pins, pin layers and supply straps. The obstructions and
       the pins' antenna figures are those of the new layout
   * - netlist
     - new: the BIST controller, eight collars, 193 capture registers and 82
       register clock gates. A_BIST_EN of u_mc0 and u_mc1 is driven, and their
       A_BIST_CLK shares the net of A_CLK
   * - SPEF
     - new
   * - Liberty
     - same pins and arcs, new values. The mean clk_pg arrival at the port
       registers is 2.14 ns at slow and 0.94 ns at fast
   * - SDC, both modes
     - none (the same files)
   * - recovery and removal reports
     - new values, all slacks positive

Release 1.2
-----------

Release 1.2 draws less than half the power of release 1.1 on the testbench
workload, with the same ports, registers, behaviour, outline, pins and
timing budgets. It is a new implementation of changed RTL, so every mask is
new, and a chip built for release 1.1 takes it as a new block. Clock gates
replace the enable multiplexers of the registers that seldom load, and the
read log and the write pattern SRAM are read only where their words are used
(*Osier-APG plan*, Clock gating and Power).

.. list-table:: Power at the typical corner (1.2 V, 25 C), clk_pg at 7.5 ns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - testbench workload
     - release 1.1, mW
     - release 1.2, mW
     - release 1.2, mA per rail
     - source
   * - whole run, as the sign-off check measures it
     - 31.85
     - 14.63
     - 12.2
     - run 14
   * - ring configuration, sequencer idle (197 us)
     - 28.10
     - 9.76
     - 8.1
     - runs 11 and 14
   * - pattern stream, one beat a cycle (74 us)
     - 69.23
     - 53.91
     - 44.9
     - runs 11 and 14
   * - the two windows, time-weighted
     - 39.31
     - 21.80
     - 18.2
     - runs 11 and 14

The chip's power budget should take 21.8 mW (18.2 mA per rail) for the
workload, and 53.9 mW (44.9 mA per rail) while a pattern streams. The
whole-run check counts SRAM accesses at about the square of their duty, so its
14.63 mW is low for a run that is partly idle. Leakage is 42 uW, 37 uW of it in the decap fill. The SRAM
figures rest on the kit's typical SRAM models and are estimates.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 26 74

   * - view
     - change
   * - GDS
     - every layer, from a new placement and routing
   * - LEF
     - same outline, pins, pin layers and supply straps. The obstructions and
       the pins' antenna figures are those of the new layout
   * - netlist
     - new. 73 clock gates (sg13g2_slgcp_1) and no enable multiplexers on
       their registers
   * - SPEF
     - new
   * - Liberty
     - same pins and arcs, new values. The mean clk_pg arrival at the port
       registers, which the link budgets count from, is 2.14 ns at slow and
       0.91 ns at fast (1.75 and 0.77 ns in release 1.1, by the sign-off
       clocks check)
   * - SDC, both modes
     - none (the same files)
   * - recovery and removal reports
     - new values, all slacks positive

Release 1.1 (commit 235011c) added STATUS[10] and STATUS[11], the source of
the last halt, as a metal-only change on the base of commit 85e809c. Release
1.2 carries them in its RTL, and their flip-flops are now on a scan chain.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - edge
     - ports
     - span
     - layer
   * - west
     - clk_pg, rst_pg_n
     - y 150 to 270
     - Metal3
   * - east
     - fmt_valid, fmt_ready, fmt_cmd[3:0], fmt_row[17:0], fmt_col[11:0],
       fmt_wdata[63:0], fmt_expect[63:0], fmt_mask[7:0], fmt_cmp, fmt_fail
     - y 900 to 1,200
     - Metal3
   * - north
     - ring_in_data[7:0], ring_in_frame, ring_out_data[7:0],
       ring_out_frame, sync_in, clk_ref, rst_ref_n, clk_ring, rst_ring_n
     - x 20 to 1,160
     - Metal2
   * - south
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - x 820 to 1,160
     - Metal2

The formatter should sit east of the block, level with the link pins. Every
input is timed as driven by ``sg13g2_buf_4``, and every output as loaded by
10 fF. A heavier load or a weaker driver needs a buffer on the chip side.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - clock
     - period
     - source
     - notes
   * - clk_pg
     - 7.5 ns
     - timing generator, west pin
     - Gated inside the block, at its root and before about 2,000 of its
       registers (82 register gates). Insertion up to 2.7 ns from the pin
       (2.399 ns measured at slow, 1.010 ns at fast, release 1.5), skew
       within 0.6 ns (0.446 ns at slow, 0.201 ns at fast).
   * - clk_ref
     - 20 ns
     - tester timebase, north pin
     - Keeps the refresh timer and the sync line running while clk_pg is
       stopped.
   * - clk_ring
     - 40 ns
     - register ring clock, north pin
     - Keeps the ring live during a stop.

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. In scan shift all three run at 40 ns from the tester.

The link budgets count from the mean clock arrival at our registers, which the
hand-off Liberty gives as the clock insertion of clk_pg. The chip should
balance the formatter's clock to that arrival, not to our clk_pg pin. At the
179 registers behind the ``fmt_`` ports it is 2.42 ns at slow and 1.10 ns at
fast from the clk_pg pin, on the sign-off's extraction, and the 172 registers
that drive the outputs lie within 0.054 ns of each other at slow (run 21; 2.18
and 0.90 ns in release 1.4, 2.14 and 0.94 ns in release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - port group
     - clock
     - what the chip must meet
   * - ``fmt_`` outputs
     - clk_pg
     - route to the formatter's registers and their setup within 3.0 ns. The
       outputs change no earlier than the mean clock arrival, so the route
       needs only the formatter's own hold time
   * - fmt_ready, fmt_fail
     - clk_pg
     - arrive within 3.4 ns of the edge. A minimum delay of 0 is allowed
   * - ``ring_`` inputs and outputs
     - clk_ring
     - 20 ns each way. A minimum delay of 0 is allowed
   * - sync_in
     - clk_ref
     - arrive within 9 ns of the clk_ref edge
   * - resets, scan_en, scan_mode, scan ports
     - their own clock
     - 50% of the period

Resets
------

Each reset is asserted asynchronously and released by the block on its own
clock. The minimum low times are given in *Osier-APG interface*, Resets, and
count clock cycles, so the clock of each domain must run while its reset is
low. After power-up each reset may be used alone, and the ring can be reset
under a running pattern.

At power-up the chip brings the block up in this order:

#. Hold scan_mode and scan_en low, and rst_pg_n, rst_ref_n and rst_ring_n low
   together.
#. Start clk_pg, clk_ref and clk_ring, and keep all three resets low for at
   least 80 ns (two clk_ring cycles, the longest minimum) after the clocks are
   stable, so that every synchronizer in the block holds a settled value at
   the release.
#. Release the three resets in any order. Each is released on its own
   clock, and the root gate is already open, since it opens within three
   clk_pg cycles of rst_pg_n falling.
#. Hold the formatter in reset until rst_pg_n is high, or make it ignore the
   link until then (below).
#. Load the microcode and pattern SRAMs and write the configuration over the
   ring, then enable refresh and write START.

rst_pg_n clears fmt_valid asynchronously, so the formatter can see fmt_valid
fall between its own clock edges. The chip must hold the formatter in reset
whenever rst_pg_n is low, or make the formatter ignore the link while it is
low. After the release the link shows no beat until a START, or a REF once
refresh is enabled again, so the two releases may come in either order.

rst_pg_n also clears the configuration registers, which turns refresh off,
and the owed refreshes. The SRAM contents survive, unless a memory BIST run
was going, so after rst_pg_n the
registers are written again over the ring before a START, and the microcode
need not be reloaded.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, and ``make
check-views`` reads them back as the chip will: the LEF and each Liberty model
must give the netlist's ports with their directions, the netlist must link
against the kit's cells and SRAMs, every SDC must match every name it uses on
it, and both STIL files must agree with their pattern sets, the netlist and
the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the routed block, SRAM macros merged
   * - LEF
     - outline, pins, TopMetal1 supply pins, obstructions on Metal1 to
       Metal5 and TopMetal1. TopMetal2 is left free. Each signal pin carries
       the gate area of the cell inputs (ANTENNAGATEAREA) and the diffusion
       area of the cell outputs and diodes (ANTENNADIFFAREA) on its net
       inside the block
   * - Liberty, per mode and corner
     - the six models in the table below
   * - scan-inserted netlist
     - Verilog of the routed block, with the eight chains stitched and the
       SRAMs as instances of their macros
   * - SPEF
     - parasitics of the routed block, slow corner with maximum RC and fast
       corner with minimum RC, coupling grounded
   * - coupled SPEF
     - the same corners from sign-off's extractor with each coupling kept
       between its two nets at every spacing (``osier_apg_slow_coupled.spef``,
       ``osier_apg_fast_coupled.spef``), for the chip's crosstalk analysis
   * - SDC, func, shift and atspeed
     - the block's constraints of the three modes, with the written reason of
       every exception
   * - recovery and removal report
     - the three reset trees at the slow and fast corners, from the final
       sign-off run
   * - STIL, fault list, coverage report
     - the stuck-at patterns with the chains and the protocol's timing
       (``osier_apg.stil``), every fault with its class
       (``osier_apg_faults.tsv``), and the coverage by class and unit
       (``osier_apg_scan_coverage.rpt``)
   * - transition STIL, fault list, coverage report
     - the launch-on-capture patterns with a waveform table for each clock's
       launch and capture (``osier_apg_transition.stil``), every transition
       fault with its class (``osier_apg_transition_faults.tsv``), and the
       coverage by class, unit and cause
       (``osier_apg_transition_coverage.rpt``)

Each Liberty model is written from its mode's SDC without the driving cells,
and its library is named as its file.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - file
     - mode
     - corner
   * - osier_apg_func_slow.lib
     - func
     - slow (1.08 V, 125 C)
   * - osier_apg_func_fast.lib
     - func
     - fast (1.32 V, -40 C)
   * - osier_apg_shift_slow.lib
     - shift
     - slow (1.08 V, 125 C)
   * - osier_apg_shift_fast.lib
     - shift
     - fast (1.32 V, -40 C)
   * - osier_apg_atspeed_slow.lib
     - atspeed
     - slow (1.08 V, 125 C)
   * - osier_apg_atspeed_fast.lib
     - atspeed
     - fast (1.32 V, -40 C)

The functional models give the clk_pg insertion used by the link budgets, and
hold scan_en and scan_mode at 0. The shift models hold scan_mode at 1 and leave
scan_en free, so they carry its setup and hold to each of the three clocks for
the edges between shift and capture (about 4.7 to 5.3 ns of setup to clk_pg at
slow, through the scan_en buffer tree). Every model has setup and hold arcs on
scan_in and clock-to-output arcs on scan_out. Beyond scan_en, the shift models
differ from the functional ones only in the reset arcs, because scan_mode
bypasses the reset synchronizers. scan_mode is static. It must settle before
the first shift edge and stay until the last capture, and no model gives it an
arc, only its pin capacitance. The at-speed models hold scan_mode at 1,
scan_en at 0 and the resets high, at the functional periods, for the chip's
timing of the transition patterns' launch and capture.

Antennas and metal fill
-----------------------

Every signal pin of the LEF carries its net's figures inside the block: the
gate area of the cell inputs (ANTENNAGATEAREA), the diffusion area of the cell
outputs (ANTENNADIFFAREA) and the block's own metal on the pin layer
(ANTENNAPARTIALMETALAREA). An input port's net reaches 0.11 to 1.93 um2 of
gate, every output is driven by a buffer with 0.71 um2 of diffusion, and no
port has a diode inside the block. The chip's antenna check
and repair must therefore protect the chip's wire to each input. Inside the
block the kit's antenna rules pass, also with the stricter count that takes no
credit for a driver joined only on a higher metal (run 06, run 10 on
release 1.1, run 14 on release 1.2, run 17 on release 1.3 and run 19 on
release 1.4).

The block carries filler and decap cells but no metal fill. The kit's
density rules, run on release 1.3's final GDS (run 17, 31 minutes), pass on
Activ, GatPoly and Metal1, whose windows the decap cells now fill. Every
layer above fails, so the chip's fill must bring these layers into range over
the block. It
must run on the merged GDS, because the LEF obstructs Metal1 to Metal5 and
TopMetal1 over the whole block.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - layer
     - global density
     - lowest 800 um window
     - rule
   * - Activ, GatPoly, Metal1
     - met
     - met
     - as the kit's rules
   * - Metal2
     - 19.2%
     - 16.6%
     - 35% to 60% global, 25% in any window
   * - Metal3
     - 22.9%
     - 21.3%
     - 35% to 60% global, 25% in any window
   * - Metal4
     - 22.6%
     - 21.3%
     - 35% to 60% global, 25% in any window
   * - Metal5
     - 10.3%
     - 8.8%
     - 35% to 60% global, 25% in any window
   * - TopMetal1
     - 7.2%
     - not a window rule
     - 25% to 70% global

The timing of the block was not analyzed with fill. With every wire's
capacitance 10% higher as an allowance, on the sign-off's extraction of release
1.6, setup keeps +0.215 ns at slow (u_pat_exp's A_DIN[22], on the BIST's read
word) and hold +0.075 ns at fast (a collar capture register's scan input), in
our own report (``make review-report``, run 22). These are estimates, not a
sign-off. Release 1.5's layout gives +0.229 and +0.075 ns in the same report.

Crosstalk
---------

Sign-off grounds every coupling at its nominal value. Half of the block's
wire capacitance is coupling (53%, 289 of 546 pF at slow), so we bounded
crosstalk apart from it, by the method of *Osier-APG plan*, Signal integrity:
each coupling twice on late paths and not at all on early ones, clock paths
included, added endpoint by endpoint to sign-off's own slack (run 32).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off (ns)
     - setup, bound (ns)
     - hold, sign-off (ns)
     - hold, bound (ns)
   * - func, slow
     - +0.321
     - -2.310
     - +0.362
     - -0.224
   * - func, fast
     - +2.586
     - +2.122
     - +0.097
     - -0.123
   * - shift, slow
     - +14.688
     - +14.167
     - +0.362
     - +0.073
   * - shift, fast
     - +17.199
     - +17.040
     - +0.097
     - -0.099
   * - atspeed, slow
     - +0.076
     - -2.907
     - +0.362
     - +0.073
   * - atspeed, fast
     - +2.294
     - +1.927
     - +0.097
     - -0.099

* In func at slow 644 setup endpoints fail, on register paths (303), SRAM
  inputs (273, mostly the BIST's address and select nets into u_log0 and
  u_log1), SRAM read data (49), the microcode loop (14, -0.164 ns) and ports
  (5). At fast, 100 hold endpoints fail, most on SRAM data inputs. Recovery
  and removal hold on the four reset trees (+0.273 ns at least).
* clk_pg's latest clock pin reaches 2.871 ns at slow under the bound (limit
  2.7 ns) and its skew 0.866 ns (limit 0.6 ns). clk_ref's skew is 0.155 ns and
  clk_ring's 0.028 ns. The double-spaced trunks still couple 23 to 29%.
* Switching windows prune under 2.1% of the coupled capacitance and change
  little (func at slow -2.296 ns, run 32). A net that the mode's case
  analysis holds constant (the test controls and what they hold, the ties,
  and in atspeed the resets) never switches there, which leaves 20 to 24% of
  the coupling at its nominal value: func at slow -2.150 ns, atspeed -2.585
  ns, hold -0.169 ns at slow and -0.102 ns at fast, clk_pg's insertion
  2.842 ns and skew 0.816 ns under the bound (run 38).
* The bound uses factors of 2 and 0, which do not bound a victim much slower
  than its aggressor (up to 3 and down to -1), and the failing paths carry
  slews of 0.9 to 1.8 ns.
* Glitches (run 34): 51 nets at a clock gate enable, a tie-held reset or an
  SRAM read enable exceed the 20% bar, among them the root gate's enable
  u_clock_control.gate_enable at 29.2%, and 1,163 data nets exceed 30%. No
  clock net or SRAM clock, memory-enable or write-enable pin does. The
  switching windows (run 38) show one enable and 86 data nets harmless, so
  50 and 1,077 stay over their bars.

The chip's crosstalk sign-off must time the block from the coupled SPEF, with
its own aggressors added: the chip's TopMetal2 over the block, which lies on
the block's Metal5 and TopMetal1, and the chip's wires beside the block's
edges, where the pins sit on Metal2 and Metal3. The coupled SPEF holds the
block's side of every boundary net. The block assumes no aggressor outside it
beyond what the port budgets leave. On the figures above the block will not
pass such a sign-off without a new layout.

Power feed
----------

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, over the
full core height. VDD straps lie every 60.48 um, 18 in all, and VSS straps
half a pitch east of them, 18 in all. The chip feeds them from
horizontal TopMetal2 straps at a pitch of 100 um for each net, with TopVia2 at
every crossing of straps of the same net. The block's static IR-drop analysis
assumes a feed at each of these crossings. A coarser chip grid must be checked
again with the block's grid before it is used.

The specification's limit of 3% static drop per rail covers block and chip
together. The block takes 1% (12 mV at 1.2 V) from its TopMetal1 straps to the
cell and SRAM pins, and the chip gets 2% (24 mV) from its supply to the
crossings. On the testbench workload the block draws 14.63 mW at the typical
corner by the sign-off check (12.2 mA per rail at 1.2 V), and the static drop
inside the block is 0.70 mV (0.058%) (run 14). While a pattern streams the block draws
53.9 mW (44.9 mA per rail), and the drop scales with the current to about
2.6 mV (0.22%), still well inside the block's share.

Average current
~~~~~~~~~~~~~~~

``make check-em`` holds every segment and via of the supply grid, from the
sign-off's static analysis, to the average current limits of the technology
LEF (DCCURRENTDENSITY AVERAGE: Metal1 1 mA/um, Metal2 to Metal5 2 mA/um,
TopMetal1 15 mA/um, Via1 to Via4 0.4 mA and TopVia1 1.4 mA per cut). It reads
the workload run (16.04 mW) and the BIST run (29.12 mW), the higher power, of
release 1.6's layout, and fails above 1.0 of a limit (run 22).

.. list-table:: Worst share of the average current limit, release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - layer
     - workload VDD / VSS
     - BIST run VDD / VSS
     - where (BIST run)
   * - Metal1, segment currents of the analysis
     - 0.146 / 0.158
     - 0.221 / 0.351
     - a cell's supply pin at (882.9, 801.6)
   * - Metal1 rails, bound from the power of the cells between two via stacks
     - 0.244 / 0.256
     - 0.244 / 0.256
     - rail at y 801.36
   * - Via1 to Via4 stacks (5 cuts)
     - 0.022 / 0.021
     - 0.029 / 0.044
     - (1048.6, 801.4)
   * - Metal4 SRAM supply pins
     - 0.001 / 0.001
     - 0.006 / 0.005
     -
   * - Metal5 straps
     - 0.003 / 0.002
     - 0.011 / 0.008
     -
   * - TopVia1
     - 0.015 / 0.015
     - 0.021 / 0.032
     -
   * - TopMetal1 straps
     - 0.004 / 0.004
     - 0.004 / 0.004
     -

Each feed carries at most 0.31 mA in the BIST run, by a bound from what leaves
the strap between its neighbours, against 10 mA for one TopVia2 cut. One chip
TopMetal2 strap feeds 18 crossings of its net and carries at most 5.5 mA by
that bound. The chip must keep the feeds of the section above: TopVia2 at
every crossing of its TopMetal2 straps (every 100 um for each net) with the
block's TopMetal1 straps of the same net, 306 crossings for each net. Fewer
feeds raise both the current of each feed and the static drop.

The clock nets switch most. For each net of the three trees the check bounds
the average current in one direction as C x V x f, with C the extracted
capacitance at slow and the pins', V = 1.2 V and f the clock's frequency,
through the narrowest wire or fewest cuts of that net. The worst is 0.117 of
the limit (47 uA through one Via4 cut on clk_pg), clk_ref 0.021 and clk_ring
0.006. This is a bound, not a signal electromigration sign-off.

Not checked:

* the SRAMs' own grids below their Metal4 pins, which their LEF abstracts do
  not show;
* RMS and peak current, for which the technology LEF gives no limit;
* the temperature of the limits, which the LEF does not state (the kit's
  process specification gives the same figures for 11 years at 105 C, and the
  slow corner is at 125 C);
* contacts (Cont), which the analysis does not model;
* signal nets other than the clock trees, and the pattern-streaming mode
  (53.9 mW), which would take the worst rail to about 0.45 of its limit if
  every current scaled with power.

The analysis's Metal1 segment currents do not balance at every node (at least
158 mA of unbalanced current on the workload run against 13.4 mA drawn), so
the check adds the rail bound above, which rests on the cells' power alone.
The LEF gives the cut layers' figures in the unit of a current density, and
the check reads them per cut, as the kit's process specification gives them.
Read per um2 of cut, the BIST run's via stacks would stand at 1.22 of the
limit.

Scan
----

The block is tested for stuck-at faults through eight scan chains in test
mode (scan_mode high). The chains, the patterns and the protocol below are
those of the hand-off netlist. The pattern set is delivered as STIL in the
views (``osier_apg.stil``), with the fault list and the class of every fault
(``osier_apg_faults.tsv``) and the coverage report
(``osier_apg_scan_coverage.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 12 38 24 26

   * - chain
     - domain
     - flops
     - ports
   * - 0 to 5
     - clk_pg, gated and free-running
     - 513, 3,078 in all
     - scan_in[5:0], scan_out[5:0]
   * - 6
     - clk_ref
     - 41
     - scan_in[6], scan_out[6]
   * - 7
     - clk_ring
     - 149
     - scan_in[7], scan_out[7]

Every functional flop of the block is on a chain, and so are the 96
observation flops of the SRAM test logic. The 34 spare flops are not.
Their inputs are tied low and their outputs are open, and a spare flop that a
later metal-only change takes into use stays off the chains. No chain crosses
clocks, so chains of different domains may be joined at the chip only through
a lockup latch. The scan path holds no inversion, and each scan_out is driven
by the last flop of its chain through buffers. Outside test mode scan_out
therefore follows that flop, and the chip must not treat it as a constant.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - chain
     - first flop, at scan_in
     - last flop, at scan_out
   * - 0
     - ``u_mc0.u_collar.g_bit[58].g_capture.captured$_DFF_P_``
     - ``u_config.loop_reload[54]$_DFF_PN0_``
   * - 1
     - ``u_mc1.u_collar.g_bit[31].g_capture.captured$_DFF_P_``
     - ``u_config.loop_reload[246]$_DFF_PN0_``
   * - 2
     - ``u_mbist.compare_address[5]$_DFF_P_``
     - ``u_mbist.failed[1]$_DFF_PN0_``
   * - 3
     - ``u_sequencer.s4_mask[1]$_DFFE_PP_``
     - ``u_config.seed[24]$_DFF_PN1_``
   * - 4
     - ``u_background.s4_pattern[17]$_DFFE_PP_``
     - ``u_config.fixed0[1]$_DFF_PN0_``
   * - 5
     - ``u_link.fmt_expect[63]$_DFF_P_``
     - ``u_clock_control.mailbox_read_data[24]$_DFFE_PN0P_``
   * - 6
     - ``u_refresh_timer.sync_previous$_DFF_PN1_``
     - ``u_ref_reset_sync.second_stage$_DFF_PN0_``
   * - 7
     - ``u_ring_node.read_data[0]$_DFFE_PN0P_``
     - ``u_ring_node.ring_out_data[5]$_DFF_PN0_``

Pins in test mode
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - pin
     - shift
     - capture
     - note
   * - scan_mode
     - 1
     - 1
     - static through the whole test
   * - scan_en
     - 1
     - 0
     - changes only while every clock is low (below)
   * - rst_pg_n, rst_ref_n, rst_ring_n
     - 1
     - 1
     - held inactive through the whole test
   * - scan_in[7:0]
     - data
     - pattern data
     - set by each pattern for its capture cycle
   * - fmt_ready, fmt_fail, ring_in_frame, ring_in_data[7:0], sync_in
     - 0
     - pattern data
     - set by each pattern for its capture cycle
   * - clk_pg, clk_ref, clk_ring
     - all three pulse
     - only the pattern's capture clock pulses
     - return to zero, high from 20 to 30 ns of the cycle
   * - scan_out[7:0]
     - strobed at 10 ns
     - not strobed
     -
   * - other outputs (``fmt_``, ``ring_out_``)
     - not strobed
     - strobed at 10 ns
     - before the capture pulse

Every cycle is 40 ns (25 MHz). Inputs change at 0 ns, outputs are strobed at
10 ns, and a pulsing clock rises at 20 ns and falls at 30 ns. scan_en thus
changes 20 ns after the last rising edge and 20 ns before the next one. The
shift Liberty models ask at most 5.9 ns of setup and 1.9 ns of hold of it at
slow (clk_pg), and the register clock gates latch it while their clock is low.

The test starts with one setup cycle. scan_mode and scan_en are raised, with
the resets high, while all three clock pins are low, and the clocks stay low
for the whole 40 ns cycle. Every clock gate's latch then holds its test enable
and every reset has reached its flops through its bypass before the first
shift edge. A reset pulse from the mode switch is overwritten by the first
load. The chain test follows: two loads of 513 shift cycles without a capture,
a seeded random load and then the flush 0011, each unloaded and compared by
the next load. Each pattern is then a load of 513 shift cycles, which unloads
the previous result (the first pattern's load unloads the flush), and one
capture cycle. A last unload of 513 cycles ends the test, 1 + 2 x 513 +
P x 514 + 513 cycles in all for P patterns. A chain shorter than 513 takes its
bits in the last cycles of a load, and its scan_out is compared in the first
cycles of an unload. Leaving test mode needs the power-up reset sequence of
Resets.

We chose these conditions for the following reasons.

* scan_mode holds the root gate of clk_pg open and bypasses the four reset
  synchronizers, so each reset port reaches its flops directly. Holding the
  resets high keeps every functional flop free in shift and capture. A reset
  pulse is not part of a pattern. The stuck-inactive faults of the reset nets,
  the functional inputs of the bypass multiplexers and the root gate's
  functional enable are therefore untestable by scan and are classed as tied
  or blocked. The chip's functional test covers them (a halt and restart, and
  a reset release). The synchronizer u_clock_control.u_reset_seen is not
  bypassed and is ordinary scan data.
* scan_en opens every register clock gate in shift. In capture the register
  gates follow their functional enables, so a flop behind a closed gate keeps
  its loaded value, and the pattern generator models this.
* The three domains are asynchronous. A pattern pulses one clock only. The
  106 flops that capture from another domain (synchronizer first stages and
  qualified data) then take a value that their source has held since the last
  shift edge, 40 ns earlier, so no pattern depends on the phase of two clocks.
  Each domain has patterns of its own.
* The free inputs are held at 0 in shift, where scan_en masks them, and set by
  the pattern in capture. scan_in is set in capture too, where it shows a
  first flop's scan enable stuck at 1. Every measured output is driven by a
  flop, and the outputs are compared in capture, before the pulse.

The capture cycle runs at the shift clock. Its paths are the functional ones,
which the func mode times at 7.5, 20 and 40 ns, except those that pass the
bypass multiplexers and the root gate's test enable. `make timing-capture`
times the capture state itself (scan_mode 1, scan_en 0, all clocks at 40 ns)
at both corners, the paths into the SRAM observation flops and the read
bypass included. On release 1.8 it keeps +8.859 ns of setup at slow, scan_en
included, and +0.112 ns of hold at fast, with no failing endpoint (run 26).

All eight SRAMs are clocked in shift and capture, but their enables are held
low at scan_mode 1, so they take no access and their outputs keep a stale
word. The read data that the logic sees comes from the observation registers,
except bits 37 to 22 of u_mc0 (the next-address fields), which keep the idle
macro's output and are the only unknowns in capture. scan_en and scan_mode
also hold every BIST multiplexer select, A_BIST_EN and BIST memory enable low.
The observation registers take the parity of their macro's inputs in every
clk_pg capture (*Osier-APG interface*, SRAMs in scan test). Configuration and
microcode must be loaded again before functional use.

Patterns and coverage
~~~~~~~~~~~~~~~~~~~~~

The patterns come from the project's own generator (``make atpg``), run on the
routed, stitched netlist under the protocol above with seed 1 and four
processes. It simulates the chain test with every flop unknown at power-up and
the functional data computed in each shift cycle. Where a flop whose scan
enable or clock is faulty stays unknown, the simulation is split: the unknown
flops are tried at 0 and at 1, at power-up and once the first load is in, and
the fault counts only if every case shows a known wrong value at scan_out. It
then simulates random patterns in parallel with fault dropping, gives every
fault left a SAT instance on its cone, and keeps a pattern only where it
detects a new fault. The fault model is a single stuck-at 0 or 1 on every pin
of every standard cell. The SRAM macros are black boxes whose outputs are
unknown, and a flop behind a clock gate whose enable is unknown takes an
unknown. The figures are those of release 1.9 (run 31), beside release 1.8's
(run 26), on the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - class
     - release 1.9
     - collapsed
     - release 1.8
     - meaning
   * - detected
     - 100,320
     - 64,593
     - 103,708
     - by a pattern, confirmed by fault simulation
   * - chain
     - 35,732
     - 28,690
     - 31,316
     - by the chain test (shift path, clocks, scan enables), in a simulation
       of the chain test with the fault
   * - unused
     - 1,684
     - 1,438
     - 1,684
     - no path to a flop or output (antenna diodes, spare cells)
   * - tied
     - 8,519
     - 6,211
     - 8,519
     - stuck at the value of a constant net (tie cells, scan_mode, resets, the
       enables held at scan_mode 1)
   * - blocked
     - 1,129
     - 698
     - 1,129
     - SAT proves no test under the protocol's constants
   * - redundant
     - 194
     - 145
     - 194
     - SAT proves no test even with every input free
   * - untestable through an SRAM
     - 5,683
     - 3,457
     - 5,680
     - observable only at macro inputs, or needing macro read data
   * - undetected
     - 401
     - 252
     - 1,432
     - no test and no proof
   * - total
     - 153,662
     - 105,484
     - 153,662
     -

Fault coverage (detected and chain over all faults) is 88.54% (release 1.8:
87.87%). Test coverage, which leaves out the unused, tied, blocked and
redundant faults, is 95.72% (96.18% over the collapsed list) against the
target of 95% (release 1.8: 94.996%), so the target is met. The set holds
1,450 patterns (1,315 capture clk_pg, 52 clk_ref, 83 clk_ring), 746,840 cycles
with the chain test, 29.9 ms at 25 MHz. About 3,400 faults moved from detected
to chain, because the chain test now shows them first, and the undetected
faults fell from 1,432 to 401, most of them on the scan enable paths that the
split chain test now shows. What is left:

* About 3,800 faults are observable only at macro inputs. Most sit on cells that
  the layout put between the macro pins and the logic that drives them
  (repair buffers and hold buffers, 2,000 or so) and on the tie cells of the
  macros' constant pins (876). Taps on a net that reaches two pins (the two
  halves of A_DIN) see one branch only.
* About 1,800 faults need macro read data: the next-address logic behind u_mc0's
  direct bits, and the macro side of each bypass gate (its input from the
  macro, tested by the memory BIST, *Osier-APG design review*, R94).
* 401 faults have neither a test nor a proof. In the case traced, a scan
  enable fault makes a flop take data from a clk_ring flop that is still
  unknown while chains 6 and 7 shift their padding bits, which the generator
  takes as unknown although the tester drives them at 0.

The fault sample of the pattern check (run 31) forces each drawn fault in the
serial simulation. A chain fault whose flop is never clocked (a clock pin
stuck) shows only unknowns from the simulation's unknown start, so such a
fault runs again from an all-0 and an all-1 start of every flop, and counts as
seen only where both show a known wrong value at scan_out.

Faults left by unit
~~~~~~~~~~~~~~~~~~~

The netlist keeps the unit's name for registers, macros and collars. Gates
that synthesis named by number, and the buffers that the layout added, are
counted under top level. Stuck-at faults of release 1.9, run 31:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - untestable through an SRAM
     - undetected
   * - top level
     - 4,348
     - 260
   * - u_addr_alu
     - 0
     - 5
   * - u_background
     - 0
     - 2
   * - u_clock_control
     - 0
     - 6
   * - u_config
     - 0
     - 6
   * - u_expect
     - 0
     - 1
   * - u_link
     - 0
     - 2
   * - u_log0
     - 254
     - 0
   * - u_log1
     - 254
     - 0
   * - u_mbist
     - 0
     - 11
   * - u_mc0
     - 116
     - 23
   * - u_mc1
     - 65
     - 4
   * - u_pat_exp
     - 206
     - 0
   * - u_pat_wr
     - 206
     - 1
   * - u_refresh_timer
     - 0
     - 1
   * - u_ring_node
     - 0
     - 25
   * - u_scr_col
     - 110
     - 7
   * - u_scr_row
     - 109
     - 8
   * - u_scramble
     - 0
     - 2
   * - u_sequencer
     - 15
     - 37

What the patterns do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's own test must cover the following.

* What stays in the SRAM class above: the cells between the observation taps
  and the macro pins, the macros' tie cells, the next-address logic behind
  u_mc0's direct bits and the macro side of each bypass gate. The memory
  BIST covers the macros, their pins and the bypass gates' macro side, and
  the functional test the rest.
* The memory BIST's enables and selects, which scan_mode holds low, so their
  stuck-at-0 faults are tied. The BIST's own run (*Osier-APG interface*,
  Memory BIST) covers them.
* The functional pins of u_mc0 and u_mc1, which neither scan nor the BIST
  reach.
* The reset release through the bypass multiplexers, the root gate's
  functional enable and the reset nets' stuck-inactive faults.
* The 34 spare flops and the unused spare gates.

The transition patterns of At-speed test leave the port paths, the 30
masked observation trees at speed and the SRAM class to the chip's own test. We did
not generate path-delay patterns, nor bridging, IDDQ or cell-aware tests. The
patterns are not compressed, and no pattern pulses a reset.

Shift power was estimated from the patterns' own activity (``make
shift-power``, 20 patterns simulated on the routed netlist, typical corner,
25 MHz). On release 1.7, whose macros took accesses in shift, it gave 17.74 mW
with 5.28 mW of macro accesses, and a static drop of 0.16% on VSS. Release
1.8, with the macros idle, draws 13.57 mW in shift, 1.69 mW of it in the
macros' pins and leakage, with a static drop of 0.19% (run 26). The estimate
leaves out glitches and dynamic drop at the clock edges.

At-speed test
~~~~~~~~~~~~~

Release 1.9 adds transition patterns, launched and captured by the functional
clocks (launch on capture). They use the chains, the shift and the pin
settings of the stuck-at protocol above. Only the capture differs: scan_en
stays low through two pulses of one domain's clock at that clock's functional
period, so that a path from a flop to a flop of the same domain is exercised
in one functional cycle. The constraints of that state are the ``atspeed``
mode (*Osier-APG plan*, At-speed test), delivered in the views as
``osier_apg_atspeed.sdc`` with its slow and fast Liberty models. The patterns
are delivered as ``osier_apg_transition.stil``, with their fault list and
coverage report.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - cycle
     - length
     - what happens
   * - load
     - 513 x 40 ns
     - shift as in the stuck-at protocol, unloading the previous pattern;
       the free inputs take the pattern's values at 0 ns of the last shift
       cycle, where scan_en still masks them
   * - set
     - 40 ns
     - scan_en falls and scan_in takes the pattern's values at 0 ns; no
       clock pulses
   * - launch
     - one functional period
     - the pattern's clock is high from a quarter to three quarters of the
       period; the other two clocks stay low
   * - capture
     - one functional period
     - the same pulse again, one period after the launch edge
   * - release
     - 40 ns
     - scan_en rises at 0 ns; no clock pulses

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - capture clock
     - launch and capture cycles
     - launch edge to capture edge
     - each pulse high
   * - clk_pg
     - 7.5 ns each
     - 7.5 ns
     - 3.75 ns
   * - clk_ref
     - 20 ns each
     - 20 ns
     - 10 ns
   * - clk_ring
     - 40 ns each
     - 40 ns
     - 20 ns

The launch and capture cycles have a waveform table of their own in the STIL
(``osier_apg_transition.stil``), one for each clock, with the clock's
functional period. The free inputs hold their values from the last shift
cycle to the end of the capture cycle and return to 0 with the next load, and
the last shift edge has already taken scan_in's load bit when scan_in changes.
A clk_pg pattern takes 513 x 40 + 40 + 15 + 40 ns, 20.615 us, and the set ends
with one unload of 513 cycles. The chain test of the stuck-at set is not
repeated. The time from launch edge to capture edge at the pin must not fall
below the functional period by more than the mode's setup uncertainty (0.225,
0.6 and 1.2 ns), whether the tester or the chip's clock controller makes the
pulses, with the tester's edge placement and the chip's clock path to the
block counted in, and each pulse must be at least 3.75 ns wide, the narrowest
pulse that the mode's timing assumes.

The two pulses must come at the clock pins themselves, from the tester or
from the chip's clock controller. The block has no clock controller of its
own: the root gate of clk_pg is held open by scan_mode, so a pulse at the pin
reaches every clk_pg register through the same tree as in functional mode,
and clk_ref and clk_ring have no gate at their roots. A chip that generates
its functional clocks on chip must give its controller a scan capture mode
that passes exactly two pulses of one clock at the functional period on
request and keeps the other two clocks low.

We chose these conditions for the following reasons.

* scan_en falls at the start of the set cycle, at least 40 ns before the
  launch edge, so the scan enable tree never switches at speed and its paths
  keep the stuck-at protocol's timing. It rises only after the capture
  cycle.
* The register clock gates follow their functional enables in both pulses,
  as in the stuck-at capture. Each gate's latch is open while its clock is
  low, so the launch pulse passes where the loaded state enables it, and the
  capture pulse where the state after the launch enables it. The enable
  path from a flop through the gate's latch is timed at the functional period
  by the mode's clock gating check. The generator models both enables, so a
  launch through a gate whose enable changes in the launch cycle is handled
  as the netlist does it.
* The free inputs are set in the last shift cycle and held through both
  pulses, so no transition starts at a port. The outputs are not strobed in a
  transition pattern. The port paths belong to the chip's pads and board,
  and the chip's own timing covers them at its ports; the mode still gives
  every port half of its clock's period as a budget, and the ports' timing
  is met in it.
* One clock pulses in a pattern. The 106 flops that capture from another
  domain then take a value that their source has held since the load, so no
  transition crosses a domain and no pattern depends on the phase of two
  clocks. A synchronizer's first stage is ordinary scan data in its own
  domain.
* The resets are held high as in the stuck-at protocol and bypass their
  synchronizers, so no reset pin changes during the pulses.
* The SRAMs take no access at scan_mode 1. The 96 observation flops take the
  parity of their macro's input nets, whose compaction trees take up to
  8.4 ns at slow from the launching flop's clock pin, so that 30 of them
  miss clk_pg's period on this layout (run 30): u_log0 4 and 7, u_log1 6
  and 7, u_mc0 and u_mc1 7 to 15, u_pat_exp and u_pat_wr 0 and 2, u_scr_col
  4, u_scr_row 0, 1 and 4. These 30 are masked at the capture pulse: every
  clk_pg pattern's expected unload holds an unknown at each of them, and the
  constraints give their paths only the stuck-at capture's 40 ns bound. The
  other 66 are timed at clk_pg's period like any register (worst +0.076 ns
  at slow, u_pat_wr.u_test.observed[9]) and compared at the capture pulse.
  The generator takes the masked flops from the constraints' exception, and
  ``make check-atspeed-masks`` shows that every flop under that bound is
  masked in every pattern of its clock. What all 96 take at the launch pulse
  settled during the set cycle, so the read bypass from them to the logic
  is exercised at speed, through the NAND gates of *Osier-APG interface*,
  SRAMs in scan test. The list follows this layout's slack; on another
  layout a flop that misses and is not listed fails the mode's setup check
  in sign-off, and a listed name that no longer exists fails the mask check,
  so a stale list cannot pass unseen. Release 1.9 first masked all 96
  (runs 27 and 28), which cost 4,224 detected faults.
* Bits 37 to 22 of u_mc0 keep the idle macro's stale output and are unknown
  in both frames. In two frames the unknowns spread further than in the
  stuck-at capture: through the next-address logic they reach A_ADDR, so
  observation flops 7 to 14 of u_mc0 and u_mc1 can take an unknown at the
  launch pulse, and at the capture pulse they can reach the enables of the
  u_sequencer clock gates. The generator carries every such value as
  unknown, with each gate's enable evaluated in the good and the faulty
  machine, and a flop behind a gate with an unknown enable takes an unknown
  unless its data equals its state. The pattern check simulates the idle
  macros' outputs as unknown too, so a compared bit that depends on them
  fails it.

Transition patterns and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transition patterns come from the same generator (``make
atpg-transition``), run on the routed, stitched netlist with seed 1 and eight
processes. The fault model is a slow-to-rise and a slow-to-fall transition at
every pin of every standard cell, collapsed only through buffers, inverters
and fanout-free connections (153,662 faults, 113,990 collapsed). A fault is
detected where the site holds its initial value in the first frame, the
opposite value after the launch pulse, and the matching stuck-at fault in the
second frame gives a known wrong value at a flop that the capture pulse
clocks and the protocol does not mask. The generator simulates random
patterns over both frames with fault dropping, gives every fault left a SAT
instance over both frames under the protocol's constants, and compacts the
set. Release 1.9, run 31:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - class
     - faults
     - collapsed
     - meaning
   * - detected
     - 84,576
     - 60,183
     - by a pattern, confirmed by fault simulation
   * - chain
     - 33,141
     - 25,796
     - exercised only by the shift: the clock network (10,216), scan enable
       nets (9,956), scan data inputs (5,838) and scan path cells (7,131)
   * - unused
     - 1,684
     - 1,574
     - no path to a flop (antenna diodes, spare cells)
   * - tied
     - 15,694
     - 13,300
     - on a net constant in test mode or in the capture (scan_mode, scan_en,
       resets, tie cells, the enables held at scan_mode 1)
   * - blocked
     - 2,724
     - 1,254
     - no path to a flop that the capture pulse takes unmasked
   * - masked
     - 1,496
     - 876
     - observed only at a masked observation flop (1,444), or needing one
       (52)
   * - untestable through an SRAM
     - 11,618
     - 8,591
     - needing macro read data (9,146) or observable only at macro inputs
       (2,472)
   * - redundant
     - 2,727
     - 2,414
     - SAT proves no two-frame test under the protocol: 1,895 without a
       test, 616 that follow only held inputs and constants, 216 that only
       a clock that holds in the pattern could launch
   * - undetected
     - 2
     - 2
     - SAT time-outs (u_clock_control)
   * - total
     - 153,662
     - 113,990
     -

Test coverage leaves out the unused, tied, blocked and redundant faults. The
usual tools count the faults that only the shift exercises as detected by the
chain test, and so counted, test coverage is 89.98% (90.08% collapsed)
against the 85% target, and fault coverage 76.61%. With the chain class left
out of the list, test coverage is 86.57% (86.41% collapsed) and fault
coverage 70.18%, and with it counted as undetected 64.64% and 55.04%. The set
of release 1.9 held 2,998 patterns (2,823 clk_pg, 74 clk_ref, 101 clk_ring),
1,550,480 cycles, 61.83 ms at the protocol's timing. Release 1.10 fills the
free bits of the targeted patterns with the care bit before them on the chain
in place of random values (run 35): every fault keeps its class, and the set
holds 3,237 patterns (3,056 clk_pg, 75 clk_ref, 106 clk_ring), 1,674,043
cycles, 66.76 ms. With all 96 observation flops masked (run 28's
constraints) the same generator gave 86.77% and 82.26% with 2,979 patterns
(run 30).

Launch and capture power
~~~~~~~~~~~~~~~~~~~~~~~~

Every transition pattern was simulated on the routed netlist and its two
pulses' window (two periods of its clock) priced at the typical corner with
sign-off's parasitics, by the method of the shift power (run 35). With the
adjacent fill the worst clk_pg window draws 47.30 mW and the mean 27.22 mW
(54.12 and 32.65 mW with random fill), against the workload's 17.15 mW and
the limit of 25.5 mW; clk_ref's and clk_ring's windows draw under 0.3 mW. The
flops and the clock tree alone take about 27 mW in the worst window, so no
fill brings it under the limit. The static drop at the worst window's power
is 0.73%, inside the block's 1% share. A window lasts 15 ns of a 20.6 us
pattern, so it sets the supply's current at the two pulses rather than the
average. No dynamic drop was computed, because the tools here solve the grid
for average currents only, and the chip team should budget the tester's
supply for the windows.

Transition faults left by unit, release 1.9, run 31:

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - unit
     - blocked
     - masked
     - SRAM
     - redundant
     - undetected
   * - top level
     - 1,980
     - 1,436
     - 11,517
     - 2,669
     - 0
   * - u_clock_control
     - 2
     - 0
     - 0
     - 12
     - 2
   * - u_log0, u_log1, each
     - 64
     - 4
     - 0
     - 0
     - 0
   * - u_scr_col
     - 64
     - 2
     - 0
     - 0
     - 0
   * - u_scr_row
     - 64
     - 6
     - 0
     - 0
     - 0
   * - u_mc0
     - 96
     - 18
     - 0
     - 32
     - 0
   * - u_mc1
     - 128
     - 18
     - 0
     - 0
     - 0
   * - u_pat_exp, u_pat_wr, each
     - 128
     - 4
     - 0
     - 0
     - 0
   * - u_mbist
     - 0
     - 0
     - 0
     - 1
     - 0
   * - u_pg_reset_sync, u_ref_reset_sync, u_ring_reset_sync, each
     - 2
     - 0
     - 0
     - 1
     - 0
   * - u_refresh_timer
     - 0
     - 0
     - 0
     - 4
     - 0
   * - u_ring_node
     - 0
     - 0
     - 0
     - 6
     - 0
   * - u_sequencer
     - 0
     - 0
     - 101
     - 0
     - 0

The SRAM class bounds the coverage: the sites that only macro read data can
launch or that only the macro input pins observe (11,517 of its faults lie
under top level, on the cells between the macros and the logic), then the
masked class. Masking the 30 observation flops that miss the period costs
1,496 faults. A layout whose flow constraints time the observation trees at
the clk_pg period would make the mask unnecessary and lift the coverage
without the chain class from 86.6% to at most 88.1%, if every masked fault
were then detected, which was not run. The rest of the SRAM class needs the
macros themselves in the test, which the memory BIST covers.

Parameters
----------

The top has two parameters, both fixed in the hand-off netlist. RING_NODE, the
ring node address, is 8'h21, and LOOP_COUNT is 12. The ring address must be
unique on the chip's ring. Another address needs a new hardening run with the
parameter set, because the block is delivered flat.

Open items
----------

We list what is open or was not checked, each with the run that gave its
figure. Release 1.11 is a new layout (run 39). The layouts of releases 1.9
and 1.10 are release 1.8's, so a figure of release 1.8's layout holds for
them and not for release 1.11 unless it is named again here. Some figures
below come from earlier layouts, as their runs show, and were not measured
again.

Crosstalk
~~~~~~~~~

* On release 1.11's layout the coupling check refused one net, a spare
  group's tie net (spare_g00_low_1, 2.292 fF against sign-off's 2.359 fF,
  beyond 2% and 0.05 fF), so ``make signoff`` timed neither the delta-delay
  bound nor the switching windows, and the glitch check did not run (run 39).
  The bullets below are of release 1.8's layout and do not hold for this one.
* Release 1.8's layout fails the delta-delay bound in func and atspeed at slow (setup
  -2.310 and -2.907 ns) and hold at both corners (-0.224 ns at slow, -0.123
  at fast), and clk_pg's insertion (2.871 ns) and skew (0.866 ns) exceed the
  specification's limits under it (run 32). Six repair attempts, on the
  routed design and in new layouts, either left the bound far from met or
  moved the clock tree and the functional setup off the release's bars
  (run 32). Seven more layouts from the RTL (run 37) tried repeaters on long
  nets, the trunk's wire rule on every clock net, strong drivers and
  receiver buffers on the sensitive nets, data slew limits, a larger setup
  margin and a strong buffer behind each register clock gate. The slew limit
  moved the bound most (func at slow -1.52 ns at 0.5 ns), and the gate's
  buffer brought clk_pg's insertion back to 2.427 ns, but no trial kept the
  functional setup bar, and the register and SRAM input paths need about
  twice the margin at nominal that repair reaches.
* 50 nets at clock gate enables, tie-held resets and SRAM read enables, the
  root gate's enable among them, and 1,077 data nets exceed their glitch bars
  after the switching windows (runs 34 and 38). None is fixed or waived. In
  the trial layouts a buffer beside each sensitive pin left 9 over the 20%
  bar (run 37).
* The switching windows keep most aggressors at the slow corner, where the
  glitch's width of 3.5 times the fast corner's leaves their windows longer
  than the period less the width, and every aggressor of a victim that has
  no required times in some mode (a load that no clock captures). They take
  a propagated glitch at a transition's delay within a guard band
  (*Osier-APG design review*, R115 to R124). A width from the slow corner's
  own drivers would clear more.
* The factors of 2 and 0 do not bound a victim much slower than its
  aggressor; a factor for each coupling from the slew ratio was not built
  (*Osier-APG design review*, R108).
* The report keeps each endpoint's worst path only, so a class whose path
  to an endpoint is not the worst there is not reported (R114).

Clock trees
~~~~~~~~~~~

* clk_pg insertion is 2.572 ns at slow on release 1.11's layout, with the
  resistance that sign-off extracts, over the release's bar of 2.45 ns and
  under the specification's 2.7 ns; skew is 0.494 ns and the registers'
  spread 0.338 ns (run 39). Release 1.8's layout measures 2.535 ns the same
  way. Layouts built after small changes in run 39 gave 2.46 to 3.12 ns at
  the clock tree and ECO stages, and the one that met setup at sign-off was
  kept.
* One buffer input of the clk_ref reset tree sees a 0.466 ns transition at
  slow, over the tree's bar of 0.41 ns, where the tree's top level reaches
  the refresh toggle's clear across the block; the reset pins themselves see
  0.119 ns or less (run 39).
* One tree buffer of the band trees stays outside its band after
  legalization (run 20). Its net was not looked at.
* The balance is set by the ECO on extracted wires, in whole buffers of about
  0.12 ns with a last cell sized to within 0.01 to 0.05 ns. The band
  estimates before routing were not calibrated against the extracted wires
  (run 20).
* The locked limits carry no bar for clk_pg insertion (2.7 ns) or skew
  (0.6 ns). The flow's settings keep them beside the release's bars, and
  ``make check-clock`` tests the bars alone. The bars lie below the limits,
  so the limits hold through them.

Power
~~~~~

* The sign-off power check weighs an SRAM's access energy by the product of
  its enable pins' duties, which come from one net. Over a partly idle run an
  access therefore counts at about the square of its duty, and the whole-run
  figure is low. Release 1.5 draws 16.04 mW by the check (run 21), 0.93 mW
  over release 1.4 for the 148 balance buffers and the reset trees at their
  built sizes. Measured in two windows on the development build of the
  release layout (run 20), it draws 10.94 mW while the ring configures it and
  55.95 mW while a pattern streams, 23.20 mW time-weighted. The goal of
  25.5 mW holds by either figure, and the chip should be budgeted by the
  windows.
* The BIST run draws 29.12 mW by the check on release 1.6 (run 22), about
  40.3 mW with the SRAM accesses at their real rate, and its static drop is
  0.150%. The same weighting applies.
* A clock gate on ``busy`` for the 778 pipeline registers, estimated at
  4.10 mW, was not built, since the goal was met without it.

Memory BIST
~~~~~~~~~~~

Release 1.5 missed A_WEN stuck at 1 on u_scr_row, u_scr_col, u_pat_wr and
u_pat_exp, because its collars drove the expected word on the data pins in a
read and the write-through returned it (*Osier-APG design review*, R62).
Release 1.6 drives the complement and finds these faults, and ``make
mbist-faults-before`` checks that release 1.5's RTL and netlist still give the
result of good memories for each of them. The following stays open.

* The port A write of a two-port log (u_log0, u_log1), which drives A_MEN and
  A_WEN together, stuck at 1 is now detected. The result rests on how the
  SRAM model resolves a write on port A and a read on port B of one address in
  one edge. The kit's model returns the old word, while the project's model
  has a race between the two ports. The fault bench has no such case.
* A_BIST_WEN stuck at 1 on the microcode SRAMs u_mc0 and u_mc1 had the same
  escape in release 1.5 and is now detected, but no fault case covers it.
* A_WEN stuck at 1 now gives the same MBIST_STATUS and MBIST_FAIL as A_WEN
  stuck at 0 on that memory, so the result does not tell the two apart. This
  affects diagnosis only.
* Each other enable pin stuck at 1 alone changes nothing that a read returns,
  by the wrappers' wiring (A_MEN of a single-port memory, and A_MEN, A_WEN,
  B_MEN, B_REN and B_WEN of a log). The fault bench runs these as not
  detectable.
* The results of A_WEN and A_MEN stuck at 0 on a log are identical, as are
  those of B_MEN and B_REN, and the bench tells them apart only by its own
  lines.
* The halt cases' latencies (100 cycles from the ring, 60 from fmt_fail) were
  calibrated on this design. If they change, the cases end as undecided, not
  as passing.
* The BIST does not reach the functional pins of u_mc0 and u_mc1, A_CLK among
  them. Only the chip's functional test covers them.
* Only one compare XOR is forced in the fault bench, and the others rest on the
  compare test's count. No fault case meets a reset.
* The benches bound the BIST's run length by polling from the ring (about 17
  cycles). The fault bench reads the exact 11,288 cycles inside the design.
* The three spare cells that release 1.6 connects are combinational. The
  scan patterns class one as untestable through an SRAM and two as blocked,
  so only the BIST's own results cover them (Scan).

Scan test
~~~~~~~~~

* Transition test coverage is 88.95% with the faults that only the shift
  exercises counted as detected, as the usual tools count them, and 85.26%
  with them left out of the list (run 39; 89.98% and 86.57% on release 1.8's
  layout), both over the 85% target. The SRAM class and the masked class,
  larger with 56 observation flops masked, bound it.
* 56 of the 96 SRAM observation flops are masked at the capture pulse,
  because they miss clk_pg's period on release 1.11's layout (run 39; 30 on
  release 1.8's), and the list of them follows the layout (``make
  atspeed-misses``). A layout whose flow constraints time the observation
  trees at 7.5 ns would remove the mask. The other 40 meet the period with
  +0.006 ns or more at slow, the mode's thinnest setup margin.
* The transition patterns launch nothing from a port and strobe no output,
  so the port paths are not tested at speed. The chip's own test covers them.
* Bits 37 to 22 of u_mc0 have no scan bypass, because the microcode loop has
  no room for the gate. Their unknowns reach the u_sequencer clock gates in
  the second frame (*Osier-APG design review*, R99).
* 528 stuck-at faults (399 collapsed) have neither a test nor a proof
  (run 39). The generator
  takes the padding bits of chains 6 and 7 as unknown, although the tester
  drives them at 0.
* A fault that shows only unknowns from the unknown power-up state is
  simulated again from an all-0 and an all-1 start of every flop. Mixed
  starts are not simulated, so for a fault with several flops that are never
  clocked the result is an argument per chain, not a proof.
* The timed sample simulates 12 transition patterns with the slow corner's
  delays, without the 5% derate or the clock uncertainty, and with the
  timing checks reported rather than turned into unknowns. Nine output wire
  delays of 0.3 ps are not applied. It reports 55 setup violations outside
  the launch and capture windows, all at the D pin of
  u_clock_control.access_write in shift cycles (run 33). There all three
  clocks pulse together, and a rise of u_ring_node.mailbox_write (clk_ring)
  reaches D 0.389 ns before clk_pg's edge at the flop, inside its 0.399 ns
  setup limit. scan_en is high in shift, so the flop takes SCD from its
  chain, but the kit's cell model and Liberty check D whatever SCE is. The
  reports are therefore an artefact of the model, and the sample accepts a
  report outside the windows only on a scan flop's D pin in a shift cycle.
  In capture only one clock pulses, so the crossing never meets clk_pg's
  edge. A simulation of the patterns with the kit's models whose notifiers
  turn violations into unknowns fails at this flop (340 of the sample's
  37,730 bits); it must report the checks instead, or condition the D checks
  of sg13g2_sdfrbpq on SCE low.
* The launch and capture windows draw up to 45.30 mW (mean 28.57 mW in
  clk_pg's windows), over the workload limit of 25.5 mW, with a static drop
  of 1.25% over the block's 1% share, and their dynamic drop was not computed
  (run 39; 47.30 mW and 0.73% on release 1.8's layout, run 35). Shift power
  is a static, typical-corner estimate over 20 stuck-at patterns.
* In the stuck-at fault sample of run 39 the chain fault
  u_mc1.u_test.observed[13] SCE stuck at 0 is seen by the chain test only as
  unknowns, so the sample fails on it. The timed sample fails on four setup
  reports at u_clock_control.access_address[3] in shift cycles whose pin it
  could not name from the delay file.
* No STIL reader other than our own has read either pattern file.
* There are no path-delay, bridging, IDDQ or cell-aware patterns, no pattern
  compression, and no pattern pulses a reset.

Testbench
~~~~~~~~~

* A refresh that comes due while a start write is carried out, which the RTL
  holds, cannot be produced from the ring and is not tested.
* The halt cause test cannot tell a START taken at the edge of a halt request
  from one taken an edge earlier (*Osier-APG design review*, R27).
* One drawn mutant survives, the same as in release 1.1: the mailbox busy
  flag cleared one clk_ring edge late when an MB_GO meets the answer. No read
  can see the difference, as *Osier-APG interface*, Mailbox shows.
* The refresh checker treats a refresh that falls due near rst_ref_n as
  optional and flags a late refresh only past a rounded-up interval, so it
  sees neither a refresh lost at a reset nor one lost by saturation. The
  reset cases count REF beats and the stop-restart test reads
  owed_overflow at every STATUS read instead.
* With REF_CTRL.enable clear, the first rst_ref_n of the sync case can add
  one refresh beat, which the checker's allowance accepts without a note.
* The first-cycle ring access case accepts either outcome for a frame in the
  first cycle after rst_ring_n; the boundary cases of the ring run are the
  strict check. The ring run prints 24 error lines on a design that fails all
  its reset cases, one under the bench's limit of 25.
* The stop-restart test reads the owed count about 1.2 us into each stop, so
  a refresh due in that time counts in it, and 0.9% of its halts wait up to
  13 cycles past their drawn point for refreshes to leave. It clears its
  per-draw figures in the caller because Verilator 5.046 folded their
  values across a loop that waits on the clock; other tests were not
  searched for the same fault.
* A clear of the ring's request toggle, write flag or halt request that
  rst_ring_n's assertion meets inside a flop's setup window can leave the
  toggle metastable and show the clk_pg end an extra change, with the write
  flag possibly still set (*Osier-APG design review*, R126). A synchronized
  clear left them unknown after a power-up reset, so none was built.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

* Metal density is not part of the block's sign-off, and the block has no
  metal fill. On release 1.4's GDS the kit's density rules passed on Activ,
  GatPoly and Metal1 and failed on Metal2 to Metal5 and TopMetal1 (Metal5
  10.6% against 35%, run 19). They were not run on release 1.5's GDS. The
  chip's fill must bring these layers into range.
* Timing with fill was not extracted. With every wire's capacitance 10%
  higher as an allowance, setup keeps +0.215 ns at slow and hold +0.075 ns at
  fast on release 1.6 (run 22), by our own report and not a sign-off.

Sign-off and models
~~~~~~~~~~~~~~~~~~~

* Releases 1.0, 1.1 and 1.2 still build from their commits, but their
  sign-off's lock check now fails, since it compares them with today's locked
  files (the power goal of release 1.2 and the testbench of release 1.3).
  Release 1.3's and 1.4's commits passed it when they were released.
* The sign-off configuration does not list the spare cells under
  ``[[allow]]``. Its structure check finds no constant output or unread input
  in them, and an entry that matches no finding fails that check, so a
  comment in the configuration describes them instead.
* Figures at the fast corner that involve SRAM pins rest on the kit's fast
  SRAM Liberty, characterized at -55 C. The flow holds those pins 0.06 ns
  above the other endpoints for it. The bound assumes that an input's hold
  time does not grow faster with temperature than from the fast to the
  typical view (*Osier-APG design review*, R60).
* scan_mode has no timing arc in any Liberty model, because it is static in
  test mode. The section Hand-off views states when it must settle.

Electromigration
~~~~~~~~~~~~~~~~

* The supply grid is held to average limits only, at an unstated temperature,
  and the analysis's Metal1 currents do not balance; the clock nets have a
  C x V x f bound only (Power feed, Average current).

What the block does not do
--------------------------

* It does not compare read data. The formatter compares the DRAM data with
  fmt_expect under fmt_mask and raises fmt_fail.
* It does not time DRAM commands. The spacing of commands is whatever the
  microcode issues, one beat per cycle.
* It does not refresh the DRAM while clk_pg is stopped, while rst_pg_n is low
  or while fmt_ready is held low. Owed refreshes leave first after a restart,
  and a stop that begins with k refreshes owed and lasts 7 - k intervals or
  more can lose refreshes and set owed_overflow.
* It does not keep its configuration across rst_pg_n.
* It does not test the functional pins of u_mc0 and u_mc1 in its memory
  BIST, and it does not repair an SRAM: the macros have no spare rows or
  columns.
* It does not keep SRAM contents across a memory BIST run.
* It does not check microcode. Reserved fields must be zero.
* It does not generate, divide or forward clocks.
* It has no power switch, isolation or level shifter, and no power ring.
