name,figure,value
osier_apg,bench_beats_per_kcycle,1000
osier_apg,cell_area_um2,319732
osier_apg,core_area_um2,1.84841e+06
osier_apg,die_area_um2,1.8846e+06
osier_apg,excepted_endpoints,2350
osier_apg,exceptions,32
osier_apg,hold_slack_ns,0.130632
osier_apg,max_delays_ns,67.5
osier_apg,period_ns,7.5
osier_apg,power_mw,14.6262
osier_apg,setup_slack_ns,0.314226
osier_apg,synth_cells,11972
osier_apg,timed_endpoints,14678
osier_apg,wire_length_um,1.68743e+06
