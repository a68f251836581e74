// Write word from the background select, the write PRBS and the write pattern SRAM.
module apg_background
  import apg_pkg::*;
(
  input  logic        clk,
  input  logic        advance,
  input  logic        start,

  // CONFIGURATION
  input  logic [30:0] seed,
  input  logic [63:0] fixed0,
  input  logic [63:0] fixed1,
  input  logic        pattern_write,
  input  logic [7:0]  pattern_write_address,

  // STAGE 2
  input  logic        s2_valid,
  input  logic [2:0]  s2_background,
  input  logic [7:0]  pattern_index,    // Y[7:0] of stage 2

  // STAGE 3
  input  logic        s3_valid,
  input  logic [3:0]  s3_command,
  input  logic [2:0]  s3_background,
  input  logic        s3_reseed,

  // STAGE 4
  input  logic        s4_inserted,
  input  logic [2:0]  s4_background,
  input  logic        s4_dinv,
  input  logic [17:0] s4_x,
  input  logic [11:0] s4_y,
  input  logic        topology_invert,

  // PATTERN SRAM
  output logic        pattern_read,
  output logic [7:0]  pattern_address,
  input  logic [63:0] pattern_word,
  output logic [63:0] pattern_word_registered,  // for the memory BIST

  output logic [63:0] write_word
);

  // PATTERN READ
  // Only a PATTERN background uses the word
  assign pattern_read = advance & s2_valid & (s2_background == BG_PATTERN);
  assign pattern_address = pattern_write ? pattern_write_address : pattern_index;

  // WRITE PRBS
  // A reseed loads SEED ahead of the beat's own word. Only a WR beat with
  // the PRBS background takes the word and steps.
  logic [30:0] prbs_state;
  logic [30:0] prbs_current;
  logic        prbs_step;

  assign prbs_current = s3_reseed ? seed : prbs_state;
  assign prbs_step = s3_valid & (s3_command == CMD_WR) & (s3_background == BG_PRBS);

  always_ff @(posedge clk) begin
    if (start) begin
      prbs_state <= seed;
    end else if (advance) begin
      prbs_state <= prbs_step ? prbs_after_word(prbs_current) : prbs_current;
    end
  end

  // STAGE 4
  // The pattern word is registered beside its macro
  logic [63:0] s4_prbs;
  logic [63:0] s4_pattern;

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_prbs <= prbs_word(prbs_current);
      s4_pattern <= pattern_word;
    end
  end

  assign pattern_word_registered = s4_pattern;

  // WRITE WORD
  logic [63:0] word;

  assign word = background_word(s4_background, s4_x, s4_y, fixed0, fixed1, s4_prbs, s4_pattern);
  assign write_word = s4_inserted ? 64'd0 : (word ^ {64{s4_dinv ^ topology_invert}});

endmodule
