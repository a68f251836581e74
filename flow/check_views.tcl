set views $::env(VIEWS)
set design $::env(DESIGN)
set part $::env(VIEW_PART)
set checks 0
set failures 0

proc report {check problems} {
    incr ::checks
    if {[llength $problems] == 0} {
        puts "PASS: $::part: $check"
        return
    }
    incr ::failures
    foreach problem [lrange $problems 0 9] {
        puts "FAIL: $::part: $check: $problem"
    }
    if {[llength $problems] > 10} {
        puts "FAIL: $::part: $check: [expr {[llength $problems] - 10}] more"
    }
}

# Runs a command and returns its faults. A name that matches nothing is only a
# warning of the timer, so the output is searched for those as well as for errors.
proc command_problems {command} {
    set problems {}
    set text ""
    set failed [catch {with_output_to_variable text $command} message]
    foreach line [split $text \n] {
        if {[regexp {^\[ERROR |^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]} {
            lappend problems $line
        }
    }
    if {$failed && [lsearch -regexp $problems {^\[ERROR }] < 0} {
        lappend problems $message
    }
    return $problems
}

proc read_view {command file} {
    if {![file isfile $file] || [file size $file] == 0} {
        return [list "$file is missing or empty"]
    }
    return [command_problems [list {*}$command $file]]
}

# Pins given as name and direction, against the netlist's ports.
proc pin_problems {pins} {
    if {![dict size $::ports]} {
        return [list "the netlist gave no ports to compare with"]
    }
    set problems {}
    dict for {name direction} $::ports {
        if {![dict exists $pins $name]} {
            lappend problems "no pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend problems "$name is [dict get $pins $name], the port is $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $::ports $name]} {
            lappend problems "pin $name is no port of the netlist"
        }
    }
    return $problems
}

# NETLIST
# The kit's LEF and Liberty are both read, so a cell missing from either is named.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}

set problems [read_view read_verilog $views/$design.v]
if {![llength $problems]} {
    set problems [command_problems [list link_design -no_black_boxes $design]]
}
set ports {}
if {![llength $problems]} {
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq ""} {
            lappend problems "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
        }
    }
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
}
if {$part eq "design" || [llength $problems]} {
    report "netlist links against the kit's cells and SRAMs" $problems
}

if {$part eq "design"} {
    # LEF
    set problems [read_view read_lef $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        lappend problems "no macro $design"
    }
    report "LEF reads" $problems

    if {$master ne "NULL"} {
        set pins {}
        set bare {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
            dict set pins [$mterm getName] $direction
            set gate {}
            if {[$mterm hasDefaultAntennaModel]} {
                set gate [[$mterm getDefaultAntennaModel] getGateArea]
            }
            if {$direction eq "input" && ![llength $gate]} {
                lappend bare "input [$mterm getName] has no gate area"
            }
            if {$direction eq "output" && ![llength [$mterm getDiffArea]]} {
                lappend bare "output [$mterm getName] has no diffusion area"
            }
        }
        report "LEF pins match the netlist's ports" [pin_problems $pins]
        report "LEF pins carry antenna areas" $bare
    }

    # SDC
    foreach mode $::env(VIEW_MODES) {
        if {[dict size $ports]} {
            set problems [read_view [list read_sdc -mode $mode] $views/${design}_$mode.sdc]
        } else {
            set problems [list "no linked netlist to read it on"]
        }
        report "SDC of $mode matches the netlist" $problems
    }
} else {
    # LIBERTY
    set library [file rootname $part]
    set problems [read_view read_liberty $views/$part]
    if {![llength $problems] && ![llength [get_libs -quiet $library]]} {
        lappend problems "no library $library in $part"
    }
    report "Liberty reads" $problems

    set pins {}
    if {[llength [get_lib_cells -quiet $library/$design]]} {
        foreach pin [get_lib_pins -quiet $library/$design/*] {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
        set problems [pin_problems $pins]
    } else {
        set problems [list "no cell $design in library $library"]
    }
    report "Liberty pins match the netlist's ports" $problems
}

if {$failures} {
    puts "check-views: $part: $failures of $checks checks failed"
    exit 1
}
puts "check-views: $part: $checks checks passed"
