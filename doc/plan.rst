Osier-APG plan
==============

Osier-APG runs a microcoded DRAM test pattern and hands the pin formatter one
beat per clk_pg cycle. A beat is a command with its physical row and column, a
64-bit write word, and the expected word, byte mask and compare flag of the
read issued READ_LATENCY beats before it. The block is hardened flat as
``osier_apg`` in IHP SG13G2 with eight kit SRAM macros and about 20,000 placed
instances. What is seen at its ports and registers is specified in *Osier-APG
interface*, which this note cites by section and does not repeat.

Units
-----

Each unit is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - unit
     - clock
     - contents
   * - ``apg_sequencer``
     - clk_pg, gated
     - next-address logic, LOOP_COUNT loop counters of 24 bits with their zero
       flags, four-entry call stack, REF and drain NOP insertion, beat sequence
       number
   * - ``apg_addr_alu``
     - clk_pg, gated
     - X ALU (18 bits) and Y ALU (12 bits)
   * - ``apg_scramble``
     - clk_pg, gated
     - 30 per-bit selects, row and column lookups, topology inversion
   * - ``apg_background``
     - clk_pg, gated
     - write word, write PRBS-31
   * - ``apg_expect``
     - clk_pg, gated
     - read log, expect PRBS-31, expected word, mask and compare flag
   * - ``apg_link``
     - clk_pg, gated
     - two-entry skid buffer, port registers, occupancy and ``advance``
   * - ``apg_config``
     - clk_pg, gated
     - configuration registers and the SRAM load port
   * - ``apg_clock_control``
     - clk_pg, free-running
     - root clock gate, gate controller, fmt_fail sampling, restart
       synchronizer, owed-refresh count, clk_pg end of the mailbox and of the
       ring halt
   * - ``apg_refresh_timer``
     - clk_ref
     - interval counter, due toggle, REF_CTRL.enable synchronizer, sync_in
       capture
   * - ``apg_ring_node``
     - clk_ring
     - ring forwarding, frame decode, ring registers, ring end of the mailbox
       and of the halt handshake

Kit cells stand behind wrappers, so the units hold none:

* ``apg_sram_1p256x64``, ``apg_sram_1p256x32`` and ``apg_sram_2p256x32``
  instantiate the macros with A_DLY and B_DLY tied to 1, A_BIST_EN tied low and
  the memory BIST's multiplexer ahead of the functional pins.
  ``apg_sram_microcode`` drives the microcode macros' own BIST pins (Memory
  BIST).
* ``apg_clock_gate`` is ``sg13g2_slgcp_1``. The root gate takes scan_mode as
  its test enable, and the register clock gates take scan_en.
* ``apg_sync`` is two flops with no reset.
* ``apg_reset_sync`` asserts asynchronously, releases on its clock after two
  flops, and is bypassed by scan_mode.

Pipeline
--------

We number the clk_pg edges of one beat E1 to E6. In cycle 0 the two microcode
SRAMs show the word at ``pc``. Their outputs hold it until the next read, so
they serve as the microinstruction register. Every register of cycles 0 to 4 is
enabled by the registered signal ``advance``: the fetch, loop counters, stack,
ALUs, both PRBS states, log pointers, stage registers S1 to S4 and the SRAM
read enables. A cycle with ``advance`` low changes no state. The loop
counters, pc, the return address and the stack load through clock gates whose
enables contain ``advance`` (see Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge or cycle
     - write side
     - expect side
   * - cycle 0
     - The next-address logic drives A_ADDR of u_mc0 and u_mc1.
     - Log port B is addressed at the sequence number of the next beat less
       READ_LATENCY.
   * - E1
     - ``ir`` (S1) takes the word, or a REF or drain NOP beat. The beat gets its
       sequence number ``seq[7:0]``. Loop counters and the stack update.
     - Log port B is read.
   * - cycle 1
     - The X and Y ALUs compute from ``ir``.
     - The log entry leaves the SRAM.
   * - E2
     - X and Y registers (S2).
     - The log entry is registered next to u_log0 and u_log1.
   * - cycle 2
     - The per-bit selects form R and C. The lookup SRAMs are addressed at
       R[7:0] and C[7:0], u_pat_wr at Y[7:0].
     - u_pat_exp is addressed at the logged Y[7:0]. The expect PRBS decides
       whether to step.
   * - E3
     - Lookup and pattern SRAM reads, S3.
     - Expect PRBS update, S3.
   * - cycle 3
     - The write PRBS decides whether to step.
     - The expect pattern word leaves the SRAM.
   * - E4
     - S4 takes the lookup words and the write pattern word, registered next
       to their macros, and the write PRBS word. The write PRBS state updates.
     - S4 takes the expect pattern word and the expect PRBS word.
   * - cycle 4
     - Physical row and column (lookup bits replace the low 8 bits), topology
       inversion, background select and inversion. An inserted beat forces
       row, column and write word to zero.
     - Expected word, mask and compare flag from the logged fields.
   * - E5
     - The beat enters the skid buffer. Log port A writes its entry.
     -
   * - E6
     - Port registers. The beat is at the ``fmt_`` outputs.
     -

Command, row, column and write data leave at E6, six edges after the
microinstruction register, which is the limit of the specification.

The one path that must close in a single cycle runs from the microcode SRAM
outputs through the next-address select to A_ADDR of both SRAMs. Apart from
the SRAM outputs its inputs are registers only: pc + 1, the stack top, one zero
flag per loop counter, ``advance`` and the registered REF-insert condition.
Each counter forms cnt - 1 and cnt = 1 from its register during the SRAM
access, so the LOOP decision after the access is a select among registered
flags. When a LOOP consumes its counter, the zero flag becomes (reload = 0) if
the counter was zero and is reloaded, and (cnt = 1) if it is decremented. A
START sets every flag to (reload = 0). The sequencing fields lie in bits 22 to
41 of u_mc0, whose outputs for these bits sit between x 258 and 527 um of the
macro, around its address pins at x 376 to 399 um. The select therefore stays
within about 150 um of both pin rows. While the sequencer is not busy, A_ADDR
takes the configuration address instead, and that select is a register.

The microcode read enable is ``advance`` while fetching, that is while running
with no REF inserted. When a REF is inserted the word stays at the SRAM outputs
and is issued in the next cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 8 28

   * - instance
     - macro
     - size (um)
     - pins
     - use
   * - u_mc0, u_mc1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Metal2
     - microcode, word bits 63:0 and 127:64
   * - u_scr_row, u_scr_col
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - Metal2
     - scramble lookups and their inversion bit 31
   * - u_pat_wr
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Metal2
     - write pattern
   * - u_pat_exp
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Metal2
     - expected pattern, loaded with the same data as u_pat_wr
   * - u_log0, u_log1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - Metal2
     - read log, port A writes, port B reads

The macro area is 664,232 um2. Signal pins lie on the lower edge of each macro
in its own frame, and the supply pins (VDD!, VDDARRAY! and VSS!) are Metal4
stripes across the full macro height.

Both ports of u_log0 and u_log1 are clocked by the gated clk_pg, so the log has
no crossing. A log entry holds X in bits [17:0], Y in [29:18], the topology
inversion in [30] and dinv in [31] of u_log0, and bg in [2:0], reseed in [3],
mask in [11:4] and cmp in [12] of u_log1, whose bits [31:13] are zero. The
entry of beat n is written at its E5 and read when beat n + READ_LATENCY enters
S1, which is READ_LATENCY - 4 advancing edges later. It is read only when that
beat's history is kept (S1's history flag), since no other beat uses the
entry, and the stage 2 fields of any other beat are then ignored. With READ_LATENCY at
least 8, a read does not meet the write of its address in the same cycle. With
READ_LATENCY at most 200, the 256-entry ring is not overwritten before it is
read.

The SRAMs are loaded from the configuration port while the sequencer is idle.
Loads are 32-bit writes that use the bit mask to pick the word's part, and they
have priority over the sequencer's read address on every SRAM while it is idle.

Link flow control
-----------------

The link holds at most three beats: two in the skid buffer and one in the port
registers. A transfer is an edge where the registered fmt_valid and fmt_ready
are both high. ``advance`` is a register whose next value is 1 when the
occupancy after this edge will be 2 or less, so the next edge can take one more
beat without loss. It does not wait for fmt_ready while the link has room.
The pipeline therefore fills while fmt_ready is low, and a formatter may wait
for fmt_valid before it raises fmt_ready.

fmt_ready drives the hold of the port registers, the read side of the skid
buffer, the occupancy count and the D input of ``advance`` directly, through a
buffer tree of about 175 loads. With fmt_ready high the link holds one beat in
the port registers and one in the skid buffer, ``advance`` stays 1, and one
beat leaves every cycle.

fmt_valid has its own register, whose next value is 1 when the port registers
will be full after this edge and ``last_edge`` is 0. A beat that is not taken
at the last gated edge before a stop stays in the port registers and is shown
first after the restart.

Clock control
-------------

The root gate ``u_clock_control.u_root_gate`` is the only gate on the clk_pg
trunk. Its enable is the register ``gate_en``, and its test enable is
scan_mode. A free-running branch, taken ahead of the gate, clocks
``apg_clock_control``. The gate controller has three states:

* OPEN. A halt request (a rising edge of fmt_fail, or of the synchronized ring
  halt level) moves it to CLOSING.
* CLOSING, for one cycle. The controller drives ``last_edge``. At the next edge
  gate_en and fmt_valid fall and the state becomes CLOSED. That edge is the
  last one that reaches the gated registers.
* CLOSED. A rising edge of the synchronized sync pulse sets gate_en and returns
  to OPEN. The gate is a latch-based ICG, so the next edge passes at full
  width.

Requests that arrive in CLOSING or CLOSED are ignored. fmt_fail is sampled on
the free-running clock, so the flag is watched through a stop, and only its
rising edge while the gate is open requests a halt. The sample register and the
copy behind it have no reset. No halt is taken while ``pg_reset_seen`` (below)
is high, which it still is for a rising edge sampled at the first edge after
the release. A flag that is high when a reset releases therefore requests
nothing.

gate_en has no asynchronous reset, because a reset that changed it between
edges could cut a runt pulse into the gated tree. A two-flop synchronizer of
rst_pg_n on the free-running clock gives ``pg_reset_seen``. While it is high,
gate_en is set and the state is forced to OPEN, both synchronously, so a gate
that was closed opens with a full-width edge and the gated reset synchronizer
gets the edges it needs to release. Nothing that feeds gate_en is reset
asynchronously. The other controller registers use a free-running
``apg_reset_sync``.

For three cycles after the controller's reset releases, its edge detectors copy
the synchronized ring halt, sync pulse, refresh toggle and mailbox request
levels without acting on them. A level that changed because another domain was
reset is then not taken for a request.

