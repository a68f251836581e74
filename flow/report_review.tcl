set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $corners 0]
set report [open $::env(REVIEW_REPORT) w]
proc say {args} {
    puts $::report [format {*}$args]
}

# Sign-off's own extraction is read where a sign-off run left it, so that the
# figures match its report.
set spef [glob -nocomplain [file join [expr {[info exists ::env(REVIEW_PARASITICS)] ? $::env(REVIEW_PARASITICS) : ""}] ${corner}_*.spef]]
if {[llength $spef] == 1} {
    read_spef -corner $corner [lindex $spef 0]
    say "parasitics: %s" [lindex $spef 0]
} else {
    read_corner_parasitics [file rootname $::env(INPUT_DB)]_parasitics_$corner
    say "parasitics: the flow's extraction"
}
say ""

proc slack_of {path} {
    return [format %.3f [get_property $path slack]]
}

proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -corner $::corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "no $delay path [join $args]"
    }
    return [lindex $paths 0]
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [format "(%.0f, %.0f)" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# PATH CLASSES
# A path belongs to the first class whose rule it meets.
proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    if {[regexp {/(RESET_B|SET_B)$} $end]} {
        return "reset tree"
    }
    if {$start_clock ne $end_clock} {
        return "crossing"
    }
    if {[regexp {^u_mc[01]\.u_macro/} $start]
        && ([regexp {^u_mc[01]\.u_macro/A_ADDR} $end] || [regexp {^u_sequencer\.} $end])} {
        return "microcode loop"
    }
    if {[regexp {\.u_macro/[AB]_(ADDR|DIN|BM|MEN|REN|WEN)} $end]} {
        return "SRAM input"
    }
    if {[regexp {\.u_macro/} $start]} {
        return "SRAM read data"
    }
    if {[regexp {^fmt_} $end]} {
        return "link output"
    }
    if {[regexp {^fmt_} $start]} {
        return "link input"
    }
    if {[regexp {^(ring_|sync_in)} $start] || [regexp {^ring_} $end]} {
        return "ring port"
    }
    return "register to register"
}

