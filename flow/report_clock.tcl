set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed nets are extracted, placed ones estimated. CLOCK_ESTIMATE=placement
# estimates routed nets too, so that the stages compare on the same wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set estimate routed
if {[info exists ::env(CLOCK_ESTIMATE)]} {
    set estimate $::env(CLOCK_ESTIMATE)
}
if {$routed && $estimate ne "placement"} {
    read_corner_parasitics [file rootname $::env(INPUT_DB)]_parasitics_[join $corners _]
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# BARS
# The release holds the clocks to bars below the settings' limits.
foreach {name variable} {CLOCK_SKEW_LIMIT clock_skew_bar CLOCK_SPREAD_LIMIT clock_spread_bar
                         CLOCK_INSERTION_LIMIT clock_insertion_bar} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

# SINKS
# Every clock pin of a register or macro behind a clock port, through buffers,
# inverters and clock gates. The gates and antenna diodes are no sinks.
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL"} {
                if {[$gated getNet] ne "NULL"} {
                    lappend pending [$gated getNet]
                }
                continue
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                lappend sinks $iterm
            } elseif {[llength $outputs] == 1} {
                lappend pending {*}$outputs
            }
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# PATH
# From a sink back to the port: each driver with its cell, the loads of the net it
# drives, its own delay, and the wire from its output to the next pin on the way.
proc clock_path {sink} {
    set lines {}
    set iterm $sink
    while {1} {
        set net [$iterm getNet]
        set loads 0
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal] || [$other isClocked]} {
                incr loads
            } elseif {[$other isOutputSignal]} {
                set driver $other
            }
        }
        lassign [place_of $iterm] load_x load_y
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            lappend lines [format "    %-58s %-16s %4d %8s %8.3f" [$port getName] port $loads - 0.0]
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        lassign [place_of $driver] driver_x driver_y
        set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        set out [arrival $driver]
        lappend lines [format "    %-58s %-16s %4d %8.3f %8.3f %6.0f um %6.3f" [$inst getName] \
            [[$inst getMaster] getName] $loads [expr {$out - [arrival $input]}] $out $distance \
            [expr {[arrival $iterm] - $out}]]
        set iterm $input
    }
    return [lreverse $lines]
}

proc say {line} {
    puts $line
    puts $::report $line
}

# REPORT
set corner [lindex $corners 0]
set report [open $::env(CLOCK_REPORT) w]
say "clock report at $corner, wires $wires"
say [format "%-9s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks earliest latest insertion skew spread]
set failures {}
set details {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    set sinks [clock_sinks [$port getNet]]
    set first {}
    set last {}
    set first_register {}
    set last_register {}
    set macros {}
    foreach sink $sinks {
        set time [arrival $sink]
        if {$first eq "" || $time < [arrival $first]} {
            set first $sink
        }
        if {$last eq "" || $time > [arrival $last]} {
            set last $sink
        }
        if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} {
            lappend macros $sink
            continue
        }
        if {$first_register eq "" || $time < [arrival $first_register]} {
            set first_register $sink
        }
        if {$last_register eq "" || $time > [arrival $last_register]} {
            set last_register $sink
        }
    }
    set skew [expr {[arrival $last] - [arrival $first]}]
    set spread [expr {[arrival $last_register] - [arrival $first_register]}]
    set insertion [expr {$name eq $clock_pin ? [arrival $last] : 0.0}]
    say [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $corner [llength $sinks] \
        [arrival $first] [arrival $last] $insertion $skew $spread]
    say "          earliest [pin_name $first]"
    say "          latest   [pin_name $last]"
    say "          earliest register [pin_name $first_register]"
    say "          latest register   [pin_name $last_register]"

    lappend details "$name: macro clock pins"
    foreach sink [lsort -command {apply {{a b} {expr {[arrival $a] < [arrival $b] ? -1 : 1}}}} $macros] {
        lappend details [format "    %-58s %8.3f" [pin_name $sink] [arrival $sink]]
    }
    set traced [list "earliest register" $first_register "latest register" $last_register]
    if {[info exists ::env(CLOCK_TRACE)]} {
        foreach sink $sinks {
            if {[pin_name $sink] in [split $::env(CLOCK_TRACE)]} {
                lappend traced traced $sink
            }
        }
    }
    foreach {label sink} $traced {
        lappend details "$name: $label [pin_name $sink] at [format %.3f [arrival $sink]] ns"
        lappend details [format "    %-58s %-16s %4s %8s %8s %9s %6s" driver cell load delay arrival wire delay]
        lappend details {*}[clock_path $sink]
    }
    if {[info exists ::env(CLOCK_ARRIVALS)]} {
        set table [open $::env(CLOCK_ARRIVALS)_$name.tsv w]
        foreach sink $sinks {
            set leaf [[$sink getNet] getName]
            puts $table [format "%s\t%.4f\t%s" [pin_name $sink] [arrival $sink] $leaf]
        }
        close $table
    }

    if {$skew > $clock_skew_bar} {
        lappend failures [format "%s skew %.3f ns at %s exceeds %.3f ns" $name $skew $corner $clock_skew_bar]
    }
    if {$corner eq "slow" && $spread > $clock_spread_bar} {
        lappend failures [format "%s register spread %.3f ns at %s exceeds %.3f ns" $name $spread $corner \
            $clock_spread_bar]
    }
    if {$insertion > $clock_insertion_bar} {
        lappend failures [format "%s insertion %.3f ns at %s exceeds %.3f ns" $name $insertion $corner \
            $clock_insertion_bar]
    }
}
say [format "bars: skew %.3f ns, register spread %.3f ns at slow, insertion %.3f ns" $clock_skew_bar \
    $clock_spread_bar $clock_insertion_bar]
foreach line $details {
    say $line
}
foreach failure $failures {
    say "FAIL: $failure"
}
close $report

if {[llength $failures]} {
    exit 1
}