Refresh
-------

The clk_ref side synchronizes REF_CTRL.enable with ``apg_sync``. It loads the
interval into its own register only while the synchronized enable is 0, so the
interval crosses as qualified data. While enabled, the counter counts clk_ref
cycles. When it reaches interval - 1 a refresh falls due, the counter restarts
at 0 and ``due_toggle`` flips. The release of rst_ref_n with the enable set
makes one refresh due in the first cycle after the release. rst_ref_n clears
``due_toggle`` at a clk_ref edge and not at once, so a flip just before the
reset lasts a full clk_ref cycle and the clk_pg side counts it.

The free-running side synchronizes ``due_toggle``, and each change adds one to
the owed count. The count has 4 bits and saturates at 8, and a refresh that
falls due with 8 owed sets the sticky ``owed_overflow`` and is lost. The
register ``owed_flag`` is (next count not zero), so it is current at the first
gated edge after a restart. START clears ``owed_overflow``, and rst_pg_n clears
the count.

The sequencer takes a refresh (``ref_take``) in a cycle where ``advance`` and
``owed_flag`` are both 1. The beat that enters S1 is then REF and the fetch
holds. The controller decrements the count on that edge only if gate_en was 1
before it, which tells whether the edge reached the gated registers.

sync_in is captured by a clk_ref register, and a rising edge gives a pulse
register of one clk_ref cycle (20 ns). The free-running synchronizer sees every
pulse because clk_pg's period is below 20 ns. The capture register and the one
behind it reset to 1, so the line gives no pulse from a reset. The pulse
register has no reset. Both captures read 1 in reset, so a pulse ends at the
next edge and a reset never shortens one already sent.

Mailbox
-------

Ring accesses to clk_pg space pass through a two-phase handshake between the
ring node and the free-running side of the gate controller.

* On an accepted MB_GO the ring end flips ``req_toggle`` and sets busy.
  MB_ADDR and MB_WDATA are not copied. The clk_pg end samples them at the
  third or fourth clk_pg edge after the toggle, and the next frame can write
  them nine clk_ring cycles after the MB_GO at the earliest.
* The clk_pg end sees a request when its synchronized ``req_toggle`` differs
  from its ``ack_toggle``. It samples MB_ADDR and MB_WDATA, carries out the
  access, sets the result and read data, and sets ``ack_toggle`` equal to the
  synchronized request.
* The ring end takes the result and read data once its synchronized
  ``ack_toggle`` equals ``req_toggle``, and clears busy.

Reads of STATUS and of configuration registers are answered at any time, with
the gated registers holding their values while the gate is closed. A write is
carried out only in OPEN, with no halt request in the same cycle and outside
the three-cycle window after a reset. Otherwise it is answered NOT_READY. It
then becomes a registered write strobe with address and data to
``apg_config``. A register write lands on the next edge, which is gated, and
an SRAM load one edge later. The strobe and the SRAM write enables have no
reset, so a write that was answered OK lands even if rst_pg_n falls before it.
Every accepted write therefore takes effect.

The handshake survives a reset of either end.

* ``ack_toggle``, the result and the read data have no reset and hold
  through rst_pg_n, since the ring end may be taking an answer as the reset
  falls. A MB_GO during the reset keeps busy set until the clk_pg end has left
  reset. In the three-cycle window after the release, ``ack_toggle`` copies
  the synchronized request. A request left open by the reset is then answered
  NOT_READY with read data 0 at that edge, and a finished one is not carried
  out again and keeps its answer.
* rst_ring_n clears busy at once. ``req_toggle`` and the write flag of
  MB_ADDR clear at the first clk_ring edge of the reset, never at once, so
  each change of the toggle lasts a full clk_ring cycle and the clk_pg end
  always sees it. The rest of MB_ADDR and MB_WDATA have no reset. If the clear
  flips the toggle, the clk_pg end carries out a read of the same address,
  which changes nothing. At a clk_pg period below 10 ns the clk_pg end samples
  MB_ADDR within 40 ns of the MB_GO, before that edge, so an access whose
  MB_GO came before the reset is carried out whole. At longer periods the
  clear can meet the sample, and the access is carried out whole or as a read.
  While the two toggles differ, a new MB_GO is answered NOT_READY by the ring
  end at once.

The ring halt is a four-phase handshake. A CTRL.halt write raises ``halt_req``.
The clk_pg end echoes its synchronized level as ``halt_ack``, and the ring end
drops ``halt_req`` when it sees the echo. Only a rising edge of the
synchronized level is a request, so rst_ring_n, which clears ``halt_req``,
makes none. The clear waits for a clk_ring edge, so a request raised before the
reset lasts a full clk_ring cycle and the clk_pg end sees it. A CTRL.halt write
that arrives while the echo of the previous one is still high is ignored.

Floorplan
---------

Core size
~~~~~~~~~

The synthesized netlist holds about 13,700 cells (13,679 by the sign-off size
check), 2,765 of them flops, with LOOP_COUNT at 12, and places about 19,900
instances. The planned size is therefore about 20,000 placed instances, and the
sign-off limit on cells is 30,000, about twice the 15,082 synthesized cells.

The first estimate of 31,000 placed instances counted the flops well (2,800)
but assumed about ten cells of logic for each, as in control logic. Most of the
design's flops are wide pipeline, counter and configuration registers whose
input is an adder bit, a multiplexer or an enable, so synthesis needs about
five (13,679 logic cells for 2,765 flops). We made 12, the largest LOOP_COUNT
the specification allows, the default, cut no function and added no logic to
reach a size.

The outline, frozen with the RTL, is sized from the placed, scan-inserted
design before clock tree synthesis, where utilization is measured.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - quantity
     - value
   * - placed cells after scan
     - 316,032 um2
   * - macros
     - 664,232 um2
   * - cells and macros
     - 980,264 um2
   * - core at 53%, 980,264 / 0.53
     - 1,849,555 um2
   * - width at 1.6:1, (1,849,555 / 1.6) ^ 0.5
     - 1,075.2 um
   * - height, 1.6 x width
     - 1,720.3 um
   * - core on the site grid, 2,239 sites of 0.48 um by 455 rows of 3.78 um
     - 1,074.72 x 1,719.90 um
   * - utilization of that core, 980,264 / 1,848,411
     - 53.0%
   * - die, core offset (5.28, 7.56) um
     - 1,085.30 x 1,736.48 um, 1,884,600 um2

After the clock tree, repair and ECO the block holds 19,974 cells and 52,677
fill cells.

Release 1.2 keeps this outline. Its clock gates replace 1,586 enable
multiplexers, so synthesis gives 11,005 logic cells (by the size check) and
the placed, scan-inserted design covers 290,133 um2 of cells, 51.6% of the
core with the macros. The floorplan check's band reaches down to 50% for that.
After the clock tree, repair and ECO release 1.2 holds 17,150 cells, and
55,868 fill cells of which 47,922 are decap cells. Release 1.3 adds the memory
BIST (Memory BIST, Area): 334,528 um2 of cells, 54.0%, and 20,114 cells after
the ECO with 51,899 fill cells, of which 43,645 are decap cells (run 17).

The die keeps 1.6:1, with the long edges east and west. The core starts 11
sites and 2 rows from the die origin. All coordinates below are in um from the
core's origin.

Bands
~~~~~

Metal5 runs horizontally and the macros block Metal1 to Metal4, so a vertical
wire can cross a band boundary only where there is no macro. Every macro
therefore stands flush with the west core edge, and the strip east of the
macros carries the pipeline registers between bands, the link stage and every
vertical wire, the clock trunk included. Each pair of macros faces its pins
into a shared channel. MX turns the pin edge north and R0 leaves it south.
Halos are 20 um and macros start on row boundaries. The channels between
facing pins are 183.62 um (sequencer), 134.48 um (data) and 101.17 um (log).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - band
     - y (um)
     - contents
   * - sequencer
     - 0.00 to 441.18
     - u_mc0 (MX) 0.00 to 118.78, the sequencer channel 118.78 to 302.40,
       u_mc1 (R0) 302.40 to 421.18. The clk_pg pin and the root gate sit at
       the channel's west end.
   * - address
     - 441.18 to 826.72
     - u_scr_row (MX) and u_scr_col (MX, at x 456.96) 464.94 to 583.72, with
       the address ALUs and scramble logic above them
   * - data and link
     - 826.72 to 1,238.76
     - u_pat_wr (MX) 846.72 to 965.50, the data channel 965.50 to 1,099.98,
       u_pat_exp (R0) 1,099.98 to 1,218.76. The link stage lies in the east
       strip at the ``fmt_`` pins.
   * - log
     - 1,238.76 to 1,657.63
     - u_log0 (MX) 1,262.52 to 1,399.49, the log channel 1,399.49 to
       1,500.66, u_log1 (R0) 1,500.66 to 1,637.63
   * - north strip
     - 1,657.63 to 1,719.90
     - ring node, refresh timer, configuration write decode and read mux

Placement blockages cover the gaps that are too narrow for useful logic:
between the backs of u_mc1 and the lookup SRAMs (y 421.18 to 464.94, x up to
893.60), between the two lookup SRAMs (x 416.64 to 456.96), and between the
backs of u_pat_exp and u_log0 (y 1,218.76 to 1,262.52, x up to 804.48). A soft
blockage keeps the global placer out of the data channel inside its halos
(y 985.50 to 1,079.98, x up to 784.48). Without it the placer filled the
channel with configuration and ring logic, 1,085 nets crossed its mouth and
global routing overflowed there.

The sequencer is held to a region of its channel (x 200 to 660, y 138.78 to
282.40) around the pin rows of the sequencing fields, so the cycle 0 path stays
next to the pins. The region takes the sequencer's registers, the first
registers behind the microcode read data, and the logic before them and before
the SRAM address and enable pins. Pipeline stages 2 to 4 stay out, and so do
the loop counters with their flags, compares and reload registers. With them
inside, 1,041 nets crossed the channel's east end, which has about 560 tracks,
and 632 cross it now. A region over the whole channel let the placer spread
the next-address logic 400 um from the read data pins.

Regions are fences, and a cell that repair or the tree builder adds later
belongs to none, so it is legalized outside. Since release 1.5 such a cell
joins the region that holds most of the cells it connects to, clock buffers
aside. Before that, two buffers on u_mc0's read data stood 200 um east of the
sequencer region, and the loop lost 0.23 ns to the buffering that the long pin
net then needed (run 20).

