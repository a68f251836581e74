# OUTLINE
# The core holds the macros (664,232 um2) and the cells after scan, estimated at
# 516,000 um2, at 53% utilization: (664,232 + 516,000) / 0.53 = 2.227 mm2. At 1.6:1
# that is 1,180 um wide and 1,888 um tall. The core is snapped to whole sites
# (0.48 um) and rows (3.78 um), 2,458 sites by 500 rows, and the die margins are
# chosen so that the die itself stays at 1.6:1 (1,190.40 x 1,904.64 um). The lower
# margin is a whole row, as the rows count from the die's origin.
set site CoreSite
set die_width 1190.40
set die_height 1904.64
set core_x 5.28
set core_y 7.56
set core_width 1179.84
set core_height 1890.00

# Utilization of cells and macros over the core, measured on the placed design
# after scan. The band is enforced once the outline is frozen.
set utilization_target 0.53
set utilization_band {0.51 0.55}
set outline_frozen 0

# ROUTING
# The specification allows signals on Metal1 to Metal5 and leaves TopMetal2 to the
# chip. Routing uses Metal2 to Metal5, as Metal1 holds the rails and the cells'
# pins.
set signal_layer_range {Metal1 Metal5}
set reserved_layers {TopMetal2}
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# Positions are the lower left corner in um from the core's origin. Every macro
# starts on a row boundary and is flush with the west core edge, but u_scr_col,
# which stands two halos east of u_scr_row. MX turns the pin edge north and R0
# leaves it south, so that each pair faces its pins into the channel between them.
set macro_halo 20.0
set macros {
    u_mc0     RM_IHPSG13_1P_256x64_c2_bm_bist MX   0.00    0.00 sequencer
    u_mc1     RM_IHPSG13_1P_256x64_c2_bm_bist R0   0.00  302.40 sequencer
    u_scr_row RM_IHPSG13_1P_256x32_c2_bm_bist MX   0.00  480.06 address
    u_scr_col RM_IHPSG13_1P_256x32_c2_bm_bist MX 456.96  480.06 address
    u_pat_wr  RM_IHPSG13_1P_256x64_c2_bm_bist MX   0.00  880.74 data_link
    u_pat_exp RM_IHPSG13_1P_256x64_c2_bm_bist R0   0.00 1099.98 data_link
    u_log0    RM_IHPSG13_2P_256x32_c2_bm_bist MX   0.00 1281.42 log
    u_log1    RM_IHPSG13_2P_256x32_c2_bm_bist R0   0.00 1519.56 log
}

# Bands run the full core width, south to north. Each boundary lies one halo from
# the nearest macro.
set bands {
    sequencer    0.00  441.18
    address    441.18  860.74
    data_link  860.74 1238.76
    log       1238.76 1676.53
    north     1676.53 1890.00
}

# Placement blockages over the gaps that are too narrow for useful logic: between
# the backs of u_mc1 and the lookup SRAMs, between the two lookup SRAMs, and between
# the backs of u_pat_exp and u_log0.
set blockages {
      0.00  421.18 893.60  480.06
    416.64  480.06 456.96  598.84
      0.00 1218.76 804.48 1281.42
}

# UNIT REGIONS
# The sequencer is held to the channel between the microcode SRAMs, whose
# sequencing fields (bits 22 to 41) and address pins lie between x 250 and 530.
# Its group holds the sequencer's own state, the loop reload registers that its
# counters load from, and every first register behind the SRAMs' outputs, which
# has about 1.5 ns after the access and must sit next to the macro. The logic
# before these registers and before the SRAMs' address and enable pins, back to
# the next registers, joins them. Pipeline stages 2 to 4 stay out, so that they
# move towards the units that read them. Boxes are x1 y1 x2 y2 from the core's
# origin.
set regions {
    sequencer {100.00 138.78 784.48 282.40}
}
set region_members {
    sequencer {
        registers {u_sequencer.* u_config.loop_reload*}
        except    {u_sequencer.s2_* u_sequencer.s3_* u_sequencer.s4_*}
        after     {u_mc0.u_macro/A_DOUT* u_mc1.u_macro/A_DOUT*}
        before    {u_mc0.u_macro/A_ADDR* u_mc0.u_macro/A_MEN u_mc0.u_macro/A_REN u_mc0.u_macro/A_WEN
                   u_mc1.u_macro/A_ADDR* u_mc1.u_macro/A_MEN u_mc1.u_macro/A_REN u_mc1.u_macro/A_WEN}
    }
}

# PINS
# Spans are along the edge, in um from the core's origin. Scan pins stay east of
# u_mc0, whose obstructions cover Metal1 to Metal4 along the south edge.
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_groups {
    reset_pg  west  {rst_pg_n}                                                    150 270
    link      east  {fmt_*}                                                       900 1200
    ring      north {ring_* sync_in clk_ref rst_ref_n clk_ring rst_ring_n}         20 1160
    scan      south {scan_*}                                                      820 1160
}

# The clk_pg pin is fixed in the middle of the sequencer channel, and the root gate
# stands in the row beside it, so that the gate is the first cell of the trunk.
set clock_pin clk_pg
set clock_pin_y 210.00
set root_gate {u_clock_control.u_root_gate.* sg13g2_slgcp_1}
set root_gate_x 9.60

# POWER GRID
# Metal1 rails follow the rows and reach TopMetal1 by via stacks. Metal5 straps run
# east to west across each macro and pick up its Metal4 supply pins, three pairs to a
# macro. TopMetal1 straps run north to south and are the block's supply pins.
# TopMetal2 is the chip's.
set supply_power VDD
set supply_ground VSS
set rail_width 0.44
set strap_m5_width 2.20
set strap_m5_pitch 40.00
set strap_m5_offset 10.00
set strap_tm1_width 2.20
set strap_tm1_pitch 60.48
set strap_tm1_offset 15.12

# PLACEMENT
set place_density 0.60

# SCAN
# Each flop takes its scan twin, which adds SCD and SCE and keeps every other pin.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# Chains 0 to 5 share the clk_pg flops, gated and free-running alike, since the root
# gate is held open in shift mode.
set scan_chains {
    0 clk_pg
    1 clk_pg
    2 clk_pg
    3 clk_pg
    4 clk_pg
    5 clk_pg
    6 clk_ref
    7 clk_ring
}
