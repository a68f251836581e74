source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# The stages up to detailed placement time the slow corner alone. From the clock
# tree on, CORNERS names the slow and the fast corner, and every repair sees both.
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set kind [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
    foreach lib $::env(SRAM_${kind}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A new floorplan sets the layers once its tracks are made.
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
}

# EXTRACTED PARASITICS
# The extraction rules are nominal. Each corner reads its own copy of the SPEF with
# the capacitance scaled by capacitance_spread and the resistance by
# resistance_spread, as sign-off reads the wires, and the copies stay in the folder
# given.
proc read_corner_parasitics {folder} {
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $folder/nominal.spef
    set source [open $folder/nominal.spef]
    set text [read $source]
    close $source
    if {![regexp {\*C_UNIT 1 PF} $text] || ![regexp {\*R_UNIT 1 OHM} $text]} {
        error "the extraction's SPEF has no C_UNIT of 1 PF or no R_UNIT of 1 OHM"
    }
    foreach corner $::corners {
        set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_spread $corner] PF"]
        set scaled [regsub {\*R_UNIT 1 OHM} $scaled "*R_UNIT [dict get $::resistance_spread $corner] OHM"]
        set spef [open $folder/$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}

# SLOW MACRO INPUTS
# A driver with no larger size in the library can leave a slow edge at a macro's
# input pin, which repair reports and leaves. A buffer beside the pin then takes
# the pin alone.
proc buffer_slow_macro_inputs {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] slew_max] <= $limit} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $cell -load_pins [list $name] -location [list $x $y] \
                -buffer_name macro_input -net_name macro_input
            incr count
        }
    }
    puts "macro inputs: $count pins buffered, slew over $limit ns"
}

# REGION MEMBERS
# The regions are fences, and the cells that repair and the tree builder add
# belong to none, so they are legalized outside. A buffer on u_mc0's read data
# went 200 um east of its pin that way (run 20). A new cell whose connected cells
# lie mostly in one region joins that region. Clock buffers stay with the tree.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" ||
            [$inst getPlacementStatus] ne "PLACED" || [output_net $inst] eq "NULL" ||
            [[output_net $inst] getSigType] eq "CLOCK"} continue
        set counts {}
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                incr total
                if {[$neighbour getGroup] ne "NULL"} {
                    dict incr counts [[$neighbour getGroup] getName]
                }
            }
        }
        foreach {name count} $counts {
            if {2 * $count > $total} {
                [$block findGroup $name] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined new cells joined"
}

# SRAM HOLD GUARD
proc guard_sram_hold {} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins $::sram_clock_pins]
}

# CLOCK TREE
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

proc is_clock_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL"} {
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

proc inst_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Register clock pins below a net, through buffers and clock gates.
proc register_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL"} {
                if {[$gated getNet] ne "NULL"} {
                    lappend pending [$gated getNet]
                }
            } elseif {[is_clock_buffer $inst]} {
                lappend pending [output_net $inst]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

proc arrival_range {pins} {
    set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The microcode loop's capture registers below a net, and the first clock driver
# that they share.
proc loop_registers {net} {
    return [lmap pin [register_pins $net] \
        {expr {[string match $::early_clock_reference [string map {\\ {}} $pin]] ? $pin : [continue]}}]
}

proc common_driver {pins} {
    set block [ord::get_db_block]
    set paths {}
    foreach pin $pins {
        set path {}
        set net [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]] getNet]
        while {[$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            lappend path $driver
            set net [[clock_input $driver] getNet]
        }
        lappend paths $path
    }
    foreach driver [lindex $paths 0] {
        if {[lsearch -exact [lmap path $paths {expr {$driver in $path}}] 0] < 0} {
            return $driver
        }
    }
    error "no clock driver shared by [join $pins {, }]"
}

# Delay buffers ahead of a cell's clock input, named by their purpose, nearest
# first.
proc pad_ahead {head location prefix} {
    set pad [insert_buffer -buffer_cell $::balance_cell -load_pins [list $head] -location $location \
        -buffer_name $prefix -net_name $prefix]
    set pad [get_full_name $pad]
    [output_net [[ord::get_db_block] findInst $pad]] setSigType CLOCK
    return $pad
}

proc pads_ahead {inst prefix} {
    set pads {}
    while {1} {
        set driver [[[clock_input $inst] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match "${prefix}*" [[$driver getInst] getName]]} break
        set inst [$driver getInst]
        lappend pads $inst
    }
    return $pads
}

proc change_pads {inst prefix count} {
    set pads [pads_ahead $inst $prefix]
    if {$count > 0} {
        set top [lindex [concat [list $inst] $pads] end]
        set head [pin_name [clock_input $top]]
        unset_dont_touch [$top getName]
        for {set added 0} {$added < $count} {incr added} {
            set pad [pad_ahead $head [inst_location $inst] $prefix]
            set head "$pad/A"
        }
        set_dont_touch [$top getName]
        foreach pad [pads_ahead $inst $prefix] {
            set_dont_touch [$pad getName]
        }
    } elseif {$count < 0} {
        set names [lmap pad [lrange $pads 0 [expr {-$count - 1}]] {$pad getName}]
        foreach name $names {
            unset_dont_touch $name
        }
        remove_buffers {*}$names
    }
}

# CLOCK BALANCE ON ROUTED WIRES
# Each step counts whole delay buffers from the arrivals at hand, at the slow
# corner, in steps of the buffers' own mean delay.
proc pad_delay {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_balance* [$inst getName]]} {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/X] arrival_max_rise] -
                                  [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock balance: no delay buffers to measure"
    }
    return [expr {$sum / $count}]
}

