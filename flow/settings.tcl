# OUTLINE
# The core is sized from the placed, scan-inserted design before the clock tree,
# with 316,032 um2 of cells and 664,232 um2 of macros: 980,264 / 0.53 = 1,849,555
# um2. At 1.6:1 that is 1,075.2 by 1,720.3 um, snapped to 2,239 sites of 0.48 um
# and 455 rows of 3.78 um (1,074.72 by 1,719.90 um, 53.0%). The core starts on the
# 0.48 by 0.42 um pin grid, and the die around it keeps 1.6:1 on the 5 nm grid.
set site CoreSite
set die_width 1085.30
set die_height 1736.48
set core_x 5.28
set core_y 7.56
set core_width 1074.72
set core_height 1719.90

# Utilization of cells and macros over the core, measured on the placed design
# after scan. The outline was sized for 53% at RTL freeze. Release 1.2 replaced
# the enable multiplexers of the rarely loaded registers by clock gates, so the
# same outline now holds less cell area. Release 1.8's test logic at the SRAMs adds
# about 24,000 um2 (1.3 points) in the fixed outline, so the band's top moves from
# 55% to 57%.
set utilization_target 0.53
set utilization_band {0.50 0.57}
set outline_frozen 1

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
    u_scr_row RM_IHPSG13_1P_256x32_c2_bm_bist MX   0.00  464.94 address
    u_scr_col RM_IHPSG13_1P_256x32_c2_bm_bist MX 456.96  464.94 address
    u_pat_wr  RM_IHPSG13_1P_256x64_c2_bm_bist MX   0.00  846.72 data_link
    u_pat_exp RM_IHPSG13_1P_256x64_c2_bm_bist R0   0.00 1099.98 data_link
    u_log0    RM_IHPSG13_2P_256x32_c2_bm_bist MX   0.00 1262.52 log
    u_log1    RM_IHPSG13_2P_256x32_c2_bm_bist R0   0.00 1500.66 log
}

# Bands run the full core width, south to north. Each boundary lies one halo from
# the nearest macro. Facing pin edges keep 183.62 um (sequencer), 134.48 um (data)
# and 101.17 um (log) between them, and backs two halos and a row remainder. The
# data channel is the widest after the sequencer's, because about 550 nets of the
# two pattern SRAMs and their registers leave it through its east end. The north
# strip keeps 62 um of rows, because its ring node and refresh timer are small and
# the configuration registers are placed at their loads.
set bands {
    sequencer    0.00  441.18
    address    441.18  826.72
    data_link  826.72 1238.76
    log       1238.76 1657.63
    north     1657.63 1719.90
}

# Placement blockages over the gaps that are too narrow for useful logic: between
# the backs of u_mc1 and the lookup SRAMs, between the two lookup SRAMs, and between
# the backs of u_pat_exp and u_log0.
set blockages {
      0.00  421.18 893.60  464.94
    416.64  464.94 456.96  583.72
      0.00 1218.76 804.48 1262.52
}

# A soft blockage keeps the global placer out of the data channel, which it would
# fill with logic from all over the die. Every net of a cell there must leave
# through the channel's east end, and global routing overflowed there.
set soft_blockages {
      0.00 1005.50 784.48 1059.98
}

# UNIT REGIONS
# The sequencer is held to the channel between the microcode SRAMs, whose
# sequencing fields (bits 22 to 41) and address pins lie between x 250 and 530.
# Its group holds the sequencer's own state and every first register behind the
# SRAMs' outputs, which has about 1.5 ns after the access and must sit next to
# the macro. The logic before these registers and before the SRAMs' address and
# enable pins, back to the next registers, joins them. Pipeline stages 2 to 4
# stay out, so that they move towards the units that read them.
#
# The loop counters, their zero flags and compares, and the reload registers are
# kept apart. A counter moves one edge after its LOOP issues and reaches the
# next-address logic through three flags, whereas its 24 bits and those of its
# reload would all have to leave the channel, which has about 560 tracks across
# its open east end. The box spans the pin rows with about 60 um to spare on
# either side, because a box of the whole channel let the placer spread the
# next-address logic 400 um west of the read data pins. Boxes are x1 y1 x2 y2
# from the core's origin.
#
# The root gate's enable register and the logic before it stand beside the gate,
# so that the enable is a short net. Left to the placer they went to the
# controller near the middle, and a 1,785 um net from a size-1 flop reached the
# gate with a 1.7 ns transition at the slow corner. The registers that feed the
# enable stay with the controller, where their other loads are.
#
# The memory BIST controller is kept by the configuration registers, whose
# placement centre lay at about x 805 to 863, y 680 to 760 in releases 1.2 and
# 1.3, in the east strip between the lookup SRAMs' halo and the data band. Left
# to the placer, its control registers spread towards the collars, up to 700 um
# from the rest of the controller.
set regions {
    sequencer    {200.00 158.78 660.00 262.40}
    gate_control {  0.00 190.00  40.00 230.00}
    mbist        {800.00 610.00 1070.00 790.00}
}
set region_members {
    sequencer {
        registers {u_sequencer.*}
        except    {u_sequencer.s2_* u_sequencer.s3_* u_sequencer.s4_* u_mc0.u_collar.* u_mc1.u_collar.*}
        apart     {u_sequencer.loop_counter* u_sequencer.loop_zero* u_config.loop_reload*}
        after     {u_mc0.u_macro/A_DOUT* u_mc1.u_macro/A_DOUT*}
        before    {u_mc0.u_macro/A_ADDR* u_mc0.u_macro/A_MEN u_mc0.u_macro/A_REN u_mc0.u_macro/A_WEN
                   u_mc1.u_macro/A_ADDR* u_mc1.u_macro/A_MEN u_mc1.u_macro/A_REN u_mc1.u_macro/A_WEN}
    }
    mbist {
        registers {u_mbist.*}
        except    {}
        apart     {}
        after     {}
        before    {}
    }
    gate_control {
        registers {u_clock_control.gate_enable*}
        except    {}
        apart     {}
        after     {}
        before    {}
    }
}

