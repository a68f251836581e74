Run 01: first placement
=======================

Flow through detailed placement on the first RTL (commit b22113e), on the
architecture's outline of 1,179.84 by 1,890 um. Slow corner, 5% OCV, the
SDC's uncertainty, ideal clocks.

Cause and fix
-------------

In the first attempt the placer spread the sequencer's logic over the east
strip and the address band, up to 450 um from u_mc0 and u_mc1, and the
microcode loop failed by 0.93 ns (TNS -165.9 ns). We put a placement region in
the channel between the two microcode SRAMs. It holds the sequencer state, the
loop reload registers, the first registers after every SRAM output and the
logic in front of the SRAM address pins. The clk_pg pin was fixed at the
channel, with the root gate beside it.

The remaining misses are in the RTL. The worst, 157 endpoints, run from the
u_mc0 read data to the loop counters, which the LOOP decode steered directly:

::

    wns max -0.757
    tns max -37.489

The loop counters, the stack and the ALU decode were moved one cycle behind the
microcode output in commit e3663d8, and the configuration read data was
registered.

.. list-table::
   :header-rows: 1

   * - attempt
     - floorplan
     - WNS (ns)
     - TNS (ns)
   * - a
     - macros, pins and blockages
     - -0.930
     - -165.9
   * - b
     - plus the sequencer region, fixed clk_pg pin and root gate
     - -0.757
     - -37.5

.. image:: r01_place.png
   :width: 300

Not checked: clock tree, routing and the fast corner. Utilization was 43%
against the 53% target, because the design needs far fewer cells than the
architecture estimated (13,300 against 31,000).
