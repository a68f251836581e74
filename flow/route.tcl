set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GUIDES
global_route -congestion_report_file $::env(REPORTS)/congestion_final.rpt

# FILL
# Filler cells go in before the detailed route, so that the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# The database is written ahead of the extraction, which drops the router's
# patches of metal.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# TIMING ON EXTRACTED WIRES
read_corner_parasitics [file rootname $::env(OUTPUT_DB)]_parasitics
report_wns
report_tns
report_worst_slack -min
