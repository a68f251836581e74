Run 22: the BIST read word as a metal-only ECO on release 1.5
=============================================================

Release 1.5 missed an A_WEN stuck at 1 on the four single-port memories behind
the BIST multiplexer (*Osier-APG design review*, R62). Release 1.6 drives the
complement of the expected word on the data pins in a BIST read (*Osier-APG
plan*, Memory BIST, Read word). The RTL change is ``eco/mbist_read_complement.patch``,
which make applies to a copy of the collar in ``build/eco_rtl``. The layout
change is ``eco/mbist_read_complement.tcl`` on release 1.5's routed database,
made by ``make metal-eco`` (``flow/metal_eco.tcl``).

Before
------

``make base`` unpacks commit a5fe3ff into ``build/base`` and builds it with
that commit's Makefile in 1 min 21 s. Its final DEF and GDS equal release
1.5's (``eco/base.md5``), so the ECO starts from the signed-off database.

``make mbist-faults-before`` runs the four cases on release 1.5's RTL and its
routed netlist. Each gives the result of good memories (MBIST_STATUS
0x0000_0002, MBIST_FAIL 0), while the stuck enable acts in the SRAM model:

::

    u_scr_row A_WEN stuck at 1     undetected, as the model of release 1.5's collar predicts
    u_scr_col A_WEN stuck at 1     undetected
    u_pat_wr A_WEN stuck at 1      undetected
    u_pat_exp A_WEN stuck at 1     undetected

The patch
---------

Synthesis forms a collar's read word for each group of memories in two gates
(one for the even bits and one for the odd), each with ``access_polarity`` on
pin A, so the change is one XOR for each group between the polarity and the
read flag. The patch names the spares by kind and by the base cell they serve,
and the stage takes the nearest free one:

::

    spare read_word_0  sg13g2_xor2_1  spare_g02_xor2_1_0  at (899.04, 540.54), 148.8 um from _12204_
    spare read_word_1  sg13g2_xor2_1  spare_g04_xor2_1_0  at (813.12, 918.54), 128.6 um from _11551_
    spare read_far_1   sg13g2_buf_4   spare_g04_buf_4_0   at (828.48, 926.10), 137.7 um from _11551_
    patch: 3 spares, 11 connections, 9 nets to route again

