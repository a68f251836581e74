module glitch_case (clk, in_a, in_b, in_c, rst_n, q, agg_a, agg_b);
  input clk;
  input in_a;
  input in_b;
  input in_c;
  input rst_n;
  output q;
  output agg_a;
  output agg_b;
  wire victim_d;
  wire victim_clk;
  wire tie_lo;

  sg13g2_buf_1 u_drv_a (.A(in_a), .X(agg_a));
  sg13g2_buf_1 u_drv_b (.A(in_b), .X(agg_b));
  sg13g2_buf_1 u_hold (.A(in_c), .X(victim_d));
  sg13g2_buf_4 u_clock (.A(clk), .X(victim_clk));
  sg13g2_tielo u_tie (.L_LO(tie_lo));
  sg13g2_sdfrbpq_1 u_flop (.CLK(victim_clk), .D(victim_d), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(q));
endmodule
