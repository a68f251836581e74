source [file join [file dirname [info script]] load.tcl]

# ELECTRICAL REPAIR
# Buffer trees for the wide nets (scan_en, the reset trees, fmt_ready) and for slew
# and capacitance limits, before the cells are legalized.
estimate_parasitics -placement
repair_design
join_regions

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