The root gate stands at x 9.60 in the row beside the clk_pg pin. Its enable
register and the logic before it are held to a region beside it (x 0 to 40,
y 190 to 230). The registers that feed that logic stay with the rest of the
controller, where their other loads are. Left to the placer, the enable
register stood 300 um east and 450 um north of the gate, and its 1,785 um net,
driven by a size-1 flop, reached the gate with a 1.7 ns transition at slow.
In the region the net is 236 um and its transition 0.21 ns, and the gating
check keeps +4.74 ns of setup at slow and +0.86 ns of hold at fast (run 06).

The east strip begins at the halo of the widest macro in each band.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - band
     - strip x (um)
     - width (um)
     - vertical tracks
   * - sequencer, data and link
     - 804.48 to 1,074.72
     - 270.24
     - 1,126
   * - address
     - 893.60 to 1,074.72
     - 181.12
     - 754
   * - log
     - 722.83 to 1,074.72
     - 351.89
     - 1,466

Tracks count Metal2 and Metal4 at 0.48 um, less about 7% for the TopMetal1 via
stacks. We estimate about 330 signals across the busiest band boundary (data
and log), 32% of its tracks, with the configuration registers placed near
their loads. Fenced into the north strip, their 570 outputs would cross every
boundary below it and bring that one to about 900 signals (86%). The
configuration registers are therefore not fenced.

The placeable area outside macros, halos and blockages is 0.93 mm2, or
0.86 mm2 outside the soft blockage too, and the placed cells after scan fill
34% and 37% of these.

Pins
----

Pins lie on Metal3 on the west and east edges and on Metal2 on the north and
south edges. Scan pins stay east of u_mc0, whose obstructions cover Metal1 to
Metal4 along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 52 24 14

   * - edge
     - pins
     - span (um)
     - count
   * - west
     - clk_pg, rst_pg_n
     - y 150 to 270
     - 2
   * - east
     - fmt_valid, fmt_ready, fmt_cmd, fmt_row, fmt_col, fmt_wdata,
       fmt_expect, fmt_mask, fmt_cmp, fmt_fail
     - y 860 to 1,200
     - 174
   * - north
     - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, sync_in,
       clk_ref, rst_ref_n, clk_ring, rst_ring_n
     - x 20 to 1,050
     - 23
   * - south
     - scan_en, scan_mode, scan_in, scan_out
     - x 820 to 1,050
     - 18

The west span lies in the sequencer channel within its halos (y 138.78 to
282.40), with clk_pg at y 210. The 174 link pins need 292 um at four Metal3
tracks (1.68 um) each and spread over 340 um in front of the link stage.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - connects
   * - Metal1
     - horizontal
     - 0.44
     - rails at every row, 3.78
     - cells
   * - Metal5
     - horizontal
     - 2.2
     - 40 per net, first VDD at 10 from the macro edge, over each macro only
     - SRAM Metal4 supply pins at every crossing, TopMetal1 above
   * - TopMetal1
     - vertical
     - 2.2
     - 60.48 per net, first VDD at x 15.12, VSS half a pitch east
     - Metal1 rails by via stacks at every crossing, Metal5 straps, and the
       chip's TopMetal2. These straps are the block's supply pins.

VDDARRAY! and VDD! of the SRAMs join VDD. Each macro is crossed by three or
four Metal5 straps of each net. Over the cell area Metal5 carries no strap,
because it is parallel to the rails and would only take signal tracks.
Signals route on Metal2 to Metal5, and TopMetal2 belongs to the chip.

The specification's limit of 3% static drop per rail holds for block and chip
together, since their drops add. We take 1% (12 mV at 1.2 V) for the block,
from its TopMetal1 feed points to the cell and macro pins, and leave 2%
(24 mV) to the chip, from its supply to those feed points. The analysis feeds
each TopMetal1 strap where the chip's TopMetal2 straps cross it, every 100 um
along the strap.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - item (estimate)
     - figure
   * - SRAMs, datasheet typical power per MHz, each macro read or written
       in each cycle, both ports of the log
     - 69 mW
   * - clock network, 30 pF at 1.2 V and 133.3 MHz
     - 6 mW
   * - logic, 20,442 routed nets of 13 fF at an activity of 0.15
     - 8 mW
   * - total, and current per rail at 1.2 V
     - 83 mW, 69 mA
   * - current per rail we design for
     - 100 mA
   * - Metal1 rail, 60.48 um between straps, 0.45 uA/um (three times the mean
       logic density), drop at mid-span
     - 0.06 mV
   * - via stack TopMetal1 to Metal1, about 18 ohm at 27 uA
     - 0.49 mV
   * - TopMetal1, 100 um between feeds at 0.73 mA
     - 0.09 mV
   * - worst cell, sum of the three above
     - 0.65 mV
   * - Metal5 and TopVia1 over a 256x64 macro at 8 mA
     - 0.18 mV

The estimate is about 0.05% of the supply, well inside the block's share. We
keep the grid as it is because Metal5 over the macros is needed for their pins
anyway and TopMetal1 carries no signals. Sign-off measured 31.7 mW on the
testbench workload at the typical corner, about 40% of the estimate because the
SRAMs are not all accessed in every cycle, and a static drop of 1.17 mV (0.098%)
per rail with the feed points above (run 06). Release 1.2 draws 14.63 mW and
drops 0.70 mV (0.058%) (run 14).

Clock plan
----------

The clk_pg pin and the root gate stand in the sequencer channel on the west
edge. Every macro is flush with the west edge, Metal4 is blocked over the
macros and TopMetal1 carries the straps, so no clock layer crosses a macro from
south to north. A clock net with pins on both sides of a macro row is routed
round the row's east end, which the tree builder and the wire estimates do not
see. In release 1.4 two such detours on one branch put the latest register
0.5 ns after its estimate (run 20). The tree is therefore built by band:

* A trunk of two sg13g2_buf_16 at double width and spacing runs from the root
  gate east along the sequencer channel on Metal5 and north through the east
  strip on Metal4, 1,510 um, to the middle of the band buffers. Its last net,
  the spine, holds one sg13g2_buf_8 for each band with gated sinks, in the
  strip at the middle of that band's pin rows.
* The free-running branch clocks the 154 flops that run while the root gate is
  closed, 119 of ``apg_clock_control`` and 35 of the configuration registers,
  which lie in all four bands. It starts at an sg13g2_buf_16 beside the root gate,
  so the pin drives two short wires, and has a trunk, spine and band buffers
  of its own beside the gated ones.
* Each band buffer's pins get a tree of their own, with clusters of 8 and
  sg13g2_buf_4 to sg13g2_buf_16, so no tree net leaves its band. A register
  clock gate whose registers lie on both sides of a macro is split behind it
  in the same way (3 of 82 gates). A net needs the split where the westmost
  pins of two of its bands lie on either side of a macro that reaches further
  east than both.

The trees are balanced by buffers of sg13g2_buf_2 (about 0.12 ns each at slow)
ahead of the band buffers and the register clock gates. The tree stage sets
them on placement estimates, which miss the routed arrivals by 0.08 to 0.23 ns
depending on the band, and by as much on global routes (run 20). The ECO
therefore counts them again on the extracted wires of the routed design, in
steps that are each routed before the next is measured:

#. every band's latest register within a quarter of a buffer above, or three
   quarters below, that of the latest band without buffers;
#. every register clock gate's branch up to the latest register;
#. pc as late as the latest other register;
#. the microcode SRAMs' clock pins early_clock_lead before pc;
#. the last cell ahead of each of these sized from sg13g2_buf_1 to
   sg13g2_buf_8 (each SRAM clock buffer from sg13g2_buf_4 to sg13g2_buf_16)
   for the arrival nearest its aim, which moves it by 0.01 to 0.05 ns.

The latest band without buffers, the address band, sets the insertion. Its
tree waits for the BIST controller's gate and its 203 registers.

Useful skew
~~~~~~~~~~~

u_mc0 and u_mc1 take their clock before pc, so their read data leaves earlier.
The loop from their read data through the next-address select to pc is the
block's longest path, and its slack at slow moves one for one with the lead of
the SRAM clock pins on pc, because both arrivals are read late (derate 1.05)
and the lead lies on the launch side alone. On the development build of
release 1.5 the loop kept +0.403 ns at a lead of 0.475 ns (run 20, layout E3),
so it keeps +0.31 ns from a lead of 0.382 ns. Release 1.4 needed 0.358 ns by
the same reading. We add 0.04 ns, which covers the trim's 0.02 ns and the
repair rounds after it, which moved pc by up to 0.02 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - term
     - ns
   * - loop slack at slow, layout E3, at a lead of 0.475 ns
     - +0.403
   * - loop slack at no lead
     - -0.072
   * - lead for +0.31 ns
     - 0.382
   * - trim and repair rounds
     - 0.04
   * - early_clock_lead
     - 0.42

The lead is measured against the mean of pc's registers, and pc comes as late
as the latest other register, so the skew over registers and SRAM pins is
about the lead. Each SRAM's clock buffer (A_CLK and A_BIST_CLK) feeds from the
lowest net of pc's own clock path that has room under the fanout limit, so
that launch and capture share all but their last cells. The loop from the read
data back to the SRAMs' own address pins is launched and captured on the early
clocks and gains nothing. Every path from a register into the two SRAMs loses
the lead in setup and gains it in hold.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - clk_pg, routed (ns)
     - slow
     - fast
     - release's bar
     - specification's limit
     - release 1.4, slow
   * - insertion
     - 2.399
     - 1.010
     - 2.45
     - 2.7
     - 2.565
   * - skew, registers and SRAM pins
     - 0.446
     - 0.201
     - 0.50
     - 0.6
     - 0.573
   * - registers' spread
     - 0.311
     - 0.163
     - 0.35 at slow
     -
     - 0.475

The figures are ``make check-clock`` on the release 1.5 layout (run 20, layout
F). clk_ref and clk_ring have small trees from pins on the north edge, built
with sg13g2_buf_2 to sg13g2_buf_8 and an aim of 0.15 ns, with 0.009 and
0.006 ns of skew at slow. The picture shows the routed clk_pg tree (``make
clock-picture``), with the trunks in red, the band nets and branches in blue,
the root gate in orange and the SRAM clock pins in magenta.

.. image:: ../runs/clock_tree.png

Until release 1.4 the tree was one tree from a tap at the centroid of the
gated sinks, and the SRAM clock pins moved up its levels within the skew limit
less 0.08 ns. Release 1.0 had 2.03 ns of insertion and 0.38 ns of skew at slow,
release 1.3 2.34 and 0.32 ns.

Reset trees
~~~~~~~~~~~

