`timescale 1ns/1ps

module sdf_sample_tb;

  localparam int  CHAINS = 8;
  localparam int  INPUTS = 12;
  localparam int  OUTPUTS = 181;
  localparam int  WIDTH = 2 + 3 + 2 * CHAINS + INPUTS + OUTPUTS;
  localparam int  MAX_ROWS = 1 << 16;
  localparam int  MAX_REPORTS = 200;
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_NS = 0.0;
  localparam real STROBE_NS = 10.0;
  localparam real RISE_NS = 20.0;
  localparam real FALL_NS = 30.0;

  // PORTS
  logic        clk_pg = 1'b0;
  logic        clk_ref = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_pg_n = 1'b1;
  logic        rst_ref_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        fmt_ready = 1'b0;
  logic        fmt_fail = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic        sync_in = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire         fmt_valid;
  wire  [3:0]  fmt_cmd;
  wire  [17:0] fmt_row;
  wire  [11:0] fmt_col;
  wire  [63:0] fmt_wdata;
  wire  [63:0] fmt_expect;
  wire  [7:0]  fmt_mask;
  wire         fmt_cmp;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  osier_apg dut (.*);

  // Cell delays measured against the delay file
  sdf_sample_probe probe ();

  // Bit 0 is fmt_cmd[0], the script orders the expected outputs the same way
  wire [OUTPUTS-1:0] observed = {ring_out_frame, ring_out_data, fmt_wdata, fmt_valid, fmt_row,
                                 fmt_mask, fmt_expect, fmt_col, fmt_cmp, fmt_cmd};

  // VECTORS
  // One row a step: at_speed, scan_en, pulse (clk_ring, clk_ref, clk_pg), scan_in,
  // free inputs, expected scan_out, expected outputs, MSB first. The row after the
  // last one is all ones, so a file that was cut short is seen.
  logic [WIDTH-1:0] vectors [0:MAX_ROWS];
  real              gap_ns [3];
  int               compared = 0;
  int               errors = 0;

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("MISMATCH %s", text);
  endfunction

  task automatic set_clocks(input logic [2:0] pulse, input logic level);
    if (pulse[0]) clk_pg = level;
    if (pulse[1]) clk_ref = level;
    if (pulse[2]) clk_ring = level;
  endtask

  task automatic apply(input int row, output logic at_speed, output logic [2:0] pulse,
                       output logic [CHAINS-1:0] expect_scan, output logic [OUTPUTS-1:0] expect_out);
    logic             shift;
    logic [INPUTS-1:0] free;

    {at_speed, shift, pulse, scan_in, free, expect_scan, expect_out} = vectors[row];
    scan_en = shift;
    {sync_in, ring_in_frame, ring_in_data, fmt_ready, fmt_fail} = free;
  endtask

  // TESTER CYCLE
  // Inputs at 0, strobe at 10, the pulsed clocks high from 20 to 30
  task automatic tester_cycle(input int row);
    logic                at_speed;
    logic [2:0]          pulse;
    logic [CHAINS-1:0]   expect_scan;
    logic [OUTPUTS-1:0]  expect_out;

    #(INPUT_NS);
    apply(row, at_speed, pulse, expect_scan, expect_out);
    #(STROBE_NS - INPUT_NS);
    for (int c = 0; c < CHAINS; c++) begin
      if (expect_scan[c] === 1'bx) continue;
      compared++;
      if (scan_out[c] !== expect_scan[c])
        mismatch($sformatf("row %0d scan_out %0d expected %b seen %b at %0.3f ns",
                           row, c, expect_scan[c], scan_out[c], $realtime));
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      if (expect_out[j] === 1'bx) continue;
      compared++;
      if (observed[j] !== expect_out[j])
        mismatch($sformatf("row %0d output %0d expected %b seen %b at %0.3f ns",
                           row, j, expect_out[j], observed[j], $realtime));
    end
    #(RISE_NS - STROBE_NS);
    set_clocks(pulse, 1'b1);
    #(FALL_NS - RISE_NS);
    set_clocks(pulse, 1'b0);
    #(PERIOD_NS - FALL_NS);
  endtask

  // LAUNCH AND CAPTURE
  // Two pulses of the pattern's clock, GAP apart and high for half of it, the first
  // rising at 20. Nothing is strobed, and the step lasts whole tester cycles.
  task automatic at_speed_window(input int row);
    logic                at_speed;
    logic [2:0]          pulse;
    logic [CHAINS-1:0]   expect_scan;
    logic [OUTPUTS-1:0]  expect_out;
    real                 gap;
    real                 length;

    #(INPUT_NS);
    apply(row, at_speed, pulse, expect_scan, expect_out);
    gap = 0.0;
    for (int k = 0; k < 3; k++)
      if (pulse[k] && gap_ns[k] > gap) gap = gap_ns[k];
    length = PERIOD_NS * $ceil((RISE_NS + 1.5 * gap) / PERIOD_NS);
    #(RISE_NS - INPUT_NS);
    set_clocks(pulse, 1'b1);
    #(gap / 2.0);
    set_clocks(pulse, 1'b0);
    #(gap / 2.0);
    set_clocks(pulse, 1'b1);
    #(gap / 2.0);
    set_clocks(pulse, 1'b0);
    #(length - RISE_NS - 1.5 * gap);
  endtask

  // SEQUENCE
  initial begin
    string vector_file;
    int    rows;
    int    expect_bits;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("rows=%d", rows)
        || !$value$plusargs("expect_bits=%d", expect_bits) || !$value$plusargs("gap_pg_ns=%f", gap_ns[0])
        || !$value$plusargs("gap_ref_ns=%f", gap_ns[1]) || !$value$plusargs("gap_ring_ns=%f", gap_ns[2])) begin
      $display("SDF SAMPLE FAIL: +vectors, +rows, +expect_bits and +gap_pg_ns, +gap_ref_ns, +gap_ring_ns are needed");
      $fatal(1, "missing plusargs");
    end
    if (rows < 1 || rows > MAX_ROWS) begin
      $display("SDF SAMPLE FAIL: %0d rows, the bench holds 1 to %0d", rows, MAX_ROWS);
      $fatal(1, "row count");
    end
    $readmemb(vector_file, vectors, 0, rows);
    if (vectors[rows] !== '1) begin
      $display("SDF SAMPLE FAIL: %s does not hold %0d rows", vector_file, rows);
      $fatal(1, "vector file");
    end
    $display("%0d rows from %s, capture pulses %0.2f, %0.2f and %0.2f ns apart", rows, vector_file,
             gap_ns[0], gap_ns[1], gap_ns[2]);

    for (int row = 0; row < rows; row++) begin
      if (vectors[row][WIDTH-1]) at_speed_window(row);
      else tester_cycle(row);
    end

    if (errors == 0 && compared == expect_bits && compared > 0)
      $display("SDF SAMPLE PASS: %0d bits compared at %0.3f ns", compared, $realtime);
    else begin
      $display("SDF SAMPLE FAIL: %0d mismatches, %0d bits compared, %0d in the vectors",
               errors, compared, expect_bits);
      $error("sdf sample failed");
    end
    $finish;
  end

endmodule
