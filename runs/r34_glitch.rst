Run 34: glitch noise on release 1.9's layout
=============================================

Each quiet net's peak glitch, with its aggressors switching together, on
release 1.9's layout at the fast corner (1.32 V), by the model of *Osier-APG
plan*, Glitch noise, from commits 92d6eef and 0896898 (``make glitch``,
``make glitch GLITCH_SPEF=build/osier_apg/crosstalk/slow.spef``, ``make
glitch-selftest``). The parasitics are run 32's corrected extraction, which
keeps the coupling at every spacing, once with the fast corner's capacitance
and once with the slow corner's. The aggressors' slews come from the timer at
the fast corner.

.. list-table::
   :header-rows: 1

   * - nets over their bar
     - 20% bar, 1,633 nets
     - 30% bar, 21,426 nets
   * - charge sharing, fast capacitance
     - 188
     - 5,325
   * - holding resistance, fast capacitance
     - 51
     - 1,060
   * - charge sharing, slow capacitance
     - 235
     - 6,115
   * - holding resistance, slow capacitance
     - 51
     - 1,163

No clock net and no SRAM clock, memory-enable or write-enable pin is over its
bar. Of the 51 sensitive nets over it, 44 are clock gate enables, 5 are tie
nets on asynchronous resets and 2 are SRAM read enables:

::

    _02696_      51.1%  enable of u_config.g_word_gate[2]    nor2_2, 188 fF
    _02638_      50.7%  enable of u_config.g_select[14]      nor4_1
    net31287     49.3%  enables of four SRAM collar gates    buf_2, 343 fF
    net29475     48.2%  RESET_B of two flops                 tiehi
    net29478     44.3%  RESET_B of eight flops               tiehi
    net32068     35.3%  A_REN of u_pat_exp                   buf_8
    u_clock_control.gate_enable  29.2%  root gate enable     sdfrbpq_1, 128 fF

A glitch on a clock gate's enable matters only where it meets the gate's
latch open, and on a tie net it clears its flops with no clock. The root
gate's enable reaches the whole clk_pg tree. The data nets over 30% are long
nets on weak drivers (buf_1 255, sdfrbpq_1 206, buf_2 186 of the 1,163); the
largest single aggressor carries 5 to 30% of a net's coupling, so spacing
from one neighbour rarely cures a net. The report proposes a stronger
driver for 998 of them, a repeater for 52, and names 113 whose wire alone
exceeds the bar.

What was not done
-----------------

No net was fixed and none is waived. A stronger driver, a tie cell beside
each reset pin (the layout tool's tie fan-out repair does it) and repeaters
on the long enables are a new layout, which run 32's attempt 4 showed moves
the clock tree off its bars. The model was checked against a circuit
simulation in review on 12 cases (1 to 5 points above it) and four long nets
with their full resistance (10 to 19%, under their lumped 18 to 22%); the
glitch's passage through its receivers and the windows in which a data net's
glitch could reach a flop were not modelled.

Self-tests
----------

``make glitch-selftest``: net31310 with its coupling to net37187 ten times
over was refused by name, and a 2% bar failed more nets than the layout as it
stands. ``make glitch-ci`` runs 16 cases on the fixture, among them an
inflated coupling and a tight bar that must fail, and unread inputs.
