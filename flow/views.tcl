set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set views $::env(VIEWS)
set corner [lindex $corners 0]

switch $::env(VIEW_STEP) {
    timing {
        # PARASITICS AND RESET CHECKS
        read_corner_parasitics $views/parasitics_$corner
        file rename -force $views/parasitics_$corner/$corner.spef $views/$::env(DESIGN)_$corner.spef
        file delete -force $views/parasitics_$corner

        # The first timing update prints its notes here, not into the report.
        report_worst_slack -max -digits 3

        set report $views/recovery_removal_$corner.rpt
        foreach delay {max min} {
            report_checks -path_group asynchronous -path_delay $delay -group_path_count 10 \
                -endpoint_path_count 1 -format end -digits 3 >> $report
        }
        foreach delay {max min} {
            report_checks -path_group asynchronous -path_delay $delay -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 >> $report
        }

        if {$corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
            write_verilog -remove_cells $fill_cells $views/$::env(DESIGN).v
        }
    }
    model {
        # TIMING MODEL
        # The constraints have no driving cell here, because the model would count
        # it into every arc from an input.
        set library $::env(DESIGN)_$::env(VIEW_MODE)_$corner
        read_spef -corner $corner $views/$::env(DESIGN)_$corner.spef
        write_timing_model -library_name $library $views/$library.lib
    }
    constraints {
        read_spef -corner $corner $views/$::env(DESIGN)_$corner.spef
        write_sdc -digits 4 $views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
    }
}
