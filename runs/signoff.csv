name,figure,value
osier_apg,bench_beats_per_kcycle,1000
osier_apg,bench_mbist_end_ns,90863
osier_apg,bench_mbist_start_ns,6289
osier_apg,cell_area_um2,407984
osier_apg,core_area_um2,1.84841e+06
osier_apg,die_area_um2,1.8846e+06
osier_apg,excepted_endpoints,2824
osier_apg,exceptions,44
osier_apg,hold_slack_ns,0.101663
osier_apg,max_delays_ns,67.5
osier_apg,period_ns,7.5
osier_apg,power_mw,17.2738
osier_apg,setup_slack_ns,0.006309
osier_apg,synth_cells,15896
osier_apg,timed_endpoints,23438
osier_apg,wire_length_um,2.73387e+06