Each of the four reset synchronizers (``u_pg_reset_sync``, the gate
controller's ``u_clock_control.u_reset_sync``, ``u_ref_reset_sync`` and
``u_ring_reset_sync``) drives a buffer tree of its own from its scan bypass
mux. The tree stage removes the buffers that placement repair put on the net,
moves the synchronizer to the centroid of its reset pins, and builds the tree
from the pins up. The pins are split along the longer side of their box until
a group has 8 pins or fewer and spans at most 120 um (half perimeter). The
group buffers are grouped again within 400 um, and the levels above by fanout
alone, up to one root buffer beside the mux. Each buffer is sized for its
pins and for 0.18 fF per um from the group's centroid to each of them, from
sg13g2_buf_2 up to sg13g2_buf_16. The tree's nets and buffers are then held,
so that repair neither buffers its nets nor sizes its buffers.

A tree needs no balance, only a release within one period, which the timing
budgets bound at 5.25 ns. The settings state each tree's depth, the most
buffers from the mux to a reset pin: 4 for the 899 pins of clk_pg's gated
domain, 3 for the others (50, 21 and 53 pins). ``make check-reset`` reports
each tree's pins, buffers by size, pins by level, the latest release at the
slow corner with its recovery slack, the longest chain and the worst
transitions at a reset pin and at a tree buffer's input. It fails on a chain
longer than the stated depth and on a transition above 0.41 ns at slow. The
kit characterizes recovery and removal at reset transitions of 0.019, 0.516
and 1.263 ns, and the bar keeps the flow's slew margin of 20% below the second
point, so that the checks are read between the two finest points of the
table. Its self-test strings three buffers onto one reset pin of the final
layout, and sizes every tree buffer down to sg13g2_buf_1, and each must be
refused.

In release 1.3 the clk_pg tree was built by halving the pins, three levels
deep. Setup repair after the clock tree rebuilt it into 15 levels, and the
fanout and slew repair of the global-route stage and the ECO added strings of
buffers, up to 32 in series (run 18). The nets are marked since release 1.4.
Repair then sized 196 of the clk_pg tree's 206 buffers down to sg13g2_buf_1,
which left 0.70 ns at a buffer's input and 0.40 ns at a reset pin (run 20).
With the sizes held since release 1.5 the worst are 0.24 and 0.13 ns (run 21).

Clock gating
------------

Apart from the root gate, every register group that loads rarely takes clk_pg
through a clock gate of its own, an ``apg_clock_gate`` enabled by the group's
load condition. The gate replaces the enable multiplexer in front of each
register. The other registers keep their multiplexers, since they load in
nearly every cycle of a pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - registers
     - flops
     - gates
     - enable
   * - configuration: LATENCY, REF_CTRL, SCR_CTRL, SEED, the fixed words, bases
       and steps, 12 loop reloads, 30 scramble selects
     - 684
     - 54
     - the register's own write strobe, or the clk_pg reset
   * - configuration load port: address, data, half select
     - 41
     - 1
     - any write strobe
   * - loop counters with their zero flags
     - 300
     - 12
     - START or the counter's own LOOP
   * - pc
     - 8
     - 1
     - START or a fetch
   * - return address
     - 8
     - 1
     - a fetch
   * - call stack
     - 32
     - 1
     - a push or a pop
   * - link skid entries
     - 342
     - 2
     - a push into the entry
   * - link port registers
     - 171
     - 1
     - a pop, or the clk_pg reset

That is 73 gates for 1,586 of the 2,767 flops of release 1.2. Each enable is
the condition that the multiplexer used to take, so a register loads on exactly
the same edges as before. Release 1.3 adds nine gates for the memory BIST, the
controller's and one in each collar, which open only during a run.

Release 1.2 also held the gates of registers with a reset open while the clk_pg
reset was asserted, because a simulator sees no reset edge when a reset is low
from time zero and the registers then started unknown (R34). The reset is
asynchronous and needs no clock, so the term had no purpose in silicon.
Release 1.3 drops it, and the benches start every reset with a falling edge
(R47).

scan_en is the register gates' test enable, so scan shift clocks every flop. In
capture cycles the gates follow their functional enables, and the root gate
stays open through scan_mode as before.

The flow moves each gate to the centroid of its registers once they are placed.
The tree builder then builds each gate's own branch first and the tree above
the gates after it, so that the tree above balances the gate and its branch
against the ungated registers. Built in one pass, the tree was balanced to the
gates' clock pins, and the gated registers arrived 1.45 ns after the earliest
sink (R35). The enable of a gate is timed as a clock-gating check against the
gate's own clock pin, which sees the edge one branch earlier than its
registers. In the ECO every gate's branch is brought up to the latest register
by buffers ahead of the gate (see Clock plan), since the tree builder left the
loop counters' branches 0.35 ns before pc (run 20).

Power
-----

On the testbench workload at the typical corner, release 1.1 drew 31.85 mW by
the sign-off power check. The workload configures the block over the ring for
197 us with the sequencer idle and then streams 9,684 beats in 74 us. clk_pg
runs throughout, and the root gate stays open. Run 11 splits the figure.

.. list-table:: Release 1.1, typical corner, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - whole run
     - configuration
     - pattern stream
   * - clock network (537 buffers, root gate)
     - 6.34
     - 6.34
     - 6.34
   * - registers (2,791 flops)
     - 14.67
     - 14.74
     - 16.35
   * - combinational logic
     - 1.08
     - 0.05
     - 3.81
   * - SRAMs (8 macros)
     - 9.76
     - 6.97
     - 42.73
   * - total
     - 31.85
     - 28.10
     - 69.23

Registers and their clock network took two thirds of the power, although most
registers hold their value in most cycles. The check charges a flop that holds
42.9 fJ per cycle at its clock pin (the kit's Liberty gives 21.4 fJ for the
conditional table alone), so the register figure is almost all clock-pin
energy. The two read-log SRAMs took a quarter, because they read in every
cycle that ``advance`` was high, the idle configuration included, at 26.0 pJ a
read (3.47 mW a port). The SRAM figures rest on the kit's typical abstract
model and are estimates.

The check weighs an SRAM's conditional access energy by the product of its
enable pins' duties. Our enables come from one net or nearly so, so over a run
that is partly idle an access is counted at about the square of its duty. The
two windows together come to 39.3 mW, against 31.85 mW for the run in one
piece. The goal of 25.5 mW is stated on the whole run as the check measures
it, so we judge by that figure and give the windows beside it.

We estimated each measure's saving from these figures before building it. A
group's register saving is its register power times the share of cycles in
which it does not load. Its leaf buffers save the same share of their power,
divided evenly among their sinks, and each new gate costs 4 uW, which we count
in the clock network's row. The measures were built together in one RTL
change, so the result of each is the change in its units' register or
SRAM figures between the two layouts.

.. list-table:: Savings, whole workload run, typical corner, mW
   :header-rows: 1
   :widths: 44 20 12 12 12

   * - measure
     - units
     - estimate
     - result
     - after
   * - log reads only for beats whose history is kept
     - u_log0, u_log1
     - 6.44
     - 6.42
     - 1.22
   * - write pattern SRAM read only for the PATTERN background
     - u_pat_wr
     - 0.49
     - 0.48
     - 0.01
   * - gates on the configuration registers and load port
     - u_config registers
     - 3.88
     - 3.88
     - 0.23
   * - gates on the link's skid and port registers
     - u_link registers
     - 2.53
     - 2.08
     - 1.06
   * - gates on the loop counters, pc, return address and stack
     - u_sequencer registers
     - 1.91
     - 1.90
     - 0.89
   * - leaf buffers behind the new gates, less the 73 gates
     - clock network
     - 2.08
     - 2.08
     - 4.26
   * - the rest of the block
     - other registers, SRAMs, logic, decap leakage
     - 0
     - 0.39
     - 6.96
   * - whole block
     -
     - 17.33
     - 17.22
     - 14.63

The link saved less than estimated because its entries also take data while
loaded. The rest of the block saved 0.39 mW, mainly in the enable multiplexers
that the gates replaced, after 0.04 mW of new leakage in the decap fill. Release 1.2 thus draws 14.63 mW on the
workload by the check, 54% below release 1.1 (run 14).

.. list-table:: Release 1.2 beside release 1.1 by window, typical corner, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - window
     - release 1.1
     - release 1.2
     - change
   * - whole run, as the check measures it
     - 31.85
     - 14.63
     - -54%
   * - configuration, 0 to 197,259 ns
     - 28.10
     - 9.76
     - -65%
   * - pattern stream, 197,259 ns to the end
     - 69.23
     - 53.91
     - -22%
   * - the two windows, time-weighted
     - 39.31
     - 21.80
     - -45%

By the windows, which count the SRAM accesses at their duty within each
phase, release 1.2 draws 21.80 mW over the workload, also within the goal. In
the stream the SRAMs take 36.10 mW of the 53.91, and the registers 9.87. The
stream gains less, since the pipeline, link and log are busy there, and the
registers that the gates stop are idle mainly while the ring configures the
block. The integration notes give the chip's budget by these figures.

A gate on ``busy`` for the 778 pipeline registers of the address, data and
expect paths, idle for 73% of the workload, was estimated at 4.10 mW and not
built. The goal was met without it, and it would change when those
registers load, which the gates above do not.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV (late paths
times 1.05, early times 0.95) and the setup uncertainty of each clock. Port
budgets count from the mean clock arrival at the registers, and sign-off holds
the registers on port paths close to that mean. Figures that rest on the SRAM
Liberty are estimates, because that Liberty is an abstract model.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - path
     - budget (ns)
     - room for
   * - microcode loop
     - 7.5 - 0.225 - 5.56 (access 5.29 at 0.19 ns clock slew and 34 fF, times
       1.05) + 0.40 (the address setup is -0.45 or more negative at these
       slews, and we credit 0.40) - 0.05 (OCV on 0.5 ns of unshared SRAM
       clock) = 2.07. Estimate.
     - op decode, zero-flag select, next-address select and buffers to 16
       address pins, about 1.7
   * - 1P SRAM outputs
     - 7.5 - 0.225 - 5.56 - 0.05 - 0.30 (flop setup) = 1.37. Estimate.
     - one gate and the wire to a register next to the macro
   * - log port B outputs
     - 7.5 - 0.225 - 5.67 (5.40 times 1.05) - 0.05 - 0.30 = 1.26. Estimate.
     - the wire to a register next to the macro
   * - ``fmt_`` outputs
     - 7.5 - 0.225 - 3.0 = 4.28 from the mean clock arrival
     - clock-to-output (0.56), port register offset from the mean, output
       buffer and wire to the pin
   * - ``fmt_`` inputs
     - 7.5 - 0.225 - 3.4 = 3.88 from the mean clock arrival
     - the fmt_ready tree (three levels, about 1.2), the hold mux, the
       ``advance`` logic and setup (0.30)
   * - root gate enable
     - 7.5 - 0.225 - 2.84 (gate_en at a leaf of up to 2.7, times 1.05) +
       0.29 (gate clock pin at 0.3, times 0.95) - 0.25 (gate setup) = 4.48
     - clock-to-output and the wire from gate_en, which stands beside the
       gate. 4.74 measured (run 06)
   * - clk_pg reset release
     - 7.5 - 0.225 - 0.6 (skew) - 0.15 (OCV on 1.5 ns of unshared clock) -
       0.56 (clock-to-output) - 0.45 (recovery at 0.5 ns slew) = 5.52, so a
       tree of 5.25 before derating
     - the reset buffer tree, about 2 (estimate)
   * - ring
     - 40 - 20 - 1.2 = 18.8, in and out
     - the ring node's input and output logic
   * - sync_in
     - 20 - 9 - 0.6 = 10.4
     - the capture register in the north strip
   * - crossings
     - set_max_delay 7.5 (the shorter period) with -ignore_clock_latency, and
       a false hold path
     - wires between the north strip and the gate controller

