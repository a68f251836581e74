// Fault bench of the memory BIST: one run started and read back over the ring.
`timescale 1ns/1ps

import apg_tb_pkg::*;

module mbist_fault_tb;

  localparam real PG_PERIOD_NS = 7.5;
  localparam real WATCHDOG_NS = 2_000_000.0;
  localparam int  POLL_LIMIT = 400;
  localparam logic [15:0] MBIST_CTRL = 16'h0040;
  localparam logic [15:0] MBIST_STATUS = 16'h0041;
  localparam logic [15:0] MBIST_FAIL = 16'h0042;

  apg_tb_if tif();
  apg_tb_ring_host ring;
  logic [7:0] scan_out;

  osier_apg dut (
    .clk_pg(tif.clk_pg),
    .rst_pg_n(tif.rst_pg_n),
    .clk_ref(tif.clk_ref),
    .rst_ref_n(tif.rst_ref_n),
    .clk_ring(tif.clk_ring),
    .rst_ring_n(tif.rst_ring_n),
    .fmt_valid(tif.fmt_valid),
    .fmt_ready(tif.fmt_ready),
    .fmt_cmd(tif.fmt_cmd),
    .fmt_row(tif.fmt_row),
    .fmt_col(tif.fmt_col),
    .fmt_wdata(tif.fmt_wdata),
    .fmt_expect(tif.fmt_expect),
    .fmt_mask(tif.fmt_mask),
    .fmt_cmp(tif.fmt_cmp),
    .fmt_fail(tif.fmt_fail),
    .ring_in_data(tif.ring_in_data),
    .ring_in_frame(tif.ring_in_frame),
    .ring_out_data(tif.ring_out_data),
    .ring_out_frame(tif.ring_out_frame),
    .sync_in(tif.sync_in),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // The controller's busy, the root gate's enable and the force of one collar's
  // compare bit, named for the design under test
  `include "mbist_design_probes.svh"

  int errors = 0;
  longint pg_edges = 0;
  longint busy_edges = 0;
  longint stopped_edges = 0;
  bit running = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR: %0t %s", $time, text);
  endfunction

  // The gate enable is a register of the free-running clock, so it is sampled at the
  // falling edge, where it decides whether the next rising edge passes the gate
  logic gate_open = 1'b1;

  always @(negedge tif.clk_pg) begin
    gate_open <= probe_gate;
  end

  always @(posedge tif.clk_pg) begin
    pg_edges++;
    if (probe_busy === 1'b1) begin
      busy_edges++;
      if (gate_open !== 1'b1)
        stopped_edges++;
    end
    if (running && (tif.fmt_valid !== 1'b0 || tif.fmt_cmp !== 1'b0))
      fail($sformatf("fmt_valid %b fmt_cmp %b during the run", tif.fmt_valid, tif.fmt_cmp));
  end

  task automatic finish(input bit done);
    if (ring.errors != 0)
      $display("ERROR: %0d ring errors", ring.errors);
    if (done && errors == 0 && ring.errors == 0)
      $display("MBIST RUN PASS");
    else
      $display("MBIST RUN FAIL");
    $finish;
  endtask

  // HALT AND RESTART
  // The run is halted a given number of clk_pg cycles after its start, by a CTRL.halt
  // write or a rising fmt_fail, held while its results are read twice, and restarted
  // by sync_in
  task automatic halt_run(input int after, input string source);
    logic [1:0]  result;
    logic [1:0]  cause;
    logic [31:0] status;
    logic [31:0] frozen;
    logic [31:0] failure;
    logic [31:0] later;
    longint      gated;
    int          polls;

    repeat (after) @(posedge tif.clk_pg);
    if (source == "ring") begin
      cause = 2'b10;
      ring.write(RING_CTRL, 32'd1);
    end else if (source == "fail") begin
      cause = 2'b01;
      @(negedge tif.clk_pg);
      tif.fmt_fail = 1;
    end else begin
      fail($sformatf("unknown halt source '%s'", source));
      return;
    end

    status = 0;
    for (polls = 0; polls < 8 && status[1] !== 1'b1; polls++) begin
      ring.access(1'b0, STATUS, 0, result, status);
      if (result !== OK)
        fail($sformatf("STATUS read in the halt answered %s", result_name(result)));
    end
    if (status[2:0] !== 3'b010 || status[11:10] !== cause)
      fail($sformatf("STATUS %08h in the halt, a closed gate and halt cause %b wanted", status, cause));
    gated = busy_edges - stopped_edges;

    ring.access(1'b0, MBIST_STATUS, 0, result, frozen);
    if (result !== OK)
      fail($sformatf("MBIST_STATUS read in the halt answered %s", result_name(result)));
    ring.access(1'b0, MBIST_FAIL, 0, result, failure);
    if (result !== OK)
      fail($sformatf("MBIST_FAIL read in the halt answered %s", result_name(result)));
    #(2000.0);
    ring.access(1'b0, MBIST_STATUS, 0, result, later);
    if (later !== frozen)
      fail($sformatf("MBIST_STATUS moved from %08h to %08h in the halt", frozen, later));
    if (busy_edges - stopped_edges != gated)
      fail($sformatf("%0d gated edges of the run in the halt", busy_edges - stopped_edges - gated));
    $display("MBIST_HALT_CYCLES %0d", gated);
    $display("MBIST_HALT_STATUS 0x%08h", frozen);
    $display("MBIST_HALT_FAIL 0x%08h", failure);

    tif.fmt_fail = 0;
    @(negedge tif.clk_ref);
    tif.sync_in = 1;
    repeat (2) @(negedge tif.clk_ref);
    tif.sync_in = 0;
  endtask

  // CLOCKS
  initial begin
    tif.clk_pg = 0;
    tif.clk_ref = 0;
    tif.clk_ring = 0;
    fork
      forever #(PG_PERIOD_NS / 2.0) tif.clk_pg = ~tif.clk_pg;
      begin
        #(1.3);
        forever #(REF_PERIOD / 2.0) tif.clk_ref = ~tif.clk_ref;
      end
      begin
        #(2.9);
        forever #(RING_PERIOD / 2.0) tif.clk_ring = ~tif.clk_ring;
      end
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        finish(0);
      end
    join_none
  end

  // SEQUENCE
  initial begin
    logic [1:0]  result;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] first_fail;
    logic [31:0] expected;
    bit          compare_test;
    bit          done;
    int          polls;
    int          halt_after;
    string       halt_source;
    longint      start_before;
    longint      start_after;
    longint      busy_before;
    longint      done_after;

    // Each reset starts with a falling edge, then is held beyond its minimum
    tif.rst_pg_n = 1;
    tif.rst_ref_n = 1;
    tif.rst_ring_n = 1;
    tif.sync_in = 0;
    tif.fmt_ready = 1;
    tif.fmt_fail = 0;
    tif.ring_in_data = 0;
    tif.ring_in_frame = 0;
    ring = new(tif);
    ring.judging = 1;
    fork
      ring.run();
    join_none
    #(10.0);
    tif.rst_pg_n = 0;
    tif.rst_ref_n = 0;
    tif.rst_ring_n = 0;
    #(2 * RING_RESET_NS);
    tif.rst_pg_n = 1;
    tif.rst_ref_n = 1;
    tif.rst_ring_n = 1;
    repeat (8) @(posedge tif.clk_ring);

    ring.read(RING_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ring ID %08h", data));

    if ($test$plusargs("stuck_compare")) begin
      force_compare();
      $display("COMPARE FORCED %s", compare_force_name);
    end

    // START
    compare_test = $test$plusargs("compare_test");
    start_before = pg_edges;
    ring.access(1'b1, MBIST_CTRL, {30'd0, compare_test, 1'b1}, result, data);
    start_after = pg_edges;
    if (result !== OK) begin
      fail($sformatf("MBIST_CTRL start answered %s", result_name(result)));
      finish(0);
    end
    running = 1;

    if ($value$plusargs("halt_after=%d", halt_after)) begin
      if (!$value$plusargs("halt_by=%s", halt_source))
        halt_source = "ring";
      halt_run(halt_after, halt_source);
    end

    // POLL
    done = 0;
    busy_before = start_after;
    for (polls = 0; polls < POLL_LIMIT && !done; polls++) begin
      longint poll_start;
      poll_start = pg_edges;
      ring.access(1'b0, MBIST_STATUS, 0, result, status);
      if (result !== OK) begin
        fail($sformatf("MBIST_STATUS read answered %s", result_name(result)));
        finish(0);
      end
      if (status[1] === 1'b1 && status[0] === 1'b0) begin
        done = 1;
        done_after = pg_edges;
      end else if (status[0] === 1'b1) begin
        busy_before = poll_start;
      end else begin
        fail($sformatf("MBIST_STATUS %08h: neither busy nor done", status));
        finish(0);
      end
    end
    running = 0;
    if (!done) begin
      fail($sformatf("the run is still busy after %0d polls", POLL_LIMIT));
      finish(0);
    end

    ring.access(1'b0, MBIST_FAIL, 0, result, first_fail);
    if (result !== OK)
      fail($sformatf("MBIST_FAIL read answered %s", result_name(result)));

    // RESULT
    $display("MBIST_STATUS 0x%08h", status);
    $display("MBIST_FAIL 0x%08h", first_fail);
    $display("MBIST_CYCLES_WINDOW %0d %0d", busy_before - start_after, done_after - start_before);
    $display("MBIST_BUSY_CYCLES %0d", busy_edges);
    $display("MBIST_STOPPED_CYCLES %0d", stopped_edges);
    if ($value$plusargs("expect_status=%h", expected) && status !== expected)
      fail($sformatf("MBIST_STATUS %08h, expected %08h", status, expected));
    if ($value$plusargs("expect_fail=%h", expected) && first_fail !== expected)
      fail($sformatf("MBIST_FAIL %08h, expected %08h", first_fail, expected));
    finish(1);
  end

endmodule