# Each memory BIST collar is held to the first collar_depth um of rows in front
# of its macro's pin edge, which the sequencer box and the data channel's soft
# blockage leave free. Its capture registers then sit at the read data pins, and
# its compare beside them.
set collar_wrappers {u_mc0 u_mc1 u_scr_row u_scr_col u_pat_wr u_pat_exp u_log0 u_log1}
set collar_depth 20.0

# PINS
# Spans are along the edge, in um from the core's origin. Scan pins stay east of
# u_mc0, whose obstructions cover Metal1 to Metal4 along the south edge.
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_groups {
    reset_pg  west  {rst_pg_n}                                                    150 270
    link      east  {fmt_*}                                                       860 1200
    ring      north {ring_* sync_in clk_ref rst_ref_n clk_ring rst_ring_n}         20 1050
    scan      south {scan_*}                                                      820 1050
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

# CLOCK TREE
# The gated trunk runs east along the sequencer channel on Metal5 and north through
# the east strip on Metal4, with a buffer every trunk_step um, to the middle of the
# band buffers, and the free-running trunk runs beside it. Each band's pins of a
# clock net take a band_cell in the strip. Nets above the leaves keep to
# clock_layers.
set trunk_cell sg13g2_buf_16
set trunk_step 1600.0
set trunk_strip_offset 10.0                   ;# east of the macros' halo
set trunk_rule clock_trunk
set band_cell sg13g2_buf_8
set gate_drive_cell sg13g2_buf_16               ;# behind a register clock gate split by band
set clock_layers Metal4-Metal5
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_fanout 8                             ;# the library's fanout limit
set skew_aim 0.10
set port_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   ;# clk_ref and clk_ring
set port_skew_aim 0.15

# Band buffers get buffers ahead of them until their latest registers' arrivals
# are within balance_step of each other.
set balance_cell sg13g2_buf_2
set balance_step 0.05
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Useful skew: the next-address loop from the microcode SRAMs' read data to pc is
# the block's longest path, so these macros take their clock early_clock_lead
# before the mean of pc at the slow corner, as derived in the plan.
set early_clock_macros {u_mc0.u_macro u_mc1.u_macro}   ;# groups that share a buffer
set early_clock_reference {u_sequencer.pc*/CLK}
set early_clock_lead 0.42
set joined_clock_terms {A_BIST_CLK}             ;# shares the net of A_CLK and moves with it
set macro_clock_cell sg13g2_buf_8
set macro_clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# sizes the trim may give it

# Limits of the clock tree, and the release's bars in the clock report. The
# register spread counts register clock pins alone, without the macros' early
# clocks.
set insertion_limit 2.7
set skew_limit 0.6
set clock_insertion_bar 2.45
set clock_skew_bar 0.50
set clock_spread_bar 0.35

# RESET TREES
# Each synchronizer's reset is buffered anew from the centroid of its reset pins,
# with at most leaf_fanout inputs to a buffer. The leaves span at most 120 um (half
# perimeter) and the next level 400 um, so that no buffer drives a long wire to a
# few pins, and the levels above are bounded by fanout alone. The depth is the most
# buffers that the tree may put between the bypass mux and a reset pin.
set reset_trees {
    u_pg_reset_sync   4
    u_ref_reset_sync  3
    u_ring_reset_sync 3
    u_clock_control.u_reset_sync 3
}
set reset_tree_spans {120.0 400.0}
set reset_tree_top_span 800.0                  ;# above it the top level takes two buffers

# A buffer is sized for its load, which counts each pin and 0.18 fF for each um from
# the group's centroid to it (Metal2 to Metal4). Loads are in pF, the size's upper
# limit for a transition near 0.2 ns at the slow corner. The clk_ref and clk_ring
# resets also reach a few gate inputs, where the crossing registers are cleared at
# a clock edge, and such a pin counts as reset_tree_gate_load.
set reset_tree_wire_load 0.00018
set reset_tree_pin_load {RESET_B 0.0048 A 0.016}
set reset_tree_gate_load 0.005
set reset_tree_cells {
    sg13g2_buf_2  0.035
    sg13g2_buf_4  0.070
    sg13g2_buf_8  0.140
    sg13g2_buf_16 0
}

# The kit characterizes recovery and removal at reset transitions of 0.019 and
# 0.516 ns and then 1.263 ns. A reset pin or tree buffer input stays below the
# second point less the flow's slew margin of 20% at the slow corner.
set reset_transition_bar 0.41

# TIMING REPAIR
# Routed wires are read 12% heavier at the slow corner and 12% lighter at the fast
# one than the nominal extraction rules give them. The sign-off extraction gives a
# net above 400 ohm 1.75 to 2.1 times the resistance of the flow's rules (the median
# of each band of nets), at both corners, because it counts the vias. Left at 1,
# the ECO read a 1.4 mm SRAM read data net at 0.13 ns where sign-off found 0.22 ns.
set capacitance_spread {slow 1.12 fast 0.88}
set resistance_spread {slow 1.8 fast 1.8}

# SRAM inputs need up to 0.41 ns of hold at the fast corner, so hold is repaired to
# a margin. Limits are repaired with a margin before the detailed route, because the
# SRAMs' read data may drive only 64 fF and extracted wires come out heavier.
set hold_margin 0.10
set setup_margin 0.35
set slew_margin 20
# The SRAMs' inputs allow 0.595 ns at slow; a pin left above macro_input_slew
# gets a buffer of its own
set macro_input_slew 0.50
set macro_input_buffer sg13g2_buf_4
set cap_margin 20

# The SRAMs' fast Liberty is characterized at -55 C and the cells' at -40 C. From
# the fast to the typical view (80 C) an SRAM input's hold grows by 0.297 ns at
# most, and 15 C of that is 0.056 ns, so the SRAM clock pins take 0.06 ns of hold
# uncertainty more than the clocks' own 0.05 ns wherever hold is repaired.
set sram_hold_uncertainty 0.11
set sram_clock_pins {*.u_macro/A_CLK *.u_macro/B_CLK}

# GLOBAL ROUTING
# Capacity is held back most on Metal2, where the cells' pins crowd the tracks,
# which keeps the detailed router fast.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Free sites are filled with decap cells where they fit, largest first. Their
# Metal1 stays 0.13 um inside the cell edge and the router draws no Metal1 wire,
# so M1.b holds beside every cell of the library.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Up to eco_rounds rounds on the routed design. Limits keep a small margin there
# against the heavier wires of the slow corner. Setup is repaired there too while
# it keeps less than eco_setup_floor, because a new placement can leave a long
# adder path just above zero. Hold is repaired while it keeps less than
# eco_hold_floor, which stands above the sign-off's own spread, because the worst
# hold lies on SRAM data inputs whose fast Liberty is an estimate.
set eco_rounds 4
set pad_reach 40.0
set early_spread 0.25                         ;# 0.30 left a register spread of 0.38 ns after routing
set eco_hold_floor 0.08
set eco_setup_floor 0.34
set eco_setup_margin 0.40
set eco_cap_margin 5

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

# SPARE CELLS
# Groups of unused cells for metal-only changes after tape-out. A group holds
# what a small register field needs: two flip-flops of the design's kind with
# asynchronous reset, the common gates, a mux, two AND-OR gates and a strong
# buffer. Every register of a unit lies within spare_reach um of a group.
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_mux2_1    1
    sg13g2_a21o_1    2
    sg13g2_xor2_1    1
    sg13g2_buf_4     1
}
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8
set spare_reach 250.0
set spare_search 60.0
set spare_gate_region gate_control
set spare_mailbox_registers {u_clock_control.mailbox_* u_clock_control.access_* u_config.read_data*}
set spare_logic_exclude {^sg13g2_(buf|tie|dlygate|fill|decap|antenna)}
set spare_share_band {1.0 2.0}
