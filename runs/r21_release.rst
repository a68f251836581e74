Run 21: release 1.5
===================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit a5fe3ff:
synthesis, the layout to the ECO, the views, the whole sign-off under the
release bars, then our own checks. It took 39.3 minutes (39 min 16 s) and exited 0.
Release 1.5 is this commit, a5fe3ff.

The layout is layout F of run 20 (commit 78e427a); later commits changed only
documents, the tool layer's notes and the recorded figures. The release build's
DEF and GDS are identical to the development build's from which the figures
were recorded.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 142 s
    PASS  clocks       22 of 22 items passed, 261 s
    PASS  gatesim      24 of 24 items passed, 1890 s
    PASS  power        5 of 5 items passed, 1976 s
    PASS  lvs          12 of 12 items passed, 2137 s
    PASS  ir           2 of 2 items passed, 2148 s
    PASS  mutants      2 of 2 items passed, 2165 s
    PASS  drc          3 of 3 items passed, 2170 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14095 ... power_mw=16.036 period_ns=7.5 setup_slack_ns=0.37988 hold_slack_ns=0.085356 timed_endpoints=17165 ...
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same build:

::

    utilization 54.0% (cells 334528 um2, macros 664232 um2, core 1848411 um2), target 53%, band 50% to 55%
    clk_pg    slow     2994     1.953     2.399     2.399     0.446     0.311
    clk_ref   slow       41     0.853     0.863     0.000     0.009     0.009
    clk_ring  slow      149     0.421     0.428     0.000     0.006     0.006
    clk_pg    fast     2994     0.809     1.010     1.010     0.201     0.163
    bars: skew 0.500 ns, register spread 0.350 ns at slow, insertion 2.450 ns
    check-clock-selftest: bars of 0.1 ns on skew and spread were refused
    check-reset: 4 trees, 0 failures
    check-reset-selftest: the string of buffers was refused
    check-reset-selftest: the tree at the smallest size was refused
    check-views: build/osier_apg/views passed
    SCAN FLUSH PASS: 8 chains, 3172 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    Verdict: EQUIVALENT (exit 0)
    88 cases in 6.8 s, 88 passed, 0 failed      (RTL)
    88 cases in 20.1 s, 88 passed, 0 failed     (routed netlist)
    MBIST FAULTS SELFTEST PASS

Setup at slow by class, from the sign-off's slack tables (release 1.4 in
brackets):

.. list-table::
   :header-rows: 1

   * - class
     - worst setup slack at slow (ns)
   * - microcode loop, read data to pc
     - +0.445 (+0.351)
   * - u_pat_wr read data to u_background
     - +0.380 (+0.369)
   * - BIST compare
     - +0.642 (+0.523)
   * - BIST capture
     - +0.394 (+0.453)
   * - microcode loop, into the SRAM address and enables
     - +2.281
   * - other SRAM inputs
     - +1.153
   * - BIST control to collars
     - +0.661
   * - clock gating
     - +1.001 (+0.603)

Hold at fast is +0.085 ns (+0.125), at a scan input of a collar capture
register, and +0.172 ns at the SRAM input pins (u_mc0 A_ADDR[7]; +0.185).

.. list-table:: Clock trees by ``make check-clock`` (ns)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
     - release 1.3
     - release's bar
   * - clk_pg insertion, slow
     - 2.399
     - 2.565
     - 2.340
     - 2.45
   * - clk_pg insertion, fast
     - 1.010
     - 1.074
     - 0.993
     -
   * - clk_pg skew, slow
     - 0.446
     - 0.573
     - 0.317
     - 0.50
   * - clk_pg skew, fast
     - 0.201
     - 0.265
     - 0.197
     - 0.50
   * - clk_pg registers' spread, slow
     - 0.311
     - 0.475
     - 0.254
     - 0.35
   * - clk_pg registers' spread, fast
     - 0.163
     - 0.255
     - 0.180
     -
   * - clk_ref skew, slow
     - 0.009
     - 0.012
     -
     -
   * - clk_ring skew, slow
     - 0.006
     - 0.009
     -
     -

The sign-off's own clock figures are 2.288 ns of mean latency and 0.325 ns of
register skew (2.180 and 0.511 ns in release 1.4).