Hold is also closed at the fast corner. The SRAM inputs need up to 0.41 ns of
hold there (0.34 ns on the address), so SRAM inputs driven straight from a
nearby flop get delay cells. The ``fmt_`` and ring inputs have a minimum input
delay of 0, and their buffer trees outlast the offset of the port registers
from the mean clock arrival.

Every crossing is a two-flop synchronizer of a level or toggle, or data
sampled only after its synchronized qualifier has moved. The bound of one
clk_pg period keeps the data ahead of its qualifier. The resets are bounded
from their pins to their synchronizers by one period of their own clock, with
no hold check, because they are asynchronous. scan_en and scan_mode are held
by case analysis in each mode.

Repair margins
~~~~~~~~~~~~~~

Release 1.4 holds every class of setup path to +0.31 ns at sign-off, the
margin of release 1.2. The ECO's own timing of the routed layout reads within
about 0.03 ns of the sign-off's, so the ECO repairs setup while it keeps less
than 0.34 ns and aims at 0.40 ns. Repair after the clock tree and on global
routes aims at 0.35 ns. Hold is repaired to 0.10 ns and the ECO's floor stays
at 0.08 ns, which covers the sign-off's spread. Hold repair keeps the setup
margin of its stage, because a delay cell put on a shared input (pc's, in run
18) otherwise takes the loop's setup down to a few picoseconds.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

The kit's fast SRAM views are characterized at 1.32 V and -55 C, the cells' at
1.32 V and -40 C. A hold check at an SRAM input therefore compares cell delays
at -40 C with a hold time at -55 C, and the SRAM's hold time at -40 C is not
given. We bound it from the kit's views. From the fast to the typical view
(80 C, with process and supply) no table entry of an input's hold time grows
by more than 0.297 ns (the address pins), and we take all of it as
temperature. 15 C of it is 0.056 ns.

.. list-table:: Worst hold time in each view and its growth, ns
   :header-rows: 1

   * - input pins
     - fast
     - typical
     - slow
     - growth, fast to typical
     - share of 15 C
   * - address (every macro)
     - 0.642
     - 0.927
     - 1.380
     - 0.297
     - 0.056
   * - data and bit mask, 1P 256x64
     - 0.479
     - 0.752
     - 1.218
     - 0.273
     - 0.051
   * - data and bit mask, 1P 256x32
     - 0.427
     - 0.666
     - 1.076
     - 0.239
     - 0.045
   * - data and bit mask, 2P 256x32
     - 0.464
     - 0.618
     - 1.202
     - 0.153
     - 0.029
   * - enables
     - 0.493
     - 0.677
     - 0.939
     - 0.188
     - 0.035

