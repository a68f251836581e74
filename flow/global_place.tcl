source [file join [file dirname [info script]] load.tcl]

# GLOBAL PLACEMENT
# Timing weights the nets, but the buffers of its trial repairs are dropped again,
# because they would join no region and be placed outside the sequencer's.
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
