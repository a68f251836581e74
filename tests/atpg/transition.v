module osier_apg (clk_pg, clk_ref, clk_ring, rst_pg_n, rst_ref_n, rst_ring_n, scan_en, scan_mode,
    fmt_ready, fmt_fail, fmt_valid, scan_in, scan_out);
 input clk_pg;
 input clk_ref;
 input clk_ring;
 input rst_pg_n;
 input rst_ref_n;
 input rst_ring_n;
 input scan_en;
 input scan_mode;
 input fmt_ready;
 input fmt_fail;
 output fmt_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire toggle;
 wire toggle_n;
 wire enable;
 wire enable_copy;
 wire held;
 wire held_n;
 wire gated_clk;
 wire observed;
 wire slow;
 wire crossing;
 wire sink;

 sg13g2_sdfrbpq_1 \u_core.toggle$_DFF_PN0_  (.Q(toggle),
    .CLK(clk_pg),
    .RESET_B(rst_pg_n),
    .SCD(scan_in[0]),
    .D(toggle_n),
    .SCE(scan_en));
 sg13g2_inv_1 \u_core.toggle_invert  (.A(toggle),
    .Y(toggle_n));
 sg13g2_sdfrbpq_1 \u_core.enable$_DFF_PN0_  (.Q(enable),
    .CLK(clk_pg),
    .RESET_B(rst_pg_n),
    .SCD(toggle),
    .D(fmt_ready),
    .SCE(scan_en));
 sg13g2_slgcp_1 \u_core.held_gate  (.GATE(toggle),
    .SCE(scan_en),
    .CLK(clk_pg),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_core.held$_DFFE_PN0P_  (.Q(held),
    .CLK(gated_clk),
    .RESET_B(rst_pg_n),
    .SCD(enable),
    .D(held_n),
    .SCE(scan_en));
 sg13g2_inv_1 \u_core.held_invert  (.A(held),
    .Y(held_n));
 sg13g2_buf_1 \u_core.observe_buffer  (.A(enable),
    .X(enable_copy));
 sg13g2_sdfrbpq_1 \u_core.u_test.observed[0]$_SDFF_PP0_  (.Q(observed),
    .CLK(clk_pg),
    .RESET_B(rst_pg_n),
    .SCD(held),
    .D(enable_copy),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.sink$_DFF_PN0_  (.Q(sink),
    .CLK(clk_pg),
    .RESET_B(rst_pg_n),
    .SCD(observed),
    .D(crossing),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.slow$_DFF_PN0_  (.Q(slow),
    .CLK(clk_ref),
    .RESET_B(rst_ref_n),
    .SCD(scan_in[1]),
    .D(fmt_fail),
    .SCE(scan_en));
 sg13g2_and2_1 \u_core.crossing_and  (.A(slow),
    .B(toggle),
    .X(crossing));
 sg13g2_buf_1 \u_core.out_buffer0  (.A(sink),
    .X(scan_out[0]));
 sg13g2_buf_1 \u_core.out_buffer1  (.A(slow),
    .X(scan_out[1]));
 sg13g2_buf_1 \u_core.valid_buffer  (.A(sink),
    .X(fmt_valid));
endmodule
