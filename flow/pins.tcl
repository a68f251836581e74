set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ENTRY
# The pin sits on a Metal3 track, and the gate on the row below the pin's height.
set track [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitchY]
set pin_y [expr {round(($core_y + $clock_pin_y) * $dbu / $track) * $track / double($dbu)}]
place_pin -pin_name $clock_pin -layer $pin_layer_horizontal -location [list 0 $pin_y] \
    -pin_size {0.72 0.20} -force_to_die_boundary

set found {}
lassign $root_gate gate_pattern gate_master
foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]] && [[$inst getMaster] getName] eq $gate_master} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    error "root gate: found [llength $found] instances of $gate_master"
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row [expr {int(floor($clock_pin_y / $row_height))}]
place_inst -name [[lindex $found 0] getName] -status FIRM \
    -orientation [expr {$row % 2 ? "MX" : "R0"}] \
    -location [list [expr {$core_x + $root_gate_x}] [expr {$core_y + $row * $row_height}]]

# GROUPS BY EDGE
# Every port but the clock belongs to exactly one group, and every group holds a
# port.
set edge_side {west left east right north top south bottom}
set grouped [dict create $clock_pin clock]
foreach {group edge patterns start end} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pin group $group matches no port"
    }
    foreach name $names {
        if {[dict exists $grouped $name]} {
            error "port $name is in pin groups [dict get $grouped $name] and $group"
        }
        dict set grouped $name $group
    }

    if {$edge in {west east}} {
        set offset $core_y
    } else {
        set offset $core_x
    }
    set region "[dict get $edge_side $edge]:[expr {$offset + $start}]-[expr {$offset + $end}]"
    set_io_pin_constraint -pin_names $names -region $region
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $grouped [$bterm getName]]} {
        error "port [$bterm getName] has no pin group"
    }
}

# PLACEMENT
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
