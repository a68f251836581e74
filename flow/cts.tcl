source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input pins of a net, with their places in um.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads $iterm [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
        }
    }
    return $loads
}

proc centroid {loads} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {iterm x y} $loads {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# PORT BUFFERS
# Every port that switches meets a buffer first. The clock inputs are left to the
# tree.
buffer_ports
detailed_placement

# CLOCK STRUCTURE
set pin_net [[$block findBTerm $clock_pin] getNet]
lassign $root_gate gate_pattern gate_master
set gate {}
foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]] && [[$inst getMaster] getName] eq $gate_master} {
        lappend gate $inst
    }
}
if {[llength $gate] != 1} {
    error "root gate: found [llength $gate] instances of $gate_master"
}
set gated_net [[$gate findITerm GCLK] getNet]

set free_pins {}
foreach {iterm x y} [net_loads $pin_net] {
    if {[$iterm getInst] ne $gate} {
        lappend free_pins [pin_name $iterm]
    }
}
set gated_pins [lmap {iterm x y} [net_loads $gated_net] {pin_name $iterm}]
puts "clk_pg: [llength $free_pins] free-running sinks, [llength $gated_pins] gated sinks"

# REGISTER CLOCK GATES
# Every clock gate behind the root gate moves to the centroid of the registers that
# it drives, so that its own branch stays short, and its output gets a tree.
set register_gates {}
foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm GCLK] ne "NULL"} {
        lappend register_gates $inst
    }
}
set gate_nets {}
foreach inst $register_gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    lassign [centroid [net_loads $gate_net]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend gate_nets [$gate_net getName]
}
puts "clk_pg: [llength $register_gates] register clock gates placed at their registers"
detailed_placement

# RESET TREES
# Each reset leaves its synchronizer through the scan bypass mux. The buffers that
# repair put on that net are removed, the synchronizer moves to the centroid of the
# reset pins, and the tree is built anew from the pins up. A group takes at most
# leaf_fanout inputs within its level's span, and its buffer is sized for the pins
# and the wire that it drives. The tree's nets and buffers are then held. Repair
# sized 196 of the clk_pg tree's 206 buffers down to the smallest size in release
# 1.4, which left 0.70 ns at a buffer input (run 20).
proc reset_source {sync} {
    set block [ord::get_db_block]
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match "$sync.*_stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set stages [lindex [split [string range [$inst getName] [string length $sync]+1 end] \$] 0] $inst
        }
    }
    if {![dict exists $stages first_stage] || ![dict exists $stages second_stage]} {
        error "no two stages in $sync"
    }

    # Repair may have buffered the release flop's output ahead of the mux.
    set bypass {}
    set pending [list [[[dict get $stages second_stage] findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[$inst findITerm S] ne "NULL" && [[$iterm getMTerm] getName] eq "A0"} {
                lappend bypass $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $bypass] != 1} {
        error "$sync: found [llength $bypass] bypass muxes behind the release flop"
    }
    set reset_net [[$bypass findITerm X] getNet]
    return [list [dict get $stages first_stage] [dict get $stages second_stage] $bypass $reset_net]
}

proc net_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend buffers [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
        }
    }
    return $buffers
}

