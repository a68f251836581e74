source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# NETLIST WALKS
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {none {}}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follows a net back through buffers and inverters, and for clocks through clock
# gates, to its first other driver.
proc net_source {net through_gates} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} {
            return [list $kind $driver]
        }
        set inputs [signal_inputs $driver]
        set clock [$driver findITerm CLK]
        if {[llength $inputs] == 1 && [[$driver getMaster] getType] eq "CORE" && $clock eq "NULL"} {
            set net [[lindex $inputs 0] getNet]
        } elseif {$through_gates && $clock ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
            set net [$clock getNet]
        } else {
            return [list inst $driver]
        }
        if {$net eq "NULL"} {
            return {none {}}
        }
    }
    return {none {}}
}

# SCAN FLOPS AND THEIR CLOCKS
set twins [dict values $scan_twins]
set domain_of {}
set flops_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    lassign [net_source [[$inst findITerm CLK] getNet] 1] kind source
    if {$kind ne "port"} {
        error "scan flop [$inst getName] has no clock port behind its CLK"
    }
    dict set domain_of $inst $source
    dict lappend flops_of $source $inst
}

# A flop whose data comes from a port, a constant or another clock's flop may be
# the first stage of a synchronizer, and no chain may end on one.
set first_stages {}
dict for {inst clock} $domain_of {
    lassign [net_source [[$inst findITerm D] getNet] 0] kind source
    if {$kind eq "port" || $kind eq "none"} {
        dict set first_stages $inst 1
    } elseif {![llength [signal_inputs $source]]} {
        dict set first_stages $inst 1
    } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
        dict set first_stages $inst 1
    }
}

# A flop whose reset pin is tied off holds an unknown value after reset. Ending a
# chain on one would leave its scan output unknown in functional mode.
set unreset {}
dict for {inst clock} $domain_of {
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL"} {
        dict set unreset $inst 1
        continue
    }
    lassign [net_driver [$reset_pin getNet]] kind driver
    if {$kind eq "inst" && [string match *tie* [[$driver getMaster] getName]]} {
        dict set unreset $inst 1
    }
}

proc may_end_chain {inst} {
    global first_stages unreset
    expr {![dict exists $first_stages $inst] && ![dict exists $unreset $inst]}
}

# CHAINS BY LOCATION
# The flops of one clock are cut into slabs of equal count from south to north, a
# slab to each of the clock's chains. Each slab is walked in strips of the strip
# height, west to east and back, so that each link is short.
set strip [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set chains_of {}
foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
}
dict for {clock flops} $flops_of {
    if {![dict exists $chains_of $clock]} {
        error "[llength $flops] scan flops on $clock, which has no chain"
    }
}

set order {}
dict for {clock chains} $chains_of {
    if {![dict exists $flops_of $clock]} {
        error "chains $chains have no flop on $clock"
    }
    set located {}
    foreach inst [dict get $flops_of $clock] {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 2 $located]
    set count [llength $chains]
    set total [llength $located]
    set slabs {}
    for {set slab 0} {$slab < $count} {incr slab} {
        set first [expr {$slab * $total / $count}]
        set last [expr {($slab + 1) * $total / $count - 1}]
        set keyed {}
        foreach entry [lrange $located $first $last] {
            lassign $entry inst x y
            set row [expr {$y / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend slabs [lmap entry $keyed { lindex $entry 0 }]
    }

    # A slab of flops that may not end a chain, such as a band of pipeline data
    # registers without reset, takes the nearest flop that may from another slab
    # of its clock, in exchange for its own last flop.
    for {set slab 0} {$slab < $count} {incr slab} {
        set members [lindex $slabs $slab]
        if {[llength [lmap inst $members {expr {[may_end_chain $inst] ? $inst : [continue]}}]]} continue
        set last [lindex $members end]
        lassign [$last getLocation] last_x last_y
        set best {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other == $slab} continue
            set candidates [lmap inst [lindex $slabs $other] {expr {[may_end_chain $inst] ? $inst : [continue]}}]
            if {[llength $candidates] < 2} continue
            foreach inst $candidates {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $other $inst $distance]
                }
            }
        }
        if {$best eq ""} {
            error "chain [lindex $chains $slab] has no flop with a reset that is not a synchronizer first stage"
        }
        lassign $best other inst
        set other_members [lindex $slabs $other]
        lset other_members [lsearch -exact $other_members $inst] $last
        lset slabs $other $other_members
        lset members end $inst
        lset slabs $slab $members
        puts "chain [lindex $chains $slab] ends on [$inst getName], taken from chain [lindex $chains $other]"
    }

    for {set slab 0} {$slab < $count} {incr slab} {
        set members [lindex $slabs $slab]

        # A first stage or a flop without reset at the end changes place with the
        # last flop that is neither.
        if {![may_end_chain [lindex $members end]]} {
            for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
                if {[may_end_chain [lindex $members $index]]} break
            }
            set swap [lindex $members $index]
            lset members $index [lindex $members end]
            lset members end $swap
        }
        dict set order [lindex $chains $slab] [list $clock $members]
    }
}

# STITCHING
# scan_in[i] feeds SCD of the chain's first flop, each Q feeds the next SCD, and the
# last Q drives scan_out[i] in place of the tie cell that held it low.
set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
foreach chain [lsort -integer [dict keys $order]] {
    lassign [dict get $order $chain] clock members

    set input [$block findBTerm "$scan_input\[$chain\]"]
    set output [$block findBTerm "$scan_output\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "chain $chain has no scan ports"
    }
    set link [$input getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "$scan_input\[$chain\]"]
        $input connect $link
    }

    foreach inst $members {
        [$inst findITerm SCD] connect $link
        set q [$inst findITerm Q]
        set link [$q getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $link
        }
    }

    set held [$output getNet]
    $output disconnect
    $output connect $link
    if {$held ne "NULL" && ![llength [$held getBTerms]]} {
        set loads 0
        set ties {}
        foreach iterm [$held getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend ties [$iterm getInst]
            }
        }
        if {!$loads} {
            odb::dbNet_destroy $held
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
        }
    }

    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# CONSTRAINT CHECK
# check_setup also lists data pins that only a set_max_delay times, such as the
# synchronizer of rst_pg_n. They have a finite setup slack and count as
# constrained, so the report keeps only the endpoints without one, and stays empty
# when every endpoint is timed.
set listing $::env(REPORTS)/check_setup_endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $listing
set source [open $listing]
set report [open $::env(REPORTS)/unconstrained.rpt w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] && [get_property $object slack_max] < 1e20} continue
    puts $report $name
}
close $source
close $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
