`timescale 1ns/1ps

import apg_tb_pkg::*;

module osier_apg_tb;

  localparam real WATCHDOG_NS = 20_000_000.0;
  localparam real RESET_FALL_NS = 200.0;

  apg_tb_if tif();
  apg_tb_bench bench;
  logic [7:0] scan_out;
  real pg_period = 7.5;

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

  task automatic finish_run();
    bench.summary();
    if (bench.total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The three clocks start at unrelated phases.
  initial begin
    string test_name;
    int seed;
    real pg_phase;
    real ref_phase;
    real ring_phase;
    tif.clk_pg = 0;
    tif.clk_ref = 0;
    tif.clk_ring = 0;
    tif.rst_pg_n = 1;
    tif.rst_ref_n = 1;
    tif.rst_ring_n = 1;
    tif.sync_in = 0;
    tif.fmt_ready = 0;
    tif.fmt_fail = 0;
    tif.ring_in_data = 0;
    tif.ring_in_frame = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", pg_period))
      pg_period = 7.5;
    bench = new(tif, test_name, seed, pg_period);
    pg_phase = 0.1 * bench.urandom(30);
    ref_phase = 0.1 * bench.urandom(180);
    ring_phase = 0.1 * bench.urandom(380);
    fork
      begin
        #(pg_phase);
        forever #(pg_period / 2.0) tif.clk_pg = ~tif.clk_pg;
      end
      begin
        #(ref_phase);
        forever #(REF_PERIOD / 2.0) tif.clk_ref = ~tif.clk_ref;
      end
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) tif.clk_ring = ~tif.clk_ring;
      end
      begin
        #(WATCHDOG_NS);
        bench.fail("watchdog: the test did not end");
        finish_run();
      end
      forever begin
        #(10_000.0);
        if (bench.total_errors() > 200) begin
          $display("ERROR: too many errors, the run stops here");
          finish_run();
        end
      end
    join_none

    // The resets start high and fall once every reset synchronizer has taken the high
    // level, so the registers behind them see an edge. Nothing is judged before the fall.
    #(RESET_FALL_NS);
    tif.rst_pg_n = 0;
    tif.rst_ref_n = 0;
    tif.rst_ring_n = 0;
    bench.start_agents();
    #(1.0);
    bench.run_test();
    finish_run();
  end

endmodule
