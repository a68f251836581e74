source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# SWAP
# A scan twin has more pins than its flop, so the flop is rebuilt under its own
# name with every connection, and its SCE joins the scan enable. SCD stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[string match sg13g2_df* $master_name]} {
            error "flop [$inst getName] ($master_name) has no scan twin"
        }
        continue
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
if {!$swapped} {
    error "no flop was swapped for its scan twin"
}
puts "scan_insert: $swapped flops swapped for their scan twins"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