``scripts/sram_hold_margin.py`` reads the three views of each macro and gives
the table. Every SRAM clock pin therefore carries 0.06 ns more hold
uncertainty (0.11 ns in place of the clocks' 0.05 ns) wherever the flow
repairs hold, so the SRAM inputs are held to 0.14 ns at the fast corner and
every other endpoint to 0.08 ns. The sign-off's constraints are unchanged.

Reset lengths
-------------

A reset is asserted asynchronously, so its registers clear within the reset
tree's delay and need no clock for that. The toggles, pulses and request levels
that another domain takes as events are the exception, so that no change of
theirs is shorter than a cycle of their clock. The refresh toggle and the
ring's request toggle, write flag and halt request clear at the first clock
edge of their reset. The sync pulse, the clk_pg end's mailbox answer, its write
strobe and the SRAM write enables have no reset. The length is set by the
synchronizers without reset, which must hold a settled value when the reset
releases, and by the clk_pg gate, which must be open. The lengths below are
those of *Osier-APG interface*, Resets. The clock of each domain must run while
its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 13 57 30

   * - reset
     - what it must clear, and how long it takes
     - minimum
   * - rst_pg_n
     - ``pg_reset_seen`` must set gate_en and the state. The first flop of
       ``apg_sync`` samples the reset cleanly within one cycle and a setup
       time of the assertion, since a metastable first sample is followed by
       a clean one. The second flop and gate_en take one edge each, so gate_en
       is set no later than 3 cycles and a setup time after the assertion,
       and the next edge is gated. We round this up so that the first gated
       edge falls inside the reset.
     - 4 clk_pg cycles, 30 ns
   * - rst_ref_n
     - The REF_CTRL.enable synchronizer has no reset, so the release can make a
       refresh due at once. It must hold the current enable when the reset
       releases, which takes its two flops. The reset clears ``due_toggle`` at
       its first clk_ref edge and the release flips it four edges later at the
       earliest, so the two flips are at least 80 ns apart and the clk_pg side
       counts both.
     - 2 clk_ref cycles, 40 ns
   * - rst_ring_n
     - The synchronizers of ``ack_toggle`` and ``halt_ack`` have no reset and
       must hold the current levels when the reset releases, which takes their
       two flops. The node resets its byte position past the eighth byte, so
       after the release it takes a byte as the start of a frame only after it
       has seen ring_in_frame low.
     - 2 clk_ring cycles, 80 ns

At power-up the three resets are asserted together for at least 80 ns, so
every synchronizer without reset has been flushed and no control output is
unknown at the release.

Refresh rule
------------

A refresh falls due every REF_CTRL.interval clk_ref cycles, with an interval of
at least 16. It is owed until its REF beat enters S1, and at most 8 are owed.
"No refresh interval exceeded" means that every refresh that falls due has its
REF beat accepted on the link within one interval of the time it fell due,
counting only time in which clk_pg runs with fmt_ready high, and that
``owed_overflow`` stays 0.

With no refresh owed, a REF beat is shown at most 12 clk_pg cycles after its
refresh falls due. The toggle reaches the synchronizer within one period (the
bound of the crossing), and its first flop samples it at the next edge. The
second flop, the owed count with ``owed_flag``, and S1 take one edge each, and
the REF reaches the port registers five edges after S1. That is 10 cycles, or
11 with a metastable first sample, against the bound of 12.

After a restart with 8 owed, the last REF enters S1 at edge s + 8 and is
accepted at s + 14. A refresh can have run at most 12 cycles before the stop,
so none is older than 26 cycles of running time when it leaves. The shortest
interval is 16 clk_ref cycles, 42.7 clk_pg cycles, so no interval is
exceeded.

A stop can begin with several refreshes owed, for example when the halt comes a
few cycles after a restart or after fmt_ready was low. A stop that begins with
k refreshes owed loses none if it lasts less than 7 - k intervals, whatever the
spacing of the halts. Such a stop adds at most 7 - k, and at most one more that
fell due before it can still be in the synchronizer, so the count reaches 8 at
most.

Halt and restart
----------------

Edges are those of the clk_pg pin, and the edge names are those of *Osier-APG
interface*, Halt and restart.

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - edge
     - gate controller, free-running
     - gated side and link
   * - h - 1
     - fmt_fail sampled low. OPEN
     - running
   * - h
     - fmt_fail sampled high. The sample and the copy behind it show a rising
       edge, which is the request
     - running
   * - h + 1
     - CLOSING. ``last_edge`` is 1. Ring writes are NOT_READY from here on
     - running
   * - h + 2
     - CLOSED. gate_en falls
     - last gated edge. fmt_valid falls. A beat taken at this edge counts, and
       a beat not taken stays in the port registers. Every other register
       takes its last value
   * - after h + 2
     - the owed count follows the refresh toggle, reads are answered, halt
       requests are ignored
     - no edge. Every register and the SRAM outputs hold. No beat is shown
   * - s
     - a rising edge of the synchronized sync pulse. gate_en rises, OPEN
     - no edge
   * - s + 1
     - the owed count falls by one if a REF enters S1
     - first gated edge, full width. fmt_valid rises if the port registers
       hold a beat. With a refresh owed, a REF enters S1 and the fetch holds
   * - s + 2
     - the first ring write accepted after s lands here
     - running

The last gated edge comes 2 cycles after the request, inside the
specification's 4. Every gated edge is an instruction boundary, since one
instruction issues per cycle. At s + 1 the occupancy is at most 2 and no beat
is taken, because fmt_valid was low, so ``advance`` can let in one beat and the
link holds at most 3.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - mode
     - clocks
     - held
     - timed
   * - func
     - clk_pg 7.5 ns, clk_ref 20 ns, clk_ring 40 ns, asynchronous
     - scan_en 0, scan_mode 0
     - the budgets above, setup at slow and hold at fast
   * - shift
     - all three at 40 ns, asynchronous
     - scan_en 1, scan_mode 1. The root gate is held open by its test enable
       and the reset synchronizers are bypassed
     - shift paths within each domain, the resets from their pins, and scan
       ports at 50% of the period
   * - atspeed
     - clk_pg 7.5 ns, clk_ref 20 ns, clk_ring 40 ns, asynchronous
     - scan_en 0, scan_mode 1, resets 1. The root gate is held open and the
       register clock gates follow their enables
     - launch-to-capture paths within each domain, setup at slow and hold at
       fast, every port at 50% of the period (At-speed test)

Capture cycles run with scan_mode 1 and scan_en 0 at the shift clock, with one
clock pulsing. Their paths are the functional ones, which func times at 7.5,
20 and 40 ns, except those through the reset bypass multiplexers and the root
gate's test enable. A timing run of the capture state itself covers those
(*Osier-APG integration notes*, Scan).

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - chain
     - domain
     - flops
     - ports
   * - 0 to 5
     - clk_pg, gated and free-running
     - 513 each, 3,078 in all (497 each before the SRAM test logic)
     - scan_in[5:0], scan_out[5:0]
   * - 6
     - clk_ref
     - 41
     - scan_in[6], scan_out[6]
   * - 7
     - clk_ring
     - 149
     - scan_in[7], scan_out[7]

No chain crosses clocks, so no lockup latch is needed. The free-running and
gated clk_pg flops share chains because every gate is open in shift mode and
the branches are balanced. Every functional flop of the design is on a chain, the halt
cause registers included. The synchronizer flops are on the chains, and so are
the memory BIST's controller, collar and capture registers, and the 96
observation flops of the SRAM test logic. The SRAM arrays are not; the memory
BIST tests them. The 34 spare flops are not on a chain either.
The RTL ties scan_out low, and the flow stitches the chains in placement order
after scan insertion, so in the netlist each scan_out follows the last flop of
its chain in every mode. Each chain ends on a flop
with a reset and not on the first stage of a synchronizer, so scan_out is
known after a reset. The observation flops have no reset and never end a
chain.

Test logic at the SRAMs
-----------------------

Release 1.7's stuck-at patterns reached 89.27% test coverage (run 24). Of the
counted faults, 11,927 could be controlled or observed only at an SRAM pin:
6,985 were observable only at a macro's inputs, 4,894 needed the macros' read
data or the observation of their inputs, and 48 sat on the macros' clock
pins. No pattern set on that netlist could pass 91.04%. From release 1.8 each
SRAM wrapper holds test logic (apg_sram_test) that acts only at scan_mode 1:

- **Input observation.** The distinct signals at the macro's input pins are
  compacted by XOR trees into an observation register in the macro's clock
  domain. At scan_mode 1 each flop loads the parity of its group in every
  capture, and at scan_mode 0 it loads 0. The flops are ordinary scan flops on
  the clk_pg chains.
- **Read bypass.** At scan_mode 1 the read data that the wrapper passes to the
  functional logic and to the BIST collar comes from the observation register.
  Bit i of a W-bit word takes flop (i mod N) for i < N and the XOR of flops
  (i mod N) and ((i mod N + i div N) mod N) above, so any two bits can be set to
  any pair of values. The macro's output drives one NAND gate, kept as a cell,
  and synthesis merges the rest of the select into the logic that reads the
  word.
- **Idle macros.** With the bypass no access serves a pattern, so A_MEN (and
  B_MEN of the two-port macros) are held low at scan_mode 1, behind the taps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 8 16

   * - instances
     - macro
     - observed signals
     - flops
     - bypassed bits
   * - u_mc0, u_mc1
     - 1P 256x64
     - A_MEN (before the hold), A_WEN, A_REN, A_ADDR, A_DIN, one A_BM pin of
       each half, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
       two each of A_BIST_DIN and A_BIST_BM (93)
     - 16 each
     - 48 of u_mc0, 64 of u_mc1
   * - u_pat_wr, u_pat_exp
     - 1P 256x64
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, four A_BM pins (79)
     - 16 each
     - 64 each
   * - u_scr_row, u_scr_col
     - 1P 256x32
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, two A_BM pins (45)
     - 8 each
     - 32 each
   * - u_log0, u_log1
     - 2P 256x32
     - A_MEN (= A_WEN), A_ADDR, A_DIN, two A_BM pins, B_MEN (= B_REN), B_ADDR
       (52)
     - 8 each
     - 32 each

Pins that carry the same signal must not meet in one XOR group, or they
cancel. The top drives both halves of A_DIN of u_mc0, u_mc1, u_pat_wr and
u_pat_exp with the same configuration word, and the mask pins carry only two
to four different signals (upper or lower half, even or odd column of the
BIST's alternating mask). Input j of the observed vector therefore joins group
((j + j div N) mod N), which puts data bits i and i + 32 two groups apart, and
each kind of mask pin is observed once. A_BIST_EN and the BIST enables are 0 at
scan_mode 1 and are observed for their stuck-at 1 faults.

The next-address fields of u_mc0 (operation, target and loop index, read data
bits 37 to 22) are not bypassed. The microcode loop had +0.445 ns at slow in
release 1.6, and a bypass gate there left it at +0.22 to +0.28 ns in the
trial layouts of run 25, under its +0.31 ns bar. These 16 bits come from the idle macro in scan
test, which the pattern generator takes as unknown.

Timing. The trees hang on the macro input nets as extra loads and put no gate
in series with them, so next-address selection to A_ADDR keeps its single
cycle. The paths into the observation flops carry 0 at scan_mode 0, which the
functional mode's case analysis shows, and are used only in capture cycles of
40 ns. The flow's constraints bound them to 20 ns in place of the clk_pg
period, and an assertion in apg_sram_test checks that the register holds 0
after a cycle at scan_mode 0. Capture timing checks them at the tester's
period (*Osier-APG integration notes*, Scan).

Cost. Synthesis gives 96 flops and 1,788 cells more than release 1.6
(15,892 against 14,104) and 21,400 um2 more cell area, and utilization after
placement rises from 54.0% to 55.3% in the fixed outline. The floorplan
check's band moves from 50-55% to 50-57% for that reason. The shift power estimate on release 1.7 (25 MHz, patterns 1 to 20)
gave 17.74 mW, of which the macros' accesses took 5.28 mW; holding the
enables low removes those and leaves 12.47 mW, and the static drop was 0.16%
on VSS in either case. The hold is taken because no access serves a pattern
once the bypass is in; power alone would have allowed the accesses up to a
shift clock of about 36 MHz.

Functional mode. With scan_mode at 0 the design equals release 1.6 (release
1.5's RTL with the memory BIST read word change, now part of the RTL). The
netlist synthesized from this RTL, with scan_mode and scan_en held at 0, is
proven equal to release 1.6's RTL (``make equivalence-release16``), and the
same netlist is proven equal to this RTL (``make equivalence``).

At-speed test
-------------

The transition patterns launch and capture with two pulses of one clock at
its functional period while scan_en is low (*Osier-APG integration notes*,
Scan, At-speed test). The ``atspeed`` mode times that state: scan_mode 1,
scan_en 0 and the resets high by case analysis, the three clocks at 7.5, 20
and 40 ns, asynchronous to one another, with the functional mode's
uncertainties (setup 0.225, 0.6 and 1.2 ns, hold 0.05 ns) and 5% OCV. Its
paths are the functional ones with the root gate open and the resets
constant, plus the SRAM read bypass and the observation trees. The paths to
the SRAM pins stay timed, although no macro takes an access at scan_mode 1,
and so do the scan data pins' hold checks.

Ports. The patterns hold the inputs and strobe no output during the pulses,
so no port path is exercised at speed. The mode still gives every port half
of its clock's period (3.75, 10 and 20 ns), the specification's budget for a
port in a mode without a budget of its own, and the ports meet it.

Crossings. Only one clock pulses in a pattern, so a path between domains
carries no transition. The mode keeps the functional mode's bound of one
clk_pg period on those paths, with no hold check between the clocks.

Observation flops. The compaction trees from the SRAM input nets to the 96
observation flops were sized for the stuck-at capture at 40 ns (the flow
bounds them to 20 ns), and on release 1.8's layout they take up to 8.4 ns
at slow from the launching flop's clock pin, so 30 of them miss clk_pg's
period by up to 2.16 ns (runs 27 and 30). We kept the layout and masked
those 30 at the capture pulse instead; the other 66 meet the period (worst
+0.076 ns) and are timed and compared at speed. The mode bounds the 30
flops' paths to 40 ns in one exception that names them, the generator masks
the flops that the exception names, and ``make check-atspeed-masks`` shows
that every flop under that bound is masked in every pattern of its clock,
clk_pg. The names follow this layout: on another, a flop that misses and is
not named fails the mode's setup check, and a name that no longer exists
fails the mask check. The value of every observation flop at the launch
pulse settled during the set cycle, so the read bypass from them stays
exercised, and only the faults that the 30 trees alone would show at speed
are lost (the masked class of the transition coverage, 1,496 faults).
The targeted patterns fill their free bits with the care bit before them on
the chain, which cuts the launch and capture power by 13 to 17% at no cost in
coverage (*Osier-APG integration notes*, Launch and capture power).
Closing those trees at 7.5 ns would need a new layout whose flow constraints
time them at the clk_pg period, so that repair resizes the longest branches,
where size-1 buffers now drive up to 0.2 pF each. Release 1.9 first masked
all 96 (run 28's constraints), at a cost of 4,224 detected faults.

Signal integrity
----------------

Coupling is 53% of the block's wire capacitance (44% on a signal net on
average, up to 90% on long nets beside others on Metal2 and Metal3), so
crosstalk is bounded apart from sign-off, which grounds every coupling at its
nominal value. The figures are in *Osier-APG integration notes*, Crosstalk.

Extraction
~~~~~~~~~~

The routed layout is extracted by sign-off's extractor, via resistances and
corner scaling (capacitance times 1.12 at slow, 0.88 at fast), with each
coupling kept between its two nets. The kit's rules give coupling only at the
minimum spacing and fold a neighbour at a wider spacing into the fringe to
ground. We extract with a copy of the rules, made at run time, in which the
fringe's growth over its value at the widest spacing of its table is coupling
to the neighbour, so that each wire's total stays as it was. Each net's total,
with the couplings grounded, must equal sign-off's extraction within 2% (or
0.05 fF, which only nets under 2 fF reach), so that the analysis differs from
sign-off only in how coupling counts, and a clock net under a non-default
rule must carry coupling. The same parasitics go to the chip in the hand-off
views, as the coupled SPEF of each corner.

Delta delay
~~~~~~~~~~~

The bound times every mode at both corners as sign-off does (one corner in a
session, the mode's constraints, 5% OCV and the modes' uncertainties), with
each coupling counted twice on late paths, where the aggressors switch
against the victim, and not at all on early paths, where they switch with it.
Clock paths take the same factors, so setup's capture clock and hold's launch
clock earn nothing from their own coupling. Clock reconvergence credit on a
setup path may not grow from coupling, since launch and capture are different
edges there; on a hold path it may, since the common clock path switches
once for both. The layout tool times each mode and corner with sign-off's
reading and with the bound, and each endpoint's change is added to
sign-off's own slack, because the two timers differ by up to 0.24 ns at an
endpoint. The targets under the bound are setup and hold at 0 or more in
every mode, recovery and removal met on the four reset trees, and the
specification's clock bars at both corners (clk_pg insertion at most 2.7 ns,
skew at most 0.6 ns in each domain, taken as the latest clock pin's arrival
with each coupling doubled against the earliest with none). The release's own
clock bars stay judged at sign-off's extraction.

The factors of 2 and 0 are the usual static bound, and they hold for a victim
as fast as its aggressors. A victim much slower than its aggressor sees an
effective factor of up to about 3 against an opposite edge and down to about
-1 with a same-direction edge (a circuit simulation of one clk_pg leaf's
neighbour gave 3.2 and -1.1), so on slow nets the figures are not an upper
bound.

Where the bound fails, the refinement by switching windows counts a coupling
at the bound only where the aggressor can switch while the victim does. A
net's window runs from its earliest arrival less its slowest slew to its
latest arrival plus that slew, in the clock that launches it, repeated every
period. Windows come from the bound's own analysis, which gives the widest.
An aggressor in another clock, in several clocks or in none always counts,
and so does every net from a reset pin back through its buffers, inverters
and bypass multiplexers, because a reset asserts without a clock. A net that
the mode's case analysis holds constant never switches in that mode (the
test controls and the logic they hold, the tie cells, and in atspeed the
reset ports), so its couplings keep their nominal value. A coupling whose
windows never meet counts once, grounded, as in sign-off.

