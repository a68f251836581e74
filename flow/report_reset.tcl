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
    read_corner_parasitics [file rootname $::env(INPUT_DB)]_parasitics_reset_[join $corners _]
} else {
    estimate_parasitics -placement
}

set report [open $::env(RESET_REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The latest release: the worst recovery path from the release flop, and its
# arrival at the reset pin.
proc latest_release {release pins} {
    set ends [find_timing_paths -from [get_cells [$release getName]] -to [get_pins $pins] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    return [list [get_property [lindex $points end] arrival] [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
}

proc worst_transition {pins} {
    set worst {}
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {![llength $worst] || $slew > [lindex $worst 0]} {
            set worst [list $slew $pin]
        }
    }
    return $worst
}

# TREES
# From the release flop through buffers to the scan bypass mux, whose output is the
# tree's root. Below it every cell with one input and one output counts as a level,
# and every other pin is a load.
set failures 0
foreach {sync depth} $reset_trees {
    set release {}
    foreach inst [$block getInsts] {
        if {[string match "$sync.second_stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            set release $inst
        }
    }
    if {$release eq ""} {
        say "FAIL: $sync: no release flop"
        incr failures
        continue
    }
    set bypass {}
    set pending [list [[$release findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm S] ne "NULL" && [[$iterm getMTerm] getName] eq "A0"} {
                lappend bypass $inst
            } elseif {[is_buffer $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    if {[llength $bypass] != 1} {
        say "FAIL: $sync: [llength $bypass] bypass muxes behind [$release getName]"
        incr failures
        continue
    }

    set cells {}
    set levels {}
    set pins 0
    set others {}
    set reset_pins {}
    set buffer_inputs {}
    set longest {}
    set pending [list [list [output_net $bypass] {}]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net chain
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                dict incr cells [[$inst getMaster] getName]
                lappend buffer_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend pending [list [output_net $inst] [concat $chain [list [$inst getName]]]]
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            incr pins
            # The depth counts the cells ahead of each reset pin. A gate input,
            # where a crossing register is cleared at a clock edge, is timed as
            # data and may sit behind logic of its own.
            if {[[$iterm getMTerm] getName] ne "RESET_B"} {
                lappend others "$pin after [llength $chain] cells"
                continue
            }
            lappend reset_pins $pin
            dict incr levels [llength $chain]
            if {[llength $chain] + 1 > [llength $longest]} {
                set longest [concat $chain [list $pin]]
            }
        }
    }

    set buffers 0
    foreach {cell count} $cells {
        incr buffers $count
    }
    set deepest [tcl::mathfunc::max 0 {*}[dict keys $levels]]
    say "$sync: $pins pins, [llength $reset_pins] of them reset pins, $buffers buffers ([join [lmap {cell count} [lsort -stride 2 $cells] {set _ "$count $cell"}] {, }])"
    say "$sync: pins by level: [join [lmap {level count} [lsort -stride 2 -integer $levels] {set _ "$level:$count"}] { }]"
    if {[llength $others]} {
        say "$sync: other loads: [join $others {, }]"
    }
    set release_path [latest_release $release $reset_pins]
    if {[llength $release_path] != 3} {
        say "FAIL: $sync: no timed path from [$release getName] to its reset pins"
        incr failures
    } else {
        lassign $release_path time slack endpoint
        say [format "%s: latest release %.3f ns at %s, recovery slack %.3f ns" $sync $time $endpoint $slack]
    }
    say "$sync: longest chain [expr {[llength $longest] - 1}] buffers: [join $longest { -> }]"
    foreach {label group} [list "reset pin" $reset_pins "buffer input" $buffer_inputs] {
        if {![llength $group]} continue
        lassign [worst_transition $group] slew pin
        say [format "%s: worst transition at a %s %.3f ns at %s" $sync $label $slew $pin]
        if {$slew > $reset_transition_bar} {
            say [format "FAIL: %s: a transition of %.3f ns at %s, above the bar of %.3f ns" $sync $slew $pin \
                $reset_transition_bar]
            incr failures
        }
    }
    if {[llength $reset_pins] == 0} {
        say "FAIL: $sync: the tree reaches no reset pin"
        incr failures
    }
    if {$deepest > $depth} {
        say "FAIL: $sync: a chain of $deepest buffers, more than the tree's depth of $depth"
        incr failures
    } else {
        say "PASS: $sync: $deepest levels, within the depth of $depth"
    }
}

say "check-reset: [expr {[llength $reset_trees] / 2}] trees, $failures failures"
close $report
if {$failures} {
    exit 1
}
