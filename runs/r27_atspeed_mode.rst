Run 27: the atspeed mode on release 1.8's layout
=================================================

The new ``atspeed`` mode (*Osier-APG plan*, At-speed test) was timed on
release 1.8's routed layout by the sign-off command's timing groups
(``--only slack,sdc,constrained,exceptions,clocks,electrical,corners,crossings``),
with the configuration of commit f733ebc (trial a without its observation flop bound) and the layout of the release 1.8
build (final DEF, GDS and netlist with the sums of ``flow/release18.md5``).
The development build from the RTL at this commit gives the same three sums.

Trial a: the functional constraints with scan_mode 1
----------------------------------------------------

The first form of the mode had no exception inside a clock. Setup failed at
slow on 30 endpoints, all of them SRAM observation flops, and nothing else
came within +0.23 ns:

::

    FAIL  slack        53 of 54 items passed, 58 s
            fail setup/atspeed/slow_1p08V_125C: -2.162 ns (at least 0), u_config.load_upper$_DFF_P_/Q to u_pat_exp.u_test.observed[2]$_SDFF_PP0_/D; 30 of 6613 endpoints miss, by 29.15 ns in all

    u_pat_exp.u_test.observed[2]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    9.04   11.21   -2.16 (VIOLATED)
    u_pat_wr.u_test.observed[2]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)     9.05   11.21   -2.16 (VIOLATED)
    u_scr_col.u_test.observed[4]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    9.07   11.06   -1.99 (VIOLATED)
    u_mc0.u_test.observed[13]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)       9.05   10.32   -1.27 (VIOLATED)
    ...
    u_scr_row.u_test.observed[1]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    9.04    9.24   -0.20 (VIOLATED)
    u_pat_wr.u_test.observed[9]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)     9.21    9.13    0.08 (MET)
    u_link.u_port_gate.u_cell/GATE (sg13g2_slgcp_1)                 8.39    8.15    0.23 (MET)

The worst path leaves u_config.load_upper at 2.41 ns and runs through five
size-1 repair buffers that each drive 0.17 to 0.20 pF (0.86 to 1.02 ns
apiece), a multiplexer and the XNOR and NOR of the compaction tree, 8.4 ns
in all. The flow's constraints bound these paths to 20 ns, because the
stuck-at capture reads them at 40 ns, so repair never sized them for
7.5 ns.

Trial b: the observation flops masked at the capture pulse
----------------------------------------------------------

Masking the 96 observation flops at the capture pulse of the transition
patterns, and giving their paths the stuck-at capture's 40 ns bound in the
mode, closes it at both corners. Every other timed path is unchanged:

::

    PASS  slack        54 of 54 items passed, 61 s
    PASS  clocks       33 of 33 items passed, 89 s
    PASS  constrained  26 of 26 items passed, 89 s
    PASS  sdc          31 of 31 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 90 s
    figures: period_ns=7.5 setup_slack_ns=0.23237 hold_slack_ns=0.096664 timed_endpoints=23528 exceptions=44 excepted_endpoints=2918

.. list-table::
   :header-rows: 1

   * - atspeed, worst slack
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - setup, a port path (fmt_ready to the GATE of u_link.u_port_gate)
     - +0.232 ns
     - +2.294 ns
   * - setup, register to register (u_clock_control.access_address[2] to
       u_config.read_data[3])
     - +0.32 ns
     -
   * - hold, all pins
     - +0.362 ns
     - +0.097 ns (a scan data pin)

The port path is timed with the catch-all budget of half the period
(3.75 ns on fmt_ready against 3.4 ns in func), and the patterns hold every
input in the two pulses, so no pattern exercises it. The review rows R95 to
R106 of *Osier-APG design review* read this state against the protocol. The
mode's figures at sign-off are those of the record run on the same layout
(run 28).