The first patch had the two XOR gates alone. It passed equivalence, but
``access_read[1]`` also runs 430 um west to the group's enables, so its
flip-flop (size 1) took 0.99 ns at slow with 0.149 pF, and the new path to
u_pat_exp's A_DIN[22] kept 0.138 ns of setup (design review R69). The second patch gives
those two far enables to a spare buffer beside the XOR. The read flag's net
then stays short, and the same path keeps 0.747 ns in the ECO's own timing.
Slack through each moved pin, on the base and on the ECO (extracted wires,
setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - pin
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
   * - _12204_/A (group 0)
     - 2.139
     - 1.108
     - 0.497
     - 0.656
   * - _12208_/A (group 0)
     - 3.316
     - 2.291
     - 0.371
     - 0.530
   * - _11551_/A (group 1)
     - 1.643
     - 0.747
     - 0.478
     - 0.627
   * - _11558_/A (group 1)
     - 1.984
     - 1.057
     - 0.379
     - 0.582
   * - _11532_/B (far enable)
     - 3.521
     - 3.546
     - 0.363
     - 0.388
   * - _11534_/B (far enable)
     - 3.864
     - 3.890
     - 0.460
     - 0.475

The incremental global route took the nine touched nets (the two polarity and
two read nets, the three new nets and two spare tie nets), and the detailed
route left three violations after its first pass and none after the second,
in 0.6 s. The router also routed four neighbouring signal nets again
(``_03706_``, ``_03724_``, ``net27763``, ``net29076``). The antenna check found
no violation.

Sign-off of the ECO
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on the development build (commit
c8f9030 for the layout; the fault entry and the electromigration check were
added while it ran, and were run after it) took 41 min 16 s and renewed
``runs/signoff.csv``:

::

    PASS  frozen       7 of 7 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        39 of 39 items passed, 141 s
    PASS  gatesim      24 of 24 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 2377 s
    PASS  mutants      2 of 2 items passed, 1852 s
    figures: ... synth_cells=14104 ... power_mw=16.037 period_ns=7.5 setup_slack_ns=0.38003 hold_slack_ns=0.085416 ...
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
    SIGNOFF PASS osier_apg: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff run signoff/osier_apg.toml --only faults
    PASS  faults       1 of 1 items passed, 70 s

    make power-bist       power_mw=29.124, ir_drop_mv=1.798 (0.150%)
    make check-em         check-em: PASS (worst 0.351 of a limit, Metal1 VSS, BIST run)
    make check-em-selftest   the unchanged copy passed, nine bad copies refused

Setup at slow and hold at fast by class, from the sign-off's slack tables
(release 1.5, run 21, in brackets):

.. list-table::
   :header-rows: 1

   * - class
     - setup at slow (ns)
     - hold at fast (ns)
   * - microcode loop, read data to pc
     - +0.445 (+0.445)
     - not a hold path
   * - u_pat_wr read data to u_background
     - +0.380 (+0.380)
     -
   * - BIST compare
     - +0.642 (+0.642)
     - +0.164 (+0.164)
   * - BIST capture
     - +0.394 (+0.394)
     - +0.085 (+0.085)
   * - BIST control to collars
     - +0.650 (+0.661)
     - +0.201 (+0.201)
   * - microcode loop, into the SRAM address and enables
     - +2.281 (+2.281)
     - +0.172 (+0.172)
   * - other SRAM inputs
     - +1.153 (+1.153)
     - +0.196 (+0.196)
   * - clock gating
     - +1.005 (+1.001)
     - +0.336 (+0.336)
   * - removal
     -
     - +0.386 (+0.386)

.. image:: r22_eco.png
   :width: 420

The picture (``make eco-picture``) draws the nine patched nets in red and the
four that the router took again in orange, with the three spares in blue and
the free ones in grey.

``[frozen]`` starts from release 1.5's final DEF and keeps ports,
base_layers, placement, pins, pin_order, outline and clock_tree. Setup and hold
by the sign-off are those of release 1.5 (+0.380 and +0.085 ns), and the BIST
control to the collars keeps +0.649 ns (+0.661 in release 1.5), at
u_pat_exp's A_DIN[22]. ``make check-clock`` and ``make check-reset`` give
release 1.5's figures to the picosecond, since no clock or reset net was
touched. The own equivalence check proved the final netlist equal to the
patched RTL.

After
-----

The fault bench on the patched RTL and the routed ECO netlist finds all 88
cases, the four new ones among them, each with its memory and first failure as
the model predicts (every read of the memory fails, first at element 1,
background 0, address 0):

::

    u_scr_row.A_WEN1    MBIST_STATUS 0x0b000402   MBIST_FAIL 0x0000000a
    u_scr_col.A_WEN1    MBIST_STATUS 0x0b000802   MBIST_FAIL 0x0000000b
    u_pat_wr.A_WEN1     MBIST_STATUS 0x0b001002   MBIST_FAIL 0x0000000c
    u_pat_exp.A_WEN1    MBIST_STATUS 0x0b002002   MBIST_FAIL 0x0000000d

The self-test judges the patched RTL by the model of release 1.5's collar in
four more cases, which must fail, and it was seen to fail on release 1.5's RTL,
where those four cases pass. The sign-off's fault table plants the BIST write
enable of the 256 x 32 wrapper stuck at 1 (u_scr_row and u_scr_col) and names
the bench's BIST run, which passed with release 1.5's collar and fails with
release 1.6's. A stuck A_WEN pin could not serve there, because the bench's
pattern after the run reads the lookup memories, so that run fails with
either collar.

The kit's antenna deck with the stricter driver count (31 rules, KLayout,
6 min 27 s) found no marker on the ECO's GDS.

Fill allowance
--------------

With every wire's capacitance 10% higher (``make review-report`` on the
sign-off's extraction), setup keeps +0.215 ns at slow at u_pat_exp's A_DIN[22]
and hold +0.075 ns at fast at a collar capture register's scan input. Release
1.5's layout gives +0.229 and +0.075 ns there, so the worst path under the
allowance was already this BIST data path, and the ECO takes 0.014 ns of it.
These are our own estimates, not a sign-off.

Not done
--------

* The review of the change found three cases that no fault case covers (R70
  to R72): a two-port log's port A write enable stuck at 1, A_BIST_WEN stuck
  at 1 on the microcode memories, and the stuck-at-1 and stuck-at-0 results of
  A_WEN, which are equal.
* The new gates and nets are not on a scan chain, as in release 1.1's ECO.
  Their stuck-at faults are covered only by the BIST's own results.
