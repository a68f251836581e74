Run 11: power baseline of release 1.1
=====================================

Release 1.1 drew 31.85 mW on the testbench workload at the typical corner
(sign-off report of the release run, clk_pg at 7.5 ns). This run splits that
figure by group, unit and phase, so that we can choose which power measures to
build. Nothing in the design changed.

What was run
------------

* ``scripts/power_breakdown.py`` on the sign-off power folder of the release
  run and on the routed netlist ``build/osier_apg/final.v``. It sums each
  instance's internal, switching and leakage power by group and by unit. A
  clock-tree buffer is one whose output net leads, through buffers and clock
  gates only, to a clock pin of a register, an SRAM or a clock gate.
* The sign-off power check twice more on the same database, with a scratch
  copy of the block's configuration that adds a window under ``[power]``
  (``from_ns = 0``, ``to_ns = 197259`` and then ``from_ns = 197259``), run as
  ``signoff run ... --only power`` into ``build/signoff/power_cfg`` and
  ``build/signoff/power_stream``. The workload sends START at 197,259.2 ns and
  ends at 271,211 ns. Both checks passed with every pin annotated. The scratch
  configuration kept the ``[frozen]`` table and was not committed.
* The breakdown script on each window.

The script was seen to fail once on each kind of bad input::

    power_breakdown: no file bad_missing/instances.tsv
    power_breakdown: bad_column/instances.tsv: no column leakage_w
    power_breakdown: bad_line/instances.tsv:101: not a number in 5.7e-6 nan? 7.2e-10 5.7e-6
    power_breakdown: no file missing.v

Each exits with status 1.

Groups
------

The script's groups agree with the sign-off's own to the microwatt. The clock
network is 537 tree buffers (421 of them leaf buffers, 4.43 mW) and the root
gate. No repair buffer sits on a clock net, and no buffer named as the tree's
is off one.

.. list-table:: Power by group, typical corner, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - whole run
     - configuration
     - pattern stream
     - windows, time-weighted
   * - clock network
     - 6.34
     - 6.34
     - 6.34
     - 6.34
   * - registers (2,791 flops)
     - 14.67
     - 14.74
     - 16.35
     - 15.18
   * - combinational logic
     - 1.08
     - 0.05
     - 3.81
     - 1.08
   * - SRAMs (8 macros)
     - 9.76
     - 6.97
     - 42.73
     - 16.72
   * - total
     - 31.85
     - 28.10
     - 69.23
     - 39.31
   * - leakage, included above
     - 0.006
     - 0.005
     - 0.006
     - 0.006
   * - energy, nJ
     - 8,637
     - 5,542
     - 5,119
     - 10,662

The configuration window is 0 to 197,259 ns (26,301 cycles) and the pattern
stream 197,259 to 271,211 ns (9,860 cycles). The root gate stays open for the
whole workload, so the clock network draws the same in both windows.

The two windows add up to 10,662 nJ, 23% more than the whole run's 8,637 nJ.
The difference is in the SRAMs (and 0.5 mW in the registers). The power check
weighs each conditional energy table by the product of its pins' duties, as if
they were independent. The log SRAMs drive MEN and WEN from one net, and the
other macros drive MEN and REN from nearly the same one, so over the whole run
an access with a duty of 0.27 is counted at about 0.27 squared. Within each
window the enables are close to 0 or 1, which the product gets right. We
therefore take 39.3 mW, the time-weighted windows, as the better figure for the
workload, and 31.85 mW as what the whole-run check reports.

.. list-table:: SRAM instances, mW
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - instance
     - macro
     - whole run
     - configuration
     - pattern stream
   * - u_log0
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3.81
     - 3.47
     - 7.76
   * - u_log1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3.83
     - 3.47
     - 7.84
   * - u_mc0
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.50
     - 0.01
     - 6.30
   * - u_mc1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.49
     - 0.01
     - 6.27
   * - u_pat_wr
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.49
     - 0.01
     - 6.33
   * - u_pat_exp
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.13
     - 0.01
     - 1.59
   * - u_scr_row
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 0.26
     - 0.00
     - 3.32
   * - u_scr_col
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 0.26
     - 0.00
     - 3.32

The log SRAMs read on port B in every cycle, the configuration included
(B_MEN and B_REN at a duty of 1 in both windows), so each costs 3.47 mW while
the block waits for START.

Units
-----

A unit is the top-level instance prefix. The synthesized logic is flat, so
the combinational cells sit at the top level and a unit's figure is its
registers or its SRAM.

