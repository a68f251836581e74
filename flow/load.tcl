source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A new floorplan sets the layers once its tracks are made.
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
}
