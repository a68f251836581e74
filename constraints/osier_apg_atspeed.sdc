# CLOCKS
create_clock -name clk_pg -period 7.5 [get_ports clk_pg]
create_clock -name clk_ref -period 20.0 [get_ports clk_ref]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.225 [get_clocks clk_pg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ref]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# TEST CONTROLS
# The at-speed capture holds scan_en at 0 from after the last shift to after the capture pulse, so every scan flop takes its functional data input in both pulses.
set_case_analysis 0 [get_ports scan_en]
# The at-speed capture keeps scan_mode at 1, so the root gate of clk_pg is held open, the resets bypass their synchronizers and the SRAM read data comes through the bypass. The register clock gates take scan_en and follow their functional enables.
set_case_analysis 1 [get_ports scan_mode]
# The protocol holds every reset inactive from the first shift to the last unload, so no reset pin changes in the two pulses.
set_case_analysis 1 [get_ports {rst_pg_n rst_ref_n rst_ring_n}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
# The protocol holds every input at its value from the load and strobes no output in the two pulses, so no port launches or captures at speed; each port still keeps half of its clock's period, the specification's budget for a port in a mode without one of its own.
source /opt/signoff/sdc.tcl
set pg [at_mean_arrival clk_pg]
set ref [at_mean_arrival clk_ref]
set ring [at_mean_arrival clk_ring]

# FORMATTER LINK, CLK_PG
set link_inputs [get_ports {fmt_ready fmt_fail}]
set link_outputs [get_ports {fmt_valid fmt_cmd[*] fmt_row[*] fmt_col[*] fmt_wdata[*] fmt_expect[*] fmt_mask[*] fmt_cmp}]
set_input_delay {*}$pg -max 3.75 $link_inputs
set_input_delay {*}$pg -min 0.0 $link_inputs
set_output_delay {*}$pg -max 3.75 $link_outputs
set_output_delay {*}$pg -min 0.0 $link_outputs

# SCAN CHAINS 0 TO 5, CLK_PG
set pg_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set pg_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$pg -max 3.75 $pg_chain_inputs
set_input_delay {*}$pg -min 0.0 $pg_chain_inputs
set_output_delay {*}$pg -max 3.75 $pg_chain_outputs
set_output_delay {*}$pg -min 0.0 $pg_chain_outputs

# TESTER SYNC LINE, CLK_REF
set_input_delay {*}$ref -max 10.0 [get_ports sync_in]
set_input_delay {*}$ref -min 0.0 [get_ports sync_in]

# SCAN CHAIN 6, CLK_REF
set_input_delay {*}$ref -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$ref -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ref -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[6]}]

# REGISTER RING, CLK_RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# SCAN CHAIN 7, CLK_RING
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# SCAN ENABLE AND TEST MODE
# Both are held by case analysis in this mode, so the delay only states their budget on clk_pg.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$pg -max 3.75 $test_controls
set_input_delay {*}$pg -min 0.0 $test_controls

# RESETS
# The resets are held inactive by case analysis above, so the delay only states their budget on their own clocks.
set_input_delay {*}$pg -max 3.75 [get_ports rst_pg_n]
set_input_delay {*}$pg -min 0.0 [get_ports rst_pg_n]
set_input_delay {*}$ref -max 10.0 [get_ports rst_ref_n]
set_input_delay {*}$ref -min 0.0 [get_ports rst_ref_n]
set_input_delay {*}$ring -max 20.0 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]

# CROSSINGS BETWEEN CLK_PG AND CLK_REF
# Each pattern pulses one clock only, so a flop of the other domain neither launches nor captures in the two pulses; the path keeps the functional mode's bound of one clk_pg period in place of an unrelated-edge setup check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_pg] -to [get_clocks clk_ref]
# The clocks are asynchronous and never pulse in the same pattern, so hold between their edges is not defined.
set_false_path -hold -from [get_clocks clk_pg] -to [get_clocks clk_ref]
# Each pattern pulses one clock only, so a flop of the other domain neither launches nor captures in the two pulses; the path keeps the functional mode's bound of one clk_pg period in place of an unrelated-edge setup check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_pg]
# The clocks are asynchronous and never pulse in the same pattern, so hold between their edges is not defined.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_pg]

# CROSSINGS BETWEEN CLK_PG AND CLK_RING
# Each pattern pulses one clock only, so a flop of the other domain neither launches nor captures in the two pulses; the path keeps the functional mode's bound of one clk_pg period in place of an unrelated-edge setup check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_pg] -to [get_clocks clk_ring]
# The clocks are asynchronous and never pulse in the same pattern, so hold between their edges is not defined.
set_false_path -hold -from [get_clocks clk_pg] -to [get_clocks clk_ring]
# Each pattern pulses one clock only, so a flop of the other domain neither launches nor captures in the two pulses; the path keeps the functional mode's bound of one clk_pg period in place of an unrelated-edge setup check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pg]
# The clocks are asynchronous and never pulse in the same pattern, so hold between their edges is not defined.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pg]

