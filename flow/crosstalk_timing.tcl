# LIBRARIES AND LAYOUT
# One corner in the session, as sign-off times each corner.
foreach lib $::env(XT_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(XT_NETLIST)]} {
    read_verilog $::env(XT_NETLIST)
    link_design $::env(XT_TOP)
} else {
    read_db $::env(XT_DB)
}
set spef $::env(XT_SPEF)
set table [open $::env(XT_TABLE) w]
proc emit {args} {
    puts $::table [join $args \t]
}

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, with the same variables, and the
# parasitics are read again afterwards, because the SDC asks for arrivals.
read_spef $spef
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(XT_MODE) SIGNOFF_CORNER $::env(XT_CORNER_NAME) \
                          SIGNOFF_ROLE $::env(XT_CORNER)] {
    set ::$name $value
    set ::env($name) $value
}
source $::env(XT_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# PATH CLASSES
proc path_class {end} {
    set start_pin [get_property $end startpoint]
    set start [get_full_name $start_pin]
    set finish [get_full_name [get_property $end endpoint]]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    if {[regexp {/(RESET_B|SET_B)$} $finish]} {
        return reset
    }
    if {$start_clock ne $end_clock} {
        return crossing
    }
    if {$::env(XT_MODE) eq "shift" || [regexp {^scan_} $start] || [regexp {^scan_} $finish]} {
        return test
    }
    if {[regexp {^u_mc[01]\.u_macro/} $start]
        && ([regexp {^u_mc[01]\.u_macro/A_ADDR} $finish] || [regexp {^u_sequencer\.} $finish])} {
        return microcode_loop
    }
    if {[regexp {\.u_macro/[AB]_(BIST_)?(ADDR|DIN|BM|MEN|REN|WEN)} $finish]} {
        return sram_input
    }
    if {[regexp {\.u_macro/} $start]} {
        return sram_read_data
    }
    if {[regexp {^(fmt_|ring_|sync_in)} $start] || [regexp {^(fmt_|ring_)} $finish]} {
        return port
    }
    return register
}

# ENDPOINT SLACKS
# Every endpoint's worst path on each side, with its check, class and the clock
# reconvergence credit that the timer gave it.
proc endpoints {variant} {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
            -sort_by_slack]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack eq "INF" || $slack eq "-INF"} continue
            emit slack $variant $side [$end check_role] [path_class $end] [format %.4f $slack] \
                [format %.4f [expr {[$end crpr] * 1e9}]] [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]
        }
        emit ends $variant $side [llength $ends]
    }
}

# CLOCK SINKS
# Clock pins of registers and macros, without the clock gates' own latches.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[regexp {gcp} $cell]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc sink_arrivals {variant side} {
    foreach clock $::env(XT_CLOCKS) {
        foreach pin [clock_sinks $clock] {
            emit sink $variant $side $clock [get_full_name $pin] \
                [format %.4f [get_property $pin arrival_${side}_rise]]
        }
    }
}

# SIGN-OFF PARASITICS
# Coupling grounded at a factor of 1 on both sides, as sign-off reads it.
endpoints base
sink_arrivals base max

# DELTA DELAY BOUND
# Late paths see every coupling doubled and early paths none, clock paths included.
# Where the windowed SPEFs are given, each coupling was scaled already, by its
# aggressor's switching window.
if {[info exists ::env(XT_LATE_SPEF)]} {
    read_spef -max $::env(XT_LATE_SPEF)
    read_spef -min $::env(XT_EARLY_SPEF)
} else {
    read_spef -max -coupling_reduction_factor 2.0 $spef
    read_spef -min -coupling_reduction_factor 0.0 $spef
}
endpoints bound
sink_arrivals bound max

# SWITCHING WINDOWS
# Each net's window runs from its earliest arrival less its slowest slew to its
# latest arrival plus that slew, over all its pins, in the clock that launches it.
# A net in several clocks or in none is written without a window, and a net that
# the mode's case analysis holds constant is written as such.
# A reset asserts without a clock, so the nets from a reset pin back through its
# buffers, inverters and bypass multiplexers get no window either.
proc reset_nets {} {
    set found {}
    set pending {}
    foreach pin [get_pins -quiet -hierarchical */RESET_B] {
        lappend pending [get_nets -quiet -of_objects $pin]
    }
    foreach pin [get_pins -quiet -hierarchical */SET_B] {
        lappend pending [get_nets -quiet -of_objects $pin]
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "" || [dict exists $found [get_full_name $net]]} continue
        dict set found [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_property [get_property $driver instance] ref_name]
            if {![regexp {^sg13g2_(buf|inv|dlygate|mux2)} $cell]} continue
            foreach input [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"] {
                lappend pending [get_nets -quiet -of_objects $input]
            }
        }
    }
    return $found
}

