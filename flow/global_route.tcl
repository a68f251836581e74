set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Repairs and the diodes change the routes of the nets they touch only.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
buffer_slow_macro_inputs $macro_input_slew $macro_input_buffer
repair_timing -setup -setup_margin $setup_margin
guard_sram_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