# MICROCODE SRAM INPUTS
# The clock pins of u_mc0 and u_mc1 hang one level up the tree, so they capture
# early. That costs the paths into them setup margin and gives them hold margin.
say "MICROCODE SRAM INPUTS, %s corner" $corner
set register_clock [get_pins u_sequencer.pc*/CLK]
set mean 0.0
foreach pin $register_clock {
    set mean [expr {$mean + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$mean / [llength $register_clock]}]
say "%-22s %9.3f ns" "pc register clock, mean" $mean
foreach macro {u_mc0.u_macro u_mc1.u_macro} {
    say "%-22s %9.3f ns" "$macro/A_CLK" [arrival $macro/A_CLK]
}
say "%-16s %-8s %10s %10s %10s %10s" macro pins "setup reg" "setup SRAM" "hold reg" "hold SRAM"
foreach macro {u_mc0.u_macro u_mc1.u_macro} {
    foreach pins {A_ADDR* A_MEN A_REN A_WEN A_DIN* A_BM*} {
        set row [list $macro $pins]
        foreach delay {max min} {
            foreach {name from} [list registers [get_pins */CLK] macros [get_pins {u_mc0.u_macro/A_CLK u_mc1.u_macro/A_CLK}]] {
                set paths [find_timing_paths -path_delay $delay -corner $corner -from $from -to [get_pins $macro/$pins] \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                lappend row [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "NA"}]
            }
        }
        lassign $row name group setup_registers setup_macros hold_registers hold_macros
        say "%-16s %-8s %10s %10s %10s %10s" $name $group \
            [expr {$setup_registers eq "NA" ? "-" : [format %.3f $setup_registers]}] \
            [expr {$setup_macros eq "NA" ? "-" : [format %.3f $setup_macros]}] \
            [expr {$hold_registers eq "NA" ? "-" : [format %.3f $hold_registers]}] \
            [expr {$hold_macros eq "NA" ? "-" : [format %.3f $hold_macros]}]
    }
}
say ""

# LINK PORT REGISTERS
# The formatter's clock is balanced to the mean clock arrival at the registers
# behind the fmt_ ports.
set link_clocks {}
foreach port [get_ports fmt_*] {
    set direction [get_property $port direction]
    set paths [find_timing_paths -path_delay max -corner $corner \
        {*}[expr {$direction eq "input" ? [list -from $port] : [list -to $port]}] \
        -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path $paths {
        set register [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        set instance [lindex [split [get_full_name $register] /] 0]
        set clock_pin [get_pins -quiet $instance/CLK]
        if {[llength $clock_pin]} {
            dict set link_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
        }
    }
}
set arrivals [dict values $link_clocks]
say "LINK PORT REGISTERS, %s corner" $corner
say "%-22s %d" "registers" [llength $arrivals]
say "%-22s %9.3f ns" "clock arrival, mean" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
say "%-22s %9.3f ns" "earliest" [tcl::mathfunc::min {*}$arrivals]
say "%-22s %9.3f ns" "latest" [tcl::mathfunc::max {*}$arrivals]
say ""

# ROOT GATE
# The clock gating check at the latch's enable, and the enable net's length.
set gate [$block findInst u_clock_control.u_root_gate.u_cell]
set enable_net [[$gate findITerm GATE] getNet]
set driver {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
set wire [$enable_net getWire]
set routed_length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
say "ROOT GATE, %s corner" $corner
say "%-22s %s at %s" "gate" [$gate getName] [place_of $gate]
say "%-22s %s at %s" "enable driver" [$driver getName] [place_of $driver]
say "%-22s %s, %.0f um routed, %d pins" "enable net" [$enable_net getName] $routed_length [llength [$enable_net getITerms]]
foreach delay {max min} {
    set path [worst_path $delay -to [get_pins u_clock_control.u_root_gate.u_cell/GATE]]
    say "%-22s %s from %s" "gating $delay slack" [slack_of $path] [get_full_name [get_property $path startpoint]]
}
say ""
foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -to [get_pins u_clock_control.u_root_gate.u_cell/GATE] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REVIEW_REPORT).gate_$delay
}

# WORST ENDPOINTS
# The ten worst endpoints of each check, and the worst of each class.
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    say "TEN WORST %s ENDPOINTS, %s corner, of %d" [string toupper $check] $corner [llength $paths]
    say "%8s  %-22s %-52s %s" slack class endpoint startpoint
    foreach path [lrange $paths 0 9] {
        say "%8s  %-22s %-52s %s" [slack_of $path] [path_class $path] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
    }
    say ""
    set worst {}
    set count {}
    foreach path $paths {
        set class [path_class $path]
        dict incr count $class
        if {![dict exists $worst $class]} {
            dict set worst $class $path
        }
    }
    say "WORST %s BY CLASS, %s corner" [string toupper $check] $corner
    say "%8s  %-22s %9s  %s" slack class endpoints "worst endpoint"
    foreach class {"microcode loop" "SRAM input" "SRAM read data" "link output" "link input" "ring port"
                   "crossing" "reset tree" "register to register"} {
        if {![dict exists $worst $class]} {
            say "%8s  %-22s %9d" - $class 0
            continue
        }
        set path [dict get $worst $class]
        say "%8s  %-22s %9d  %s" [slack_of $path] $class [dict get $count $class] \
            [get_full_name [get_property $path endpoint]]
    }
    say ""
}
# FILL ALLOWANCE
# The block carries no metal fill, and the chip's fill will load its wires. The
# worst slack is taken again with every wire's capacitance 10% higher.
set fill_allowance 1.10
set source [open [expr {[llength $spef] == 1 ? [lindex $spef 0] : "[file rootname $::env(INPUT_DB)]_parasitics_$corner/$corner.spef"}]]
set text [read $source]
close $source
if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
    error "no C_UNIT in the parasitics"
}
set filled [file rootname $::env(REVIEW_REPORT)]_fill.spef
set sink [open $filled w]
puts -nonewline $sink [regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT [expr {$unit * $fill_allowance}] PF"]
close $sink
read_spef -corner $corner $filled
file delete $filled
say "WIRE CAPACITANCE TIMES %.2f, %s corner" $fill_allowance $corner
foreach delay {max min} {
    set path [worst_path $delay]
    say "%-22s %s at %s" "worst $delay slack" [slack_of $path] [get_full_name [get_property $path endpoint]]
}
close $report
