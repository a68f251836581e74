source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc distance {x1 y1 x2 y2} {
    expr {hypot($x1 - $x2, $y1 - $y2)}
}

# UNIT REGISTERS
# A unit is a top-level instance, named by the first part of its registers'
# names. Its registers stand for its logic, which placement keeps around them.
set unit_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend unit_registers $unit [list $inst [um $x] [um $y]]
}

proc nearest_register {registers x y} {
    set best {}
    foreach entry $registers {
        lassign $entry inst rx ry
        set d [distance $x $y $rx $ry]
        if {![llength $best] || $d < [lindex $best 1]} {
            set best [list $entry $d]
        }
    }
    return [lindex $best 0]
}

proc centroid {registers} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $registers {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}

# A group is a name, a seed point in um and the placement group it joins.
set groups {}

proc nearest_group {x y} {
    set best {}
    foreach group $::groups {
        lassign $group name gx gy
        set d [distance $x $y $gx $gy]
        if {![llength $best] || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc add_group {x y placement_group reason} {
    set name [format "spare_g%02d" [llength $::groups]]
    lappend ::groups [list $name $x $y $placement_group]
    puts [format "%s at (%.1f, %.1f): %s" $name $x $y $reason]
}

# GROUP BY THE ROOT GATE
# The halt logic is the likeliest to change after tape-out, and its registers
# run on the free-running branch, so one group stands inside the gate
# controller's region by the root gate.
set region [$block findRegion $spare_gate_region]
if {$region eq "NULL"} {
    error "no region $spare_gate_region"
}
set box [lindex [$region getBoundaries] 0]
add_group [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [lindex [$region getGroups] 0] "inside region $spare_gate_region"

# GROUP BY THE MAILBOX
# The mailbox answer and the configuration read registers carry every register
# read, so a new or changed field is wired there.
set mailbox {}
foreach pattern $spare_mailbox_registers {
    foreach entry [concat {*}[dict values $unit_registers]] {
        if {[string match $pattern [[lindex $entry 0] getName]]} {
            lappend mailbox $entry
        }
    }
}
if {![llength $mailbox]} {
    error "no mailbox or configuration read register found"
}
lassign [centroid $mailbox] x y
lassign [nearest_register $mailbox $x $y] seed seed_x seed_y
add_group $seed_x $seed_y [$seed getGroup] "beside [llength $mailbox] mailbox and configuration read registers"

# GROUPS BY UNIT
# Every register of a unit must lie within spare_reach of a group. While some
# don't, a group is seeded at the uncovered register that has the most uncovered
# registers of its unit within reach.
set units [lsort -command {apply {{a b} {
    expr {[llength [dict get $::unit_registers $b]] - [llength [dict get $::unit_registers $a]]}
}}} [dict keys $unit_registers]]
foreach unit $units {
    while {1} {
        set uncovered {}
        foreach entry [dict get $unit_registers $unit] {
            if {[nearest_group [lindex $entry 1] [lindex $entry 2]] > $spare_reach} {
                lappend uncovered $entry
            }
        }
        if {![llength $uncovered]} break
        set best {}
        foreach entry $uncovered {
            lassign $entry inst x y
            set count 0
            foreach other $uncovered {
                if {[distance $x $y [lindex $other 1] [lindex $other 2]] <= $spare_reach} {
                    incr count
                }
            }
            if {![llength $best] || $count > [lindex $best 1]} {
                set best [list $entry $count]
            }
        }
        lassign [lindex $best 0] seed seed_x seed_y
        add_group $seed_x $seed_y [$seed getGroup] "$unit, [lindex $best 1] of [llength $uncovered] uncovered registers"
    }
}

# REACH
# The farthest register of each unit from its nearest group.
foreach unit $units {
    set worst 0.0
    foreach entry [dict get $unit_registers $unit] {
        set worst [expr {max($worst, [nearest_group [lindex $entry 1] [lindex $entry 2]])}]
    }
    puts [format "reach %-18s %5d registers, farthest %6.1f um from a group" $unit \
        [llength [dict get $unit_registers $unit]] $worst]
}

# FREE SITES
# The free stretches of each row, between placed cells, macros with their halo,
# placement blockages and the regions that a group does not join, in dbu.
set rows [lmap entry [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
}]] {lindex $entry 1}]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
set taken {}

proc take {x1 y1 x2 y2} {
    set first [expr {max(0, ($y1 - $::row_y0) / $::row_height)}]
    set last [expr {min([llength $::rows] - 1, ($y2 - 1 - $::row_y0) / $::row_height)}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend ::taken $row [list $x1 $x2]
    }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_stretches {row own_region} {
    set row_object [lindex $::rows $row]
    set box [$row_object getBBox]
    set intervals [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
    foreach region [$::block getRegions] {
        if {$region eq $own_region} continue
        foreach area [$region getBoundaries] {
            if {[$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
                lappend intervals [list [$area xMin] [$area xMax]]
            }
        }
    }
    set free {}
    set x [$box xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x1 x2
        if {$x1 > $x} {
            lappend free [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
    }
    if {[$box xMax] > $x} {
        lappend free [list $x [$box xMax]]
    }
    return $free
}

# The free site nearest to a point for a cell of the given width, searched over
# the rows within spare_search um.
proc nearest_site {x y width own_region} {
    set rows_each_side [expr {int($::spare_search * $::dbu / $::row_height)}]
    set centre [expr {($y - $::row_y0) / $::row_height}]
    set best {}
    for {set row [expr {max(0, $centre - $rows_each_side)}]} \
        {$row <= min([llength $::rows] - 1, $centre + $rows_each_side)} {incr row} {
        set row_y [expr {$::row_y0 + $row * $::row_height}]
        set origin [lindex [[lindex $::rows $row] getOrigin] 0]
        foreach stretch [free_stretches $row $own_region] {
            lassign $stretch x1 x2
            set x1 [expr {$origin + (($x1 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
            if {$x2 - $x1 < $width} continue
            set site_x [expr {min(max($x1, $origin + (($x - $origin) / $::site_width) * $::site_width), $x2 - $width)}]
            set cost [expr {hypot($site_x - $x, $row_y - $y)}]
            if {![llength $best] || $cost < [lindex $best 2]} {
                set best [list $site_x $row_y $cost]
            }
        }
    }
    if {![llength $best]} {
        error "no free site within $::spare_search um of ([um $x], [um $y])"
    }
    return $best
}

# CELLS
# Each cell of a group takes the free site nearest the seed, so that the group
# packs around it. Every input is tied low, which holds the flip-flops in reset,
# and every output is left open. The gates and ties are kept from repair.
lassign $spare_tie tie_name tie_pin
set tie_master [$db findMaster $tie_name]

set spare_count 0
set tie_count 0
foreach group $groups {
    lassign $group name seed_x seed_y placement_group
    set own_region [expr {$placement_group eq "NULL" ? "NULL" : [$placement_group getRegion]}]
    set cells {}
    foreach {master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name"
        }
        set kind [regsub {^sg13g2_} $master_name {}]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$index]
        }
    }

    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isClocked]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_[llength $ties]]
        set net [odb::dbNet_create $block ${name}_low_[llength $ties]]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    foreach inst [concat $cells $ties] {
        set width [[$inst getMaster] getWidth]
        lassign [nearest_site [expr {round($seed_x * $dbu)}] [expr {round($seed_y * $dbu)}] $width $own_region] x y
        $inst setOrient [[lindex $rows [expr {($y - $row_y0) / $row_height}]] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
        if {$placement_group ne "NULL"} {
            $placement_group addInst $inst
        }
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_count [llength $cells]
    incr tie_count [llength $ties]
}

# Every other cell is locked, so that legalization can only flip or nudge a spare.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_g* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# SPARE CELL REPORT
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} continue
    if {[regexp $spare_logic_exclude [$master getName]]} continue
    incr logic_cells
}
set report [open $::env(REPORTS)/spares.rpt w]
puts $report [format "groups %d, spare cells %d, tie cells %d, logic cells %d, spare share %.2f%%" \
    [llength $groups] $spare_count $tie_count $logic_cells [expr {100.0 * $spare_count / $logic_cells}]]
foreach group $groups {
    lassign $group name seed_x seed_y
    set moved 0.0
    foreach inst [$block getInsts] {
        if {![string match ${name}_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set moved [expr {max($moved, [distance [um $x] [um $y] $seed_x $seed_y])}]
    }
    puts $report [format "%s seed (%.1f, %.1f), farthest cell %.1f um" $name $seed_x $seed_y $moved]
}
close $report
puts [format "spares: %d groups, %d spare cells, %d tie cells" [llength $groups] $spare_count $tie_count]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
