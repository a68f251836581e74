module xt_case (clk, rst_n, d, a_in, q, a_out);
  input clk;
  input rst_n;
  input d;
  input a_in;
  output q;
  output a_out;
  wire launched;
  wire victim;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(launched));
  sg13g2_buf_1 victim_driver (.A(launched), .X(victim));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(victim), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 aggressor_driver (.A(a_in), .X(a_out));
endmodule
