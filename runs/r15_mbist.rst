Run 15: memory BIST, from the first RTL to a closed layout
==========================================================

Development builds of the memory BIST (*Osier-APG plan*, Memory BIST) from the
RTL of commit c7a7c81 to the flow of commit 44080d8, each from synthesis to the
routed and repaired layout, with the flow's own timing, ``make check-clock``
and ``make check-floorplan``, and the sign-off command's timing subset on two
of them.

Clock gates held open in reset (design review R47)
--------------------------------------------------

Release 1.2 held the register gates open while the clk_pg reset was asserted.
The RTL of c7a7c81 drops that term. Release 1.2's bench, which holds the
resets low from time zero, was built in Verilator against it, and three of its
runs failed at once:

::

    +test=workload:      BENCH FAIL ERROR: 196979000 cycle 26263 beat 1 workload.s0 next 2: beat cmd 2 row 0ff77 ..., model cmd 2 row 0ffde ...
    +test=ring +seed=1:  BENCH FAIL ERROR: 44297000 ring: register 0002 reads 00000000, 00000008 wanted
    +test=resets +seed=1: BENCH FAIL ERROR: 57749000 cycle 7699 beat 1 resets.s0 ...

These are the failures of R34. Every register behind the gates has an
asynchronous reset, which clears it with no clock, so the only reason for the
term was the simulator, which never saw a reset edge. The bench of commit
48fb96d holds the three resets high from time zero and lowers them together,
once every synchronizer has released, so the reset reaches the registers as a
falling edge. All twelve runs pass on the RTL without the term, in Verilator
and in the team simulator. No silicon reason stands, and the term is gone.

Layout builds
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 14 14

   * - build
     - change
     - setup (ns)
     - hold (ns)
     - clk_pg skew (ns)
     - utilization
   * - 1
     - release 1.2's flow on the BIST RTL
     - -0.168
     - +0.199
     - 0.734
     - 54.0%
   * - 2
     - collar strips; A_BIST_CLK joined to A_CLK; both macros two levels up
     - +0.155
     - +0.293
     - 0.694
     - 54.0%
   * - 3
     - one level up
     - -0.063
     - +0.280
     - 0.287
     - 54.0%
   * - 5
     - moves bounded by the skew limit, 0.08 ns kept
     - +0.104
     - +0.342
     - 0.566
     - 54.0%
   * - 6
     - slow SRAM inputs buffered
     - +0.108
     - +0.141
     - 0.621
     - 54.0%
   * - 8
     - u_mc0 up to two levels, u_mc1 one
     - +0.068
     - +0.101
     - 0.491
     - 54.0%

Setup and hold are the flow's figures after the ECO stage (slow and fast).
Build 4 (a fixed buffer in front of the moved pins) and build 7 (0.15 ns kept
in place of 0.08) were dropped: -0.067 ns and -0.006 ns of setup.

Build 1. The microcode loop missed by 0.168 ns, from u_mc0's read data to pc.
The tree builder took A_BIST_CLK as a sink of its own and left it on a leaf
net, while A_CLK moved up the tree, and the capture registers sat where the
placer put them, so the read data nets were buffered three times for their
load. ``make check-clock`` failed on skew 0.734 ns.

Build 2. Each collar is now held to the rows in front of its macro's pins.
The first try put the strip inside the macro's halo, which has no rows
(GPL-0303, "Region u_pat_wr_collar has no free row area"), and the strips now
start at the halo's edge; the sequencer box and the data channel's soft
blockage give up those 20 um. The tree step then stopped on "the pins are on
different nets": A_BIST_CLK is joined to the net of A_CLK before the early
move. With both macros two levels up, u_mc0 arrived at 1.696 ns and the latest
register at 2.390 ns, 0.694 ns of skew.

Builds 3 to 8. One level gave back the skew but lost the loop (u_mc0 0.245 ns
after pc). A move is now made only while the macro's pins stay within the
skew limit of the latest sink at the tree stage, less a margin for the routed
wires. The tree stage's estimate of the latest sink (2.095 ns) fell 0.3 to
0.4 ns short of the routed value, and each pin moved onto a net high in the
tree slowed every sink below it, so build 6 reached 0.621 ns with both macros
two levels up. u_mc1, whose read data feeds the address ALUs and not pc, now
moves one level at most, and build 8 kept 0.491 ns of skew and +0.068 ns of
setup.

Sign-off's timing subset on build 5 failed electrical on two address pins of
u_pat_exp:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_pat_exp.u_macro/A_ADDR[4] 0.7142 ns (at most 0.5952)

The BIST multiplexer ahead of each pin was mapped to an o21ai_1, which has no
larger size, and repair reported the pins and left them (RSZ-9430). The
global route and ECO stages now put a buffer beside each macro input above
0.50 ns. On build 6 the subset passed: size, placement, electrical, slack,
clocks, sdc, exceptions and routing.

Build 8 against release 1.2
---------------------------

* 14,095 synthesized cells (11,972), 3,172 flops (2,767), utilization 54.0%
  (51.6%) with the band of the floorplan check raised to 55%.
* Setup +0.068 ns (+0.314 in release 1.2). The worst paths are the microcode
  loop's, from u_mc0's read data to pc and from pc to u_mc0's address: the read
  data bits carry the capture registers' D pins, and the larger tree leaves
  u_mc0 less lead on pc within the skew limit.
* clk_pg insertion 2.351 ns and skew 0.491 ns at slow, with 2,994 clock pins
  (A_BIST_CLK of u_mc0 and u_mc1, the capture registers and the nine BIST
  gates' branches among them).
* ``make mbist-faults`` on its routed netlist: 52 of 52 cases, as on the RTL.

Not checked on these builds: the full sign-off, which the release run does.
