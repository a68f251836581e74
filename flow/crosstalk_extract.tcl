source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(XT_DEF)

# VIA RESISTANCE
# Ohms a cut, as the sign-off extraction sets them, since the technology LEF gives
# none for some cuts.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION WITH COUPLING
# The rules are sign-off's with the neighbour's share of the fringe kept as
# coupling at every spacing, and the settings are sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(XT_RULES)
write_spef $::env(XT_FOLDER)/nominal.spef

# CORNER COPIES
# Capacitance scaled as sign-off scales it, resistance as extracted.
set source [open $::env(XT_FOLDER)/nominal.spef]
set text [read $source]
close $source
if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "the extraction's SPEF has no C_UNIT of 1 PF"
}
foreach corner {slow fast} {
    set spef [open $::env(XT_FOLDER)/$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_spread $corner] PF"]
    close $spef
}
file delete $::env(XT_FOLDER)/nominal.spef
puts "CROSSTALK EXTRACTION DONE"