.. list-table:: Power by unit, whole run, mW
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - flops
     - registers
     - SRAM
     - other
     - total
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 6.33
     - 6.33
   * - u_config
     - 764
     - 4.11
     - 0
     - 0
     - 4.11
   * - u_log1
     - 0
     - 0
     - 3.83
     - 0
     - 3.83
   * - u_log0
     - 0
     - 0
     - 3.81
     - 0
     - 3.81
   * - u_link
     - 520
     - 3.14
     - 0
     - 0
     - 3.14
   * - u_sequencer
     - 479
     - 2.79
     - 0
     - 0
     - 2.79
   * - u_expect
     - 330
     - 1.81
     - 0
     - 0
     - 1.81
   * - top-level logic
     - 26
     - 0.01
     - 0
     - 1.08
     - 1.09
   * - u_background
     - 159
     - 0.83
     - 0
     - 0
     - 0.83
   * - u_addr_alu
     - 126
     - 0.68
     - 0
     - 0
     - 0.68
   * - u_clock_control
     - 117
     - 0.63
     - 0
     - 0.01
     - 0.64
   * - u_mc0, u_mc1, u_pat_wr, u_pat_exp
     - 0
     - 0
     - 1.61
     - 0
     - 1.61
   * - u_scramble
     - 78
     - 0.41
     - 0
     - 0
     - 0.41
   * - u_scr_row, u_scr_col
     - 0
     - 0
     - 0.52
     - 0
     - 0.52
   * - u_ring_node
     - 147
     - 0.16
     - 0
     - 0
     - 0.16
   * - u_refresh_timer and the reset synchronizers
     - 45
     - 0.10
     - 0
     - 0
     - 0.10

The "other" column of u_clock_control is the root gate. The 26 top-level
flops are the spare flip-flops. The metal-only ECO of release 1.1 uses two of
them for the halt cause, and the other 24 have their clocks tied low.

Energies from the kit
---------------------

These come from the kit's typical Liberty (1.2 V, 25 C). The SRAM figures rest
on the kit's abstract SRAM model and are estimates.

.. list-table:: SRAM access energy per port, pJ, on the rising clock edge
   :header-rows: 1
   :widths: 46 18 18 18

   * - macro
     - read
     - write
     - leakage, nW
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 49.63
     - 63.44
     - 198
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 26.01
     - 33.45
     - 99
   * - RM_IHPSG13_2P_256x32_c2_bm_bist (each port)
     - 26.01
     - 33.45
     - 159

An enabled port that neither reads nor writes costs nothing in these models.
At 133.33 MHz one read per cycle of a 2P_256x32 port is 3.47 mW, which is the
configuration window's figure for each log SRAM.

The CLK pin of sg13g2_sdfrbpq_1 with D and Q steady (SCE low) takes 20.8 to
22.0 fJ per cycle, rise and fall together, for clock slews of 0.1 to 0.3 ns
(21.0 fJ with Q low and 21.6 fJ with Q high at 0.2 ns). At 133.33 MHz that is
2.85 uW per flop. Taking that figure for both flop sizes, the 2,577 clk_pg
flops take 7.34 mW at their clock pins,
and the 41 clk_ref and 149 clk_ring flops 0.12 mW more, so 7.47 mW or 51% of
the register figure is the clock pin alone by the Liberty tables.

The power check charges more. A clk_pg flop whose D and Q hold (924 of the
size-1 flops over the whole run) is charged 5.72 uW, which is 42.9 fJ per cycle. This
matches the conditional table that fits the state plus the pin's unconditional
table (21.4 fJ), so the check appears to add both. Flops that toggle are
charged a median of 5.31 uW, because the conditional table is then weighed by
the product of the D and Q duties. In the check's terms nearly all of the
14.67 mW of registers is clock-pin energy, and the data shows up mainly as the
0.23 mW of register switching.

Measures
--------

