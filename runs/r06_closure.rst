Run 06: corrected limits and the layout review
===============================================

The limits changed after run 05: the planned size is now 30,000 cells, the
throughput goal one beat per clk_pg cycle, and a goal holds the die area to
the outline frozen with the RTL. A review of the run 05 layout raised five
findings. This run closes them and records the new figures. It is ``make
signoff SIGNOFF_FLAGS=--record`` on the development build of commit 54ac49e,
which took 33 minutes. The own checks were run again on the same build with
the views check added (commit 7aed96d), and all passed.

::

    PASS  slack        39 of 39 items passed, 116 s
    PASS  gatesim      18 of 18 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  lvs          12 of 12 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 1960 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS osier_apg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Changes
-------

* The root gate's enable register and the logic before it are held to a
  region beside the gate (R22). The registers that feed it stay with the
  controller.
* The new placement put a band of pipeline flops without reset into one slab
  of the clk_pg chains, and the stitch stopped. A slab without a flop that may
  end a chain now takes one from the nearest slab (R23).
* The new placement also left the X address adder at +0.061 ns in the flow's
  timing. The ECO now repairs setup below a floor of 0.10 ns (R24). Its rounds
  moved the flow's figures from +0.061 to +0.114 ns setup and from +0.021 to
  +0.107 ns hold.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup slack, func, slow
     - +0.152 ns
     - +0.139 ns
   * - hold slack, fast
     - +0.088 ns
     - +0.068 ns
   * - shift setup, slow
     - +12.80 ns
     - +12.79 ns
   * - clk_pg insertion / skew, slow (``make check-clock``)
     - 1.99 / 0.33 ns
     - 2.03 / 0.38 ns
   * - clk_pg insertion / skew, fast
     - 0.85 / 0.19 ns
     - 0.81 / 0.16 ns
   * - placed cells
     - 19,856
     - 19,894
   * - wire length
     - 2.006 m
     - 1.938 m
   * - power, workload, typical
     - 31.71 mW
     - 31.67 mW
   * - static IR drop
     - 0.87 mV (0.073%)
     - 1.17 mV (0.098%)
   * - DRC markers, LVS
     - 0, match
     - 0, match

The root gate enable
--------------------

``make review-report`` reads sign-off's parasitics and reports the gating
check at ``u_clock_control.u_root_gate.u_cell/GATE``. Before the region the
enable register stood at (308, 663) um, 1,785 um of wire from the gate at
(19, 217), and a size-1 flop drove it with a 1.70 ns transition at slow.

.. list-table::
   :header-rows: 1

   * - root gate enable
     - run 05
     - run 06
   * - enable net, routed
     - 1,785 um
     - 236 um
   * - transition at GATE, slow
     - 1.74 ns
     - 0.21 ns
   * - gating setup, slow / fast
     - +3.32 / +5.77 ns
     - +4.74 / +6.24 ns
   * - gating hold, slow / fast
     - +3.34 / +1.25 ns
     - +2.17 / +0.86 ns

The hold margin at fast fell by the wire that left the path, and 0.86 ns is
ample. The free-running branch is still padded to the gated leaves' mean, and
the clk_pg skew stays inside 0.6 ns.

Useful skew on the microcode SRAMs
----------------------------------

Run 03's record said that the paths into u_mc0 and u_mc1 only gain from their
earlier clock. That holds for hold, not for setup, and the record and the plan
are corrected. The report gives each pin group's worst path from a register
and from an SRAM, with the clock pins 0.23 ns (u_mc0) and 0.32 ns (u_mc1)
ahead of the mean at pc at slow.

::

    macro            pins      setup reg setup SRAM   hold reg  hold SRAM
    u_mc0.u_macro    A_ADDR*       2.211      0.215      0.053      1.572
    u_mc0.u_macro    A_MEN         2.425          -      0.244          -
    u_mc0.u_macro    A_REN         2.847          -      0.197          -
    u_mc0.u_macro    A_WEN         4.518          -      0.360          -
    u_mc0.u_macro    A_DIN*        2.886          -      0.160          -
    u_mc0.u_macro    A_BM*         4.451          -      0.325          -
    u_mc1.u_macro    A_ADDR*       2.207      0.154      0.140      1.643
    u_mc1.u_macro    A_MEN         2.247          -      0.317          -
    u_mc1.u_macro    A_DIN*        2.782          -      0.179          -
    u_mc1.u_macro    A_BM*         3.390          -      0.223          -

Setup is at slow and hold at fast. Every register-to-SRAM input keeps at least
+2.21 ns of setup after the skew. The worst hold, +0.053 ns, is on u_mc0's
address from ``u_clock_control.start`` through the idle address select, where
sign-off reads +0.068 ns. The report's timer reads up to 15 ps more
pessimistically than sign-off on the same parasitics.

Worst paths by class
--------------------

