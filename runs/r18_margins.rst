Run 18: the margins of release 1.3
==================================

Release 1.3 (run 17, commit 19c5fde) signed off with less margin than release
1.2 in setup, recovery and hold. This run reads the paths of that layout, finds
the cause of each fall, and records the layouts that were built to recover
them. All of them start from the same synthesis, floorplan and placement, so
utilization stays at 54.0%. Timing is the sign-off's (``--only
slack,electrical,clocks``) where the table says so, and the ECO's own
timing otherwise.

Diagnosis
---------

Reset tree
~~~~~~~~~~

The clk_pg reset left ``u_pg_reset_sync`` through a tree of three levels, 200
sg13g2_buf_4, built at the clock tree stage. The tree was traced on each saved
database of run 17:

.. list-table::
   :header-rows: 1

   * - stage
     - buffers
     - longest chain
     - where the buffers came from
   * - clock tree, after its own repair
     - 164
     - 15
     - setup repair rebuilt the tree (157 of its buffers, 7 new)
   * - global route
     - 264
     - 29
     - repair_design added 72 for fanout and 33 for slew
   * - ECO
     - 270
     - 32
     - 6 more for slew

Setup repair after the tree removed 974 and inserted 991 buffers across the
design, and after its buffering step the worst endpoint was a reset pin
(``u_config.latency[3]/RESET_B``). Its rebuffering merged branches of the
tree and, judging by the 72 fanout buffers that followed, left drivers above
the fanout limit of 8. The global-route stage
then split those nets by fanout and slew, one buffer after another, and the
ECO did the same for slew. No step rebuilt a branch. The worst recovery path
at sign-off:

::

    0.3400    2.5747 ^ u_pg_reset_sync.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.1358    2.7105 ^ rebuffer32309/X (sg13g2_buf_2)
    0.1841    2.8946 ^ _14910_/X (sg13g2_mux2_2)
    0.1344    3.0290 ^ reset_tree30182/X (sg13g2_buf_8)
    0.1594    3.1884 ^ load_slew32250/X (sg13g2_buf_8)
    ...           (28 more buffers, reset_tree, fanout and load_slew)
    0.1441    8.3166 ^ fanout32217/X (sg13g2_buf_8)
    0.0021    8.3187 ^ u_config.scramble_select[33]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
              9.1799   data required time
              0.8612   slack (MET)

The reset tree check of release 1.4 (``make check-reset``) refuses the run 17
layout on three of the four trees:

::

    u_pg_reset_sync: 899 pins, 899 of them reset pins, 270 buffers (117 sg13g2_buf_1, 2 sg13g2_buf_16, 114 sg13g2_buf_2, 17 sg13g2_buf_4, 20 sg13g2_buf_8)
    u_pg_reset_sync: latest release 8.205 ns at u_config.scramble_select[33]$_DFF_PP0_/RESET_B, recovery slack 0.890 ns
    FAIL: u_pg_reset_sync: a chain of 32 buffers, more than the tree's depth of 4
    u_ref_reset_sync: latest release 2.567 ns at u_refresh_timer.count[15]$_DFF_PP0_/RESET_B, recovery slack 17.382 ns
    FAIL: u_ref_reset_sync: a chain of 4 buffers, more than the tree's depth of 3
    u_ring_reset_sync: latest release 1.625 ns at u_ring_node.read_data[28]$_DFFE_PP0P_/RESET_B, recovery slack 37.243 ns
    PASS: u_ring_reset_sync: 2 levels, within the depth of 3
    u_clock_control.u_reset_sync: latest release 6.360 ns at u_clock_control.mailbox_read_data[27]$_DFFE_PP0P_/RESET_B, recovery slack 2.736 ns
    FAIL: u_clock_control.u_reset_sync: a chain of 14 buffers, more than the tree's depth of 3

The clk_ref and clk_ring trees (7 and 9 buffers) and the gate controller's (19)
were left to placement repair in release 1.3.

Setup
~~~~~

The three worst paths of run 17 at slow, split into their parts (ns):

.. list-table::
   :header-rows: 1

   * - part
     - u_pat_wr to u_background.s4_pattern[8]
     - u_mc0 to u_sequencer.pc[1]
     - u_mbist.compare_address[2] to u_mc0.u_collar.fail
   * - slack
     - +0.126
     - +0.175
     - +0.162
   * - launch clock
     - 2.284 (A_CLK slew 0.073)
     - 2.104 (A_CLK slew 0.217)
     - 2.202
   * - SRAM access or clock to output
     - 5.506 (27 fF)
     - 5.550 (28 fF)
     - 0.358
   * - logic and wire
     - 0.995, of which an sg13g2_inv_2 into 282 fF takes 0.708 and the wire
       0.149
     - 1.278 in 10 cells, the first an sg13g2_inv_8 with 6 loads (the capture
       register among them)
     - 6.37, of which two sg13g2_xor2_1 into 113 and 57 fF take 2.38 and an
       sg13g2_nor2b_1 into 53 fF 0.89
   * - setup time
     - 0.547 (0.93 ns slew at D)
     - 0.353
     - 0.342
   * - capture clock
     - 2.025
     - 2.018 (behind u_pc_gate)
     - 2.065
   * - lead of the launch clock on the capture clock
     - -0.259
     - -0.085
     - -0.137

* u_pat_wr's read data reaches u_background's stage 4 register through a
  size-2 inverter that drives about 1.4 mm of wire. The path kept the ECO's
  setup floor of 0.10 ns, so no repair touched it.
