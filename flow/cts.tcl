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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
# and the wire that it drives. The tree's nets are then held, so that later repair
# can size its buffers but never buffer its nets again.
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
        set load [expr {$load + [dict get $::reset_tree_pin_load [lindex [split $pin /] end]] +
                        $::reset_tree_wire_load * (abs($px - $x) + abs($py - $y))}]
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
    set cells {}
    set nets [list [$reset_net getName]]
    while {[llength $nodes] > 3} {
        set span [lindex [concat $::reset_tree_spans 0] [expr {min($level, [llength $::reset_tree_spans])}]]
        set parents {}
        foreach group [group_nodes $nodes $span] {
            lassign [centroid $group] x y
            set cell [reset_buffer_cell $group $x $y]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap {pin - -} $group {set pin}] \
                -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
            set name [get_full_name $buffer]
            lappend parents "$name/A" $x $y
            lappend nets [[[[$block findInst $name] findITerm X] getNet] getName]
            dict incr cells $cell
        }
        set nodes $parents
        incr level
        if {$level > $depth} {
            error "$sync: the reset tree needs more than $depth levels"
        }
    }
    foreach net $nets {
        set_dont_touch [get_nets $net]
    }
    puts [format "%s reset: %d levels, %s, %d buffers removed, synchronizer at %.0f %.0f" $sync $level \
        [join [lmap {cell count} $cells {set _ "$count $cell"}] ", "] [llength $removed] $sync_x $sync_y]
}

foreach {sync depth} $reset_trees {
    build_reset_tree $sync $depth
}
detailed_placement

# TRUNK
# The gated trunk is built by hand, from a buffer beside the root gate east along
# the channel, north through the east strip and on to the centroid of the gated
# sinks. The tree builder reaches the sinks from there with balanced branches.
lassign [centroid [net_loads $gated_net]] sink_x sink_y
set strip_x 0.0
foreach {key master orient x y band} $macros {
    if {$band ne "sequencer"} continue
    foreach inst [$block getInsts] {
        if {[string match "*$key.*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            set strip_x [expr {max($strip_x, [[$inst getBBox] xMax] / double($dbu))}]
        }
    }
}
set strip_x [expr {$strip_x + $macro_halo + $trunk_strip_offset}]
set gate_box [$gate getBBox]
set gate_x [expr {[$gate_box xMax] / double($dbu)}]
set gate_y [expr {[$gate_box yMin] / double($dbu)}]
set points [list $gate_x $gate_y $strip_x $gate_y $strip_x $sink_y $sink_x $sink_y]
puts [format "clk_pg trunk: gate %.0f %.0f, strip %.0f, sink centroid %.0f %.0f" $gate_x $gate_y $strip_x $sink_x $sink_y]

set legs {}
set length 0.0
foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend legs [list $x1 $y1 $x2 $y2 $leg]
    set length [expr {$length + $leg}]
}
set count [expr {int(ceil($length / $trunk_step))}]
set stops [list $gate_x $gate_y]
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

# Each buffer goes in after the last, so the gated net itself ends as the tap that
# holds the sinks.
create_ndr -name $trunk_rule -width *2 -spacing *2
set tap_net [$gated_net getName]
set trunk {}
foreach {x y} $stops {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $tap_net -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk $inst
    set net [[$inst findITerm A] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
foreach inst $trunk {
    set_dont_touch [$inst getName]
}
puts "clk_pg trunk: [llength $trunk] buffers of $trunk_cell over [format %.0f $length] um, tap net $tap_net"

# FREE-RUNNING BRANCH
# The branch starts beside the root gate, so that the clock port drives two short
# wires, and the tree builder buffers the way to the controller like any other.
set free_root [insert_buffer -buffer_cell $balance_cell -load_pins $free_pins -location [list $gate_x $gate_y] \
    -buffer_name clock_free -net_name clock_free]
set free_root [$block findInst [get_full_name $free_root]]
set free_net [[[$free_root findITerm X] getNet] getName]

# BRANCHES
# The other clocks get trees from their ports.
# The branches behind the register clock gates are built first, so that the tree
# above them is balanced with their delays.
set tree_nets [list $tap_net $free_net]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne $clock_pin} {
        lappend tree_nets [[[$block findBTerm $name] getNet] getName]
    }
}
set_max_fanout $leaf_fanout [current_design]
clock_tree_synthesis -clk_nets $gate_nets \
    -buf_list $tree_cells -sink_clustering_size $leaf_fanout -max_skew $skew_aim
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $tree_cells -sink_clustering_size $leaf_fanout -max_skew $skew_aim
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement

