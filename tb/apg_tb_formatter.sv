`timescale 1ns/1ps

import apg_tb_pkg::*;

class apg_tb_formatter;
  virtual apg_tb_if vif;
  int mode = LOW;
  int percent = 100;
  logic [31:0] state = 32'h1234_5678;
  bit valid_seen = 0;

  function new(virtual apg_tb_if vif, int seed);
    this.vif = vif;
    state = 32'(seed) * 32'h9E37_79B9 | 1;
  endfunction

  function int draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 100);
  endfunction

  function void set_mode(int new_mode, int new_percent);
    mode = new_mode;
    percent = new_percent;
  endfunction

  function void set_fail(logic level);
    vif.fmt_fail = level;
  endfunction

  // Ready changes at the falling edge, half a cycle ahead of the edge that samples it.
  task run();
    bit dice;
    vif.fmt_ready = 0;
    vif.fmt_fail = 0;
    forever begin
      @(negedge vif.clk_pg);
      dice = draw() < percent;
      case (mode)
        HIGH: vif.fmt_ready = 1;
        LOW: vif.fmt_ready = 0;
        RANDOM: vif.fmt_ready = dice;
        DROPS: vif.fmt_ready = vif.fmt_ready ? dice : 1'b1;
        AFTER_VALID: vif.fmt_ready = vif.fmt_valid === 1'b1 && dice;
        AFTER_VALID_LATE: vif.fmt_ready = valid_seen && dice;
        default: vif.fmt_ready = 0;
      endcase
      valid_seen = vif.fmt_valid === 1'b1;
    end
  endtask

endclass