if {[info exists ::env(XT_WINDOWS)]} {
    set resets [reset_nets]
    set windows [open $::env(XT_WINDOWS) w]
    foreach clock [all_clocks] {
        puts $windows [format "clock\t%s\t%.4f" [get_name $clock] [get_property $clock period]]
    }
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        set ports [get_ports -quiet -of_objects $net]
        set clocks {}
        set early {}
        set late {}
        set slew 0.0
        foreach pin [concat $pins $ports] {
            foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {
                if {[lsearch -exact $clocks [get_name $clock]] < 0} {
                    lappend clocks [get_name $clock]
                }
            }
            foreach edge {rise fall} {
                set value [get_property $pin arrival_min_$edge]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    lappend early $value
                }
                set value [get_property $pin arrival_max_$edge]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    lappend late $value
                }
                set value [get_property $pin slew_max_$edge]
                if {[string is double -strict $value]} {
                    set slew [expr {max($slew, $value)}]
                }
            }
        }
        set constant 0
        foreach pin $pins {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                set constant 1
                break
            }
        }
        set name [string map {\\ {}} [get_full_name $net]]
        if {$constant} {
            puts $windows [format "net\t%s\tconstant\t-\t-" $name]
        } elseif {[llength $clocks] == 1 && [llength $early] && [llength $late]
            && ![dict exists $resets [get_full_name $net]]} {
            puts $windows [format "net\t%s\t%s\t%.4f\t%.4f" $name [lindex $clocks 0] \
                [expr {[tcl::mathfunc::min {*}$early] - $slew}] [expr {[tcl::mathfunc::max {*}$late] + $slew}]]
        } else {
            puts $windows [format "net\t%s\t-\t-\t-" $name]
        }
    }
    close $windows
}

# REQUIRED TIMES
# The latest change at a net's loads that still meets setup (arrival plus slack)
# and the earliest that keeps hold (arrival less slack), in the clock that
# launches into them, for the glitch check. A net with loads in several clocks or
# in none, on a path captured by another clock, which samples it at any phase, or
# on a reset cone gets no times, and a side stays open where a load has no
# constrained path.
# Antenna diodes have no outputs and capture nothing. A net whose every load is
# held constant by the mode's case analysis reaches no capture and is written as
# blocked.
proc crossing_nets {} {
    set found {}
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {[get_name $launch] eq [get_name $capture]} continue
            set ends [find_timing_paths -from $launch -to $capture -path_delay max \
                -group_path_count 10000000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
            foreach end $ends {
                foreach point [get_property $end points] {
                    set net [get_nets -quiet -of_objects [get_property $point pin]]
                    if {$net ne ""} {
                        dict set found [get_full_name $net] 1
                    }
                }
            }
        }
    }
    return $found
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

if {[info exists ::env(XT_REQUIRED)]} {
    # Each victim's own reconvergence credit would widen its interval against
    # aggressors that share less of its clock path, so none is given.
    set sta_crpr_enabled 0
    set crossings [crossing_nets]
    if {![info exists resets]} {
        set resets [reset_nets]
    }
    set required [open $::env(XT_REQUIRED) w]
    foreach clock [all_clocks] {
        puts $required [format "clock\t%s\t%.4f" [get_name $clock] [get_property $clock period]]
    }
    set written 0
    set open 0
    foreach net [get_nets *] {
        set loads {}
        set blocked 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set outputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"]
            if {![llength $outputs]} continue

            # A load whose every output the case analysis holds constant passes nothing
            # from this net in the mode.
            set held 1
            foreach output $outputs {
                if {[sta::pin_sim_logic_value $output] ni {0 1}} {
                    set held 0
                }
            }
            if {$held} {
                incr blocked
            } else {
                lappend loads $pin
            }
        }
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        if {![llength $loads]} {
            if {$blocked} {
                puts $required [format "required\t%s\tblocked\t-\t-" [string map {\\ {}} [get_full_name $net]]]
                incr written
            }
            continue
        }
        set clocks {}
        set early {}
        set late {}
        set early_open 0
        set late_open 0
        foreach pin $loads {
            foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {
                if {[lsearch -exact $clocks [get_name $clock]] < 0} {
                    lappend clocks [get_name $clock]
                }
            }
            set pin_early {}
            set pin_late {}
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                set slack [get_property $pin slack_max_$edge]
                if {[finite $arrival] && [finite $slack]} {
                    lappend pin_late [expr {$arrival + $slack}]
                }
                set arrival [get_property $pin arrival_min_$edge]
                set slack [get_property $pin slack_min_$edge]
                if {[finite $arrival] && [finite $slack]} {
                    lappend pin_early [expr {$arrival - $slack}]
                }
            }
            if {[llength $pin_early]} {
                lappend early {*}$pin_early
            } else {
                set early_open 1
            }
            if {[llength $pin_late]} {
                lappend late {*}$pin_late
            } else {
                set late_open 1
            }
        }
        set name [string map {\\ {}} [get_full_name $net]]
        if {[llength $clocks] != 1 || [dict exists $crossings [get_full_name $net]]
            || [dict exists $resets [get_full_name $net]]} {
            puts $required [format "required\t%s\t-\t-\t-" $name]
            incr open
        } else {
            set early_text -
            if {!$early_open} {
                set early_text [format %.4f [tcl::mathfunc::max {*}$early]]
            }
            set late_text -
            if {!$late_open} {
                set late_text [format %.4f [tcl::mathfunc::min {*}$late]]
            }
            puts $required [format "required\t%s\t%s\t%s\t%s" $name [lindex $clocks 0] $early_text $late_text]
            if {$early_open || $late_open} {
                incr open
            }
        }
        incr written
    }
    close $required
    set sta_crpr_enabled 1
    puts "required times: $written nets, $open without both sides, [dict size $crossings] on paths between clocks"
}

# The early arrival of each clock sink for the skew bound, on the late side's
# derate as sign-off's skew is measured.
if {[info exists ::env(XT_EARLY_SPEF)]} {
    read_spef -max $::env(XT_EARLY_SPEF)
} else {
    read_spef -max -coupling_reduction_factor 0.0 $spef
}
sink_arrivals quiet max

close $table
puts "CROSSTALK TIMING DONE"