The ten worst setup endpoints at slow are all in the microcode loop, from
u_mc0's read data (bit 35, the LOOP decode) through next-address selection to
pc and to the address pins of both SRAMs. The ten worst hold endpoints at fast
are two SRAM address pins and eight scan data pins of flops fed by the
configuration read and mailbox registers.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst setup, slow (ns)
     - worst hold, fast (ns)
   * - microcode loop (SRAM read data to pc and address pins)
     - 59
     - +0.129, u_sequencer.pc[1]
     - no hold path is worst here
   * - SRAM inputs from registers
     - 711
     - +1.262, u_log1 B_ADDR[7]
     - +0.053, u_mc0 A_ADDR[6]
   * - SRAM read data to registers
     - 225
     - +0.435, u_expect.e4_pattern[4]
     - no hold path is worst here
   * - link outputs
     - 172
     - +3.094, fmt_expect[63]
     - +0.143, fmt_col[4]
   * - link inputs
     - 178
     - +0.892, fmt_ready to u_link
     - +0.174
   * - crossings
     - 107
     - +5.283, restart synchronizer
     - bounded by max delay, no hold
   * - reset tree (recovery / removal)
     - 891
     - +2.397, u_sequencer.beat_number[6]
     - +0.218, u_refresh_timer.sync_sample
   * - register to register
     - 4,940
     - +0.357, u_addr_alu.s2_x[17]
     - +0.119, scan data of u_config.refresh_interval[3]

::

    TEN WORST SETUP ENDPOINTS, slow corner, of 7436
       slack  class                  endpoint
       0.129  microcode loop         u_sequencer.pc[1]$_DFFE_PP_/D
       0.132  microcode loop         u_sequencer.pc[7]$_DFFE_PP_/D
       0.136  microcode loop         u_sequencer.pc[6]$_DFFE_PP_/D
       0.137  microcode loop         u_sequencer.pc[0]$_DFFE_PP_/D
       0.154  microcode loop         u_mc1.u_macro/A_ADDR[5]
       0.162  microcode loop         u_sequencer.pc[5]$_DFFE_PP_/D
       0.172  microcode loop         u_sequencer.pc[2]$_DFFE_PP_/D
       0.194  microcode loop         u_mc1.u_macro/A_ADDR[1]
       0.212  microcode loop         u_sequencer.pc[4]$_DFFE_PP_/D
       0.215  microcode loop         u_mc0.u_macro/A_ADDR[4]

The margin lies in the microcode loop alone. On the worst path u_mc0's access
takes 5.59 ns of the 7.5 ns period and the logic after it 1.39 ns in 13 cells.
Its clock pin is driven by a branch buffer of size 2 with four other loads,
and arrives with a 0.37 ns transition, where the plan's access of 5.29 ns
assumed 0.19 ns. If the loop needed more margin we would try, in order:

* a stronger driver of its own for the two microcode clock pins, which should
  give back most of the 0.3 ns that the slow clock edge costs the access;
* a second early step for u_mc0 and u_mc1, since the paths into them keep
  2.2 ns of setup, with their hold (+0.053 ns at fast) repaired again;
* the LOOP decode of read data bit 35 precomputed as a one-hot select, so
  that it drives the next-address multiplexer directly. This is an RTL change
  and would need a review of its own.

Antennas with the stricter driver count
---------------------------------------

The kit's antenna deck counts a driver that only a higher metal joins. A
run-time copy of the deck that counts no such driver, as the kit's notes for
hardened blocks give it, was run once with KLayout on the final GDS of run 05
and once on that of run 06 (3 min 55 s each). Both evaluated all 31 antenna
rules from Metal1 to TopMetal2 and gave no marker, so no net exceeds the ratio
of 200 and no repair was needed. The copy is not kept in the repository.

Metal density
-------------

The kit's density rules were run once with KLayout on the final GDS (density
only, 43 minutes). The block holds no fill. Activ (39.6%) and GatPoly pass,
Metal1 passes globally (48.9%) with two 800 um windows at 24.3%, and every
layer above fails its minimum: Metal2 18.5%, Metal3 21.1%, Metal4 22.3%,
Metal5 9.2% and TopMetal1 7.2% globally, with windows down to 7.5% on Metal5.
Fill is left to the chip's merge, and *Osier-APG integration notes* gives the
figures. With every wire's capacitance 10% higher as an allowance for that
fill, the report reads +0.108 ns setup at slow and +0.054 ns hold at fast.

The surviving mutant
--------------------

The ring test now moves a MB_GO across the answer of a held mailbox access,
one clk_ring cycle a step, with the frames after it at the tightest spacing
the interface allows. A copy of the RTL with the mutant applied still passes:
busy differs for one clk_ring edge, the earliest read samples four edges
later, and the answer copied again is the same. *Osier-APG interface*,
Mailbox, shows the frame timing. The mutant stays listed.

Not checked: metal density with fill, timing with extracted fill, and the
insides of the kit's SRAMs.
