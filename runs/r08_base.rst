Run 08: the base with spare cells
=================================

Release 1.1 is made in metal only, on a base that carries spare cells. The base
is release 1.0's RTL and layout with one stage added after detailed placement,
which puts 13 groups of spare cells into free sites with every other cell fixed
(*Osier-APG plan*, Spare cells). Nothing else changed. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 3a6b270, from synthesis
to the views, and exited 0 after 35.3 minutes. The record commit that carries
this file, 85e809c, is the base of release 1.1, and its build files are those of
3a6b270.

::

    spare_g00 at (25.3, 217.6): inside region gate_control
    spare_g01 at (522.7, 688.0): beside 116 mailbox and configuration read registers
    ...
    reach u_config             764 registers, farthest  230.7 um from a group
    reach u_clock_control      118 registers, farthest  165.5 um from a group
    spares: 13 groups, 169 spare cells (1.24% of 13679 logic cells), 3491 um2 with their ties, 0.19% of the core
    utilization 53.0% (cells 316007 um2, macros 664232 um2, core 1848411 um2), target 53%, band 52% to 54%
    PASS  drc          3 of 3 items passed, 2030 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS osier_apg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The structure check finds no constant output or unread input in the spares,
whose inputs are tied and outputs open, and an ``[[allow]]`` entry that matches
no finding fails that check. So the spares are described in the sign-off
configuration by a comment, not listed.

Against release 1.0 (run 07), the spares took 0.19% of the core out of the
free sites, and every figure stayed within its limit:

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (v1.0)
     - run 08 (base)
   * - setup, slow, 5% OCV
     - +0.139 ns
     - +0.236 ns
   * - hold, fast
     - +0.068 ns
     - +0.096 ns
   * - shift setup, slow
     - +12.79 ns
     - +13.24 ns
   * - clk_pg insertion, slow / fast
     - 2.03 / 0.81 ns
     - 1.95 / 0.79 ns
   * - clk_pg skew, slow / fast
     - 0.38 / 0.16 ns
     - 0.37 / 0.13 ns
   * - power (workload)
     - 31.67 mW
     - 31.83 mW
   * - static IR drop
     - 1.17 mV (0.098%)
     - 1.37 mV (0.114%)
   * - placed cells
     - 19,894
     - 20,875
   * - wire length
     - 1.94 m
     - 2.09 m
   * - DRC, LVS
     - 0, match
     - 0, match

Up to detailed placement the two layouts are the same cell for cell. From the
clock tree on, every stage started from a placement with 221 more cells, and
the tree builder and the repairs took other turns: the tree has two more
buffers on the gated clk_pg branch and 14 more on clk_ring, and repair left
981 more cells in all (1,232 more size-1 buffers, 548 fewer size-1 inverters,
40 fewer delay cells). Setup came out 0.097 ns better and power 0.5% higher.
The spare stage itself moves no placed cell, which the floorplan check holds.

Every own check passed and every self-test refused its bad input, the new one
of the spare stage too:

::

    check_floorplan: build/osier_apg/3_3_detail_place.def meets the floorplan and scan plan
    FAIL: spare stage moved or changed _15060_
    FAIL: spare_g00 holds 0 sg13g2_xor2_1, 1 wanted
    check-floorplan-selftest: the bad spare stage was refused
    clk_pg    slow     2585     1.588     1.954     1.954     0.366
    clk_pg    fast     2585     0.656     0.789     0.789     0.133
    check-clock-selftest: a skew limit of 0.1 ns was refused
    check-views: build/osier_apg/views passed
    SCAN FLUSH PASS: 8 chains, 2765 flops
    XCHECK PASS: control outputs known for 2000 clk_pg cycles after reset
    equivalent: build/osier_apg/3_2_scan_stitch.v

.. image:: r08_base_layout.png
