Run 09: the halt cause as a metal-only ECO
==========================================

The change of release 1.1 (STATUS[10] and STATUS[11], *Osier-APG interface*,
Halt and restart) was made on the routed base of run 08 by ``make metal-eco``:
the patch ``eco/status_cause.tcl`` takes 12 spare cells by query, connects
them, and routes only the nets whose pins changed. No tool computes such a
patch, so it was written from the synthesized netlist of the base. Each
connection names a pin of a base cell whose net gives a term of the new logic
(the next state of closing, fail_sample and the inverted fail_previous, the
halt level and its edge term, START accepted, the status select of the
mailbox and the answer bits as they were).

Two attempts failed before the patch held.

* The first patch took the set term from the output of ``_15066_``, read as
  the halt request. The equivalence check of the final netlist against the new
  RTL found the two new registers different and named the inverter on that net
  as the suspect. That NOR3 gives the idle gate without an edge, the term that
  refuses writes, and the halt request exists only inside the NOR4 that feeds
  closing. The RTL now sets the bits from the request that the gate controller
  takes (``halt_request & ~reset_seen``, the next state of closing), which
  differs only while rst_pg_n holds the bits in reset, and the patch reads
  closing's D pin.
* The second passed equivalence, but sign-off's electrical check found the
  NOR4 (size 1) driving 400 um more wire to the inverter in the group by the
  halt logic: 2.534 ns of slew at slow against 2.507. The patch now takes that
  inverter in the group by the root gate, next to the NOR4, and the inverter
  drives the long net (1,062 um).

::

    spare not_halt_taken     sg13g2_inv_1     spare_g00_inv_1_0          66.8 um from u_clock_control.closing$_DFF_P_
    spare halted_on_fail     sg13g2_sdfrbpq_1 spare_g08_sdfrbpq_1_1      65.5 um from u_clock_control.fail_sample$_DFF_P_
    spare answer_bit10       sg13g2_a21o_1    spare_g01_a21o_1_1        104.1 um from u_clock_control.mailbox_read_data[10]$_DFFE_PP0P_
    connect halted_on_fail/CLK (spare_g08_sdfrbpq_1_1) to clknet_leaf_4_clock_free24611
    patch: 12 spares, 30 connections, 30 nets to route again
    PASS  frozen       6 of 6 items passed, 28 s
    PASS  electrical   19 of 19 items passed, 30 s
    PASS  slack        39 of 39 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 30 s

The detailed route of the 30 nets took under a second and left no violation,
and the antenna check found none. The new flip-flops
joined the nearest free-running leaf with room under the fanout limit, which
clocks the fmt_fail sampling flop, and ``make check-clock`` on the ECO'd
layout gave 2,587 sinks with the base's insertion and skew (1.954 and 0.366 ns
at slow, 0.789 and 0.133 ns at fast). The new paths keep 1.31 ns of setup at
slow and 0.31 ns of hold in the flow's timing on extracted wires. The own
equivalence check proved the final netlist equal to the new RTL.

The frozen check counted no cell added, removed, resized or moved, and 30 nets
routed again. The new flip-flops stay off the scan chains, so the chains and
the base's shift patterns stay valid. Their two flops and ten gates (at most
80 stuck-at faults) are covered only functionally.
