Osier-APG interface
===================

Osier-APG runs a microcoded test pattern and sends the pin formatter one beat per
clk_pg cycle. This note gives what is seen at the ports and in the registers,
fully enough to verify the block from. Cycle numbers count clk_pg edges. Bit
fields are given as ``[msb:lsb]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_pg
     - in
     - 1
     -
     - west
     - pattern clock, 133 MHz, gated inside the block. The period must be
       below 20 ns
   * - rst_pg_n
     - in
     - 1
     - async
     - west
     - reset of the clk_pg domain, active low
   * - clk_ref
     - in
     - 1
     -
     - north
     - tester timebase, 50 MHz
   * - rst_ref_n
     - in
     - 1
     - async
     - north
     - reset of the clk_ref domain, active low
   * - clk_ring
     - in
     - 1
     -
     - north
     - register ring clock, 25 MHz
   * - rst_ring_n
     - in
     - 1
     - async
     - north
     - reset of the clk_ring domain, active low
   * - fmt_valid
     - out
     - 1
     - clk_pg
     - east
     - a beat is shown
   * - fmt_ready
     - in
     - 1
     - clk_pg
     - east
     - the formatter takes the shown beat
   * - fmt_cmd
     - out
     - 4
     - clk_pg
     - east
     - beat command
   * - fmt_row
     - out
     - 18
     - clk_pg
     - east
     - physical row
   * - fmt_col
     - out
     - 12
     - clk_pg
     - east
     - physical column
   * - fmt_wdata
     - out
     - 64
     - clk_pg
     - east
     - write word
   * - fmt_expect
     - out
     - 64
     - clk_pg
     - east
     - expected word of the read READ_LATENCY beats earlier
   * - fmt_mask
     - out
     - 8
     - clk_pg
     - east
     - byte mask of that compare, 1 means compare the byte
   * - fmt_cmp
     - out
     - 1
     - clk_pg
     - east
     - fmt_expect and fmt_mask belong to a compare
   * - fmt_fail
     - in
     - 1
     - clk_pg
     - east
     - formatter fail flag, a rising edge requests a halt
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - north
     - ring bytes from the previous node
   * - ring_in_frame
     - in
     - 1
     - clk_ring
     - north
     - marks the bytes of a frame
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - north
     - ring bytes to the next node
   * - ring_out_frame
     - out
     - 1
     - clk_ring
     - north
     - marks the bytes of a frame
   * - sync_in
     - in
     - 1
     - clk_ref
     - north
     - tester sync line, a rising edge restarts a halted pattern
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - south
     - test mode: holds the root gate open and bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     -
     - south
     - scan chain inputs, chains 0 to 7
   * - scan_out
     - out
     - 8
     -
     - south
     - scan chain outputs. Each follows the last flop of its chain in every
       mode

