Run 28: sign-off record on release 1.8's layout with three modes
=================================================================

``signoff run signoff/osier_apg.toml --record`` with the configuration and
constraints of commit 043c397 (the ``atspeed`` mode added) on the release 1.8
build, whose final DEF, GDS and netlist carry the sums of
``flow/release18.md5``. Release 1.9 keeps this layout, so the record now comes
from the layout that is released, with the new mode's figures. Release 1.8's
record had been taken on the layout before the ECO's last repair setting.

::

    PASS  slack        54 of 54 items passed, 334 s
    PASS  clocks       33 of 33 items passed, 1791 s
    PASS  constrained  26 of 26 items passed, 1792 s
    PASS  sdc          31 of 31 items passed, 1948 s
    PASS  exceptions   3 of 3 items passed, 1979 s
    PASS  gatesim      24 of 24 items passed, 2354 s
    PASS  lvs          12 of 12 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 2988 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4.0939e+05 wire_length_um=2.7737e+06 power_mw=17.146 period_ns=7.5 setup_slack_ns=0.23237 hold_slack_ns=0.096664 timed_endpoints=23528 exceptions=44 excepted_endpoints=2918 max_delays_ns=67.5
    SIGNOFF PASS osier_apg: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8's record
     - this record
   * - setup_slack_ns (worst of all modes)
     - 0.237 (func, layout before the last repair setting)
     - 0.232 (atspeed, the fmt_ready port path)
   * - setup at slow in func
     - 0.237
     - 0.321
   * - hold_slack_ns
     - 0.100
     - 0.097
   * - exceptions, excepted endpoints
     - 32, 2,514 (two modes)
     - 44, 2,918 (three modes)
   * - cell area, wire length, power
     - within 0.1% of this record
     - 409,394 um2, 2.774 m, 17.146 mW

The run took 50 minutes at six jobs, beside other work.