proc node_span {nodes} {
    set xs [lmap {pin x y} $nodes {set x}]
    set ys [lmap {pin x y} $nodes {set y}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_in_two {nodes} {
    set points [lmap {pin x y} $nodes {list $pin $x $y}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set cut [expr {[llength $points] / 2}]
    return [list [concat {*}[lrange $points 0 [expr {$cut - 1}]]] [concat {*}[lrange $points $cut end]]]
}

proc group_nodes {nodes span} {
    if {[llength $nodes] / 3 <= $::leaf_fanout && ($span <= 0 || [node_span $nodes] <= $span)} {
        return [list $nodes]
    }
    set points [lmap {pin x y} $nodes {list $pin $x $y}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set cut [expr {[llength $points] / 2}]
    return [concat [group_nodes [concat {*}[lrange $points 0 [expr {$cut - 1}]]] $span] \
        [group_nodes [concat {*}[lrange $points $cut end]] $span]]
}

# A buffer's load is its pins and a wire from the group's centroid to each of them.
proc reset_buffer_cell {nodes x y} {
    set load 0.0
    foreach {pin px py} $nodes {
        set pin_load $::reset_tree_gate_load
        if {[dict exists $::reset_tree_pin_load [lindex [split $pin /] end]]} {
            set pin_load [dict get $::reset_tree_pin_load [lindex [split $pin /] end]]
        }
        set load [expr {$load + $pin_load + $::reset_tree_wire_load * (abs($px - $x) + abs($py - $y))}]
    }
    foreach {cell limit} $::reset_tree_cells {
        if {$load <= $limit || $limit == 0} {
            return $cell
        }
    }
}

proc build_reset_tree {sync depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [reset_source $sync] first release bypass reset_net
    set removed [net_buffers $reset_net]
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }

    set nodes {}
    foreach {iterm x y} [net_loads $reset_net] {
        lappend nodes [pin_name $iterm] $x $y
    }
    lassign [centroid $nodes] sync_x sync_y
    foreach inst [list $first $release $bypass] {
        $inst setLocation [expr {round($sync_x * $dbu)}] [expr {round($sync_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }

    set level 0
    set top_nets {}
    set cells {}
    set buffers {}
    set nets [list [$reset_net getName]]
    set top 0
    while {[llength $nodes] > 3 && !$top} {
        set span [lindex [concat $::reset_tree_spans 0] [expr {min($level, [llength $::reset_tree_spans])}]]
        set parents {}
        set top_nets {}
        set groups [group_nodes $nodes $span]

        # A single buffer over nodes that span the die drove a wire whose far end
        # reached 0.47 ns at the sign-off's resistance. The top level then takes
        # two buffers, each over one half. Both stand at the middle of all the
        # nodes, beside the synchronizer, whose multiplexer would give a slow edge
        # on a long wire.
        if {[llength $groups] == 1 && [llength $nodes] > 3 && [node_span $nodes] > $::reset_tree_top_span} {
            set groups [split_in_two $nodes]
            set top 1
        }
        foreach group $groups {
            lassign [centroid [expr {$top ? $nodes : $group}]] x y
            set cell [reset_buffer_cell $group $x $y]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap {pin - -} $group {set pin}] \
                -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
            set name [get_full_name $buffer]
            lappend buffers $name
            lappend parents "$name/A" $x $y
            lappend nets [[[[$block findInst $name] findITerm X] getNet] getName]
            lappend top_nets [lindex $nets end]
            dict incr cells $cell
        }
        set nodes $parents
        incr level
        if {$level > $depth} {
            error "$sync: the reset tree needs more than $depth levels"
        }
    }
    lappend ::reset_top_nets {*}$top_nets
    foreach net $nets {
        set_dont_touch [get_nets $net]
    }
    foreach name $buffers {
        set_dont_touch $name
    }
    puts [format "%s reset: %d levels, %s, %d buffers removed, synchronizer at %.0f %.0f" $sync $level \
        [join [lmap {cell count} $cells {set _ "$count $cell"}] ", "] [llength $removed] $sync_x $sync_y]
}

set reset_top_nets {}
foreach {sync depth} $reset_trees {
    build_reset_tree $sync $depth
}
detailed_placement

# BANDS
# The macros stand flush with the west edge, and no clock layer crosses them from
# south to north, so a clock net with pins on both sides of a macro row is routed
# round the row's east end. Neither the tree builder nor the placement estimates
# see that detour, which added up to 0.5 ns at the latest registers (run 20).
# Every clock net with pins in more than one band is therefore split: a buffer in
# the east strip takes each band's pins, each band's tree is built apart, and the
# trunks and the nets between the band buffers run in the strip, clear of the
# macros.
set macro_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set spine_x [expr {$macro_east + $macro_halo + $trunk_strip_offset}]

proc band_of {y} {
    foreach {name low high} $::bands {
        if {$y - $::core_y < $high} {
            return $name
        }
    }
    return $name
}

# A net needs the split where the westmost pins of two of its bands lie on either
# side of a macro that reaches further east than both.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}]]
    }
}

proc crosses_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box east bottom top
        if {$top > min($y1, $y2) && $bottom < max($y1, $y2) && max($x1, $x2) < $east} {
            return 1
        }
    }
    return 0
}

# The pins of each band go to a buffer of their own in the east strip, at the
# middle of their rows, and so does each pin kept apart. Each band net keeps its
# band and the span of its pins' rows.
set band_spans {}
proc split_by_band {net prefix {apart {}}} {
    set groups {}
    set westmost {}
    foreach {iterm x y} [net_loads $net] {
        set band [band_of $y]
        set pin [pin_name $iterm]
        dict lappend groups [expr {$pin in $apart ? "$band $pin" : $band}] $pin $y
        if {![dict exists $westmost $band] || $x < [lindex [dict get $westmost $band] 0]} {
            dict set westmost $band [list $x $y]
        }
    }
    set crossing 0
    foreach {band1 pin1} $westmost {
        foreach {band2 pin2} $westmost {
            if {$band1 ne $band2 && [crosses_macro {*}$pin1 {*}$pin2]} {
                set crossing 1
            }
        }
    }
    if {!$crossing} {
        set band [expr {[dict size $groups] == 1 ? [lindex [dict keys $groups] 0] : ""}]
        set ys [concat {*}[lmap members [dict values $groups] {lmap {pin y} $members {set y}}]]
        dict set ::band_spans [$net getName] [list $band [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        return {}
    }
    set taps {}
    dict for {group members} $groups {
        set band [lindex $group 0]
        set ys [lmap {pin y} $members {set y}]
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set buffer [insert_buffer -buffer_cell $::band_cell -load_pins [lmap {pin y} $members {set pin}] \
            -location [list $::spine_x [expr {($low + $high) / 2.0}]] -buffer_name $prefix -net_name $prefix]
        set inst [$::block findInst [get_full_name $buffer]]
        set band_net [output_net $inst]
        $band_net setSigType CLOCK
        dict set ::band_spans [$band_net getName] [list $band $low $high]
        lappend taps $group $inst
    }
    return $taps
}

# Tree buffers below a net, down to the registers and gates.
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
                lappend found $inst
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

# A tree buffer that legalization put across a macro row goes back to its band, at
# the nearest row of its band's pins.
proc keep_in_bands {nets} {
    set moved 0
    foreach name $nets {
        lassign [dict get $::band_spans $name] band low high
        if {$band eq ""} continue
        foreach inst [tree_buffers [$::block findNet $name]] {
            lassign [$inst getLocation] x y
            set y [expr {$y / double($::dbu)}]
            if {[band_of $y] eq $band} continue
            set y [expr {min(max($y, $low), $high)}]
            $inst setLocation $x [expr {round($y * $::dbu)}]
            incr moved
        }
    }
    return $moved
}

proc place_in_bands {nets label} {
    set moved [keep_in_bands $nets]
    detailed_placement
    set left [keep_in_bands $nets]
    if {$left} {
        detailed_placement
    }
    puts "$label: $moved tree buffers moved back into their bands, $left after legalization"
}

# BALANCE
# Buffers go ahead of each band buffer, one a round, until its latest register
# at the slow corner is within balance_step of the latest band's at the start, so
# that the bands' latest registers line up. A chain that all the taps share takes
# the common part first.
proc balance_taps {taps label {target {}} {common {}}} {
    set heads {}
    set registers {}
    foreach tap $taps {
        set pins [register_pins [output_net $tap]]
        if {[llength $pins]} {
            dict set heads $tap "[$tap getName]/A"
            dict set registers $tap $pins
        }
    }
    set pads {}
    estimate_parasitics -placement
    set latest [dict map {tap pins} $registers {latest_arrival $pins}]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    if {$common ne ""} {
        set head "[$common getName]/A"
        while {$target - [tcl::mathfunc::max {*}[dict values $latest]] > $::balance_step && [llength $pads] < 40} {
            set pad [pad_ahead $head [inst_location $common] clock_balance]
            set head "$pad/A"
            lappend pads $pad
            estimate_parasitics -placement
            set latest [dict map {tap pins} $registers {latest_arrival $pins}]
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        set added 0
        dict for {tap time} $latest {
            if {$target - $time <= $::balance_step} continue
            set pad [pad_ahead [dict get $heads $tap] [inst_location $tap] clock_balance]
            dict set heads $tap "$pad/A"
            lappend pads $pad
            incr added
        }
        if {!$added} break
        estimate_parasitics -placement
        set latest [dict map {tap pins} $registers {latest_arrival $pins}]
    }
    foreach pad $pads {
        set_dont_touch $pad
    }
    dict for {tap pins} $registers {
        lassign [arrival_range $pins] earliest latest
        puts [format "%s: %s, %d registers from %.3f to %.3f ns" $label [$tap getName] [llength $pins] $earliest $latest]
    }
    puts [format "%s: %d buffers of %s to %.3f ns" $label [llength $pads] $::balance_cell $target]
    return $target
}

proc spine_y {taps} {
    set ys [lmap {band tap} $taps {expr {[lindex [$tap getLocation] 1] / double($::dbu)}}]
    return [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# GATE BRANCHES
# The branches behind the register clock gates are built first, so that the tree
# above them is balanced with their delays.
set_max_fanout $leaf_fanout [current_design]
set gate_tree_nets {}
set gate_taps {}
foreach name $gate_nets {
    set net [$block findNet $name]
    set taps [split_by_band $net clock_gate_band]
    if {[llength $taps]} {
        set driver [[$net getFirstOutput] getInst]
        $driver setLocation [expr {round($spine_x * $dbu)}] [expr {round([spine_y $taps] * $dbu)}]

        # The gate drives the spine to its taps through a strong buffer beside it.
        # On its own, the size-1 gate of the SRAM loads drove 178 fF of spine with
        # a slew of 1.12 ns, and the band trees were balanced to that branch.
        set drive [insert_buffer -buffer_cell $gate_drive_cell -net $name \
            -location [list $spine_x [spine_y $taps]] -buffer_name clock_gate_drive -net_name clock_gate_drive]
        set drive [$block findInst [get_full_name $drive]]
        [[$drive findITerm A] getNet] setSigType CLOCK
        set_dont_touch [$drive getName]
        lappend gate_taps [dict values $taps]
        foreach {band tap} $taps {
            lappend gate_tree_nets [[output_net $tap] getName]
        }
    } else {
        lappend gate_tree_nets $name
    }
}
puts "register clock gates: [llength $gate_taps] of [llength $gate_nets] split by band"
clock_tree_synthesis -clk_nets $gate_tree_nets \
    -buf_list $tree_cells -sink_clustering_size $leaf_fanout -max_skew $skew_aim
join_regions
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
place_in_bands $gate_tree_nets "gate branches"
foreach taps $gate_taps {
    balance_taps $taps "gate branch of [[[[lindex $taps 0] findITerm A] getNet] getName]"
}
detailed_placement

# TRUNKS
# The gated trunk is built by hand, from a buffer beside the root gate east along
# the sequencer channel and north through the east strip, to the middle of the
# band buffers. The free-running branch starts at a buffer beside the root gate,
# so that the clock port drives two short wires, and has a trunk of its own
# beside the gated one.
set gate_box [$gate getBBox]
set gate_x [expr {[$gate_box xMax] / double($dbu)}]
set gate_y [expr {[$gate_box yMin] / double($dbu)}]
create_ndr -name $trunk_rule -width *2 -spacing *2

# The top nets of the reset trees cross the die as well. At the sign-off's wire
# resistance the clk_pg tree's top net reached a buffer input with 0.48 ns, so they
# take the trunks' wide rule too.
foreach net $reset_top_nets {
    assign_ndr -ndr $trunk_rule -net $net
}

proc build_trunk {net from_x from_y to_x to_y first} {
    set points [list $from_x $from_y $to_x $from_y $to_x $to_y]
    set legs {}
    set length 0.0
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend legs [list $x1 $y1 $x2 $y2 $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {int(ceil($length / $::trunk_step))}]
    set stops {}
    if {$first} {
        set stops [list $from_x $from_y]
    }
    for {set stop 1} {$stop <= $count} {incr stop} {
        set along [expr {$stop * $length / $count}]
        foreach leg $legs {
            lassign $leg x1 y1 x2 y2 leg_length
            if {$along <= $leg_length + 1e-6} {
                set share [expr {$leg_length > 0 ? $along / $leg_length : 0.0}]
                lappend stops [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]
                break
            }
            set along [expr {$along - $leg_length}]
        }
    }

    # Each buffer goes in after the last, so the net itself ends as the spine that
    # holds the band buffers.
    set trunk {}
    foreach {x y} $stops {
        set buffer [insert_buffer -buffer_cell $::trunk_cell -net [$net getName] -location [list $x $y] \
            -buffer_name clock_trunk -net_name clock_trunk]
        set inst [$::block findInst [get_full_name $buffer]]
        lappend trunk $inst
        set input_net [[$inst findITerm A] getNet]
        $input_net setSigType CLOCK
        assign_ndr -ndr $::trunk_rule -net [$input_net getName]
    }
    assign_ndr -ndr $::trunk_rule -net [$net getName]
    foreach inst $trunk {
        set_dont_touch [$inst getName]
    }
    puts [format "trunk to %s: %d buffers of %s over %.0f um" [$net getName] [llength $trunk] $::trunk_cell $length]
}

set tap_net $gated_net
set gated_taps [split_by_band $tap_net clock_band]
build_trunk $tap_net $gate_x $gate_y $spine_x [spine_y $gated_taps] 1

set free_root [insert_buffer -buffer_cell $trunk_cell -load_pins $free_pins -location [list $gate_x $gate_y] \
    -buffer_name clock_free -net_name clock_free]
set free_root [$block findInst [get_full_name $free_root]]
set free_net [output_net $free_root]
$free_net setSigType CLOCK
set free_taps [split_by_band $free_net clock_band]
build_trunk $free_net $gate_x $gate_y $spine_x [spine_y $free_taps] 0
detailed_placement

# BAND BRANCHES
# The other clocks get trees from their ports, with the cells and aim that gave
# them 0.01 ns of skew in release 1.4.
set tree_nets {}
foreach {band tap} [concat $gated_taps $free_taps] {
    lappend tree_nets [[output_net $tap] getName]
}
set other_nets {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne $clock_pin} {
        lappend other_nets [[[$block findBTerm $name] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $tree_cells -sink_clustering_size $leaf_fanout -max_skew $skew_aim
clock_tree_synthesis -clk_nets $other_nets \
    -buf_list $port_tree_cells -sink_clustering_size $leaf_fanout -max_skew $port_skew_aim
join_regions
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
place_in_bands $tree_nets "band branches"
set band_target [balance_taps [dict values $gated_taps] "gated bands"]
balance_taps [dict values $free_taps] "free-running bands" $band_target
set_dont_touch [$free_root getName]
detailed_placement

# LOOP CLOCKS
# The next-address loop from the microcode SRAMs' read data to pc is the block's
# longest path. pc takes its clock as late as the latest register, and the SRAMs'
# clock pins take theirs early_clock_lead before pc (plan, Clock plan), from a net
# of pc's own clock path, so that launch and capture share all but their last
# cells. The tree builder takes A_BIST_CLK as a sink of its own, so it joins the
# net of A_CLK first.
proc remove_if_unloaded {net} {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

# Buffers go ahead of a pin, one at a time, while the measured pins come nearer
# to the target.
proc pad_to {head location pins target prefix} {
    set pads {}
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    while {$arrival < $target && [llength $pads] < 20} {
        set pad [pad_ahead $head $location $prefix]
        estimate_parasitics -placement
        set padded [mean_arrival $pins]
        if {$padded - $target > $target - $arrival} {
            remove_buffers $pad
            break
        }
        lappend pads $pad
        set head "$pad/A"
        set arrival $padded
    }
    foreach pad $pads {
        set_dont_touch $pad
    }
    return [list [llength $pads] $arrival]
}

set reference [loop_registers $gated_net]
set common [common_driver $reference]
set others [lmap pin [concat [register_pins $gated_net] [register_pins $free_net]] \
    {expr {$pin in $reference ? [continue] : $pin}}]
estimate_parasitics -placement
set latest [lindex [arrival_range $others] 1]
lassign [pad_to [pin_name [clock_input $common]] [inst_location $common] $reference $latest clock_late] \
    count late_time
puts [format "loop clocks: %d registers behind %s, %d buffers ahead of it, at %.3f ns (latest other register %.3f ns)" \
    [llength $reference] [$common getName] $count $late_time $latest]

set early_target [expr {$late_time - $early_clock_lead}]
foreach group $early_clock_macros {
    set pins {}
    set clock_net {}
    set pin_x 0.0
    set pin_y 0.0
    foreach inst_name $group {
        set inst [$block findInst $inst_name]
        foreach term_name [concat A_CLK $joined_clock_terms] {
            set iterm [$inst findITerm $term_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            if {$clock_net eq ""} {
                set clock_net [$iterm getNet]
            } elseif {[$iterm getNet] ne $clock_net} {
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $clock_net
                remove_if_unloaded $old_net
            }
            lappend pins [pin_name $iterm]
        }
        set box [[$inst findITerm A_CLK] getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $group]}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $group]}]
    }
    set buffer [insert_buffer -buffer_cell $macro_clock_cell -load_pins $pins -location [list $pin_x $pin_y] \
        -buffer_name clock_macro -net_name clock_macro]
    set buffer [$block findInst [get_full_name $buffer]]
    [output_net $buffer] setSigType CLOCK

    # The buffer takes the lowest net of pc's clock path with room under the fanout
    # limit from which its pins can still reach the target.
    set input [$buffer findITerm A]
    set leaf_net [$input getNet]
    set net [[clock_input $common] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] <= $leaf_fanout || $driver eq "NULL"} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            if {[mean_arrival $pins] <= $early_target + $balance_step || $driver eq "NULL"} break
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    remove_if_unloaded $leaf_net
    lassign [pad_to "[$buffer getName]/A" [list $pin_x $pin_y] $pins $early_target clock_lead] count arrival
    set_dont_touch [$buffer getName]
    puts [format "loop clocks: %s on %s with %d buffers ahead, at %.3f ns, %.3f ns before pc" \
        [join $pins {, }] [$net getName] $count $arrival [expr {$late_time - $arrival}]]
}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
guard_sram_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
join_regions
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