# BALANCE
# Buffers go ahead of the free-running branch, one at a time, until its mean
# arrival at the slow corner is within balance_step of that of the gated sinks.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set head [pin_name [$free_root findITerm A]]
set balance {}
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set gated_mean [mean_arrival $gated_pins]
    set free_mean [mean_arrival $free_pins]
    puts [format "balance %d: gated %.3f, free-running %.3f" $round $gated_mean $free_mean]
    if {$gated_mean - $free_mean < $balance_step} break
    set delay [insert_buffer -buffer_cell $balance_cell -load_pins [list $head] -location [list $gate_x $gate_y] \
        -buffer_name clock_balance -net_name clock_balance]
    set head "[get_full_name $delay]/A"
    lappend balance [get_full_name $delay]
}
foreach name $balance {
    set_dont_touch $name
    [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
}
detailed_placement

# EARLY MACRO CLOCKS
# The tree builder takes A_BIST_CLK of a listed macro as a sink of its own, so it
# is joined to the net of A_CLK first. The clock pins of each listed group of
# macros then get a buffer of their own beside them, whose input leaves the leaf
# net for the net that feeds it, up to the levels given, while that net has room
# under the fanout limit. A buffer left without loads is removed with its net.
proc remove_if_unloaded {net} {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

set macro_clock_buffers {}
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
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lappend macro_clock_buffers $buffer [lindex $pins 0]
    puts "early clock: [join $pins {, }] driven by [$buffer getName]"
}

# A move is made only where the pins' new arrival stays within the skew limit
# of the latest sink, less early_clock_margin for the routed wires.
estimate_parasitics -placement
set latest 0.0
foreach pin [concat $gated_pins $free_pins] {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
}
set earliest_allowed [expr {$latest - $skew_limit + $early_clock_margin}]
puts [format "early clock: latest sink %.3f ns, macro pins no earlier than %.3f ns" $latest $earliest_allowed]

for {set level 0} {$level < $early_clock_levels} {incr level} {
    foreach {buffer macro_pin} $macro_clock_buffers {
        set input [$buffer findITerm A]
        set leaf_net [$input getNet]
        set leaf_buffer {}
        foreach other [$leaf_net getITerms] {
            if {[$other isOutputSignal]} {
                set leaf_buffer [$other getInst]
            }
        }
        if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ni $tree_cells} {
            puts "early clock: $macro_pin stays on [$leaf_net getName], which no buffer of the tree drives"
            continue
        }
        set parent_net [[$leaf_buffer findITerm A] getNet]
        set parent_loads [llength [lsearch -all -inline -not [lmap other [$parent_net getITerms] {$other isInputSignal}] 0]]
        if {$parent_loads >= $leaf_fanout} {
            puts "early clock: $macro_pin stays on [$leaf_net getName], [$parent_net getName] has $parent_loads loads"
            continue
        }
        set own_delay [expr {[get_property [get_pins $macro_pin] arrival_max_rise] -
                             [get_property [get_pins [pin_name $input]] arrival_max_rise]}]
        set parent_arrival [get_property [get_pins [pin_name [$leaf_buffer findITerm A]]] arrival_max_rise]
        if {$parent_arrival + $own_delay < $earliest_allowed} {
            puts [format "early clock: %s stays on %s, it would arrive at %.3f ns from %s" $macro_pin \
                [$leaf_net getName] [expr {$parent_arrival + $own_delay}] [$parent_net getName]]
            continue
        }
        $input disconnect
        $input connect $parent_net
        remove_if_unloaded $leaf_net
        estimate_parasitics -placement
        puts [format "early clock: %s now on %s, at %.3f ns" $macro_pin [$parent_net getName] \
            [get_property [get_pins $macro_pin] arrival_max_rise]]
    }
}
foreach {buffer macro_pin} $macro_clock_buffers {
    set_dont_touch [$buffer getName]
}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
guard_sram_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
