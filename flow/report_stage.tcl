set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_corner_parasitics [file rootname $::env(INPUT_DB)]_parasitics_[join $corners _]
} else {
    estimate_parasitics -placement
}

# SUMMARY
# Worst and total slack of every check at each corner, the recovery and removal
# checks of the reset trees among them.
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-6s %-6s %9s %10s %6s" corner check worst total ends]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst 1e9
        set total 0.0
        set ends 0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr ends
        }
        if {!$ends} {
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
        }
        puts $report [format "%-6s %-6s %9.3f %10.3f %6d" $corner $check $worst $total $ends]
    }
}
puts $report ""
close $report

foreach corner $corners {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 \
            -format end -digits 3 >> $::env(TIMING_REPORT)
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $::env(TIMING_REPORT)
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(TIMING_REPORT)
    report_checks -path_delay min -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(TIMING_REPORT)
}
