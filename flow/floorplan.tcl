source [file join [file dirname [info script]] load.tcl]

# OUTLINE
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 um grid on every lower layer, which the
# platform's own Metal5 tracks miss.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
