`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam int  MAX_LENGTH = 4096;    // a chain that shows nothing by then is broken
  localparam int  MARGIN = 64;
  localparam real PERIOD_NS = 40.0;
  localparam int  MAX_REPORTS = 20;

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

  // SHIFT CLOCKS
  // The three clocks toggle together, so every chain shifts on the same edge.
  always #(PERIOD_NS / 2.0) begin
    clk_pg = ~clk_pg;
    clk_ref = ~clk_ref;
    clk_ring = ~clk_ring;
  end

  int expected[CHAINS];
  int measured[CHAINS];
  int errors = 0;
  int longest = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // One shift: scan_out is read at the falling edge, before the next input is applied,
  // so data applied at step n is read at step n + length.
  task automatic step(input logic [7:0] data, output logic [7:0] seen);
    @(negedge clk_pg);
    seen = scan_out;
    scan_in = data;
  endtask

  // WALKING BIT
  // Each chain in turn gets one bit against a background of fill, and the bit must
  // come out of that chain alone, after exactly its length.
  task automatic walk(input logic fill, input int window);
    logic [7:0] seen;
    logic [7:0] background;
    int         arrival;

    background = {CHAINS{fill}};
    for (int k = 0; k < window; k++) step(background, seen);
    if (seen !== background)
      report($sformatf("after %0d shifts of %b, scan_out reads %b", window, fill, seen));

    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival = -1;
      step(background ^ (8'd1 << chain), seen);
      for (int k = 1; k <= window; k++) begin
        step(background, seen);
        for (int out = 0; out < CHAINS; out++) begin
          if (seen[out] === fill) continue;
          if (out == chain && arrival < 0 && seen[out] === !fill) begin
            arrival = k;
          end else begin
            report($sformatf("walking %b into chain %0d: scan_out[%0d] reads %b after %0d shifts",
                             !fill, chain, out, seen[out], k));
          end
        end
      end
      if (arrival < 0) begin
        report($sformatf("walking %b into chain %0d never reached scan_out[%0d]", !fill, chain, chain));
      end else if (measured[chain] < 0) begin
        measured[chain] = arrival;
      end else if (measured[chain] != arrival) begin
        report($sformatf("walking %b through chain %0d took %0d shifts, walking %b took %0d",
                         !fill, chain, arrival, fill, measured[chain]));
      end
    end
  endtask

  // REPEATED 0011
  // Every chain shifts the pattern at once, each with its own phase.
  function automatic logic pattern_bit(input int chain, input int index);
    return logic'(((index + chain) >> 1) & 1);
  endfunction

  task automatic flush_pattern(input int shifts);
    logic [7:0] seen;
    logic [7:0] data;
    int         compared = 0;

    for (int k = 0; k < shifts + longest; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) data[chain] = pattern_bit(chain, k);
      step(data, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k < measured[chain] || k - measured[chain] >= shifts) continue;
        compared++;
        if (seen[chain] !== pattern_bit(chain, k - measured[chain]))
          report($sformatf("0011 pattern: scan_out[%0d] reads %b at shift %0d, expected %b",
                           chain, seen[chain], k, pattern_bit(chain, k - measured[chain])));
      end
    end
    $display("0011 pattern: %0d bits compared", compared);
  endtask

  // SEQUENCE
  initial begin
    int window;
    int total;

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain])) begin
        report($sformatf("no expected length for chain %0d (+chain_length%0d)", chain, chain));
        expected[chain] = 0;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    window = longest + MARGIN;
    if (window > MAX_LENGTH) window = MAX_LENGTH;

    repeat (4) @(negedge clk_pg);
    walk(1'b0, window);
    walk(1'b1, window);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops measured, %0d expected", chain, measured[chain], expected[chain]);
      if (measured[chain] != expected[chain])
        report($sformatf("chain %0d measures %0d flops, the chain report gives %0d",
                         chain, measured[chain], expected[chain]));
      if (measured[chain] > longest) longest = measured[chain];
      total += measured[chain] > 0 ? measured[chain] : 0;
    end

    if (errors == 0) flush_pattern(longest + MARGIN);

    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops", CHAINS, total);
    end else begin
      $display("SCAN FLUSH FAIL: %0d errors", errors);
      $error("scan flush failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 40.0 * MAX_LENGTH);
    $display("SCAN FLUSH FAIL: timeout");
    $fatal(1, "scan flush timed out");
  end

endmodule
