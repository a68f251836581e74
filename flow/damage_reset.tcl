source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
if {$::env(RESET_DAMAGE) eq "string"} {
    # A string of buffers ahead of one reset pin on a tree's net, as a repair that
    # buffers a reset net again would leave it.
    set target {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm RESET_B] eq "NULL"} continue
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL" && [string match reset_tree* [$net getName]]} {
            set target "[$inst getName]/RESET_B"
            break
        }
    }
    if {$target eq ""} {
        error "no reset pin on a tree net"
    }
    set box [[$block findInst [lindex [split $target /] 0]] getBBox]
    set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    for {set count 0} {$count < $::env(STRING_LENGTH)} {incr count} {
        unset_dont_touch [get_nets -of_objects [get_pins $target]]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $target] -location $location \
            -buffer_name reset_string -net_name reset_string
    }
    set damage "$::env(STRING_LENGTH) buffers ahead of $target"
} else {
    # Every tree buffer at the smallest size, as repair left release 1.4's tree.
    set count 0
    foreach inst [$block getInsts] {
        if {![string match reset_tree* [$inst getName]]} continue
        unset_dont_touch [$inst getName]
        replace_cell [$inst getName] sg13g2_buf_1
        incr count
    }
    set damage "$count tree buffers at sg13g2_buf_1"
}
remove_fillers
detailed_placement

# The new nets have no wires, so all wires go and the check estimates them.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "damage: $damage"
write_db $::env(OUTPUT_DB)