The top has two parameters: ``LOOP_COUNT`` (6 to 12, default 12) and the ring
node address ``RING_NODE`` (default ``8'h21``).

Formatter link
--------------

A beat is taken at a clk_pg edge where fmt_valid and fmt_ready are both high.
While fmt_valid is high the beat's outputs hold until it is taken. fmt_valid
never depends on fmt_ready in the same cycle, so the formatter may wait for
fmt_valid before it raises fmt_ready. With fmt_ready high the link takes one beat
every cycle without a gap, refresh beats included. While fmt_valid is low the
other outputs hold, except at the last gated edge of a halt, where the port
registers may take the beat that is shown first after the restart, and at
rst_pg_n, which clears fmt_cmd and fmt_cmp.

.. list-table:: Commands
   :header-rows: 1

   * - fmt_cmd
     - name
     - source
   * - 0
     - NOP
     - instruction, or the drain after END
   * - 1
     - ACT
     - instruction
   * - 2
     - WR
     - instruction
   * - 3
     - RD
     - instruction
   * - 4
     - PRE
     - instruction
   * - 5
     - REF
     - inserted for each owed refresh, or an instruction
   * - 6
     - PREA
     - instruction
   * - 7
     - MRS
     - instruction
   * - 8 to 15
     - reserved
     - passed as written

A beat that the sequencer inserts (a refresh, or a drain NOP after END) shows
fmt_row, fmt_col and fmt_wdata as zero and logs no compare. Beats are counted
from the start of a pattern, every beat included. The beat that is READ_LATENCY
beats after beat n shows fmt_cmp high if beat n's instruction had its cmp bit
set, and then carries fmt_expect and fmt_mask for it. With fmt_cmp low,
fmt_expect and fmt_mask are zero. During the first READ_LATENCY beats of a
pattern fmt_cmp is low, and so it is on every beat issued while the sequencer
is idle, whatever LATENCY holds.

Microinstruction
----------------

A word is 128 bits. u_mc0 holds bits 63 to 0 and u_mc1 bits 127 to 64. The
sequencing fields lie in bits 22 to 41 of u_mc0, next to its address pins. Bits
22 to 41 of u_mc1 (word bits 86 to 105) are reserved for more sequencing fields
and must be zero. Every reserved bit must be zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - cmd
     - beat command
   * - [4]
     - cmp
     - log this beat as a compare
   * - [12:5]
     - mask
     - byte mask logged with the compare
   * - [15:13]
     - bg
     - background of the write word and of the logged compare
   * - [16]
     - dinv
     - invert the background
   * - [17]
     - reseed
     - reseed the write PRBS before this beat, and log the reseed
   * - [20:18]
     - xop
     - X operation
   * - [21]
     -
     - reserved
   * - [25:22]
     - op
     - sequencing operation
   * - [33:26]
     - target
     - branch, loop or call target
   * - [37:34]
     - loop
     - loop counter index
   * - [41:38]
     -
     - reserved
   * - [44:42]
     - yop
     - Y operation
   * - [63:45]
     -
     - reserved
   * - [81:64]
     - ximm
     - X immediate
   * - [105:82]
     -
     - reserved
   * - [117:106]
     - yimm
     - Y immediate
   * - [127:118]
     -
     - reserved

Sequencing
~~~~~~~~~~

The sequencer issues one instruction per cycle with no bubble at a branch,
loop, call or return. ``pc`` is the address of the instruction being issued.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - next address and effect
   * - 0
     - NEXT
     - pc + 1
   * - 1
     - JUMP
     - target
   * - 2
     - LOOP
     - if counter ``loop`` is not zero: decrement it, go to target. If it is
       zero: reload it from LOOP_RELOAD[loop], go to pc + 1
   * - 3
     - CALL
     - push pc + 1, go to target
   * - 4
     - RET
     - pop the top of the stack and go there
   * - 5
     - END
     - the pattern ends after this beat
   * - 6 to 15
     - reserved
     - as NEXT

Addresses wrap from 255 to 0. A loop whose reload value is N runs its body N + 1
times, so N = 0 runs it once and N = 2^24 - 1 runs it 2^24 times. A START loads
every counter from its reload register. A LOOP whose index is LOOP_COUNT or more
falls through to pc + 1 and changes no counter.

The call stack holds four return addresses. A CALL with four entries held drops
the oldest entry and sets the sticky flag stack_overflow. A RET with the stack
empty ends the pattern as END does and sets stack_underflow.

After END, or a RET that underflows, the sequencer issues READ_LATENCY drain NOP
beats, so that the last compare leaves, and then goes idle. Owed refreshes may
fall between drain beats. The sequencer is busy from the START until the last
drain beat has passed the background stage.

Address ALUs
~~~~~~~~~~~~

X has 18 bits and Y 12, and both wrap. Each instruction applies xop to X and yop
to Y, and its beat carries X and Y after that operation. An inserted beat
changes neither.

.. list-table::
   :header-rows: 1

   * - xop, yop
     - operation
   * - 0
     - hold
   * - 1
     - add XSTEP (YSTEP)
   * - 2
     - subtract XSTEP (YSTEP)
   * - 3
     - load XBASE (YBASE)
   * - 4
     - load ximm (yimm)
   * - 5
     - add 1
   * - 6
     - subtract 1
   * - 7
     - invert every bit

A START loads X from XBASE and Y from YBASE.

Scramble
~~~~~~~~

The logical address L has 30 bits, L[17:0] = X and L[29:18] = Y. Each of the 18
row bits and 12 column bits takes one bit of L, chosen by its SCR_SEL register.
A select of 30 or 31 gives 0. This forms the selected row R and column C.

With SCR_CTRL.row_lut set, the row lookup SRAM is read at R[7:0], and its data
bits [7:0] replace R[7:0]. With SCR_CTRL.col_lut set, the column lookup SRAM is
read at C[7:0], and its bits [7:0] replace C[7:0]. The topology inversion of the
beat is (row_lut and row word bit 31) XOR (col_lut and column word bit 31). The
beat shows the result as fmt_row and fmt_col. Lookup bits 30 to 8 are unused.

Backgrounds
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bg
     - name
     - 64-bit word
   * - 0
     - ZERO
     - 0
   * - 1
     - FIX0
     - register FIX0
   * - 2
     - FIX1
     - register FIX1
   * - 3
     - ADDR
     - {X, Y, 2'b00, X, Y, 2'b00}
   * - 4
     - CHECKER
     - all ones where X[0] XOR Y[0] is 1, else zero
   * - 5
     - PRBS
     - the next 64 bits of the PRBS-31 sequence
   * - 6
     - PATTERN
     - pattern SRAM word at Y[7:0]
   * - 7
     - reserved
     - 0

The write word is the background XOR 64 copies of (dinv XOR topology inversion).
The expected word is formed the same way from the logged fields of the compared
beat, with its own PRBS and its own pattern SRAM.

The PRBS-31 generator has a 31-bit state s. One step computes
b = s[30] XOR s[27] and shifts it in, s = {s[29:0], b}. A word takes 64 steps,
and word bit i is the b of step i. The write PRBS makes a word, and steps, only
on beats with cmd WR and bg PRBS. Other beats that select PRBS show the word
that the next such write would take, and do not step. The expect PRBS steps only
on beats with fmt_cmp high whose logged bg is PRBS. A START loads both from SEED.
An instruction with reseed loads the write PRBS from SEED before its own word.
The expect PRBS is loaded from SEED when the logged beat with reseed comes to be
compared, before its own word, whether or not that beat is a compare.

Read log
~~~~~~~~

Every beat writes one entry of a 256-entry ring, and is compared against the
entry written READ_LATENCY beats earlier. An entry holds X, Y, the topology
inversion, dinv, bg, reseed, mask and cmp. A START clears every entry's compare
flag, so fmt_cmp stays low until READ_LATENCY beats of the new pattern have
been logged.

Refresh
-------

The refresh timer counts clk_ref cycles while REF_CTRL.enable is set. Every
REF_CTRL.interval cycles a refresh falls due. The timer loads interval while
enable is clear, so interval can change only then. A refresh that falls due is
owed until the sequencer inserts its REF beat. The owed count saturates at 8;
a due refresh that finds 8 owed sets the sticky flag owed_overflow and is lost.
A stop that begins with k refreshes owed (STATUS[7:4]) loses none if it lasts
less than 7 - k intervals.

The sequencer inserts a REF beat in place of the next instruction whenever one
is owed, so owed refreshes leave back to back ahead of any later instruction.
A REF beat takes one beat slot and stalls the fetch for it. REF beats are also
inserted while the sequencer is idle.

A refresh is late when its REF beat leaves more than one interval after it fell
due, counting only time in which clk_pg runs with fmt_ready high. With no
refresh already owed, the REF beat is shown at most 12 clk_pg cycles after the
refresh falls due. A refresh that falls due while clk_pg is stopped leaves
before the first beat of any instruction issued after the restart.

Halt and restart
----------------

A halt is requested by a rising edge of fmt_fail while the gate is open, or by
a write of CTRL.halt on the ring. fmt_fail is sampled on the free-running clock,
so a flag that stays high through a stop and restart requests nothing more.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - h
     - the request is registered (fmt_fail high at h, low at h-1)
   * - h+1
     - the gate controller enters CLOSING
   * - h+2
     - last gated edge. fmt_valid falls. A beat not taken stays in the port
       registers
   * - after h+2
     - clk_pg is stopped to every register but the gate controller. Every
       state register holds
   * - s
     - a rising edge of sync_in, registered on clk_ref, reaches the controller
       through its synchronizer
   * - s+1
     - first gated edge, full width. fmt_valid rises if a beat is held

A rising edge of sync_in restarts only a closed gate. Owed refreshes leave first
after the restart, behind the beats that were already in the pipeline.

Two sticky bits of STATUS tell software why a pattern stopped. STATUS[10] is
set at the edge where the gate controller takes a halt request from fmt_fail,
and STATUS[11] at the edge where it takes one from a CTRL.halt write. That is
edge h+1 of the table above, where the gate enters CLOSING. Requests from both
sources at one edge set both bits. A request that meets a gate in CLOSING or
CLOSED is not taken and sets nothing. The bits hold through the stop, after the
restart and over later halts, so a second halt from the other source adds its
bit and neither clears.

Both bits are cleared by a write of START that is answered OK, at the edge
where it clears owed_overflow, and by rst_pg_n as soon as it falls (through the
clk_pg reset synchronizer, which asserts asynchronously). No other event clears
them. Because a write is answered NOT_READY while a halt is requested, a clear
and a set never meet at one edge.

Resets
------

Each reset is asserted asynchronously and released by a synchronizer of its own
clock. A reset of one domain leaves the other domains running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - rst_pg_n
     - 4 clk_pg cycles (30 ns)
     - the sequencer is idle, fmt_valid falls at once, the owed count,
       owed_overflow and the stack flags (STATUS[3], [8] and [9]), STATUS[10],
       STATUS[11] and the configuration registers are cleared, and the gate
       opens within 3 cycles.
       A ring access to clk_pg space is answered NOT_READY and has no effect.
       A rising edge of fmt_fail at the first clk_pg edge after the release
       requests nothing. A CTRL.halt written while rst_pg_n is low requests
       nothing
   * - rst_ref_n
     - 2 clk_ref cycles (40 ns)
     - no refresh falls due and sync_in is ignored. A rising edge of sync_in
       at one of the first three clk_ref edges after the release is ignored
       too. The release makes one refresh due at once if REF_CTRL.enable is
       set. The reset can add one owed refresh and never loses one: it adds
       one when an odd number of refreshes fell due since the previous
       rst_ref_n. A rising edge of sync_in taken at a clk_ref edge restarts a
       closed gate if rst_ref_n falls after the next clk_ref edge
   * - rst_ring_n
     - 2 clk_ring cycles (80 ns)
     - ring_out_frame and ring_out_data are 0, and bytes that arrive are
       dropped. A CTRL.halt or MB_GO whose byte 7 was taken before the reset
       still reaches the gate controller, and Mailbox gives when such an
       access is carried out whole. An answer on its way to the node is
       dropped

No event is seen from a reset. For three clk_pg cycles after rst_pg_n releases,
the gate controller takes the synchronized ring, refresh and sync levels as
they are, so no request arrives from a reset of another domain. SRAM contents
survive every reset; a memory BIST run leaves them undefined, and rst_pg_n
stops a run and clears MBIST_STATUS and MBIST_FAIL.

Memory BIST
-----------

The block tests its eight SRAMs itself when the chip's test program asks for
it over the ring. A run is started by a write of MBIST_CTRL, runs in functional
mode on the gated clk_pg, and is read back in MBIST_STATUS and MBIST_FAIL. The
pattern generator sends no beat while it runs. A run leaves the content of
every SRAM undefined, so microcode, patterns and lookups must be loaded again
before the next START.

.. list-table:: Memories, by index
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - index
     - instance
     - width
     - group
     - path
   * - 0
     - u_mc0
     - 64
     - 0
     - the macro's own BIST pins (A_BIST_*), A_BIST_EN high for group 0
   * - 1
     - u_mc1
     - 64
     - 0
     - as u_mc0
   * - 2
     - u_scr_row
     - 32
     - 0
     - the functional pins, through a multiplexer in the wrapper
   * - 3
     - u_scr_col
     - 32
     - 0
     - as u_scr_row
   * - 4
     - u_pat_wr
     - 64
     - 1
     - as u_scr_row
   * - 5
     - u_pat_exp
     - 64
     - 1
     - as u_scr_row
   * - 6
     - u_log0
     - 32
     - 1
     - the functional pins, written on port A and read on port B
   * - 7
     - u_log1
     - 32
     - 1
     - as u_log0

Algorithm
~~~~~~~~~

Each memory of N = 256 words of W bits runs the elements below. The four
memories of a group run together, one operation in each cycle, each at the
same address with the same operation; group 0 runs first, then group 1.

A background b gives each address a its word D_b(a): for b = 0 (solid) every
bit is 0; for b = 1 (word-alternating) D_1(a) is 0x55..55 for an even a and
0xAA..AA for an odd a, cut to the memory's width. In the elements, 0 stands for
D_b(a) and 1 for its complement. Up is address 0 to 255, down 255 to 0.

.. list-table:: Elements
   :header-rows: 1
   :widths: 10 30 20 40

   * - element
     - operations at each address
     - order
     - cycles
   * - 0
     - w0
     - up
     - N
   * - 1
     - r0, w1
     - up
     - 2N
   * - 2
     - r1, w0
     - up
     - 2N
   * - 3
     - r0, w1
     - down
     - 2N
   * - 4
     - r1, w0
     - down
     - 2N
   * - 5
     - r0
     - up
     - N
   * - 6
     - masked write, then read
     - up
     - 2N

Elements 0 to 5 (March C-) run with b = 0 and then again with b = 1. Element 6
runs once, after them, on b = 1: it writes the complement of D_1(a) with the
bit mask M(a) = D_1(a) (a mask bit of 1 writes its bit), so half the bits are
written and half are masked, and each bit is masked at every other address.
Its read expects (complement of D_1 where M is 1) and (D_1 where M is 0), which
is 0 in every bit. A memory thus sees 11N = 2,816 writes and 2,816 reads, and a
group 22N = 5,632 operations.

During a read the BIST drives the complement of the word that the read
expects on the memory's data pins (release 1.6). In the mask element the read
expects 0, and the pins carry 1 in each bit that the mask lets through. A good
memory ignores the data pins in a read, but a write enable stuck at 1 turns the
read into a write of that word, which returns it, so the read fails. Release 1.5
drove the expected word, and such a memory passed its run.

Each read is compared with its expected word one cycle after the read data is
registered. A read fails when any bit differs. With MBIST_CTRL.compare_test set
at the start, the expected word of every read has bit (a mod W) inverted, so on
good memories every read fails in exactly one bit.

Run length
~~~~~~~~~~

MBIST_STATUS.busy sets at the edge that carries out the start write, e0. Each
group takes 4 cycles before its first operation, 5,632 cycles of operations
and 8 cycles after its last, so busy clears and done sets at edge e0 + 11,288:
84.66 us at 7.5 ns. The figure counts gated edges; a halt adds the time that the
gate is closed. The start write is carried out at the sixth clk_pg edge after
the clk_ring edge that takes its MB_GO, and a poll of MBIST_STATUS reads the
status within five clk_pg cycles of its MB_GO.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0040
     - MBIST_CTRL
     - write
     -
     - [0] start, [1] compare_test. A write with [0] set starts a run under
       the rules below, and compare_test is taken for the whole run. A write
       with [0] clear changes nothing
   * - 0x0041
     - MBIST_STATUS
     - read
     - 0
     - [0] busy, [1] done, [15:8] fail: bit 8 + i is set when a read of
       memory i has failed, [31:16] fail count, at most 22,528
   * - 0x0042
     - MBIST_FAIL
     - read
     - 0
     - the first read that failed: [2:0] memory index, [5:3] element, [6]
       background, [15:8] address. Of memories that fail at the same read, the
       lowest index. All 0 while no read has failed (element 0 has no read)

done is set when a run ends and cleared by the start of the next. A start
clears fail, the fail count and MBIST_FAIL. The fail count adds one for each
memory whose read fails, so four memories that fail at one read add four.

.. list-table:: Results of a run on good memories
   :header-rows: 1

   * - run
     - MBIST_STATUS
     - MBIST_FAIL
   * - compare_test clear
     - 0x0000_0002
     - 0x0000_0000
   * - compare_test set
     - 0x5800_FF02 (every read of all eight memories, 8 x 2,816 = 22,528)
     - 0x0000_0008 (memory 0, element 1, background 0, address 0)

Requests during a run
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - MBIST_CTRL start while the sequencer is busy
     - REFUSED, nothing changes
   * - MBIST_CTRL start while a beat is in the pipeline, the skid buffer or
       the port registers (STATUS.busy clear, but fmt_valid high or a beat
       still to leave), or while a refresh is owed
     - REFUSED, nothing changes. Software polls and writes again
   * - MBIST_CTRL start while REF_CTRL.enable is set
     - REFUSED, nothing changes
   * - MBIST_CTRL start while a run is going (a second start)
     - REFUSED, the run goes on unchanged
   * - any write while a run is going: START, REF_CTRL, LATENCY and the other
       registers, microcode, pattern and lookup words, MBIST_CTRL
     - REFUSED, nothing changes. Reads are answered, MBIST_STATUS and
       MBIST_FAIL included
   * - any write while the gate is closed or closing, or with a halt
       requested
     - NOT_READY, as at any time
   * - fmt_fail rises, or CTRL.halt is written, during a run
     - a halt as in Halt and restart. The run stops with the gate and
       resumes at the restart where it stopped; the result is that of a run
       without the halt. STATUS[10] and STATUS[11] are set as for a pattern
   * - a refresh owed during a run (rst_ref_n alone can make one owed, see
       Resets)
     - it is held, and its REF beat is the first beat after the run, within
       10 clk_pg cycles of its end. A refresh that comes due while a start
       write is carried out is held the same way. A held refresh is late by
       the run's length, so the test program runs the BIST with DRAM refresh
       off
   * - rst_pg_n during a run
     - the run stops at once. MBIST_STATUS and MBIST_FAIL read 0 after the
       release, and the content of every SRAM is undefined
   * - rst_ring_n alone during a run
     - the run goes on and its result is unchanged. A mailbox access in flight
       completes or has no effect, as at any time
   * - rst_ref_n alone during a run
     - the run goes on and its result is unchanged. A refresh that the reset
       makes owed leaves after the run ends
   * - START after a run
     - accepted as after a reset. Patterns that read microcode, pattern or
       lookup words must have them loaded again

No beat leaves while a run is going, so fmt_valid stays low from the start to
the end of the run, and no compare reaches the formatter. The other ``fmt_``
outputs keep the values of the last beat. The workload never starts a run.

While a run goes, a write is answered NOT_READY if the gate is closed or
closing or a halt is requested, and otherwise REFUSED, also where it would be
BAD at other times (an address with no register, a value out of range).
MBIST_CTRL reads as BAD, like START. STATUS[0] shows the sequencer and stays 0
during a run.

In scan shift and capture (scan_en or scan_mode high) every A_BIST_EN pin,
every BIST multiplexer select and every memory enable that the BIST drives is
held low, so no macro switches its clock multiplexer. The BIST's flops are on
the clk_pg chains.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

From release 1.8 each SRAM wrapper holds test logic that acts only at
scan_mode 1 (*Osier-APG plan*, Test logic at the SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - scan_mode 1
     - scan_mode 0
   * - A_MEN, B_MEN
     - held low, so the macro takes no access in shift or capture
     - the functional or BIST enable
   * - read data passed on by the wrapper
     - from the observation register, except bits 37 to 22 of u_mc0, which
       keep the idle macro's output
     - the macro's output
   * - observation register (``u_*.u_test.observed``, 16 flops at the 64-bit
       macros, 8 at the 32-bit ones)
     - loads the parity of its group of macro inputs at each clk_pg capture;
       scan flops on the clk_pg chains
     - loads 0 at each clk_pg edge

The macros take no access in scan test. No test checks their content
afterwards, so the configuration and the microcode are to be loaded again
before functional use, as before. The observation flops have no reset and are unknown until the first clk_pg edge,
which nothing reads at scan_mode 0. In the at-speed capture of the transition
patterns the paths into 30 of them are slower than clk_pg's period, so the
patterns mask those 30 at the capture pulse and compare the other 66
(*Osier-APG integration notes*, Scan, At-speed test).

Register ring
-------------

The ring carries frames of 8 bytes, one byte per clk_ring cycle, with
ring_in_frame high on each byte. Every node forwards every byte with one cycle
of delay. A frame whose first byte is this node's address is answered by this
node in the bytes it forwards.

.. list-table::
   :header-rows: 1

   * - byte
     - host sends
     - node forwards
   * - 0
     - node address
     - unchanged
   * - 1
     - command: 1 read, 2 write
     - unchanged
   * - 2
     - ring register address
     - unchanged
   * - 3 to 6
     - data, most significant byte first
     - read data for a read, unchanged for a write
   * - 7
     - 0
     - status: 0x80 done, 0x81 unknown command or register, or a register
       that the command cannot access (a read of CTRL or MB_GO, a write of
       ID, MB_STATUS or MB_RDATA)

A write takes effect when byte 7 arrives. A frame that ends early, or whose
status is 0x81, changes nothing. Bytes past the eighth are forwarded unchanged.
Frames must be separated by at least one cycle with ring_in_frame low, and after
rst_ring_n the node decodes only a frame that starts after such a cycle.
In a cycle with ring_in_frame low the node forwards ring_in_data unchanged, with
ring_out_frame low.

The node is released by a two-flop synchronizer. Counting the rising clk_ring
edges after rst_ring_n rises, the bytes taken at edges 1 and 2 are dropped, and
the byte taken at edge 3 is the first one forwarded, shown between edges 3 and
4. The node is released as if past the eighth byte of a frame, so a frame
that runs on through the release is forwarded unchanged. The first frame it
decodes has its byte 0 taken at edge 4 or later, after a cycle with
ring_in_frame low taken at edge 3 or later, and a frame whose byte 0 is taken
at edge 3 is forwarded unchanged. rst_ring_n clears MB_STATUS (busy, the
result to OK, bit 3), MB_RDATA and the write flag of MB_ADDR.

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read
     - 0x41504731
   * - 0x01
     - CTRL
     - write
     - [0] halt: writing 1 requests a halt. A write while the previous halt
       request is still being acknowledged is ignored
   * - 0x02
     - MB_ADDR
     - read, write
     - [15:0] clk_pg address, [31] 1 for a write
   * - 0x03
     - MB_WDATA
     - read, write
     - write data
   * - 0x04
     - MB_GO
     - write
     - any write starts the access in MB_ADDR
   * - 0x05
     - MB_STATUS
     - read
     - [0] busy, [2:1] result of the last access, [3] a MB_GO was ignored
       because the mailbox was busy
   * - 0x06
     - MB_RDATA
     - read
     - read data of the last access

Unlisted bits of the ring registers read as zero and are ignored on a write,
so MB_ADDR bits 30 to 16 read as zero.

Mailbox
~~~~~~~

Accesses to clk_pg space go through the mailbox, one at a time. MB_GO starts an
access and sets busy. The gate controller takes the request on the free-running
clock, carries it out and answers. A MB_GO while busy is ignored and sets bit 3,
which the next accepted MB_GO clears. A MB_GO made during rst_pg_n keeps busy
set until the clk_pg end has left reset, and is then answered NOT_READY. The
clk_pg end holds its last answer through rst_pg_n, so an answer that the node
takes as the reset falls arrives whole. After
rst_ring_n the clk_pg end may not yet have answered the last request, and a
MB_GO is then answered NOT_READY at once. A MB_GO taken before rst_ring_n falls
is carried out whole if clk_pg's period is below 10 ns, and otherwise whole or
as a read of the same address, which changes nothing. An access answered OK has been carried out: a write to an
SRAM lands even if rst_pg_n falls before the SRAM's write edge. A MB_GO whose byte 7 arrives in the
cycle in which the previous access is answered is either ignored (bit 3 set,
the previous result kept) or accepted. Busy clears in both cases.

.. list-table:: Results
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - done
   * - 1
     - NOT_READY
     - the gate is closed or closing, or clk_pg was in reset. Nothing changed
   * - 2
     - REFUSED
     - a write while the sequencer is busy or a memory BIST run is going,
       or a BIST start that Memory BIST refuses. Nothing changed
   * - 3
     - BAD
     - no such address, a write of a read-only register (STATUS,
       MBIST_STATUS, MBIST_FAIL), a read of a write-only one (START,
       MBIST_CTRL, an SRAM), or a value out of range. Nothing changed

STATUS is read at any time, with the gate closed too. Other reads are answered
while the gate is open or closed. A write is carried out only with the gate
open.

.. list-table:: clk_pg registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - STATUS
     - read
     -
     - [0] busy, [1] gate closed, [2] gate closing, [3] owed_overflow,
       [7:4] owed count, [8] stack_overflow, [9] stack_underflow, [10]
       halted on fmt_fail, [11] halted on CTRL.halt. Bits 10 and 11 are set
       and cleared as Halt and restart gives
   * - 0x0001
     - START
     - write
     -
     - [7:0] start address. Starts a pattern with the call stack empty.
       Clears the sticky flags
   * - 0x0002
     - LATENCY
     - read, write
     - 8
     - [7:0] READ_LATENCY, 8 to 200
   * - 0x0003
     - REF_CTRL
     - read, write
     - 0
     - [15:0] interval in clk_ref cycles, 16 or more, also with enable
       clear, [31] enable
   * - 0x0004
     - SCR_CTRL
     - read, write
     - 0
     - [0] row_lut, [1] col_lut
   * - 0x0005
     - SEED
     - read, write
     - 0x7FFFFFFF
     - [30:0] PRBS seed
   * - 0x0008, 0x0009
     - FIX0
     - read, write
     - 0
     - bits [31:0] and [63:32]
   * - 0x000A, 0x000B
     - FIX1
     - read, write
     - 0
     - bits [31:0] and [63:32]
   * - 0x000C
     - XBASE
     - read, write
     - 0
     - [17:0]
   * - 0x000D
     - XSTEP
     - read, write
     - 1
     - [17:0]
   * - 0x000E
     - YBASE
     - read, write
     - 0
     - [11:0]
   * - 0x000F
     - YSTEP
     - read, write
     - 1
     - [11:0]
   * - 0x0010 + k
     - LOOP_RELOAD[k]
     - read, write
     - 0
     - [23:0], k below LOOP_COUNT
   * - 0x0020 + i
     - SCR_SEL[i]
     - read, write
     - identity
     - [4:0]. i below 18 selects row bit i (reset i), i from 18 to 29
       selects column bit i - 18 (reset i)
   * - 0x0040
     - MBIST_CTRL
     - write
     -
     - [0] start, [1] compare_test (Memory BIST)
   * - 0x0041
     - MBIST_STATUS
     - read
     - 0
     - [0] busy, [1] done, [15:8] fail of memories 7 to 0, [31:16] fail
       count (Memory BIST)
   * - 0x0042
     - MBIST_FAIL
     - read
     - 0
     - first failure: [2:0] memory, [5:3] element, [6] background, [15:8]
       address (Memory BIST)
   * - 0x1000 to 0x13FF
     - microcode
     - write
     -
     - word [9:2], bits [1:0]: 0 for word bits 31:0, up to 3 for 127:96
   * - 0x1400 to 0x15FF
     - pattern
     - write
     -
     - word [8:1], bit [0]: 0 for bits 31:0, 1 for 63:32. Writes both
       pattern SRAMs
   * - 0x1600 to 0x16FF
     - row lookup
     - write
     -
     - word [7:0]
   * - 0x1700 to 0x17FF
     - column lookup
     - write
     -
     - word [7:0]

Unlisted bits read as zero and are ignored on a write.

The clk_ring edge at which busy clears cannot be seen from the ring. The node
takes the answer at one edge, where busy, the result and the read data change
together. The table counts clk_ring edges from the edge t that takes byte 7 of
a MB_GO meeting the answer.

.. list-table::
   :header-rows: 1

   * - edge
     - ring
     - mailbox
   * - t
     - byte 7 of the MB_GO
     - the answer is taken and busy clears. The MB_GO is ignored or accepted
   * - t+1
     - the idle cycle between frames
     - busy would clear here if the answer were taken one edge later
   * - t+2
     - byte 0 of the next frame
     -
   * - t+5
     - byte 3 of the next frame
     - a read samples its register
   * - t+9
     - byte 7 of the next frame
     - the earliest write, such as a second MB_GO

A read therefore sees busy clear either way, and a second MB_GO comes long
after it. An answer taken one edge later would copy the result and read data
again at t+1 from the clk_pg end, which holds its answer until the next
request, through rst_pg_n too, so both copies are equal. The clk_pg end answers within five
clk_pg cycles of the request, and the node takes the answer three or four
clk_ring cycles after its MB_GO. The next MB_GO arrives nine cycles after it at
the earliest. A MB_GO can therefore meet an answer only when rst_pg_n has held
the access, and that answer is NOT_READY, given in the window after the
release.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write while the sequencer is busy
     - REFUSED, also where it would be BAD, and nothing changes. Reads are
       answered
   * - ring access while the gate is closed or closing
     - writes are NOT_READY with no effect. Reads are answered
   * - ring access during rst_pg_n
     - answered NOT_READY after the release. An SRAM write that was already
       carried out when the reset came stays written
   * - ring halt and fmt_fail together
     - one halt
   * - ring halt and fmt_fail taken at one edge
     - one halt. STATUS[10] and STATUS[11] are both set
   * - halt request while closing or closed
     - ignored
   * - halt request while closing or closed, from the source whose bit is
       clear
     - ignored. Its bit stays clear, and the other keeps its value
   * - halt request at the edge where a START write is carried out
     - the START is answered NOT_READY and not taken. The source's bit is set
       and the other keeps its value
   * - sync_in while the gate is open or closing
     - ignored
   * - halt request and a ring write in the same cycle
     - the write is NOT_READY
   * - refresh due and halt
     - the refresh is owed during the stop and leaves first after the restart
   * - owed refresh and an instruction
     - the refresh leaves first
   * - log wrap
     - entries are reused after 256 beats. READ_LATENCY of 200 or less never
       reads an overwritten entry
   * - START while a pattern runs
     - REFUSED
   * - MBIST_CTRL start, and every write during a run
     - as Memory BIST, Requests during a run, gives
   * - halt while idle
     - the gate closes, and sync_in opens it
   * - STATUS read while closed
     - answered OK, with the bits of the stop in STATUS[10] and STATUS[11]
   * - rst_ring_n alone while STATUS[10] or STATUS[11] is set
     - both bits keep their values, and the gate keeps its state unless a
       CTRL.halt was taken before the reset (Resets)
   * - rst_ref_n alone while STATUS[10] or STATUS[11] is set
     - both bits keep their values. A closed gate stays closed, as sync_in is
       ignored during the reset, unless a sync_in edge was taken before it
       (Resets)
   * - rst_pg_n alone during a stop
     - both bits clear as rst_pg_n falls, and the gate opens within 3 cycles.
       A later STATUS read shows both clear
