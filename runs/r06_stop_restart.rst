Run 06: the stop-restart test on the routed netlist
===================================================

The requirements ask for the stop-restart test to pass on the routed netlist.
Sign-off's gate-level check runs every testbench run on the final netlist of
run 06 (commit 54ac49e), flattened with the kit's cell models, at the sign-off
clock periods. Each run is made four times, from all-ones and from three
random start states, and all 18 items passed in 21 minutes.

The stop-restart run halts a running pattern at 20 points within about 50,000
cycles, by the formatter's fail flag or by a ring command, with the formatter
ready, stalling or held off at the halt. It restarts from the sync line after
a random stop of 0.1 to 3.6 us, compares every beat with the reference model's
uninterrupted stream apart from the owed refreshes issued first, and fails a
refresh that waits longer than the programmed interval (100 clk_ref cycles,
267 clk_pg cycles). Its summary lines on the routed netlist, from the all-ones
start, were these, and the three random starts printed the same:

::

    SUMMARY stop_restart: 20 halts, 20 restarts owing refreshes
    SUMMARY stop_restart: last beat 2 cycles after a request, beats ahead of owed refreshes at most 7
    SUMMARY stop_restart seed 1: 50500 beats taken, 258 refresh beats, 1 patterns, 1571 signature blocks
    SUMMARY stop_restart: 859 ring frames, 227 mailbox accesses, 20 halts, refresh waits 12 cycles at most
    SUMMARY stop_restart: errors 0 in the test, 0 scoreboard, 0 ring, 0 refresh
    BENCH PASS

    SUMMARY stop_restart: 20 halts, 20 restarts owing refreshes
    SUMMARY stop_restart: last beat 2 cycles after a request, beats ahead of owed refreshes at most 7
    SUMMARY stop_restart seed 2: 50496 beats taken, 254 refresh beats, 1 patterns, 1571 signature blocks
    SUMMARY stop_restart: 859 ring frames, 227 mailbox accesses, 20 halts, refresh waits 10 cycles at most
    SUMMARY stop_restart: errors 0 in the test, 0 scoreboard, 0 ring, 0 refresh
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - bound
   * - halts
     - 20
     - 20
     - 20
   * - restarts that owed refreshes
     - 20
     - 20
     -
   * - worst halt latency, last beat after the request
     - 2 cycles
     - 2 cycles
     - 4 cycles
   * - beats ahead of the owed refreshes after a restart
     - 7 at most
     - 7 at most
     -
   * - worst wait of a due refresh, running cycles
     - 12
     - 10
     - 267
   * - beats compared
     - 50,500
     - 50,496
     -