# Every band's latest register comes within a quarter of a buffer above, or
# three quarters below, the latest band's, after each band has given up what
# buffers it can.
proc balance_band_pads {step} {
    set bands {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_band[0-9]+$} [$inst getName]]} {
            set pins [register_pins [output_net $inst]]
            if {[llength $pins]} {
                dict set bands $inst [list [lindex [arrival_range $pins] 1] [llength [pads_ahead $inst clock_balance]]]
            }
        }
    }
    set target [tcl::mathfunc::max {*}[lmap {inst band} $bands {
        lassign $band latest count
        expr {$latest - $count * $step}
    }]]
    dict for {inst band} $bands {
        lassign $band latest count
        set change [expr {max(-$count, int(floor(($target + $step / 4.0 - $latest) / $step)))}]
        change_pads $inst clock_balance $change
        puts [format "clock balance: %s latest %.3f ns, %d buffers, %+d" [$inst getName] $latest $count $change]
    }
}

# The branch of every register clock gate comes up within a quarter of a buffer of
# the latest register but pc, which the tree builder may leave short of the rest
# of its band.
proc gate_branches {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $::clock_pin] getNet]
    set reference [loop_registers $clock_net]
    set others [lmap pin [register_pins $clock_net] {expr {$pin in $reference ? [continue] : $pin}}]
    set branches {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set pins [register_pins [$output getNet]]
        if {[llength $pins] && [lsearch -exact $reference [lindex $pins 0]] < 0} {
            dict set branches $inst $pins
        }
    }
    return [list [lindex [arrival_range $others] 1] $branches]
}

proc balance_gate_pads {step} {
    lassign [gate_branches] target branches
    set added 0
    dict for {inst pins} $branches {
        set latest [lindex [arrival_range $pins] 1]
        set count [llength [pads_ahead $inst clock_balance]]
        set change [expr {max(-$count, int(floor(($target + $step / 4.0 - $latest) / $step)))}]
        if {$change != 0} {
            change_pads $inst clock_balance $change
            puts [format "clock balance: %s latest %.3f ns, %d buffers, %+d" [$inst getName] $latest $count $change]
            incr added $change
        }
    }
    puts [format "clock balance: gate branches up to %.3f ns, %+d buffers" $target $added]
}

# pc as late as the latest other register.
proc balance_loop_pads {step} {
    set clock_net [[[ord::get_db_block] findBTerm $::clock_pin] getNet]
    set reference [loop_registers $clock_net]
    set common [common_driver $reference]
    set others [lmap pin [register_pins $clock_net] {expr {$pin in $reference ? [continue] : $pin}}]
    set latest [lindex [arrival_range $others] 1]
    set late_time [mean_arrival $reference]
    set count [llength [pads_ahead $common clock_late]]
    set change [expr {max(-$count, round(($latest - $late_time) / $step))}]
    change_pads $common clock_late $change
    puts [format "clock balance: pc at %.3f ns, latest other register %.3f ns, %d buffers, %+d" $late_time \
        $latest $count $change]
}