Every estimate below is for the whole workload (36,161 cycles). The flop
counts come from the routed netlist. A group's register power is its sum in
the whole-run table. Its leaf share is the power of each leaf buffer that
clocks it (the buffer and its net), divided evenly among the buffer's sinks,
which assumes that the tree builder puts the group on leaves of its own behind
the new gate, so it is an upper bound for the tree. Each new clock gate costs
4 uW (the root gate's internal power). The "Liberty" column uses 2.85 uW per
flop in place of the check's register figure.

.. list-table:: Estimated savings, mW
   :header-rows: 1
   :widths: 26 16 12 12 12 11 11

   * - measure
     - flops or accesses
     - kept cycles
     - whole run, check's terms
     - whole run, Liberty
     - configuration window
     - pattern stream
   * - a. log reads only for beats whose history is kept
     - 2 x 36,161 reads
     - 9,660
     - 6.44
     - 5.08
     - 6.94
     - 0.14
   * - b. gate the u_config registers
     - 684 (+41)
     - 129
     - 4.76 (+0.27)
     - 3.03 (+0.19)
     - 4.82
     - 5.02
   * - c. gate the u_link skid and port registers
     - 342 + 171
     - 4,842 and 9,684
     - 3.16
     - 1.83
     - 3.70
     - 1.43
   * - d. gate the sequencer's loop counters, pc and stack
     - 300 + 8 + 32
     - see below
     - 2.43
     - 1.48
     - 2.47
     - 2.36
   * - e. gate the pipeline registers while idle
     - 778
     - 9,688
     - 4.10
     - 2.58
     - 5.76
     - 0.10

The arithmetic, in mW:

* a. Each log SRAM reads in every cycle and needs a read only in the 9,660
  cycles where the beat's history is kept (e2_history at a duty of 0.2671).
  The energy saved is 2 x (36,161 - 9,660) x 26.01 pJ = 1.378 uJ over
  271.2 us, 5.08 mW. The whole-run check would report more, because it would
  count the remaining reads at 0.2671 squared: 2 x 3.467 x (1 - 0.0714) =
  6.44 mW. In the windows the saving is 2 x 3.467 = 6.94 mW during
  configuration and 2 x 200 reads over 73.95 us, 0.14 mW, in the stream.
* b. The 684 configuration registers (latency, refresh, scramble control,
  seed, fixed words, bases and steps, 12 loop reloads, 30 scramble selects)
  load only on the 129 write strobes. One gate on the strobe saves
  (3.688 + 1.091) x (1 - 129/36,161) - 0.004 = 4.76. The 41 load-path flops
  (load_address, load_data, load_upper) load on the same strobe and add
  (0.202 + 0.069) x 0.9964 = 0.27. By Liberty, 684 x 2.85 uW + 1.091 gives
  3.03 before the same factor.
* c. Each of the two skid entries (171 flops) loads on every second push,
  4,842 times, and the 171 port registers on each of the 9,684 pops. With a
  gate per entry and one for the port, (1.952 + 0.525) x (1 - 4,842/36,161)
  + (1.146 + 0.253) x (1 - 9,684/36,161) - 3 x 0.004 = 3.16.
* d. Loop counter 0 and its zero flag (25 flops) load 1,601 times, counter 1
  loads 9 times and the other ten once, at START. The pc loads on START and on
  each of the 9,660 fetches, the 32 stack flops on 16 pushes and pops. With a
  gate per counter, one for the pc and one for the stack,
  (1.699 + 0.471) x 0.9963 + (0.049 + 0.027) x 0.7328 + (0.184 + 0.087) x
  0.9996 - 14 x 0.004 = 2.43. Most of it is the ten counters that the workload
  never uses.
* e. The pipeline registers are every flop of u_addr_alu, u_background,
  u_expect and u_scramble and the s1 to s4 stage registers of u_sequencer (the
  link is in c). The sequencer is busy for 9,688 cycles, so a gate on busy
  saves (4.292 + 1.316) x (1 - 9,688/36,161) - 0.004 = 4.10.

The groups of b to e do not overlap, so their savings add: 14.5 mW in the
check's terms (8.9 mW by Liberty), of 21.0 mW in registers and clock network.
With a, the whole-run figure would fall by about 21 mW, to near 11 mW, most of
it from the configuration window. In the pattern stream the measures save 9.1 mW of
69.2 mW, mostly from b and d.

What was not checked
--------------------

* No measure was built or simulated. The savings assume that every load
  listed above happens exactly as counted in this workload and that a gated
  group's data power stays as it is.
* Only the typical corner was run, as the power check does. Glitch power is
  left out, since the activity comes from a run without cell delays.
* The clock slews at the flops were not read from the timer. The 0.1 to 0.3 ns
  range changes the Liberty figure by 5%.
* The added clock gates' enable logic, the tree builder's new leaves and the
  hold buffers that gating may need are not estimated.
* The check's double count of the flop clock pin was inferred from its
  figures and the Liberty tables, not from its source.
