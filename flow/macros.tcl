set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
# Each macro is found by its master and by the wrapper instance in its name, and
# must be found exactly once.
set placed {}
foreach {key master orient x y band} $macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match "*$key.*" [$inst getName]] && [$inst getName] ne $key} continue
        lappend found $inst
    }
    if {[llength $found] != 1} {
        error "macro $key ($master): found [llength $found] instances"
    }
    set inst [lindex $found 0]
    set name [$inst getName]

    place_macro -macro_name $name -orientation $orient -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM

    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed $inst $orient $band
}

# Every macro instance of the netlist has a planned place.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $placed $inst] < 0} {
        error "macro [$inst getName] has no planned place"
    }
}

# LEGALITY
# An illegal macro stops the flow here: outside the core or its band, off the
# manufacturing grid, turned otherwise than planned, or overlapping another macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set band_box {}
foreach {band bottom top} $bands {
    dict set band_box $band [list [expr {round(($core_y + $bottom) * $dbu)}] [expr {round(($core_y + $top) * $dbu)}]]
}
foreach {inst orient band} $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [dict get $band_box $band] bottom top
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
        error "macro $name lies outside the $band band"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ne $orient} {
        error "macro $name is [$inst getOrient], planned $orient"
    }
    foreach {other - -} $placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# ROWS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach {x1 y1 x2 y2} $blockages {
    create_blockage -region [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}
foreach {x1 y1 x2 y2} $soft_blockages {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
        [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
    $blockage setSoft
}
