set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# Routed nets are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_corner_parasitics [file rootname $::env(INPUT_DB)]_parasitics_[join $corners _]
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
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
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[llength $outputs] == 1} {
                lappend pending {*}$outputs
            }
        }
    }
    return $sinks
}

# REPORT
set corner [lindex $corners 0]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-6s %6s %9s %9s %9s %9s" clock corner sinks earliest latest insertion skew]
set failures {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    set sinks [clock_sinks [$port getNet]]
    set earliest 1e9
    set latest -1e9
    set first {}
    set last {}
    foreach sink $sinks {
        set arrival [get_property [get_pins $sink] arrival_max_rise]
        if {$arrival < $earliest} {
            set earliest $arrival
            set first $sink
        }
        if {$arrival > $latest} {
            set latest $arrival
            set last $sink
        }
    }
    set skew [expr {$latest - $earliest}]
    set insertion [expr {$name eq $clock_pin ? $latest : 0.0}]
    puts $report [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $name $corner [llength $sinks] \
        $earliest $latest $insertion $skew]
    puts $report "          earliest $first"
    puts $report "          latest   $last"
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns at %s exceeds %.3f ns" $name $skew $corner $skew_limit]
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion %.3f ns at %s exceeds %.3f ns" $name $insertion $corner $insertion_limit]
    }
}
foreach failure $failures {
    puts $report "FAIL: $failure"
}
close $report

puts [read [open $::env(CLOCK_REPORT)]]
if {[llength $failures]} {
    exit 1
}