# The microcode SRAMs' clock pins early_clock_lead before pc.
proc balance_macro_pads {step} {
    set clock_net [[[ord::get_db_block] findBTerm $::clock_pin] getNet]
    set late_time [mean_arrival [loop_registers $clock_net]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_macro* [$inst getName]]} continue
        set pins [lmap iterm [[output_net $inst] getITerms] \
            {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
        set arrival [mean_arrival $pins]
        set count [llength [pads_ahead $inst clock_lead]]
        set change [expr {max(-$count, round(($late_time - $::early_clock_lead - $arrival) / $step))}]
        change_pads $inst clock_lead $change
        puts [format "clock balance: %s at %.3f ns, %.3f ns before pc, %d buffers, %+d" [join $pins {, }] \
            $arrival [expr {$late_time - $arrival}] $count $change]
    }
}

# The last cell ahead of each balanced point takes the size from trim_cells that
# brings its pins nearest their target. A size moves an arrival by 0.01 to
# 0.05 ns, where a buffer moves it by about 0.12 ns.
proc trim_arrival {inst pins target measure {cells {}}} {
    if {![llength $cells]} {
        set cells $::trim_cells
    }
    set name [$inst getName]
    unset_dont_touch $name
    set best {}
    foreach cell $cells {
        replace_cell $name $cell
        set error [expr {abs([$measure $pins] - $target)}]
        if {![llength $best] || $error < [lindex $best 1]} {
            set best [list $cell $error]
        }
    }
    replace_cell $name [lindex $best 0]
    set_dont_touch $name
    return [lindex $best 0]
}

proc latest_arrival {pins} {
    return [lindex [arrival_range $pins] 1]
}

proc trim_pads {} {
    set block [ord::get_db_block]
    set bands {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_band[0-9]+$} [$inst getName]]} {
            set pins [register_pins [output_net $inst]]
            if {[llength $pins]} {
                dict set bands $inst $pins
            }
        }
    }
    # The aim is the latest band without delay buffers, whose tree sets the latency.
    set natural {}
    dict for {inst pins} $bands {
        if {![llength [pads_ahead $inst clock_balance]]} {
            lappend natural [latest_arrival $pins]
        }
    }
    if {![llength $natural]} {
        set natural [dict values [dict map {inst pins} $bands {latest_arrival $pins}]]
    }
    set target [tcl::mathfunc::max {*}$natural]
    dict for {inst pins} $bands {
        set pads [pads_ahead $inst clock_balance]
        if {[llength $pads]} {
            set before [latest_arrival $pins]
            set cell [trim_arrival [lindex $pads end] $pins $target latest_arrival]
            puts [format "clock trim: %s from %.3f to %.3f ns, aim %.3f ns, %s" [$inst getName] $before \
                [latest_arrival $pins] $target $cell]
        }
    }

    lassign [gate_branches] gate_target branches
    dict for {inst pins} $branches {
        set pads [pads_ahead $inst clock_balance]
        if {[llength $pads]} {
            set cell [trim_arrival [lindex $pads end] $pins $gate_target latest_arrival]
            puts [format "clock trim: %s at %.3f ns, aim %.3f ns, %s" [$inst getName] [latest_arrival $pins] \
                $gate_target $cell]
        }
    }

    set clock_net [[$block findBTerm $::clock_pin] getNet]
    set reference [loop_registers $clock_net]
    set common [common_driver $reference]
    set others [lmap pin [register_pins $clock_net] {expr {$pin in $reference ? [continue] : $pin}}]
    set pads [pads_ahead $common clock_late]
    if {[llength $pads]} {
        set cell [trim_arrival [lindex $pads end] $reference [latest_arrival $others] mean_arrival]
        puts [format "clock trim: pc at %.3f ns, latest other register %.3f ns, %s" [mean_arrival $reference] \
            [latest_arrival $others] $cell]
    }

    set late_time [mean_arrival $reference]
    foreach inst [$block getInsts] {
        if {![string match clock_macro* [$inst getName]]} continue
        set pins [lmap iterm [[output_net $inst] getITerms] \
            {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
        set pads [pads_ahead $inst clock_lead]
        set target [expr {$late_time - $::early_clock_lead}]
        set cell [trim_arrival [lindex [concat [list $inst] $pads] end] $pins $target mean_arrival]
        if {[llength $pads]} {
            append cell ", " [trim_arrival $inst $pins $target mean_arrival $::macro_clock_cells]
        }
        puts [format "clock trim: %s %.3f ns before pc, %s" [join $pins {, }] \
            [expr {$late_time - [mean_arrival $pins]}] $cell]
    }
}
