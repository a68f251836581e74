source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# The stages up to detailed placement time the slow corner alone. From the clock
# tree on, CORNERS names the slow and the fast corner, and every repair sees both.
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set kind [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
    foreach lib $::env(SRAM_${kind}_LIBS) {
        read_liberty -corner $corner $lib
    }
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

# EXTRACTED PARASITICS
# The extraction rules are nominal. Each corner reads its own copy of the SPEF with
# the capacitance scaled by capacitance_spread, as sign-off reads the wires, and the
# copies stay in the folder given.
proc read_corner_parasitics {folder} {
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $folder/nominal.spef
    set source [open $folder/nominal.spef]
    set text [read $source]
    close $source
    foreach corner $::corners {
        set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_spread $corner] PF"]
        set spef [open $folder/$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}

# SLOW MACRO INPUTS
# A driver with no larger size in the library can leave a slow edge at a macro's
# input pin, which repair reports and leaves. A buffer beside the pin then takes
# the pin alone.
proc buffer_slow_macro_inputs {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] slew_max] <= $limit} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $cell -load_pins [list $name] -location [list $x $y] \
                -buffer_name macro_input -net_name macro_input
            incr count
        }
    }
    puts "macro inputs: $count pins buffered, slew over $limit ns"
}

# SRAM HOLD GUARD
proc guard_sram_hold {} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins $::sram_clock_pins]
}