* u_mc0's clock pins shared a size-4 leaf buffer with u_mc1's and four other
  pins (86 fF), so A_CLK saw a 0.22 ns edge and came 0.09 ns after pc's clock.
  The net two levels up had no room under the fanout limit, so u_mc0 moved one
  level. The capture registers add no load at the pin itself: each A_DOUT bit
  drives one cell (28 fF), and the capture register is one of that cell's six
  loads.
* The compare address leaves the BIST controller in the east strip and runs
  about 600 um to u_mc0's collar, through cells of sizes 1 and 2. Like the
  first path, it stopped at the floor.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

At fast, 14 SRAM input pins lay within 0.05 ns of the ECO's floor of 0.08 ns:
A_ADDR[0], [2], [3], [4], [5] and [7] of u_mc0 and u_mc1, fed from
``u_sequencer.stack`` (+0.094 to +0.124 ns), and u_log0's A_DIN[21] and [22]
from ``u_addr_alu.s4_y`` (+0.119 and +0.123 ns). The address pins' hold time is
0.642 ns at most in the fast view (-55 C), 0.927 in the typical (25 C) and
1.380 in the slow (125 C). The plan (Hold at the SRAM pins) derives 0.06 ns for
the 15 C between the fast SRAM view and the cells' fast corner.

Layouts
-------

Each layout is a full run of the layout flow from the same placement. A, D and
E were timed by the sign-off, B and C by the ECO's own timing.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup
     - hold / SRAM pins
     - recovery / removal
     - clk_pg skew
   * - run 17
     - release 1.3
     - +0.126
     - +0.094 / +0.094
     - +0.861 / +0.289
     - 0.317
   * - A
     - reset trees built from the pins up and held, a buffer for each
       microcode SRAM's clock pins, setup repaired to 0.35 ns (ECO floor 0.34),
       SRAM hold guard of 0.06 ns
     - +0.316 (u_mc0 read data to u_mc1 A_ADDR[5])
     - +0.123 / +0.164
     - +3.360 / +0.402
     -
   * - B
     - A, and the gate controller's reset tree, with one buffer for both SRAMs
     - +0.152 (ECO)
     - +0.106 (ECO)
     -
     -
   * - C
     - B, moved up to three levels
     - -0.533 in the ECO's last round
     - +0.101 (ECO)
     -
     - 0.675, over the limit
   * - D
     - as B, with a buffer for each SRAM again
     - +0.035 (ECO)
     - +0.105 (ECO)
     -
     - 0.492
   * - E
     - D, with hold repair held to the setup margin
     - +0.351 (u_mc0 read data to pc[0])
     - +0.125 / +0.185
     - +4.278 / +0.378
     - 0.573

* A. The recovery and the three setup paths recovered. The worst path was
  the loop from u_mc0 to u_mc1's address: u_mc1's clock came 0.20 ns before
  u_mc0's, and a hold buffer on the shared address net (0.27 ns) left a
  0.24 ns edge at the pin, which cost 0.45 ns of setup time.
* B. One buffer for both macros removed the skew between them, but the routed
  tree put their pins at 2.06 ns against 1.83 ns at the tree stage, and a hold
  buffer sat in the middle of the loop to pc.
* C. A third level put the pins at 1.85 ns on the routed tree, 0.68 ns before
  the latest register. The skew check refused it, and the ECO's setup swung
  from +0.38 to -0.53 ns between rounds.
* D. Hold repair put a 0.365 ns delay cell (sg13g2_dlygate4sd2_1) on pc[2]'s
  D pin, a pin that both the loop and a short hold path reach. It left
  0.035 ns of setup, because hold repair kept setup above zero only.
* E. Hold repair now keeps the setup margin of its stage (0.35 ns, 0.34 ns in
  the ECO). Every class is above +0.31 ns at slow.

Layout E is commit 85c37f9, whose full sign-off is run 19. Its reset trees:

::

    u_pg_reset_sync: 899 pins, 899 of them reset pins, 206 buffers (196 sg13g2_buf_1, 4 sg13g2_buf_2, 2 sg13g2_buf_4, 4 sg13g2_buf_8)
    u_pg_reset_sync: latest release 4.701 ns at u_config.seed[11]$_DFF_PP1_/RESET_B, recovery slack 4.283 ns
    PASS: u_pg_reset_sync: 4 levels, within the depth of 4
    u_ref_reset_sync: latest release 2.276 ns at u_refresh_timer.count[15]$_DFF_PP0_/RESET_B, recovery slack 17.639 ns
    PASS: u_ref_reset_sync: 3 levels, within the depth of 3
    u_ring_reset_sync: latest release 1.666 ns at u_ring_node.read_data[7]$_DFFE_PP0P_/RESET_B, recovery slack 37.260 ns
    PASS: u_ring_reset_sync: 3 levels, within the depth of 3
    u_clock_control.u_reset_sync: latest release 3.819 ns at u_clock_control.mailbox_read_data[24]$_DFFE_PP0P_/RESET_B, recovery slack 5.190 ns
    PASS: u_clock_control.u_reset_sync: 3 levels, within the depth of 3

The builder sized 17 of the clk_pg tree's buffers sg13g2_buf_16 and 30
sg13g2_buf_8. Repair later sized 196 of its 206 buffers down to sg13g2_buf_1,
where recovery had 4 ns to spare. This is allowed by the marking, which only
forbids new buffers.

Not done: a rebuilt tree at the placement stage (repair_design there still
buffers the reset net, and the tree stage removes those buffers), and timing
with metal fill.
