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

# RESET TREE
# The reset leaves the synchronizer through its scan bypass mux. The buffers that
# repair put on that net are removed, the synchronizer moves to the centroid of the
# reset pins, and a tree of buffers is built from there by halving the pins along
# their longer side, with no driver above the fanout limit.
set stages {}
foreach inst [$block getInsts] {
    if {[string match "$pg_reset_sync.*_stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set stages [lindex [split [$inst getName] .\$] 1] $inst
    }
}
if {![dict exists $stages first_stage] || ![dict exists $stages second_stage]} {
    error "no two stages in $pg_reset_sync"
}
set release [dict get $stages second_stage]
set bypass {}
foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && [$inst findITerm S] ne "NULL"} {
        lappend bypass $inst
    }
}
if {[llength $bypass] != 1} {
    error "$pg_reset_sync: found [llength $bypass] cells behind the release flop"
}
set reset_net {}
foreach iterm [$bypass getITerms] {
    if {[$iterm isOutputSignal]} {
        set reset_net [$iterm getNet]
    }
}

set tree_buffers {}
set pending [list $reset_net]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend tree_buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
    }
}
if {[llength $tree_buffers]} {
    remove_buffers {*}$tree_buffers
}

set reset_loads [net_loads $reset_net]
lassign [centroid $reset_loads] reset_x reset_y
puts "clk_pg reset: [expr {[llength $reset_loads] / 3}] pins, [llength $tree_buffers] buffers removed, centroid [format %.0f $reset_x] [format %.0f $reset_y]"
foreach inst [list [dict get $stages first_stage] $release $bypass] {
    $inst setLocation [expr {round($reset_x * $dbu)}] [expr {round($reset_y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc split_loads {loads parts} {
    if {$parts <= 1} {
        return [list $loads]
    }
    set points [lmap {iterm x y} $loads {list $iterm $x $y}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $points] * $first / double($parts))}]
    return [concat [split_loads [concat {*}[lrange $points 0 [expr {$cut - 1}]]] $first] \
        [split_loads [concat {*}[lrange $points $cut end]] [expr {$parts - $first}]]]
}

proc build_reset_tree {loads} {
    set count [expr {[llength $loads] / 3}]
    if {$count <= $::leaf_fanout} {
        return 0
    }
    set parts [expr {min($::leaf_fanout, int(ceil($count / double($::leaf_fanout))))}]
    set buffers 0
    foreach group [split_loads $loads $parts] {
        lassign [centroid $group] x y
        insert_buffer -buffer_cell $::reset_tree_cell -load_pins [lmap {iterm - -} $group {pin_name $iterm}] \
            -location [list $x $y] -buffer_name reset_tree -net_name reset_tree
        incr buffers [expr {1 + [build_reset_tree $group]}]
    }
    return $buffers
}
puts "clk_pg reset: [build_reset_tree $reset_loads] buffers of $reset_tree_cell"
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
# is joined to the net of A_CLK first. Both pins then leave their driving buffer
# together for the net that feeds that buffer, up to the levels listed, while
# that net has room under the fanout limit. A buffer left without loads is
# removed with its net.
proc remove_if_unloaded {net} {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

foreach {pin_name levels} $early_clock_pins {
    lassign [split $pin_name /] inst_name term_name
    set inst [$block findInst $inst_name]
    set clock_net [[$inst findITerm $term_name] getNet]
    foreach joined $joined_clock_terms {
        set iterm [$inst findITerm $joined]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $clock_net} continue
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $clock_net
        remove_if_unloaded $old_net
        puts "early clock: $inst_name/$joined joins [$clock_net getName]"
    }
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

for {set level 0} {$level < 3} {incr level} {
    foreach {pin_name levels} $early_clock_pins {
        if {$level >= $levels} continue
        lassign [split $pin_name /] inst_name term_name
        set inst [$block findInst $inst_name]
        set leaf_net [[$inst findITerm $term_name] getNet]
        set iterms {}
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm getInst] eq $inst} {
                lappend iterms $iterm
            }
        }
        set leaf_buffer {}
        foreach other [$leaf_net getITerms] {
            if {[$other isOutputSignal]} {
                set leaf_buffer [$other getInst]
            }
        }
        if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ni $tree_cells} {
            error "$pin_name is not driven by a buffer of the tree"
        }
        set parent_net [[$leaf_buffer findITerm A] getNet]
        set parent_loads [llength [lsearch -all -inline -not [lmap other [$parent_net getITerms] {$other isInputSignal}] 0]]
        if {$parent_loads + [llength $iterms] - 1 >= $leaf_fanout} {
            puts "early clock: $pin_name stays on [$leaf_net getName], [$parent_net getName] has $parent_loads loads"
            continue
        }
        set parent_arrival [get_property [get_pins [pin_name [$leaf_buffer findITerm A]]] arrival_max_rise]
        if {$parent_arrival < $earliest_allowed} {
            puts [format "early clock: %s stays on %s, %s arrives at %.3f ns" $pin_name [$leaf_net getName] \
                [$parent_net getName] $parent_arrival]
            continue
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $parent_net
        }
        remove_if_unloaded $leaf_net
        puts "early clock: $pin_name and [expr {[llength $iterms] - 1}] more pins now on [$parent_net getName]"
    }
}

detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
