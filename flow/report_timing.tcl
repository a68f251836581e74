source [file join [file dirname [info script]] load.tcl]

# SLOW CORNER, 5% OCV
# The constraints carry each clock's uncertainty. The derates are set here as well,
# so that the report holds 5% whatever the constraints say.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# SUMMARY
set report $::env(TIMING_REPORT)
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

# TWENTY WORST PATHS
# One path to each endpoint, the worst first, over all path groups.
set worst {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] [get_property $path endpoint]]
}
set worst [lrange [lsort -real -index 0 $worst] 0 19]

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3 >> $report
foreach entry $worst {
    report_checks -path_delay max -to [lindex $entry 1] -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 >> $report
}
