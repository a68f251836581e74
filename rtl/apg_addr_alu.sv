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
  // The operation is decoded into an addend, a carry and a load value on
  // entry, so that each adder of stage 1 starts from registers alone.
  logic [17:0] x_addend;
  logic        x_carry;
  logic        x_load;
  logic        x_invert;
  logic [17:0] x_load_value;
  logic [11:0] y_addend;
  logic        y_carry;
  logic        y_load;
  logic        y_invert;
  logic [11:0] y_load_value;

  always_ff @(posedge clk) begin
    if (advance) begin
      case (issue_xop)
        AOP_ADD_STEP: x_addend <= x_step;
        AOP_SUB_STEP: x_addend <= ~x_step;
        AOP_DECREMENT: x_addend <= '1;
        default: x_addend <= '0;
      endcase
      x_carry <= (issue_xop == AOP_SUB_STEP) | (issue_xop == AOP_INCREMENT);
      x_load <= (issue_xop == AOP_LOAD_BASE) | (issue_xop == AOP_LOAD_IMMEDIATE);
      x_invert <= (issue_xop == AOP_INVERT);
      x_load_value <= (issue_xop == AOP_LOAD_BASE) ? x_base : issue_ximm;

      case (issue_yop)
        AOP_ADD_STEP: y_addend <= y_step;
        AOP_SUB_STEP: y_addend <= ~y_step;
        AOP_DECREMENT: y_addend <= '1;
        default: y_addend <= '0;
      endcase
      y_carry <= (issue_yop == AOP_SUB_STEP) | (issue_yop == AOP_INCREMENT);
      y_load <= (issue_yop == AOP_LOAD_BASE) | (issue_yop == AOP_LOAD_IMMEDIATE);
      y_invert <= (issue_yop == AOP_INVERT);
      y_load_value <= (issue_yop == AOP_LOAD_BASE) ? y_base : issue_yimm;
    end
  end

  // X AND Y
  // Stage 2 holds the X and Y of the pattern, so an inserted beat carries them unchanged
  logic [17:0] x_sum;
  logic [11:0] y_sum;

  assign x_sum = s2_x + x_addend + {17'd0, x_carry};
  assign y_sum = s2_y + y_addend + {11'd0, y_carry};

  always_ff @(posedge clk) begin
    if (start) begin
      s2_x <= x_base;
      s2_y <= y_base;
    end else if (advance) begin
      s2_x <= x_invert ? ~s2_x : (x_load ? x_load_value : x_sum);
      s2_y <= y_invert ? ~s2_y : (y_load ? y_load_value : y_sum);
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
