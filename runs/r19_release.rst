Run 19: release 1.4
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit db1621d:
synthesis, the layout to the ECO, the views, the whole sign-off under the
release bars, then our own checks. It took 43.7 minutes and exited 0. Release
1.4 is this commit, db1621d.

The layout is layout E of run 18 (commit 85c37f9); later commits changed only
documents, the tool layer's notes and the recorded figures. A first run on a
clone of 85c37f9 built the same layout (its DEF is identical to the
development build's) and failed only the record check, since the recorded
figures were still release 1.3's (setup 0.351 against 0.126 recorded, wire
length 2.367 m against 2.288 m). The figures were then recorded from the
development build (``--record``, 6.5 minutes), and this run compares against
them.

::

    PASS  bench        17 of 17 items passed, 186 s
    PASS  slack        39 of 39 items passed, 330 s
    PASS  power        5 of 5 items passed, 2216 s
    PASS  gatesim      24 of 24 items passed, 1964 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  lvs          12 of 12 items passed, 2353 s
    PASS  ir           2 of 2 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2421 s
    note: survivor 1 (all): rtl/apg_ring_node.sv:232: the value after 'if (answered) begin' stuck at 1 in 'overrun <= 1'b1;', in the logic of u_ring_node.outstanding
    PASS  drc          3 of 3 items passed, 2406 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14095 ... power_mw=15.111 period_ns=7.5 setup_slack_ns=0.35078 hold_slack_ns=0.12498 timed_endpoints=17165 ...
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same build:

::

    utilization 54.0% (cells 334528 um2, macros 664232 um2, core 1848411 um2), target 53%, band 50% to 55%
    spares: 15 groups, 195 spare cells (1.50% of 13041 logic cells), 4028 um2 with their ties, 0.22% of the core
    clk_pg    slow     2994     1.992     2.565     2.565     0.573
    clk_pg    fast     2994     0.808     1.074     1.074     0.265
    check-reset: 4 trees, 0 failures
    check-reset-selftest: the string of buffers was refused
    check-views: build/osier_apg/views passed
    SCAN FLUSH PASS: 8 chains, 3172 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    Verdict: EQUIVALENT (exit 0)
    MBIST FAULTS PASS            (88 cases on the RTL, 88 on the routed netlist)
    MBIST FAULTS SELFTEST PASS  (40 cases, each ending as it must)

The layout holds 19,902 placed cells, the eight SRAMs and the spare groups
included (20,114 in release 1.3), and 52,273 fill cells, of which 44,168 are
decap cells.

Worst slack by class
--------------------

