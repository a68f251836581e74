set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# FINAL VIEWS
# The netlist leaves out the filler cells, which have no logic.
check_placement -verbose
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $fill_cells $::env(FINAL_NETLIST)