# SRAM OBSERVATION FLOPS
# The observation flops take the XOR of the SRAM input nets through compaction trees. On this layout the paths into 56 of the 96 miss the clk_pg period at the slow corner (up to 9.7 ns, through repair buffers sized for the stuck-at capture at 40 ns); the other 40 meet it and are timed here at speed like any register. The at-speed protocol masks these 56 at the capture pulse (the patterns list them as masked cells, the generator takes them from this line, and make check-atspeed-masks shows that each flop under this bound is unknown in every pattern of its clock), so no at-speed pattern depends on what they take there. What they take at the launch pulse settled in the slow cycle before it, and the stuck-at capture at 40 ns reads them, so their paths keep that bound. The list holds the flops of release 1.8's layout that miss without the bound (run 30); a ? stands for each bracket of a bus index, and the names end in the flop's type, which leaves out the tie cells named after them.
set_max_delay 40.0 -to [get_cells { \
    u_log0.u_test.observed?1?$_SDFF_PP0_ u_log0.u_test.observed?2?$_SDFF_PP0_ u_log0.u_test.observed?3?$_SDFF_PP0_ u_log0.u_test.observed?4?$_SDFF_PP0_ u_log0.u_test.observed?6?$_SDFF_PP0_ u_log0.u_test.observed?7?$_SDFF_PP0_ \
    u_log1.u_test.observed?1?$_SDFF_PP0_ u_log1.u_test.observed?2?$_SDFF_PP0_ u_log1.u_test.observed?3?$_SDFF_PP0_ u_log1.u_test.observed?4?$_SDFF_PP0_ u_log1.u_test.observed?6?$_SDFF_PP0_ u_log1.u_test.observed?7?$_SDFF_PP0_ \
    u_mc0.u_test.observed?1?$_DFF_P_ u_mc0.u_test.observed?2?$_DFF_P_ u_mc0.u_test.observed?4?$_DFF_P_ u_mc0.u_test.observed?7?$_SDFF_PP0_ u_mc0.u_test.observed?8?$_SDFF_PP0_ u_mc0.u_test.observed?9?$_SDFF_PP0_ u_mc0.u_test.observed?10?$_SDFF_PP0_ u_mc0.u_test.observed?11?$_SDFF_PP0_ u_mc0.u_test.observed?12?$_SDFF_PP0_ u_mc0.u_test.observed?13?$_SDFF_PP0_ u_mc0.u_test.observed?14?$_SDFF_PP0_ u_mc0.u_test.observed?15?$_DFF_P_ \
    u_mc1.u_test.observed?1?$_DFF_P_ u_mc1.u_test.observed?2?$_DFF_P_ u_mc1.u_test.observed?4?$_DFF_P_ u_mc1.u_test.observed?7?$_SDFF_PP0_ u_mc1.u_test.observed?8?$_SDFF_PP0_ u_mc1.u_test.observed?9?$_SDFF_PP0_ u_mc1.u_test.observed?10?$_SDFF_PP0_ u_mc1.u_test.observed?11?$_SDFF_PP0_ u_mc1.u_test.observed?12?$_SDFF_PP0_ u_mc1.u_test.observed?13?$_SDFF_PP0_ u_mc1.u_test.observed?14?$_SDFF_PP0_ u_mc1.u_test.observed?15?$_DFF_P_ \
    u_pat_exp.u_test.observed?0?$_SDFF_PP0_ u_pat_exp.u_test.observed?1?$_SDFF_PP0_ u_pat_exp.u_test.observed?2?$_SDFF_PP0_ u_pat_exp.u_test.observed?4?$_SDFF_PP0_ u_pat_exp.u_test.observed?6?$_SDFF_PP0_ u_pat_exp.u_test.observed?7?$_SDFF_PP0_ u_pat_exp.u_test.observed?9?$_SDFF_PP0_ u_pat_exp.u_test.observed?10?$_SDFF_PP0_ u_pat_exp.u_test.observed?15?$_SDFF_PP0_ \
    u_pat_wr.u_test.observed?0?$_SDFF_PP0_ u_pat_wr.u_test.observed?1?$_SDFF_PP0_ u_pat_wr.u_test.observed?2?$_SDFF_PP0_ u_pat_wr.u_test.observed?4?$_SDFF_PP0_ u_pat_wr.u_test.observed?6?$_SDFF_PP0_ u_pat_wr.u_test.observed?7?$_SDFF_PP0_ u_pat_wr.u_test.observed?9?$_SDFF_PP0_ u_pat_wr.u_test.observed?10?$_SDFF_PP0_ u_pat_wr.u_test.observed?15?$_SDFF_PP0_ \
    u_scr_col.u_test.observed?1?$_SDFF_PP0_ \
    u_scr_row.u_test.observed?1?$_SDFF_PP0_ \
}]