.. list-table:: Sign-off, ns
   :header-rows: 1

   * - class
     - corner
     - release 1.2
     - release 1.3
     - release 1.4
   * - setup, all
     - slow
     - +0.314
     - +0.126
     - +0.351 (u_mc0 read data to pc[0])
   * - setup, microcode loop (SRAM read data to pc and the SRAMs' address)
     - slow
     - +0.314
     - +0.175
     - +0.351
   * - setup, u_pat_wr read data to u_background's stage 4
     - slow
     -
     - +0.126
     - +0.369
   * - setup, microcode address and enable pins from registers
     - slow
     -
     - +1.727
     - +1.733
   * - setup, BIST capture (read data to capture registers)
     - slow
     -
     - +0.221
     - +0.453
   * - setup, BIST compare (to the collars' fail registers)
     - slow
     -
     - +0.162
     - +0.523
   * - setup, BIST control to the SRAM pins
     - slow
     -
     - +0.928
     - +1.234
   * - setup, BIST fail bits to the controller
     - slow
     -
     - +5.320
     - +4.864
   * - setup, other SRAM inputs
     - slow
     -
     - +1.200
     - +1.112
   * - hold, all
     - fast
     - +0.131
     - +0.094 (u_mc0 A_ADDR[7])
     - +0.125 (u_expect.e3_compare, scan input)
   * - hold, SRAM input pins
     - fast
     -
     - +0.094
     - +0.185 (u_mc1 A_ADDR[7], from the return stack)
   * - recovery
     - slow
     - +1.860
     - +0.861
     - +4.278 (u_config.seed[11])
   * - removal
     - fast
     - +0.249
     - +0.289
     - +0.378 (u_expect.log_write_address[4])
   * - clock gating, setup
     - slow
     - +1.282
     - +0.760
     - +0.603 (the link's port gate, from fmt_ready)
   * - clock gating, hold
     - fast
     - +0.212
     - +0.323
     - +0.286
   * - output hold
     - fast
     - +0.182
     - +0.152
     - +0.153 (ring_out_data[5])
   * - output setup, func
     - slow
     - +1.338
     - +1.333
     - +1.391 (scan_out[4])
   * - scan shift, setup and hold
     - slow, fast
     - +13.14, +0.131
     - +14.31, +0.094
     - +14.23, +0.125

Two SRAM pins lie within 0.05 ns of their 0.14 ns margin (u_mc1 A_ADDR[7] at
+0.185 and u_log0 A_DIN[23] at +0.188 ns). Clock gating setup fell by
0.16 ns, on the path from the fmt_ready port to the link's port gate, which
the port budget times from the mean clock arrival; it stays positive.

Reset trees
-----------

``make check-reset`` on this build (slow corner, extracted wires):

::

    u_pg_reset_sync: 899 pins, 899 of them reset pins, 206 buffers (196 sg13g2_buf_1, 4 sg13g2_buf_2, 2 sg13g2_buf_4, 4 sg13g2_buf_8)
    u_pg_reset_sync: latest release 4.701 ns at u_config.seed[11]$_DFF_PP1_/RESET_B, recovery slack 4.283 ns
    u_pg_reset_sync: longest chain 4 buffers: reset_tree30568 -> reset_tree30566 -> reset_tree30548 -> reset_tree30438 -> u_mbist.history\[60\]$_DFF_PP0_/RESET_B
    PASS: u_pg_reset_sync: 4 levels, within the depth of 4
    u_ref_reset_sync: 21 pins, 21 of them reset pins, 11 buffers (10 sg13g2_buf_1, 1 sg13g2_buf_16)
    u_ref_reset_sync: latest release 2.276 ns at u_refresh_timer.count[15]$_DFF_PP0_/RESET_B, recovery slack 17.639 ns
    u_ref_reset_sync: longest chain 3 buffers: reset_tree30590 -> reset_tree30588 -> reset_tree30580 -> u_refresh_timer.count\[11\]$_DFF_PP0_/RESET_B
    PASS: u_ref_reset_sync: 3 levels, within the depth of 3
    u_ring_reset_sync: 53 pins, 53 of them reset pins, 15 buffers (7 sg13g2_buf_1, 7 sg13g2_buf_2, 1 sg13g2_buf_4)
    u_ring_reset_sync: latest release 1.666 ns at u_ring_node.read_data[7]$_DFFE_PP0P_/RESET_B, recovery slack 37.260 ns
    u_ring_reset_sync: longest chain 3 buffers: reset_tree30620 -> reset_tree30618 -> reset_tree30602 -> u_ring_node.ring_out_data\[7\]$_DFF_PP0_/RESET_B
    PASS: u_ring_reset_sync: 3 levels, within the depth of 3
    u_clock_control.u_reset_sync: 50 pins, 49 of them reset pins, 18 buffers (15 sg13g2_buf_1, 1 sg13g2_buf_16, 1 sg13g2_buf_2, 1 sg13g2_buf_4)
    u_clock_control.u_reset_sync: latest release 3.819 ns at u_clock_control.mailbox_read_data[24]$_DFFE_PP0P_/RESET_B, recovery slack 5.190 ns
    u_clock_control.u_reset_sync: longest chain 3 buffers: reset_tree30656 -> reset_tree30654 -> reset_tree30644 -> u_clock_control.mailbox_read_data\[17\]$_DFFE_PP0P_/RESET_B
    PASS: u_clock_control.u_reset_sync: 3 levels, within the depth of 3
    check-reset: 4 trees, 0 failures
    PASS: u_mc0.stuck0             u_mc0 word 187 bit 36 stuck at 0                                         MBIST_STATUS 00040102 MBIST_FAIL 0000bb10
    PASS: u_mc0.stuck1             u_mc0 word 129 bit 3 stuck at 1                                          MBIST_STATUS 00060102 MBIST_FAIL 00008108
    PASS: u_mc0.transition         u_mc0 word 55 bit 17 cannot fall                                         MBIST_STATUS 00050102 MBIST_FAIL 00003718
    PASS: u_mc0.coupling           u_mc0 word 120 bit 2 rising sets word 106 bit 46 to 1                    MBIST_STATUS 00020102 MBIST_FAIL 00006a18
    PASS: u_mc0.mask               u_mc0 word 134 bit 1 written while masked                                MBIST_STATUS 00010102 MBIST_FAIL 00008670
    PASS: u_mc1.stuck0             u_mc1 word 4 bit 33 stuck at 0                                           MBIST_STATUS 00040202 MBIST_FAIL 00000411
    PASS: u_mc1.stuck1             u_mc1 word 63 bit 31 stuck at 1                                          MBIST_STATUS 00060202 MBIST_FAIL 00003f09
    PASS: u_mc1.transition         u_mc1 word 208 bit 8 cannot fall                                         MBIST_STATUS 00050202 MBIST_FAIL 0000d019
    PASS: u_mc1.coupling           u_mc1 word 30 bit 57 falling sets word 215 bit 21 to 1                   MBIST_STATUS 00020202 MBIST_FAIL 0000d729
    PASS: u_mc1.mask               u_mc1 word 196 bit 41 written while masked                               MBIST_STATUS 00010202 MBIST_FAIL 0000c471
    PASS: u_scr_row.stuck0         u_scr_row word 80 bit 3 stuck at 0                                       MBIST_STATUS 00040402 MBIST_FAIL 00005012
    PASS: u_scr_row.stuck1         u_scr_row word 111 bit 5 stuck at 1                                      MBIST_STATUS 00060402 MBIST_FAIL 00006f0a
    PASS: u_scr_row.transition     u_scr_row word 148 bit 25 cannot fall                                    MBIST_STATUS 00060402 MBIST_FAIL 0000941a
    PASS: u_scr_row.coupling       u_scr_row word 154 bit 22 rising sets word 249 bit 16 to 1               MBIST_STATUS 00030402 MBIST_FAIL 0000f90a
    PASS: u_scr_row.mask           u_scr_row word 176 bit 7 written while masked                            MBIST_STATUS 00010402 MBIST_FAIL 0000b072
    PASS: u_scr_col.stuck0         u_scr_col word 62 bit 19 stuck at 0                                      MBIST_STATUS 00040802 MBIST_FAIL 00003e13
    PASS: u_scr_col.stuck1         u_scr_col word 126 bit 23 stuck at 1                                     MBIST_STATUS 00070802 MBIST_FAIL 00007e0b
    PASS: u_scr_col.transition     u_scr_col word 173 bit 30 cannot fall                                    MBIST_STATUS 00060802 MBIST_FAIL 0000ad1b
    PASS: u_scr_col.coupling       u_scr_col word 22 bit 0 rising sets word 145 bit 30 to 0                 MBIST_STATUS 00020802 MBIST_FAIL 00009123
    PASS: u_scr_col.mask           u_scr_col word 48 bit 1 written while masked                             MBIST_STATUS 00010802 MBIST_FAIL 00003073
    PASS: u_pat_wr.stuck0          u_pat_wr word 14 bit 37 stuck at 0                                       MBIST_STATUS 00041002 MBIST_FAIL 00000e14
    PASS: u_pat_wr.stuck1          u_pat_wr word 213 bit 51 stuck at 1                                      MBIST_STATUS 00061002 MBIST_FAIL 0000d50c
    PASS: u_pat_wr.transition      u_pat_wr word 70 bit 24 cannot rise                                      MBIST_STATUS 00051002 MBIST_FAIL 00004614
    PASS: u_pat_wr.coupling        u_pat_wr word 7 bit 5 rising sets word 175 bit 39 to 0                   MBIST_STATUS 00021002 MBIST_FAIL 0000af24
    PASS: u_pat_wr.mask            u_pat_wr word 25 bit 54 written while masked                             MBIST_STATUS 00011002 MBIST_FAIL 00001974
    PASS: u_pat_exp.stuck0         u_pat_exp word 76 bit 18 stuck at 0                                      MBIST_STATUS 00052002 MBIST_FAIL 00004c15
    PASS: u_pat_exp.stuck1         u_pat_exp word 102 bit 14 stuck at 1                                     MBIST_STATUS 00062002 MBIST_FAIL 0000660d
    PASS: u_pat_exp.transition     u_pat_exp word 109 bit 2 cannot rise                                     MBIST_STATUS 00042002 MBIST_FAIL 00006d15
    PASS: u_pat_exp.coupling       u_pat_exp word 230 bit 41 rising sets word 180 bit 25 to 1               MBIST_STATUS 00022002 MBIST_FAIL 0000b41d
    PASS: u_pat_exp.mask           u_pat_exp word 198 bit 17 written while masked                           MBIST_STATUS 00012002 MBIST_FAIL 0000c675
    PASS: u_log0.stuck0            u_log0 word 220 bit 24 stuck at 0                                        MBIST_STATUS 00054002 MBIST_FAIL 0000dc16
    PASS: u_log0.stuck1            u_log0 word 172 bit 17 stuck at 1                                        MBIST_STATUS 00074002 MBIST_FAIL 0000ac0e
    PASS: u_log0.transition        u_log0 word 255 bit 29 cannot fall                                       MBIST_STATUS 00054002 MBIST_FAIL 0000ff1e
    PASS: u_log0.coupling          u_log0 word 221 bit 27 rising sets word 164 bit 1 to 0                   MBIST_STATUS 00024002 MBIST_FAIL 0000a416
    PASS: u_log0.mask              u_log0 word 102 bit 17 written while masked                              MBIST_STATUS 00014002 MBIST_FAIL 00006676
    PASS: u_log1.stuck0            u_log1 word 87 bit 10 stuck at 0                                         MBIST_STATUS 00048002 MBIST_FAIL 00005717
    PASS: u_log1.stuck1            u_log1 word 129 bit 17 stuck at 1                                        MBIST_STATUS 00068002 MBIST_FAIL 0000810f
    PASS: u_log1.transition        u_log1 word 105 bit 1 cannot fall                                        MBIST_STATUS 00058002 MBIST_FAIL 0000691f
    PASS: u_log1.coupling          u_log1 word 105 bit 29 falling sets word 222 bit 31 to 1                 MBIST_STATUS 00038002 MBIST_FAIL 0000de2f
    PASS: u_log1.mask              u_log1 word 36 bit 1 written while masked                                MBIST_STATUS 00018002 MBIST_FAIL 00002477
    PASS: u_scr_row.A_ADDR         u_scr_row A_ADDR[7] stuck at 0                                           MBIST_STATUS 04000402 MBIST_FAIL 0000800a
    PASS: u_scr_col.A_DIN          u_scr_col A_DIN[23] stuck at 1                                           MBIST_STATUS 06800802 MBIST_FAIL 0000000b
    PASS: u_pat_wr.A_BM            u_pat_wr A_BM[39] stuck at 1                                             MBIST_STATUS 00801002 MBIST_FAIL 00000074
    PASS: u_pat_exp.A_ADDR         u_pat_exp A_ADDR[7] stuck at 1                                           MBIST_STATUS 04002002 MBIST_FAIL 0000800d
    PASS: u_log0.B_ADDR            u_log0 B_ADDR[4] stuck at 1                                              MBIST_STATUS 02804002 MBIST_FAIL 0000ef1e
    PASS: u_log1.A_DIN             u_log1 A_DIN[22] stuck at 0                                              MBIST_STATUS 04808002 MBIST_FAIL 00000017
    PASS: u_mc0.A_ADDR             u_mc0 A_ADDR[3] stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare        u_pat_exp collar compare of bit 49 stuck at 0                            MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare_hides  u_pat_exp collar compare of bit 49 stuck at 0, u_pat_exp word 131 bit 49 stuck at 1 MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare_test   u_pat_exp collar compare of bit 49 stuck at 0, compare test              MBIST_STATUS 57d4ff02 MBIST_FAIL 00000008
    PASS: u_scr_row.A_WEN0         u_scr_row A_WEN stuck at 0                                               MBIST_STATUS 0b000402 MBIST_FAIL 0000000a
    PASS: u_scr_row.A_WEN1         u_scr_row A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_row.A_MEN0         u_scr_row A_MEN stuck at 0                                               MBIST_STATUS 07000402 MBIST_FAIL 00000012
    PASS: u_scr_row.A_MEN1         u_scr_row A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_col.A_WEN0         u_scr_col A_WEN stuck at 0                                               MBIST_STATUS 0b000802 MBIST_FAIL 0000000b
    PASS: u_scr_col.A_WEN1         u_scr_col A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_col.A_MEN0         u_scr_col A_MEN stuck at 0                                               MBIST_STATUS 07000802 MBIST_FAIL 00000013
    PASS: u_scr_col.A_MEN1         u_scr_col A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_wr.A_WEN0          u_pat_wr A_WEN stuck at 0                                                MBIST_STATUS 0b001002 MBIST_FAIL 0000000c
    PASS: u_pat_wr.A_WEN1          u_pat_wr A_WEN stuck at 1                                                MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_wr.A_MEN0          u_pat_wr A_MEN stuck at 0                                                MBIST_STATUS 07001002 MBIST_FAIL 00000014
    PASS: u_pat_wr.A_MEN1          u_pat_wr A_MEN stuck at 1                                                MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.A_WEN0         u_pat_exp A_WEN stuck at 0                                               MBIST_STATUS 0b002002 MBIST_FAIL 0000000d
    PASS: u_pat_exp.A_WEN1         u_pat_exp A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.A_MEN0         u_pat_exp A_MEN stuck at 0                                               MBIST_STATUS 07002002 MBIST_FAIL 00000015
    PASS: u_pat_exp.A_MEN1         u_pat_exp A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.A_WEN0            u_log0 A_WEN stuck at 0                                                  MBIST_STATUS 0b004002 MBIST_FAIL 0000000e
    PASS: u_log0.A_WEN1            u_log0 A_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.A_MEN0            u_log0 A_MEN stuck at 0                                                  MBIST_STATUS 0b004002 MBIST_FAIL 0000000e
    PASS: u_log0.A_MEN1            u_log0 A_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_MEN0            u_log0 B_MEN stuck at 0                                                  MBIST_STATUS 07004002 MBIST_FAIL 00000016
    PASS: u_log0.B_MEN1            u_log0 B_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_REN0            u_log0 B_REN stuck at 0                                                  MBIST_STATUS 07004002 MBIST_FAIL 00000016
    PASS: u_log0.B_REN1            u_log0 B_REN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_WEN1            u_log0 B_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.A_WEN0            u_log1 A_WEN stuck at 0                                                  MBIST_STATUS 0b008002 MBIST_FAIL 0000000f
    PASS: u_log1.A_WEN1            u_log1 A_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.A_MEN0            u_log1 A_MEN stuck at 0                                                  MBIST_STATUS 0b008002 MBIST_FAIL 0000000f
    PASS: u_log1.A_MEN1            u_log1 A_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_MEN0            u_log1 B_MEN stuck at 0                                                  MBIST_STATUS 07008002 MBIST_FAIL 00000017
    PASS: u_log1.B_MEN1            u_log1 B_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_REN0            u_log1 B_REN stuck at 0                                                  MBIST_STATUS 07008002 MBIST_FAIL 00000017
    PASS: u_log1.B_REN1            u_log1 B_REN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_WEN1            u_log1 B_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.halt_ring         u_log1 word 214 bit 13 stuck at 0, halted by CTRL.halt after 8369 cycles MBIST_STATUS 00048002 MBIST_FAIL 0000d617
    PASS: u_scr_col.halt_fail      u_scr_col word 226 bit 12 stuck at 0, halted by fmt_fail after 2509 cycles MBIST_STATUS 00050802 MBIST_FAIL 0000e213
    PASS: u_mc0.stuck0             u_mc0 word 187 bit 36 stuck at 0                                         MBIST_STATUS 00040102 MBIST_FAIL 0000bb10
    PASS: u_mc0.stuck1             u_mc0 word 129 bit 3 stuck at 1                                          MBIST_STATUS 00060102 MBIST_FAIL 00008108
    PASS: u_mc0.transition         u_mc0 word 55 bit 17 cannot fall                                         MBIST_STATUS 00050102 MBIST_FAIL 00003718
    PASS: u_mc0.coupling           u_mc0 word 120 bit 2 rising sets word 106 bit 46 to 1                    MBIST_STATUS 00020102 MBIST_FAIL 00006a18
    PASS: u_mc0.mask               u_mc0 word 134 bit 1 written while masked                                MBIST_STATUS 00010102 MBIST_FAIL 00008670
    PASS: u_mc1.stuck0             u_mc1 word 4 bit 33 stuck at 0                                           MBIST_STATUS 00040202 MBIST_FAIL 00000411
    PASS: u_mc1.stuck1             u_mc1 word 63 bit 31 stuck at 1                                          MBIST_STATUS 00060202 MBIST_FAIL 00003f09
    PASS: u_mc1.transition         u_mc1 word 208 bit 8 cannot fall                                         MBIST_STATUS 00050202 MBIST_FAIL 0000d019
    PASS: u_mc1.coupling           u_mc1 word 30 bit 57 falling sets word 215 bit 21 to 1                   MBIST_STATUS 00020202 MBIST_FAIL 0000d729
    PASS: u_mc1.mask               u_mc1 word 196 bit 41 written while masked                               MBIST_STATUS 00010202 MBIST_FAIL 0000c471
    PASS: u_scr_row.stuck0         u_scr_row word 80 bit 3 stuck at 0                                       MBIST_STATUS 00040402 MBIST_FAIL 00005012
    PASS: u_scr_row.stuck1         u_scr_row word 111 bit 5 stuck at 1                                      MBIST_STATUS 00060402 MBIST_FAIL 00006f0a
    PASS: u_scr_row.transition     u_scr_row word 148 bit 25 cannot fall                                    MBIST_STATUS 00060402 MBIST_FAIL 0000941a
    PASS: u_scr_row.coupling       u_scr_row word 154 bit 22 rising sets word 249 bit 16 to 1               MBIST_STATUS 00030402 MBIST_FAIL 0000f90a
    PASS: u_scr_row.mask           u_scr_row word 176 bit 7 written while masked                            MBIST_STATUS 00010402 MBIST_FAIL 0000b072
    PASS: u_scr_col.stuck0         u_scr_col word 62 bit 19 stuck at 0                                      MBIST_STATUS 00040802 MBIST_FAIL 00003e13
    PASS: u_scr_col.stuck1         u_scr_col word 126 bit 23 stuck at 1                                     MBIST_STATUS 00070802 MBIST_FAIL 00007e0b
    PASS: u_scr_col.transition     u_scr_col word 173 bit 30 cannot fall                                    MBIST_STATUS 00060802 MBIST_FAIL 0000ad1b
    PASS: u_scr_col.coupling       u_scr_col word 22 bit 0 rising sets word 145 bit 30 to 0                 MBIST_STATUS 00020802 MBIST_FAIL 00009123
    PASS: u_scr_col.mask           u_scr_col word 48 bit 1 written while masked                             MBIST_STATUS 00010802 MBIST_FAIL 00003073
    PASS: u_pat_wr.stuck0          u_pat_wr word 14 bit 37 stuck at 0                                       MBIST_STATUS 00041002 MBIST_FAIL 00000e14
    PASS: u_pat_wr.stuck1          u_pat_wr word 213 bit 51 stuck at 1                                      MBIST_STATUS 00061002 MBIST_FAIL 0000d50c
    PASS: u_pat_wr.transition      u_pat_wr word 70 bit 24 cannot rise                                      MBIST_STATUS 00051002 MBIST_FAIL 00004614
    PASS: u_pat_wr.coupling        u_pat_wr word 7 bit 5 rising sets word 175 bit 39 to 0                   MBIST_STATUS 00021002 MBIST_FAIL 0000af24
    PASS: u_pat_wr.mask            u_pat_wr word 25 bit 54 written while masked                             MBIST_STATUS 00011002 MBIST_FAIL 00001974
    PASS: u_pat_exp.stuck0         u_pat_exp word 76 bit 18 stuck at 0                                      MBIST_STATUS 00052002 MBIST_FAIL 00004c15
    PASS: u_pat_exp.stuck1         u_pat_exp word 102 bit 14 stuck at 1                                     MBIST_STATUS 00062002 MBIST_FAIL 0000660d
    PASS: u_pat_exp.transition     u_pat_exp word 109 bit 2 cannot rise                                     MBIST_STATUS 00042002 MBIST_FAIL 00006d15
    PASS: u_pat_exp.coupling       u_pat_exp word 230 bit 41 rising sets word 180 bit 25 to 1               MBIST_STATUS 00022002 MBIST_FAIL 0000b41d
    PASS: u_pat_exp.mask           u_pat_exp word 198 bit 17 written while masked                           MBIST_STATUS 00012002 MBIST_FAIL 0000c675
    PASS: u_log0.stuck0            u_log0 word 220 bit 24 stuck at 0                                        MBIST_STATUS 00054002 MBIST_FAIL 0000dc16
    PASS: u_log0.stuck1            u_log0 word 172 bit 17 stuck at 1                                        MBIST_STATUS 00074002 MBIST_FAIL 0000ac0e
    PASS: u_log0.transition        u_log0 word 255 bit 29 cannot fall                                       MBIST_STATUS 00054002 MBIST_FAIL 0000ff1e
    PASS: u_log0.coupling          u_log0 word 221 bit 27 rising sets word 164 bit 1 to 0                   MBIST_STATUS 00024002 MBIST_FAIL 0000a416
    PASS: u_log0.mask              u_log0 word 102 bit 17 written while masked                              MBIST_STATUS 00014002 MBIST_FAIL 00006676
    PASS: u_log1.stuck0            u_log1 word 87 bit 10 stuck at 0                                         MBIST_STATUS 00048002 MBIST_FAIL 00005717
    PASS: u_log1.stuck1            u_log1 word 129 bit 17 stuck at 1                                        MBIST_STATUS 00068002 MBIST_FAIL 0000810f
    PASS: u_log1.transition        u_log1 word 105 bit 1 cannot fall                                        MBIST_STATUS 00058002 MBIST_FAIL 0000691f
    PASS: u_log1.coupling          u_log1 word 105 bit 29 falling sets word 222 bit 31 to 1                 MBIST_STATUS 00038002 MBIST_FAIL 0000de2f
    PASS: u_log1.mask              u_log1 word 36 bit 1 written while masked                                MBIST_STATUS 00018002 MBIST_FAIL 00002477
    PASS: u_scr_row.A_ADDR         u_scr_row A_ADDR[7] stuck at 0                                           MBIST_STATUS 04000402 MBIST_FAIL 0000800a
    PASS: u_scr_col.A_DIN          u_scr_col A_DIN[23] stuck at 1                                           MBIST_STATUS 06800802 MBIST_FAIL 0000000b
    PASS: u_pat_wr.A_BM            u_pat_wr A_BM[39] stuck at 1                                             MBIST_STATUS 00801002 MBIST_FAIL 00000074
    PASS: u_pat_exp.A_ADDR         u_pat_exp A_ADDR[7] stuck at 1                                           MBIST_STATUS 04002002 MBIST_FAIL 0000800d
    PASS: u_log0.B_ADDR            u_log0 B_ADDR[4] stuck at 1                                              MBIST_STATUS 02804002 MBIST_FAIL 0000ef1e
    PASS: u_log1.A_DIN             u_log1 A_DIN[22] stuck at 0                                              MBIST_STATUS 04808002 MBIST_FAIL 00000017
    PASS: u_mc0.A_ADDR             u_mc0 A_ADDR[3] stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare        u_pat_exp collar compare of bit 49 stuck at 0                            MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare_hides  u_pat_exp collar compare of bit 49 stuck at 0, u_pat_exp word 131 bit 49 stuck at 1 MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.compare_test   u_pat_exp collar compare of bit 49 stuck at 0, compare test              MBIST_STATUS 57d4ff02 MBIST_FAIL 00000008
    PASS: u_scr_row.A_WEN0         u_scr_row A_WEN stuck at 0                                               MBIST_STATUS 0b000402 MBIST_FAIL 0000000a
    PASS: u_scr_row.A_WEN1         u_scr_row A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_row.A_MEN0         u_scr_row A_MEN stuck at 0                                               MBIST_STATUS 07000402 MBIST_FAIL 00000012
    PASS: u_scr_row.A_MEN1         u_scr_row A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_col.A_WEN0         u_scr_col A_WEN stuck at 0                                               MBIST_STATUS 0b000802 MBIST_FAIL 0000000b
    PASS: u_scr_col.A_WEN1         u_scr_col A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_scr_col.A_MEN0         u_scr_col A_MEN stuck at 0                                               MBIST_STATUS 07000802 MBIST_FAIL 00000013
    PASS: u_scr_col.A_MEN1         u_scr_col A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_wr.A_WEN0          u_pat_wr A_WEN stuck at 0                                                MBIST_STATUS 0b001002 MBIST_FAIL 0000000c
    PASS: u_pat_wr.A_WEN1          u_pat_wr A_WEN stuck at 1                                                MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_wr.A_MEN0          u_pat_wr A_MEN stuck at 0                                                MBIST_STATUS 07001002 MBIST_FAIL 00000014
    PASS: u_pat_wr.A_MEN1          u_pat_wr A_MEN stuck at 1                                                MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.A_WEN0         u_pat_exp A_WEN stuck at 0                                               MBIST_STATUS 0b002002 MBIST_FAIL 0000000d
    PASS: u_pat_exp.A_WEN1         u_pat_exp A_WEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_pat_exp.A_MEN0         u_pat_exp A_MEN stuck at 0                                               MBIST_STATUS 07002002 MBIST_FAIL 00000015
    PASS: u_pat_exp.A_MEN1         u_pat_exp A_MEN stuck at 1                                               MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.A_WEN0            u_log0 A_WEN stuck at 0                                                  MBIST_STATUS 0b004002 MBIST_FAIL 0000000e
    PASS: u_log0.A_WEN1            u_log0 A_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.A_MEN0            u_log0 A_MEN stuck at 0                                                  MBIST_STATUS 0b004002 MBIST_FAIL 0000000e
    PASS: u_log0.A_MEN1            u_log0 A_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_MEN0            u_log0 B_MEN stuck at 0                                                  MBIST_STATUS 07004002 MBIST_FAIL 00000016
    PASS: u_log0.B_MEN1            u_log0 B_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_REN0            u_log0 B_REN stuck at 0                                                  MBIST_STATUS 07004002 MBIST_FAIL 00000016
    PASS: u_log0.B_REN1            u_log0 B_REN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log0.B_WEN1            u_log0 B_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.A_WEN0            u_log1 A_WEN stuck at 0                                                  MBIST_STATUS 0b008002 MBIST_FAIL 0000000f
    PASS: u_log1.A_WEN1            u_log1 A_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.A_MEN0            u_log1 A_MEN stuck at 0                                                  MBIST_STATUS 0b008002 MBIST_FAIL 0000000f
    PASS: u_log1.A_MEN1            u_log1 A_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_MEN0            u_log1 B_MEN stuck at 0                                                  MBIST_STATUS 07008002 MBIST_FAIL 00000017
    PASS: u_log1.B_MEN1            u_log1 B_MEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_REN0            u_log1 B_REN stuck at 0                                                  MBIST_STATUS 07008002 MBIST_FAIL 00000017
    PASS: u_log1.B_REN1            u_log1 B_REN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.B_WEN1            u_log1 B_WEN stuck at 1                                                  MBIST_STATUS 00000002 MBIST_FAIL 00000000
    PASS: u_log1.halt_ring         u_log1 word 214 bit 13 stuck at 0, halted by CTRL.halt after 8369 cycles MBIST_STATUS 00048002 MBIST_FAIL 0000d617
    PASS: u_scr_col.halt_fail      u_scr_col word 226 bit 12 stuck at 0, halted by fmt_fail after 2509 cycles MBIST_STATUS 00050802 MBIST_FAIL 0000e213

Clocks
------

::

    clock     corner  sinks  earliest    latest insertion      skew
    clk_pg    slow     2994     1.992     2.565     2.565     0.573
              earliest u_mc1.u_macro/A_CLK
              latest   u_expect.e4_pattern\[9\]$_DFFE_PP_/CLK
    clk_ref   slow       41     0.835     0.847     0.000     0.012
              earliest u_refresh_timer.sync_sample$_DFF_PP1_/CLK
              latest   u_refresh_timer.interval_held\[1\]$_DFFE_PP_/CLK
    clk_ring  slow      149     0.422     0.431     0.000     0.009
              earliest u_ring_node.read_data\[16\]$_DFFE_PP0P_/CLK
              latest   u_ring_node.shift\[14\]$_DFFE_PP_/CLK
    clock     corner  sinks  earliest    latest insertion      skew
    clk_pg    fast     2994     0.808     1.074     1.074     0.265
              earliest u_mc1.u_macro/A_CLK
              latest   u_scr_row.u_collar.g_bit\[26\].g_capture.captured$_DFF_P_/CLK
    clk_ref   fast       41     0.324     0.328     0.000     0.004
              earliest u_refresh_timer.sync_sample$_DFF_PP1_/CLK
              latest   u_refresh_timer.refresh_due$_DFFE_PP0P_/CLK
    clk_ring  fast      149     0.169     0.172     0.000     0.004
              earliest u_ring_node.read_data\[16\]$_DFFE_PP0P_/CLK
              latest   u_ring_node.shift\[14\]$_DFFE_PP_/CLK

Power and IR drop
-----------------

Power on the workload is 15.11 mW at the typical corner (15.15 mW in release
1.3, -0.04 mW): the clock network 4.62 mW, registers 6.87 mW, logic 0.77 mW,
SRAMs 2.85 mW and leakage 0.04 mW. Static IR drop on the workload is 1.29 mV
(0.107%) on VDD and 1.25 mV on VSS, against 3% (0.073% in release 1.3).

On the development build of this layout, the two windows of run 17 were
measured with scratch copies of the configuration that count activity from 0
to 197,459 ns (ring configuration, sequencer idle) and from there to the end
(pattern stream): 10.19 mW (10.05 in release 1.3) and 54.56 mW (55.08),
22.28 mW time-weighted (22.32). With the BIST run as workload (from
``mbist_start_ns`` 6,289 to ``mbist_end_ns`` 90,863) the check gives 29.73 mW
(29.94 in release 1.3), of which SRAMs 12.44 mW, so about 42.2 mW with the
SRAM accesses at their real rate, and static IR drop 1.41 mV (0.118%) on VDD
and 1.68 mV (0.140%) on VSS.

Layout checks beyond the sign-off
---------------------------------

On the GDS of this layout (the first run's build, whose DEF is this run's):

* The kit's antenna deck with the stricter driver count (*signoff help
  closing*) found no marker in its 31 rules (7 minutes).
* The kit's density rules (36 minutes): Activ 43.8%, GatPoly 52.9% and Metal1
  59.3% pass; Metal2 19.1%, Metal3 23.0%, Metal4 23.0%, Metal5 10.6% and
  TopMetal1 7.2% are below their minimums (35%, 25% for TopMetal1), as in
  release 1.3. The block has no metal fill.

Not run: timing with metal fill, and a scan capture simulation.
