// Read log and expected word, with the expect PRBS and the expect pattern SRAM.
module apg_expect
  import apg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        start,

  // CONFIGURATION
  input  logic [7:0]  latency,
  input  logic [30:0] seed,
  input  logic [63:0] fixed0,
  input  logic [63:0] fixed1,
  input  logic        pattern_write,
  input  logic [7:0]  pattern_write_address,

  // STAGE 1
  input  logic [7:0]  beat_number,
  input  logic        s1_valid,
  input  logic        s1_history,
  input  logic        history_next,

  // STAGE 4 LOG ENTRY
  input  logic        s4_valid,
  input  logic [17:0] s4_x,
  input  logic [11:0] s4_y,
  input  logic        topology_invert,
  input  logic        s4_dinv,
  input  logic [2:0]  s4_background,
  input  logic        s4_reseed,
  input  logic [7:0]  s4_mask,
  input  logic        s4_compare,

  // LOG SRAMS
  output logic        log_write,
  output logic [7:0]  log_write_address,
  output logic [63:0] log_write_data,      // bits 31:0 to the first macro
  output logic        log_read,
  output logic [7:0]  log_read_address,
  input  logic [63:0] log_read_data,
  output logic [63:0] log_read_registered,      // bits 44 to 0, for the memory BIST

  // PATTERN SRAM
  output logic        pattern_read,
  output logic [7:0]  pattern_address,
  input  logic [63:0] pattern_word,
  output logic [63:0] pattern_word_registered,  // for the memory BIST

  // EXPECTED WORD
  output logic [63:0] expected_word,
  output logic [7:0]  expected_mask,
  output logic        expected_compare
);

  // LOG WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_address <= 8'd0;
    end else if (log_write) begin
      log_write_address <= log_write_address + 8'd1;
    end
  end

  assign log_write = advance & s4_valid;
  assign log_write_data = {19'd0, s4_compare, s4_mask, s4_reseed, s4_background, s4_dinv, topology_invert, s4_y, s4_x};

  // LOG READ
  // The entry READ_LATENCY beats back is read as the beat enters stage 1,
  // and only for a beat whose history is kept, since no other beat uses it.
  assign log_read = advance & history_next;
  assign log_read_address = beat_number - latency;

  // STAGE 2
  logic        e2_history;
  logic [17:0] e2_x;
  logic [11:0] e2_y;
  logic        e2_topology;
  logic        e2_dinv;
  logic [2:0]  e2_background;
  logic        e2_reseed;
  logic [7:0]  e2_mask;
  logic        e2_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_history <= 1'b0;
    end else if (advance) begin
      e2_history <= s1_valid & s1_history;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_x <= log_read_data[17:0];
      e2_y <= log_read_data[29:18];
      e2_topology <= log_read_data[30];
      e2_dinv <= log_read_data[31];
      e2_background <= log_read_data[34:32];
      e2_reseed <= log_read_data[35];
      e2_mask <= log_read_data[43:36];
      e2_compare <= log_read_data[44];
    end
  end

  // EXPECT PRBS
  // A logged reseed loads SEED ahead of the compare's own word, whether or not the beat compares
  logic        compare;
  logic [30:0] prbs_state;
  logic [30:0] prbs_current;
  logic        prbs_step;

  assign compare = e2_history & e2_compare;
  assign prbs_current = (e2_history & e2_reseed) ? seed : prbs_state;
  assign prbs_step = compare & (e2_background == BG_PRBS);

  always_ff @(posedge clk) begin
    if (start) begin
      prbs_state <= seed;
    end else if (advance) begin
      prbs_state <= prbs_step ? prbs_after_word(prbs_current) : prbs_current;
    end
  end

  // PATTERN READ
  assign pattern_read = advance & compare;
  assign pattern_address = pattern_write ? pattern_write_address : e2_y[7:0];

  // STAGE 3
  logic        e3_compare;
  logic [17:0] e3_x;
  logic [11:0] e3_y;
  logic        e3_invert;
  logic [2:0]  e3_background;
  logic [7:0]  e3_mask;
  logic [30:0] e3_prbs_state;

  // STAGE 4
  // The pattern word is registered beside its macro
  logic        e4_compare;
  logic [17:0] e4_x;
  logic [11:0] e4_y;
  logic        e4_invert;
  logic [2:0]  e4_background;
  logic [7:0]  e4_mask;
  logic [63:0] e4_prbs;
  logic [63:0] e4_pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_compare <= 1'b0;
      e4_compare <= 1'b0;
    end else if (advance) begin
      e3_compare <= compare;
      e4_compare <= e3_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e3_x <= e2_x;
      e3_y <= e2_y;
      e3_invert <= e2_dinv ^ e2_topology;
      e3_background <= e2_background;
      e3_mask <= e2_mask;
      e3_prbs_state <= prbs_current;

      e4_x <= e3_x;
      e4_y <= e3_y;
      e4_invert <= e3_invert;
      e4_background <= e3_background;
      e4_mask <= e3_mask;
      e4_prbs <= prbs_word(e3_prbs_state);
      e4_pattern <= pattern_word;
    end
  end

  assign log_read_registered = {19'd0, e2_compare, e2_mask, e2_reseed, e2_background, e2_dinv, e2_topology, e2_y, e2_x};
  assign pattern_word_registered = e4_pattern;

  // EXPECTED WORD
  logic [63:0] word;

  assign word = background_word(e4_background, e4_x, e4_y, fixed0, fixed1, e4_prbs, e4_pattern);
  assign expected_word = e4_compare ? (word ^ {64{e4_invert}}) : 64'd0;
  assign expected_mask = e4_compare ? e4_mask : 8'd0;
  assign expected_compare = e4_compare;

endmodule