Glitch noise
~~~~~~~~~~~~

A net that holds its value still moves when the nets beside it switch, by the
charge that they push through the coupling capacitance between them. We bound
that glitch on every net of the routed layout at the fast corner (1.32 V,
-40 C), where the drivers are strongest and the edges fastest, once with the
fast corner's wire capacitance and once with the slow corner's, and the worse
counts. The kit's Liberty has no noise models, so the model and its bars are
our own and are stated here.

Model
^^^^^

The quiet net (the victim) is taken as one lumped node. Its capacitance C is
the sum of its ground and coupling capacitance in the extraction and the input
capacitance of its receivers in Liberty. Coupling to a net driven by a tie cell
counts as ground capacitance, because that net never switches.

The first bound is charge sharing. Every aggressor switches together in the
same direction and the victim's driver does not respond, so the peak is

.. math::

   V = V_{DD} \frac{\sum_i C_{c,i}}{C}

A net under its bar by this bound passes.

A net over its bar is taken again with its driver holding it. The driver is a
linear resistance to its rail, and each aggressor a ramp over the full swing
in time :math:`t_i`. The peak of the sum of their responses is

.. math::

   V = V_{DD} \sum_i \frac{R_i C_{c,i}}{t_i}
       \left(1 - e^{-t_i / (R_i C)}\right),
   \qquad R_i = R_{hold} + R_{wire,i}

where :math:`R_{wire,i}` is the largest wire resistance from the driver to a
node coupled to aggressor i. Each term stays below its charge-sharing share
and reaches it when the ramp is much faster than :math:`R_i C`.

The inputs of the second model are taken as follows.

* The holding resistance is the least-squares slope of the output delay over
  the load, at the smallest input slew of the table, over every delay arc of
  the driver's output. The rising tables give the pull-up, which holds a
  quiet-high victim against falling aggressors, and the falling tables the
  pull-down. Both states are computed and the worse is reported. A slope of
  delay over load measures the saturated drive, which is weaker than the same
  transistor's linear resistance, so the holding resistance is high.
* A tie cell holds one side only. Its output transistor is at least as wide as
  that of sg13g2_inv_1 (880 against 740 nm n-channel, 1.155 against 1.12 um
  p-channel in the kit's CDL), with its gate at the rail, so the inverter's
  resistance on that side stands in for it.
* An SRAM output holds through its clock-to-output arcs, by the same slope.
* An input port is driven by the SDC's driving cell (sg13g2_buf_4). An output
  port is a receiver outside the block with the 30% bar, and its external load
  is left out of C.
* The ramp time of an aggressor is its slew at its driver pin from the timer,
  with the mode's constraints less their case analysis, since a net held in
  one mode switches in another. The slew is scaled to the full swing by the
  thresholds of the driver's library (20% to 80% for the cells, 30% to 70% for
  the SRAMs' outputs).

Assumptions
^^^^^^^^^^^

* The victim is lumped, and its wire resistance only adds to the holding
  resistance of each aggressor's coupling.
* The holding resistance is linear. The slope of delay over load is about
  half the supply over the driver's average current. If the holding
  transistor saturates below half the supply, no glitch up to half the supply
  sees a larger ratio of voltage to current, and the linear model is an upper
  bound over the range of every bar. That saturation is expected of a 130 nm
  device at 1.32 V but was not simulated.
* Every aggressor switches at the same time and in the same direction, with
  no logic correlation. The glitch is therefore an upper bound for nets whose
  aggressors cannot align.
* The aggressor's slew is the one at its driver, the fastest along its net.
* The glitch is judged at the victim. Its passage through the receiving
  logic enters only through the switching windows below, and there it is
  taken to pass with the delay of a transition and without attenuation.

Bars
^^^^

A net takes the lowest bar of its receivers, and every net that the timer
counts as part of a clock network takes the 20% bar.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - receiver
     - bar, share of the supply
     - reason
   * - clock pin of a flop or clock gate (CLK), or of a latch (GATE, GATE_N)
     - 20%
     - A glitch there is a clock edge, which captures whatever is at D.
   * - clock gate's enable (GATE and SCE of sg13g2_slgcp_1)
     - 20%
     - The gate's latch is open while the clock is low and closes as it
       rises, so a glitch that it holds then adds or drops a whole pulse
       of the gated clock.
   * - asynchronous reset or set (RESET_B, SET_B)
     - 20%
     - A glitch clears or sets the register with no clock.
   * - SRAM clock, enable, write enable and read enable (\*_CLK, \*_MEN,
       \*_WEN, \*_REN)
     - 20%
     - A glitch starts an access or corrupts the one under way.
   * - every other input, and the block's output ports
     - 30%
     - A glitch only delays the receiving path, which the delta-delay
       analysis covers, unless it reaches a latch or a flop in its window.

Switching windows
^^^^^^^^^^^^^^^^^

A glitch harms only where something samples it: a flop, a latch or an SRAM
input at its clock edge, directly or through the logic between. The bound's
own timing of each mode and corner gives every net two required times over
its loads: the latest change that still meets setup (arrival plus slack, the
least over the loads and both edges) and the earliest that keeps hold
(arrival less slack, the greatest). These are taken without clock
reconvergence credit, since an aggressor may share less of the victim's
clock path than the victim's own launch does. An aggressor's glitch lasts at
most its ramp over the full swing plus three time constants of the victim,
:math:`(R_{hold} + R_{wire,i}) C`, from the fast corner's drivers. At the
slow corner that width is taken 3.5 times over: the kit's transitions and
delay slopes there are up to 2.58 and 2.52 times the fast corner's, and the
wires 1.27 times heavier.

An aggressor is dropped from a net's peak only where, in every mode (func,
shift and atspeed) at both corners, it and the victim lie in one clock, its
window is shorter than the period less the width, it starts at least a guard
band after the victim's hold requirement, and its window plus the width ends
at least a guard band before the victim's setup requirement. The guard band,
0.1 ns at fast and 0.25 ns at slow, is about one gate's delay, for a receiving
gate that answers a partial swing more slowly than a transition. An aggressor
in another clock, in several or in none, or held constant in the mode (it
switches between modes), always counts, and so does any aggressor of a
victim without both required times (a load without a constrained path, one
captured by another clock, or a net of a reset cone) or whose requirements
lie further apart than the period. A victim whose every load the mode's case
analysis holds constant reaches no capture in that mode, and its aggressors
drop there. Asynchronous resets and sets and clock nets are never refined,
since a glitch acts there at once. The peak is
then computed again from the aggressors that remain, and a net at or under its
bar that way is reported harmless by its windows, with the aggressors dropped
and their margins.

Each net over its bar under the second model and not cleared by its windows
is fixed at its cause (a stronger driver, more spacing from its aggressors, a
repeater) or is listed in a waiver file with a reason that a reviewer can
check. The report prints each
waiver beside its net, and a waiver for a net that is under its bar fails the
check, so that the list cannot go stale. The check also fails where an input
cannot be read: an unknown cell, an unparsed SPEF line, a missing file, or an
aggressor with no slew.

``scripts/glitch_noise.py`` computes both models, and ``flow/net_slews.tcl``
writes the aggressors' slews.

What the chip must still do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's analysis sees only its own wires. The chip's sign-off must add
the coupling of its TopMetal2 straps and signal wires over the block, which
lie over the block's Metal5 and TopMetal1, and of its wires beside the block's
edges, where the pins sit on Metal2 and Metal3. The coupled SPEF gives the
block's side of every boundary net. The block assumes no aggressor outside it
beyond what the chip's timing of the port budgets covers.

Spare cells
-----------

The layout carries groups of unused cells, so that a fix found after tape-out
can be made in metal alone. A group holds what a small register field or a
changed decode needs, in the kinds that the design already uses.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cell
     - per group
     - use
   * - sg13g2_sdfrbpq_1
     - 2
     - register with asynchronous reset, as every flop of the design
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - decode terms
   * - sg13g2_a21o_1
     - 2
     - a set or hold term, or a field ORed into read data
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - a select, a compare or a parity bit
   * - sg13g2_buf_4
     - 1
     - a long new net or an added load on a clock leaf

Every input is tied low through sg13g2_tielo cells of at most eight loads, which
holds the flip-flops in reset, and every output is open. The gates and ties are
marked so that repair leaves them alone. The flip-flops are not marked, because
the clock tree builder stops on a marked flop, and repair has nothing to do on
them while their clock pin is tied.

The groups go in after detailed placement, each cell into the free site nearest
its group's seed with every other cell fixed, so the functional placement stays
as it was and its utilization stays as placed (51.6% in release 1.2). One group stands in the gate
controller's region by the root gate, where the halt logic and its
free-running registers are. One stands beside the mailbox answer and the
configuration read registers, which every register read passes. Every other
group is seeded where some register of a unit lies farther than 250 um from
any group, at the register that covers most of those. In release 1.1 the
longest new net ran 1,062 um between two groups, and the new paths still kept
1.31 ns of setup at slow, so a reach of 250 um leaves a change room in the
cycle.

In release 1.2 that gives 14 groups and 182 spare cells, 1.65% of the 11,005
logic cells, with 56 tie cells, in 3,759 um2 (0.20% of the core). Release 1.3
has 15 groups and 195 spare cells, 1.50% of 13,041 logic cells, in 4,028 um2
(0.22%). Release 1.1
had 13 groups, 1.24% of 13,679 logic cells. The usual allowance is 1% to 2% of
the logic. A fix of the size we expect, a status field or a changed decode,
takes one or two groups, so 14 groups leave room for several fixes
anywhere in the block, and a denser population would only add leakage and
load the decks.

Memory BIST
-----------

