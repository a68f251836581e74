set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name"
    }
    return $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            incr count
        }
    }
    return $count
}

# FREE SPARES
# A spare is free while every input is on one of its group's tie nets and no
# output is connected.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_g*_low_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# PATCH COMMANDS
# The patch is read twice. The first pass only collects the base cells' pins
# that it moves, so that their paths are timed on the base; the second makes it.
# spare NAME KIND NEAR: the free spare of cell KIND nearest the base cell NEAR,
# called NAME in the lines that follow.
set pass collect
set chosen {}
set chosen_insts {}
set moved_pins {}
set touched {}
set connections 0

proc spare {name kind near} {
    if {$::pass eq "collect"} return
    lassign [location [find_inst $near]] near_x near_y
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match spare_g* [$inst getName]] || [[$inst getMaster] getName] ne $kind} continue
        if {[dict exists $::chosen_insts [$inst getName]] || ![is_free $inst]} continue
        lassign [location $inst] x y
        set distance [expr {hypot($x - $near_x, $y - $near_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {![llength $best]} {
        error "patch: no free $kind left for $name"
    }
    set inst [lindex $best 0]
    dict set ::chosen $name $inst
    dict set ::chosen_insts [$inst getName] $name
    $inst setDoNotTouch 0
    lassign [location $inst] x y
    puts [format "spare %-16s %-14s %-20s at (%7.2f, %7.2f), %6.1f um from %s" \
        $name $kind [$inst getName] $x $y [lindex $best 1] $near]
}

# A pin is SPARE/PIN for a spare named in the patch, or CELL/PIN for a base cell.
proc find_pin {pin} {
    set cut [string last / $pin]
    set owner [string range $pin 0 [expr {$cut - 1}]]
    set terminal [string range $pin [expr {$cut + 1}] end]
    set inst [expr {[dict exists $::chosen $owner] ? [dict get $::chosen $owner] : [find_inst $owner]}]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $terminal"
    }
    return $iterm
}

# The net that SOURCE gives: the net on that pin, or for an open output of a
# spare a new net named after the spare.
proc source_net {source} {
    set iterm [find_pin $source]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        return $net
    }
    if {![$iterm isOutputSignal]} {
        error "patch: $source is an open input"
    }
    set net [odb::dbNet_create $::block eco_[lindex [split $source /] 0]]
    $iterm connect $net
    dict set ::touched [$net getName] $net
    return $net
}

# connect PIN SOURCE: PIN leaves its net and joins the net of SOURCE.
proc connect {pin source} {
    set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$::pass eq "collect"} {
        if {[$::block findInst $owner] ne "NULL"} {
            lappend ::moved_pins $pin
        }
        return
    }
    set net [source_net $source]
    set iterm [find_pin $pin]
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        error "patch: $pin is not an input"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    incr ::connections
    puts "connect $pin to [$net getName]"
}

# PATH SLACK
# The worst setup slack at slow and hold slack at fast through each moved pin.
proc report_moved_pins {label} {
    foreach pin $::moved_pins {
        set setup [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast] 0] slack]
        puts [format "path %-7s %-16s setup %7.3f slow, hold %7.3f fast" $label $pin $setup $hold]
    }
}

source $::env(ECO_PATCH)
read_corner_parasitics [file rootname $::env(OUTPUT_DB)]_parasitics_base
report_moved_pins before

# PATCH
# Wires are taken off every net whose pins change, and only those nets are
# routed again. Cells and fillers stay where they are.
set pass apply
global_route -start_incremental
source $::env(ECO_PATCH)

foreach net [dict values $touched] {
    if {[loads $net] > $leaf_fanout} {
        error "patch: [$net getName] has [loads $net] loads, above the fanout limit $leaf_fanout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [dict size $chosen] spares, $connections connections, [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/metal_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/metal_eco_antenna.rpt
check_placement -verbose

# The database is written ahead of the extraction, which drops the router's
# patches of metal.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# TIMING ON EXTRACTED WIRES
read_corner_parasitics [file rootname $::env(OUTPUT_DB)]_parasitics
report_moved_pins after
foreach name [dict keys $chosen] {
    set output [lindex [get_pins -of_objects [get_cells [[dict get $chosen $name] getName]] -filter "direction == output"] 0]
    set setup [get_property [lindex [find_timing_paths -through $output -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $output -path_delay min -corner fast] 0] slack]
    puts [format "path %-7s %-16s setup %7.3f slow, hold %7.3f fast" spare $name $setup $hold]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
