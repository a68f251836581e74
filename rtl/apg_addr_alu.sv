// X and Y address ALUs and the address stages that follow them.
module apg_addr_alu
  import apg_pkg::*;
(
  input  logic        clk,
  input  logic        advance,
  input  logic        start,

  // CONFIGURATION
  input  logic [17:0] x_base,
  input  logic [17:0] x_step,
  input  logic [11:0] y_base,
  input  logic [11:0] y_step,

  // INSTRUCTION ENTERING STAGE 1
  input  logic [2:0]  issue_xop,
  input  logic [2:0]  issue_yop,
  input  logic [17:0] issue_ximm,
  input  logic [11:0] issue_yimm,

  // ADDRESS STAGES
  output logic [17:0] s2_x,
  output logic [11:0] s2_y,
  output logic [17:0] s4_x,
  output logic [11:0] s4_y
);

  // STAGE 1
  // The raw fields are registered as they leave the microcode SRAM, and
  // the operation is decoded in the cycle after.
  logic [2:0]  s1_xop;
  logic [2:0]  s1_yop;
  logic [17:0] s1_ximm;
  logic [11:0] s1_yimm;

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_xop <= issue_xop;
      s1_yop <= issue_yop;
      s1_ximm <= issue_ximm;
      s1_yimm <= issue_yimm;
    end
  end

  // X AND Y
  // Every result is formed from registers, and the operation only selects
  // at the end, so that its decode runs beside the carry chains. Stage 2
  // holds the X and Y of the pattern, so an inserted beat carries them
  // unchanged.
  logic [17:0] x_plus_step;
  logic [17:0] x_minus_step;
  logic [17:0] x_plus_one;
  logic [17:0] x_minus_one;
  logic [17:0] x_next;
  logic [11:0] y_plus_step;
  logic [11:0] y_minus_step;
  logic [11:0] y_plus_one;
  logic [11:0] y_minus_one;
  logic [11:0] y_next;

  assign x_plus_step = s2_x + x_step;
  assign x_minus_step = s2_x - x_step;
  assign x_plus_one = s2_x + 18'd1;
  assign x_minus_one = s2_x - 18'd1;
  assign y_plus_step = s2_y + y_step;
  assign y_minus_step = s2_y - y_step;
  assign y_plus_one = s2_y + 12'd1;
  assign y_minus_one = s2_y - 12'd1;

  always_comb begin
    case (s1_xop)
      AOP_ADD_STEP: x_next = x_plus_step;
      AOP_SUB_STEP: x_next = x_minus_step;
      AOP_LOAD_BASE: x_next = x_base;
      AOP_LOAD_IMMEDIATE: x_next = s1_ximm;
      AOP_INCREMENT: x_next = x_plus_one;
      AOP_DECREMENT: x_next = x_minus_one;
      AOP_INVERT: x_next = ~s2_x;
      default: x_next = s2_x;
    endcase
    case (s1_yop)
      AOP_ADD_STEP: y_next = y_plus_step;
      AOP_SUB_STEP: y_next = y_minus_step;
      AOP_LOAD_BASE: y_next = y_base;
      AOP_LOAD_IMMEDIATE: y_next = s1_yimm;
      AOP_INCREMENT: y_next = y_plus_one;
      AOP_DECREMENT: y_next = y_minus_one;
      AOP_INVERT: y_next = ~s2_y;
      default: y_next = s2_y;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s2_x <= x_base;
      s2_y <= y_base;
    end else if (advance) begin
      s2_x <= x_next;
      s2_y <= y_next;
    end
  end

  // STAGES 3 AND 4
  logic [17:0] s3_x;
  logic [11:0] s3_y;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_x <= s2_x;
      s3_y <= s2_y;
      s4_x <= s3_x;
      s4_y <= s3_y;
    end
  end

endmodule
