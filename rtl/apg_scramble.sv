// Logical to physical address scramble with row and column lookups.
module apg_scramble (
  input  logic            clk,
  input  logic            advance,

  // CONFIGURATION
  input  logic [29:0][4:0] select,        // row bits 0 to 17, then column bits 0 to 11
  input  logic            row_lookup,
  input  logic            column_lookup,
  input  logic            row_lookup_write,
  input  logic            column_lookup_write,
  input  logic [7:0]      lookup_write_address,

  // ADDRESS STAGES
  input  logic            s2_valid,
  input  logic [17:0]     s2_x,
  input  logic [11:0]     s2_y,
  input  logic            s4_inserted,

  // LOOKUP SRAMS
  output logic            row_read,
  output logic [7:0]      row_address,
  input  logic [31:0]     row_word,
  output logic [31:0]     row_word_registered,       // bits 31 and 7 to 0, for the memory BIST
  output logic            column_read,
  output logic [7:0]      column_address,
  input  logic [31:0]     column_word,
  output logic [31:0]     column_word_registered,

  // PHYSICAL ADDRESS
  output logic [17:0]     physical_row,
  output logic [11:0]     physical_column,
  output logic            topology_invert
);

  // BIT SELECTS
  logic [31:0] logical;
  logic [29:0] selected;

  assign logical = {2'b00, s2_y, s2_x};

  for (genvar i = 0; i < 30; i++) begin : g_select
    assign selected[i] = logical[select[i]];
  end

  // LOOKUP READS
  assign row_read = advance & s2_valid & row_lookup;
  assign column_read = advance & s2_valid & column_lookup;
  assign row_address = row_lookup_write ? lookup_write_address : selected[7:0];
  assign column_address = column_lookup_write ? lookup_write_address : selected[25:18];

  // STAGE 3
  logic [17:0] s3_row;
  logic [11:0] s3_column;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_row <= selected[17:0];
      s3_column <= selected[29:18];
    end
  end

  // STAGE 4
  // The lookup words are registered beside the macros. Only bits 31 and 7 to 0 are used.
  logic [17:0] s4_row;
  logic [11:0] s4_column;
  logic [7:0]  s4_row_low;
  logic [7:0]  s4_column_low;
  logic        s4_row_invert;
  logic        s4_column_invert;

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_row <= s3_row;
      s4_column <= s3_column;
      s4_row_low <= row_word[7:0];
      s4_column_low <= column_word[7:0];
      s4_row_invert <= row_word[31];
      s4_column_invert <= column_word[31];
    end
  end

  assign row_word_registered = {s4_row_invert, 23'd0, s4_row_low};
  assign column_word_registered = {s4_column_invert, 23'd0, s4_column_low};

  // PHYSICAL ROW AND COLUMN
  logic [17:0] row_mapped;
  logic [11:0] column_mapped;

  assign row_mapped = row_lookup ? {s4_row[17:8], s4_row_low} : s4_row;
  assign column_mapped = column_lookup ? {s4_column[11:8], s4_column_low} : s4_column;
  assign physical_row = s4_inserted ? 18'd0 : row_mapped;
  assign physical_column = s4_inserted ? 12'd0 : column_mapped;
  assign topology_invert = (row_lookup & s4_row_invert) ^ (column_lookup & s4_column_invert);

endmodule