The latest and earliest registers at slow, against release 1.4's in run 20.
The latest is pc, brought up to the latest other register by three buffers
ahead of its leaf; both paths stay in the sequencer band, and no net of either
leaves it:

::

    clk_pg: latest register u_sequencer.pc[3] at 2.399 ns
    driver                                  cell            load    delay  arrival      wire  delay
    u_clock_control.u_root_gate.u_cell      sg13g2_slgcp_1     1    0.241    0.278     34 um  0.000
    clock_trunk30704                        sg13g2_buf_16      1    0.214    0.492  1,496 um  0.051
    clock_trunk30706                        sg13g2_buf_16      4    0.223    0.767    566 um  0.010
    clock_balance30726                      sg13g2_buf_8       1    0.143    0.920      5 um  0.000
    clock_band30697                         sg13g2_buf_8       4    0.187    1.107    782 um  0.032
    clkbuf_leaf_1_clock_band30698           sg13g2_buf_8       2    0.173    1.311     17 um  0.000
    clkbuf_leaf_3_clock_band30698           sg13g2_buf_4       5    0.184    1.495     57 um  0.001
    u_sequencer.u_pc_gate.u_cell            sg13g2_slgcp_1     1    0.235    1.731      6 um  0.000
    clkbuf_0__00620_                        sg13g2_buf_16      1    0.148    1.879     29 um  0.000
    clock_late33582 .. 30843                sg13g2_buf_4, 2, 2 1    0.369    2.249     32 um  0.000
    clkbuf_leaf_0__00620_                   sg13g2_buf_16      8    0.142    2.391    255 um  0.008

    clk_pg: earliest register u_sequencer.drain_left[1] at 2.088 ns
    ... as above to clkbuf_leaf_3_clock_band30698 at 1.495 ns, then
    clkbuf_leaf_6_clock_band30698           sg13g2_buf_8       4    0.201    1.696     22 um  0.002
    clkbuf_2_1__f_clock_band30698           sg13g2_buf_8       3    0.213    1.911     20 um  0.002
    clkbuf_leaf_16_clock_band30698          sg13g2_buf_16      8    0.166    2.079    257 um  0.008

The SRAM clock pins arrive from 1.953 ns (u_mc0) to 2.313 ns (u_pat_wr), so
the microcode SRAMs lead pc by 0.446 and 0.414 ns.

The reset trees (``make check-reset``):

::

    u_pg_reset_sync: worst transition at a reset pin 0.131 ns at u_sequencer.beat_number\[7\]$_DFFE_PP0P_/RESET_B
    u_pg_reset_sync: worst transition at a buffer input 0.243 ns at reset_tree30548/A
    PASS: u_pg_reset_sync: 4 levels, within the depth of 4
    u_ref_reset_sync: worst transition at a buffer input 0.197 ns at reset_tree30604/A
    PASS: u_ref_reset_sync: 3 levels, within the depth of 3
    u_ring_reset_sync: worst transition at a buffer input 0.098 ns at reset_tree30632/A
    PASS: u_ring_reset_sync: 3 levels, within the depth of 3
    u_clock_control.u_reset_sync: worst transition at a buffer input 0.183 ns at reset_tree30670/A
    PASS: u_clock_control.u_reset_sync: 3 levels, within the depth of 3

Recovery at slow and removal at fast, from the sign-off's slack tables:

.. list-table::
   :header-rows: 1

   * - tree
     - recovery, slow (ns)
     - removal, fast (ns)
   * - u_pg_reset_sync
     - +4.951
     - +0.486
   * - u_ref_reset_sync
     - +17.709
     - +0.470
   * - u_ring_reset_sync
     - +37.426
     - +0.386
   * - u_clock_control.u_reset_sync
     - +5.362
     - +0.472

Power on the workload is 16.04 mW (15.11 mW), static IR drop 0.84 mV
(0.070%), 21,023 placed cells and 54.0% utilization before the tree. The
kit's antenna deck with the stricter driver count found no marker on this GDS
(31 rules, 7 minutes, run on the identical GDS of the development build).

Not run in this release: the metal density deck, the BIST run's power and IR
drop (run 19 gives release 1.4's), and the power windows apart from run 20.

.. image:: clock_tree.png
