`timescale 1ns/1ps

interface apg_tb_if;
  logic        clk_pg;
  logic        rst_pg_n;
  logic        clk_ref;
  logic        rst_ref_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        fmt_valid;
  logic        fmt_ready;
  logic [3:0]  fmt_cmd;
  logic [17:0] fmt_row;
  logic [11:0] fmt_col;
  logic [63:0] fmt_wdata;
  logic [63:0] fmt_expect;
  logic [7:0]  fmt_mask;
  logic        fmt_cmp;
  logic        fmt_fail;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        sync_in;
endinterface