The block tests its eight SRAMs when the chip's test program starts a run over
the ring (*Osier-APG interface*, Memory BIST, gives the registers, the
algorithm as seen from outside and the rules where requests meet). The run is
functional: it uses the gated clk_pg at 133 MHz, the SRAMs' clock pins and, for
six of them, their functional pins. This section gives how it is built.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``apg_mbist`` (u_mbist)
     - the controller, by the configuration registers: the state of the run,
       one control register set for each group, the delay of the control to
       the compare, the fail inputs, MBIST_STATUS and MBIST_FAIL. Its
       registers sit behind a clock gate of their own, open only while a run
       goes and at the start write
   * - ``apg_mbist_collar`` (u_collar in each SRAM wrapper)
     - one module, instanced at each SRAM port that the BIST drives. It
       expands its group's control (operation, address, data polarity,
       background, mask element) into the port's address, data, bit mask and
       enables, compares the registered read data with the word it forms
       itself, and returns one registered fail bit. It holds the capture
       registers of the bits that no functional register takes. Its registers
       sit behind a clock gate of their own, with the controller's run enable,
       so that each gate stands by its collar
   * - SRAM wrappers
     - ``apg_sram_1p256x32``, ``apg_sram_1p256x64`` and ``apg_sram_2p256x32``
       hold a multiplexer ahead of A_ADDR, A_DIN, A_BM and the enables (B_ADDR
       and B's enables for the log's read port), with A_BIST_EN tied low.
       ``apg_sram_microcode`` drives the macro's own A_BIST_* pins, ties
       A_BIST_CLK to the net of A_CLK and checks the static rule of A_BIST_EN
       by an assertion

Memory index, group and width are those of *Osier-APG interface*, Memory
BIST. Group 0 is u_mc0, u_mc1, u_scr_row and u_scr_col, group 1 is u_pat_wr,
u_pat_exp, u_log0 and u_log1: each group has two 64-bit and two 32-bit memories,
so both draw about the same power.

Path to the memories
~~~~~~~~~~~~~~~~~~~~

u_scr_row, u_scr_col, u_pat_wr, u_pat_exp, u_log0 and u_log1 are tested through
their functional pins. The wrapper's multiplexer selects the collar's address,
data, mask and enables while MBIST select is high, which the controller holds
from the start of a run to its end, and the macro's A_BIST_EN is tied low. The
BIST then also covers these functional pins, the functional clock pin and the
wires to them (*Osier-APG plan review*, B4). The inputs keep about 2.2 ns of
setup slack in release 1.2, so the multiplexer costs no timing. Where the
function ties a pin to 1 (the bit mask of the lookups and of the log's write
port), the multiplexer is a gate that passes the collar's value. Pins that
neither the function nor the BIST uses stay tied (the log's A_REN, B_WEN,
B_DIN and B_BM).

u_mc0 and u_mc1 use the macro's internal multiplexer: a cell ahead of their
A_ADDR would lengthen the microcode loop, the block's longest path. A_BIST_CLK
is tied to the net of A_CLK, so the Liberty's read arcs, which start at A_CLK,
stay true in BIST, and the clock tree takes both pins. A_BIST_EN has no arc in
the Liberty and is static: the controller raises it 6 cycles before the first
access of group 0 reaches the pins and lowers it 7 cycles after the last, with
every enable of the macro low in between. The datasheet allows no access one
cycle before or after it changes; the wrapper's assertion checks two cycles
each side in every bench run. rst_pg_n during a run is the one exception: the
controller's reset lowers A_BIST_EN at once, possibly in the cycle after an
access, and the content is discarded then. The functional pins of u_mc0 and
u_mc1 that the BIST does not reach (A_ADDR, A_DIN, A_BM, A_WEN, A_MEN, A_REN)
are exercised by every microcode load and pattern, and the integration notes
list them as covered by the chip's functional test only. A_CLK is among them:
with A_BIST_EN high the macro takes its clock from A_BIST_CLK.

In scan shift and capture, scan_en or scan_mode holds low every A_BIST_EN,
every multiplexer select and every enable that a collar drives. Capture is
included because a captured A_BIST_EN and read bit would otherwise switch the
macro's clock multiplexer and access it at one edge. The functional enables
still reach all eight memories in shift and capture, the microcode memories
included, as in release 1.2, so scan leaves their content undefined.

Pipeline
~~~~~~~~

The controller issues one operation in each cycle of a group. An operation
issued in cycle t reaches the pins through five register stages:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - stage
     - registers
     - content
   * - t+1
     - controller, control A (one set for each group)
     - read, write, address [7:0], polarity, background, mask element: drive
       the collars, whose logic forms the port's inputs. The longest route, to
       the far collar, has the whole period
   * - t+2
     - the SRAM's edge
     - the access
   * - t+2
     - controller, control B (each group)
     - read, address [5:0], polarity, background, mask element
   * - t+3
     - read data registers; controller, control C
     - the read data beside the macro; control C drives the compare
   * - t+4
     - collar fail register
     - OR of the compare of every bit
   * - t+5
     - controller fail inputs
     - fail of each memory, with the element, background and address of the
       operation from a four-stage delay of control A

The read data registers are those the function already has beside each macro,
where they take the bit unchanged and load on ``advance``, which is 1
throughout a run because the link is empty: the pattern words at stage 4 of
u_background and u_expect (all 64 bits of u_pat_wr and u_pat_exp), the log
fields at E2 (all 32 bits of u_log0, bits [12:0] of u_log1) and the lookup words
at stage 4 of u_scramble (bits [7:0] and 31). The collars capture the rest: bits
[30:8] of each lookup, bits [31:13] of u_log1, and all 64 bits of u_mc0 and
u_mc1, whose read data feeds the sequencer's decode and pc and no register
unchanged. That is 193 capture registers at the pins. The compare has a whole
period from registers, against the 1.9 ns that a compare in the read's own
cycle would need after the access (B2). The microcode read data gains one D pin
load on each bit; run records give the slack of the microcode loop and of the
compare apart.

Read word
~~~~~~~~~

A collar forms the word on its memory's data pins from control A as D_b(a)
inverted when the polarity is 1. From release 1.6 the polarity is inverted
again in a read, so a read drives the complement of the word it expects (the
complement of 0, in the masked bits too, for the mask element's read). A good
memory ignores its data pins in a read. A memory whose A_WEN is stuck at 1
writes the word during the read and returns it, so every read fails, where
release 1.5's word, equal to the expected one, let it pass (design review
R62). The change is one XOR gate on the polarity in each collar, and in the
netlist one for each group, because synthesis shares the word's two halves
(even and odd bits of the alternating background) among a group's collars.
Release 1.6 makes it as a metal-only ECO in spare cells on release 1.5's
layout (*Osier-APG integration notes*, Release 1.6).

Compare and its test
~~~~~~~~~~~~~~~~~~~~

The collar forms the expected word of a read from control C: 0 for the mask
element's read, else D_b(a) inverted when the polarity is 1, and with
MBIST_CTRL.compare_test set, bit (a mod W) inverted in addition by a one-hot
decode of the address. Its fail register is the OR of the XOR of each bit. With compare_test set every read of
a good memory fails in exactly one bit, so a fail count of 22,528 (8 x 2,816)
shows that every collar's compare and OR tree, fail wire, fail input and
the counter work, and a stuck XOR shows as a count short by the reads of its
bits (B5). The compare starts at scan flops, which the scan chains test.

Cycle count
~~~~~~~~~~~

A group takes 4 cycles before its first operation (A_BIST_EN of u_mc0 and
u_mc1 is high by then), 22 x 256 = 5,632 operations, and 8 cycles after its
last, which lets the last compare reach the controller and A_BIST_EN fall two
cycles clear of the last access. A run is 2 x 5,644 = 11,288 cycles, 84.7 us at
7.5 ns; a halt adds the time the gate is closed.

Clock gating
~~~~~~~~~~~~

The controller's gate is enabled while a run goes and by the decoded start
write, so the start edge is clocked. The collar gates (eight, one beside each
collar) take the controller's registered run enable. Idle, the BIST draws no
clock power but the gates' own, and its registers hold MBIST_STATUS and
MBIST_FAIL for the read-back. scan_en opens every gate in shift.

Floorplan
~~~~~~~~~

Each collar's registers and compare logic are held to a strip of rows in front
of its macro's pin edge, found by query from the macro's placed signal pins:
the first 20 um of rows outside the macro's halo, across the macro's width.
The capture registers then sit beside the read data pins they take, and the
read data nets gain about 40 um of wire. The strips are the rows that the
sequencer box and the data channel's soft blockage leave in front of the pins,
so both shrink by 20 um on their pin sides. The collar's clock gate is moved
to the centroid of its registers like every register gate, and the wrapper's
multiplexers are left to the placer, which puts them at the pins they drive.

The controller is held to a box by the configuration registers, in the east
strip at mid-height, the middle of the collars' span (x 800 to 1070, y 610 to
790 um). Left to the placer, its control registers spread towards the collars
over 800 um (run 16).
In the frozen core the east strip is about 290 um wide (270 um inside the
halos), and the longest route from the controller to a collar is about 2.4 mm,
which the register stages at both ends give a whole period.

Area
~~~~

Counted at the kit's cell areas: about 600 wrapper multiplexers (about
11,000 um2), 193 capture registers as scan flops (about 13,300 um2), about 180
controller, control and fail registers (about 12,400 um2), 384 compare XORs
with their OR trees (about 7,000 um2) and the collars' data and mask drivers
(about 1,000 um2): about 45,000 um2, 2.4% of the core. The capture registers
are 65 more than the architecture counted, because the lookups and u_log1 have
functional registers on part of their bits only, and the controller holds the
delay of control for the first failure. The compare test adds a second XOR on
each bit and a one-hot decode of the address in each collar.

The placed, scan-inserted design holds 334,528 um2 of cells, 44,395 um2 more
than release 1.2, so the count held. Utilization on the frozen outline rises
from 51.6% to 54.0%, and the floorplan check's band now reaches 55%, 1.0 point
above it (run 17).

Power and IR drop
~~~~~~~~~~~~~~~~~

During a run four memories are accessed in every cycle. In a write element that
is up to 4 x 8.5 mW for the SRAMs alone at the typical corner (63.4 pJ a write
at 133 MHz). The run's power is taken by the sign-off power check from a scratch
copy of the configuration whose workload is the BIST run, and its static IR
drop from the same activity, held to 3%. That check gives 29.9 mW, of which
12.4 mW in the SRAMs, and 1.92 mV of drop (0.160%). It counts an SRAM access
at the product of its enable pins' duties, about half the real rate here, so
the SRAMs' real share is about 25 mW and the run about 42 mW; the drop scales
with it and stays far below 3% (run 17).

Estimates
---------

These figures are still estimates:

* every budget that uses an SRAM access, setup or hold time, which rests on
  the SRAM Liberty (an abstract model), and the fast corner, where the SRAM
  models are characterised at -55 C against -40 C for the cells (Hold at the
  SRAM pins bounds the difference)
* power and static IR drop, from the datasheets' typical SRAM power and an
  assumed logic activity, until the workload run gives the activity and the
  drop is analysed on the layout
* the wire counts across band boundaries
