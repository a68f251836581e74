source [file join [file dirname [info script]] load.tcl]

# SUPPLY CONNECTIONS
# The SRAM array supply joins the core supply, as the block has one rail pair.
add_global_connection -net $supply_power -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_power -pin_pattern {^VDD!$}
add_global_connection -net $supply_power -pin_pattern {^VDDARRAY!$}
add_global_connection -net $supply_ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run north to south on Metal4. Metal5 straps across each
# macro pick them up at every crossing and reach the TopMetal1 straps above. The
# cell area keeps Metal5 for signals, since its via pads to TopMetal1 would collide
# with straps between the rails.
set sram_masters {}
foreach {key master orient x y band} $macros {
    if {$master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
# An unconnected supply stops the flow here: every supply pin must sit on its own
# net, and each net must reach every pin through the grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $supply_power : $supply_ground}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
check_power_grid -net $supply_power
check_power_grid -net $supply_ground

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
