set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set corner [lindex $corners 0]
read_spef -corner $corner $::env(SLEW_PARASITICS)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# DRIVER SLEWS
# One row a net: its driver pin, the driver's cell, the slews at that pin between
# the thresholds of the driver's library, and whether the pin is in a clock
# network. A port that drives a net reports the slew of its driving cell.
proc slew_of {pin edge side} {
    set value [get_property $pin slew_${side}_${edge}]
    if {$value eq "" || ![string is double $value]} {
        error "no $side $edge slew at [get_full_name $pin]"
    }
    return [format %.5f $value]
}

set block [ord::get_db_block]
set table [open $::env(SLEW_TABLE).new w]
puts $table [join {net driver cell rise_max fall_max rise_min fall_min clock} \t]
set written 0
set undriven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set name [pin_name $driver]
        set pin [get_pins $name]
        set cell [[$driver getInst] getMaster]
        set cell [$cell getName]
    } else {
        set port {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port $bterm
            }
        }
        if {$port eq ""} {
            incr undriven
            continue
        }
        set name [$port getName]
        set pin [sta::get_port_pin [get_ports $name]]
        set cell port
    }
    set row [list [$net getName] $name $cell]
    foreach side {max min} {
        foreach edge {rise fall} {
            lappend row [slew_of $pin $edge $side]
        }
    }
    lappend row [sta::is_clock $pin]
    puts $table [join $row \t]
    incr written
}
close $table
file rename -force $::env(SLEW_TABLE).new $::env(SLEW_TABLE)
puts "net slews: $written nets at $corner, $undriven without a driver, [file tail $::env(SLEW_PARASITICS)]"
