`timescale 1ns/1ps

module xcheck_tb;

  localparam real PG_PERIOD_NS = 7.5;
  localparam real REF_PERIOD_NS = 20.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_START_NS = 101.3;   // off every clock edge
  localparam real PG_RESET_NS = 30.0;
  localparam real REF_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 80.0;
  localparam real SETTLE_NS = 4 * RING_PERIOD_NS;
  localparam int  CHECK_CYCLES = 2000;
  localparam int  MAX_REPORTS = 20;

  // PORTS
  logic        clk_pg = 1'b0;
  logic        clk_ref = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_pg_n = 1'b1;
  logic        rst_ref_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        fmt_ready = 1'b1;
  logic        fmt_fail = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic        sync_in = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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

  // CLOCKS
  always #(PG_PERIOD_NS / 2.0) clk_pg = ~clk_pg;
  always #(REF_PERIOD_NS / 2.0) clk_ref = ~clk_ref;
  always #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;

  // RESETS
  // Every register starts unknown. The resets are asserted together and each is
  // released after its minimum low time.
  initial begin
    #(RESET_START_NS);
    rst_pg_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(PG_RESET_NS) rst_pg_n = 1'b1;
      #(REF_RESET_NS) rst_ref_n = 1'b1;
      #(RING_RESET_NS) rst_ring_n = 1'b1;
    join
  end

  // CONTROL OUTPUTS
  logic         checking = 1'b0;
  int           errors = 0;
  logic [7:0]   unknown_scan_out = 8'd0;
  logic [3:0]   unknown_cmd = '0;
  logic [17:0]  unknown_row = '0;
  logic [11:0]  unknown_col = '0;
  logic [63:0]  unknown_wdata = '0;
  logic [63:0]  unknown_expect = '0;
  logic [7:0]   unknown_mask = '0;
  logic [7:0]   unknown_ring_data = '0;

  function automatic logic [63:0] unknown_bits(input logic [63:0] value);
    logic [63:0] bits;
    for (int i = 0; i < 64; i++) bits[i] = $isunknown(value[i]);
    return bits;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0.2f ns: %s", $realtime, text);
  endfunction

  function automatic void check_outputs();
    if ($isunknown(fmt_valid)) report($sformatf("fmt_valid is %b", fmt_valid));
    if ($isunknown(fmt_cmp)) report($sformatf("fmt_cmp is %b", fmt_cmp));
    if ($isunknown(ring_out_frame)) report($sformatf("ring_out_frame is %b", ring_out_frame));
    if ($isunknown(scan_out)) begin
      if ((unknown_bits(scan_out) & ~unknown_scan_out) != 0)
        report($sformatf("scan_out is %b", scan_out));
      unknown_scan_out |= unknown_bits(scan_out);
    end

    // A beat on show, or a compare, must carry known data
    if (fmt_valid === 1'b1 && $isunknown({fmt_cmd, fmt_row, fmt_col, fmt_wdata}))
      report("a beat is shown with unknown command, address or write data");
    if (fmt_cmp === 1'b1 && $isunknown({fmt_expect, fmt_mask}))
      report("a compare is shown with unknown expected word or mask");

    if (fmt_valid !== 1'b1) begin
      unknown_cmd |= unknown_bits(fmt_cmd);
      unknown_row |= unknown_bits(fmt_row);
      unknown_col |= unknown_bits(fmt_col);
      unknown_wdata |= unknown_bits(fmt_wdata);
    end
    if (fmt_cmp !== 1'b1) begin
      unknown_expect |= unknown_bits(fmt_expect);
      unknown_mask |= unknown_bits(fmt_mask);
    end
    unknown_ring_data |= unknown_bits(ring_out_data);
  endfunction

  always @(clk_pg, clk_ref, clk_ring, fmt_valid, fmt_cmp, ring_out_frame, scan_out)
    if (checking) check_outputs();

  function automatic void list_unknown(input string name, input int width, input logic [63:0] bits);
    if (bits != 0) $display("  %s: %0d of %0d bits unknown", name, $countones(bits), width);
  endfunction

  // SEQUENCE
  initial begin
    #(RESET_START_NS + RING_RESET_NS + SETTLE_NS);
    $display("checking control outputs from %0.1f ns", $realtime);
    checking = 1'b1;
    check_outputs();
    repeat (CHECK_CYCLES) @(posedge clk_pg);
    checking = 1'b0;

    $display("data outputs seen unknown while not qualified:");
    list_unknown("fmt_cmd", 4, unknown_cmd);
    list_unknown("fmt_row", 18, unknown_row);
    list_unknown("fmt_col", 12, unknown_col);
    list_unknown("fmt_wdata", 64, unknown_wdata);
    list_unknown("fmt_expect", 64, unknown_expect);
    list_unknown("fmt_mask", 8, unknown_mask);
    list_unknown("ring_out_data", 8, unknown_ring_data);
    if (unknown_scan_out != 0)
      $display("scan_out bits unknown: %b", unknown_scan_out);

    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known for %0d clk_pg cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("x-check failed");
    end
    $finish;
  end

endmodule
