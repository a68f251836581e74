# VIEWS
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(DESIGN)

# PARASITICS
# The extraction names its divider in the header. A driver left without parasitics
# would be written with no wire delay, which is accepted only where nothing loads it
# (spare cells, unused SRAM outputs).
set spef $::env(SDF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation was not understood"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
}
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    error "drivers with loads and no parasitics: [lrange $loaded 0 9]"
}

# CONSTRAINTS
# The clocks are propagated as after the tree, so the reference slack below can be
# held against sign-off's.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)

# REFERENCE SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3

# DELAYS
write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF_FILE)
