# The layout tool streams the final database with the cells' and SRAMs' layouts.
# The SRAMs' edge and corner cells of their bit kits are empty in the kit's GDS.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(FINAL_DB)

write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -layer_map $::env(PLATFORM_DIR)/sg13g2.map \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    -cells [concat $::env(STDCELL_GDS) $::env(SRAM_GDS)] $::env(FINAL_GDS)
