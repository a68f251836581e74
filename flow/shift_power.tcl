# LIBRARIES AND DESIGN
# Typical corner, as the workload power is measured, with the routed parasitics.
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set folder $::env(POWER_DIR)

# SCAN CLOCKS
# All three clocks pulse in every shift cycle at the tester period. They are
# defined so that the clock network is reported as a group of its own.
# A launch and capture window gives POWER_CLOCKS its pulsing clock alone, at
# its functional period. The timer charges a pin of a defined clock's tree
# that no annotation reaches at the clock's own rate, so a clock that stays
# low must not be defined.
set clocks {clk_pg 40.0 clk_ref 40.0 clk_ring 40.0}
if {[info exists ::env(POWER_CLOCKS)]} {
    set clocks $::env(POWER_CLOCKS)
}
foreach {name period} $clocks {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]

# ACTIVITY
# Each file holds the density (toggles a ns) and duty of every dumped net, keyed
# by the net name without escapes. Every pin on the net takes them. A pin left
# without a value would be given the tool's default activity, so they are counted.
proc annotate {mode} {
    set net_activity [dict create]
    source $::folder/activity_$mode.tcl
    set annotated 0
    set missing {}
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} continue
            set key [string map {\\ {}} [get_full_name $net]]
            if {![dict exists $net_activity $key]} {
                lappend missing [get_full_name $pin]
                continue
            }
            lassign [dict get $net_activity $key] density duty
            set_power_activity -pins $pin -density $density -duty $duty
            incr annotated
        }
    }
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set key [string map {\\ {}} [get_full_name $port]]
        if {![dict exists $net_activity $key]} {
            lappend missing [get_full_name $port]
            continue
        }
        lassign [dict get $net_activity $key] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
    }
    puts "ACTIVITY $mode annotated $annotated missing [llength $missing]"
    foreach name [lrange $missing 0 19] {
        puts "ACTIVITY $mode no value for $name"
    }
}

proc report_mode {mode} {
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    puts "POWER $mode"
    report_power -digits 6
    report_power -instances $macros -digits 6
    report_power -highest_power_instances 15 -digits 6
    puts "END POWER $mode"
}

# STATIC IR DROP
# The sources are the feed points of the chip's straps on the block's top supply
# layer. The layer resistances are those of the technology LEF.
proc ir_drop {mode} {
    foreach net {VDD VSS} {
        puts "IR $mode $net"
        analyze_power_grid -net $net -vsrc $::folder/sources_$net.loc \
            -voltage_file $::folder/ir_${mode}_$net.voltage.csv
        puts "END IR $mode $net"
    }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Every memory, write and read enable pin of the macros, functional and BIST
set enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
    if {[regexp {/[AB]_(BIST_)?[MWR]EN$} [get_full_name $pin]]} {
        lappend enables $pin
    }
}
puts "ENABLES [llength $enables] pins"

# POWER BY MODE
# The held case is the shift activity with the macro enables at a constant 0.
if {$::env(POWER_STEP) eq "power"} {
    foreach mode {window capture shift} {
        annotate $mode
        report_mode $mode
    }
    set_power_activity -pins $enables -density 0 -duty 0
    report_mode held
    ir_drop held
}

# SHIFT IR DROP
# The tool weighs each access state of a macro by the product of the enables'
# duties, which misses how the enables move together. Each macro takes instead
# its access energy counted edge by edge in the simulation, on top of its power
# with the enables held.
if {$::env(POWER_STEP) eq "ir"} {
    annotate shift
    source $folder/macro_power_shift.tcl
    ir_drop shift
}

# LAUNCH AND CAPTURE CASES
# Each case is reported with its own activity and again with the enables held,
# and the worst one is solved for its static drop with its macro powers.
if {$::env(POWER_STEP) eq "cases"} {
    foreach case $::env(POWER_CASES) {
        annotate $case
        report_mode $case
        set_power_activity -pins $enables -density 0 -duty 0
        report_mode ${case}_held
    }
}

if {$::env(POWER_STEP) eq "case_ir"} {
    set case $::env(POWER_CASES)
    annotate $case
    source $folder/macro_power_$case.tcl
    ir_drop $case
}
puts "SHIFT POWER DONE"
