read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

# VIEW
# Rails and straps would hide the cells, so every metal layer is left out and the
# picture shows the macros, their halos and the placed cells.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 3.0 {*}$hidden $::env(PICTURE)
