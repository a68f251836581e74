set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

# Pins of macros, as INSTANCE/PIN patterns, with their nets.
proc macro_pin_nets {block patterns direction} {
    set nets {}
    foreach pattern $patterns {
        lassign [split $pattern /] inst_pattern pin_pattern
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $inst_pattern [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
                if {[$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} continue
                lappend nets [$iterm getNet]
                incr found
            }
        }
        if {!$found} {
            error "$pattern matches no connected $direction pin"
        }
    }
    return $nets
}

# Logic that is fed by the given registers alone, such as a counter's own compare.
proc local_logic {registers} {
    set local {}
    foreach inst $registers {
        dict set local $inst 1
    }
    set pending $registers
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_logic $load] || [dict exists $local $load]} continue
                set fed 1
                foreach input [$load getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    foreach source [[$input getNet] getITerms] {
                        if {[$source isOutputSignal] && ![dict exists $local [$source getInst]]} {
                            set fed 0
                        }
                    }
                }
                if {$fed} {
                    dict set local $load 1
                    lappend pending $load
                }
            }
        }
    }
    return $local
}

# LOGIC CONES
# Collects the logic before a net back to registers, macros and ports. A cell that
# an earlier region claimed stays there, and so does a cell of the apart logic.
proc claim_cone {group net} {
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![is_logic $driver] || [$driver getGroup] ne "NULL" || [dict exists $::apart $driver]} continue
            $group addInst $driver
            incr count
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $count
}

# The first registers that a net reaches through logic.
proc first_registers {net} {
    set found {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_logic $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set found $load 1
            }
        }
    }
    return [dict keys $found]
}

# BIST COLLAR STRIPS
# Each collar's registers and compare logic are held to the first rows outside
# the halo along the pin edge of its macro, found from the macro's placed signal
# pins.
foreach wrapper $collar_wrappers {
    set macro [$block findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
        error "collar $wrapper: no macro $wrapper.u_macro"
    }
    set box [$macro getBBox]
    set pin_low {}
    set pin_high {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        if {$pin_low eq "" || [$pin_box yMin] < $pin_low} {
            set pin_low [$pin_box yMin]
        }
        if {$pin_high eq "" || [$pin_box yMax] > $pin_high} {
            set pin_high [$pin_box yMax]
        }
    }
    if {$pin_low eq ""} {
        error "collar $wrapper: the macro has no connected signal pin"
    }
    set x1 [expr {[$box xMin] / double($dbu) - $core_x}]
    set x2 [expr {[$box xMax] / double($dbu) - $core_x}]
    if {$pin_low - [$box yMin] < [$box yMax] - $pin_high} {
        set y2 [expr {[$box yMin] / double($dbu) - $core_y - $macro_halo}]
        set y1 [expr {$y2 - $collar_depth}]
    } else {
        set y1 [expr {[$box yMax] / double($dbu) - $core_y + $macro_halo}]
        set y2 [expr {$y1 + $collar_depth}]
    }
    lappend regions ${wrapper}_collar [list $x1 $y1 $x2 $y2]
    dict set region_members ${wrapper}_collar [dict create registers [list $wrapper.u_collar.*] \
        except {} apart {} after {} before {}]
}

# REGIONS AND GROUPS
foreach {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    foreach {x1 y1 x2 y2} $boxes {
        odb::dbBox_create $region \
            [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
            [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    set members [dict get $region_members $name]

    set apart_registers {}
    foreach pattern [dict get $members apart] {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend apart_registers $inst
            }
        }
    }
    set ::apart [local_logic $apart_registers]

    set registers {}
    foreach pattern [dict get $members registers] {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            if {[$inst findITerm D] eq "NULL"} continue
            set excepted 0
            foreach other [concat [dict get $members except] [dict get $members apart]] {
                if {[string match $other [$inst getName]]} {
                    set excepted 1
                }
            }
            if {!$excepted} {
                dict set registers $inst 1
                incr found
            }
        }
        if {!$found} {
            error "region $name: $pattern matches no register"
        }
    }
    foreach net [macro_pin_nets $block [dict get $members after] OUTPUT] {
        foreach inst [first_registers $net] {
            set excepted 0
            foreach other [dict get $members except] {
                if {[string match $other [$inst getName]]} {
                    set excepted 1
                }
            }
            if {!$excepted} {
                dict set registers $inst 1
            }
        }
    }

    set cone_nets [macro_pin_nets $block [dict get $members before] INPUT]
    foreach inst [dict keys $registers] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            lappend cone_nets [[$inst findITerm D] getNet]
        }
    }
    set logic 0
    foreach net $cone_nets {
        incr logic [claim_cone $group $net]
    }
    puts "region $name: [dict size $registers] registers, $logic logic cells, [expr {[dict size $::apart] - [llength $apart_registers]}] cells kept apart"
}
