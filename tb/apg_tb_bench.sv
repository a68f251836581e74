`timescale 1ns/1ps

import apg_tb_pkg::*;

class apg_tb_bench;
  virtual apg_tb_if vif;
  apg_tb_formatter formatter;
  apg_tb_ring_host ring;
  apg_tb_refresh_check refresh;
  apg_tb_scoreboard scoreboard;

  string test_name;
  int seed = 0;
  real pg_period = 0.0;
  real pg_reset_ns = 0.0;
  logic [31:0] random_state = 0;
  int errors = 0;
  string case_name;
  logic [175:0] case_ops[$];
  int halts = 0;
  int restarts_with_owed = 0;
  real halt_time = 0.0;

  function new(virtual apg_tb_if vif, string test_name, int seed, real pg_period);
    this.vif = vif;
    this.test_name = test_name;
    this.seed = seed;
    this.pg_period = pg_period;
    pg_reset_ns = 4 * pg_period;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
    if (random_state == 0)
      random_state = 1;
    formatter = new(vif, seed);
    ring = new(vif);
    refresh = new();
    refresh.pg_period = pg_period;
    scoreboard = new(vif, refresh);
  endfunction

  // HELPERS
  function int urandom(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return range <= 0 ? 0 : int'(random_state % 32'(range));
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR: %0t %s: %s", $time, test_name, text);
  endfunction

  function int total_errors();
    return errors + scoreboard.errors + ring.errors + refresh.errors;
  endfunction

  function void note(string text);
    $display("NOTE: %0t %s: %s", $time, test_name, text);
  endfunction

  function void set_running(bit running);
    refresh.running = running;
  endfunction

  task pg_cycles(int count);
    repeat (count) @(posedge vif.clk_pg);
  endtask

  task start_agents();
    fork
      formatter.run();
      ring.run();
      scoreboard.run();
    join_none
  endtask

  function void summary();
    $display("SUMMARY %s seed %0d: %0d beats taken, %0d refresh beats, %0d patterns, %0d %s",
             test_name, seed, scoreboard.accepted, scoreboard.refresh_beats,
             scoreboard.streams_done, scoreboard.blocks_checked, "signature blocks");
    $display("SUMMARY %s: %0d ring frames, %0d mailbox accesses, %0d halts, refresh waits %0d %s",
             test_name, ring.frames_sent, ring.accesses, halts, refresh.worst_wait,
             "cycles at most");
    $display("SUMMARY %s: errors %0d in the test, %0d scoreboard, %0d ring, %0d refresh",
             test_name, errors, scoreboard.errors, ring.errors, refresh.errors);
  endfunction

  // MAILBOX ACCESSES
  task mailbox(input bit write_access, input logic [15:0] address, input logic [31:0] data,
               output logic [1:0] result, output logic [31:0] rdata);
    ring.access(write_access, address, data, result, rdata);
  endtask

  task cfg_write_expect(input logic [15:0] address, input logic [31:0] data,
                        input logic [1:0] want);
    logic [31:0] status;
    real sent;
    real done;
    ring.go(1, address, data);
    sent = ring.last_go_time;
    ring.wait_done(status);
    done = $realtime;
    if (status[2:1] !== want)
      fail($sformatf("write %04h = %08h: %s, %s wanted", address, data,
                     result_name(status[2:1]), result_name(want)));
    if (address == REF_CTRL && status[2:1] === OK) begin
      if (data[31])
        refresh.enable(sent, done, int'(data[15:0]));
      else
        refresh.disable_refresh(sent, done);
    end
  endtask

  task cfg_write(input logic [15:0] address, input logic [31:0] data);
    cfg_write_expect(address, data, OK);
  endtask

  task cfg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] result;
    mailbox(0, address, 0, result, data);
    if (result !== OK)
      fail($sformatf("read %04h: %s", address, result_name(result)));
  endtask

  task cfg_check(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== want)
      fail($sformatf("register %04h reads %08h, %08h wanted", address, data, want));
  endtask

  task cfg_expect_result(input bit write_access, input logic [15:0] address,
                         input logic [31:0] data, input logic [1:0] want);
    logic [1:0] result;
    logic [31:0] rdata;
    mailbox(write_access, address, data, result, rdata);
    if (result !== want)
      fail($sformatf("%s %04h: %s, %s wanted", write_access ? "write" : "read", address,
                     result_name(result), result_name(want)));
  endtask

  task read_status(output logic [31:0] status);
    cfg_read(STATUS, status);
    if (status[31:10] !== 0)
      fail($sformatf("STATUS %08h, unlisted bits set", status));
  endtask

  // CASES
  task load_case(string name);
    string path;
    path = $sformatf("tests/cases/%s.cfg.hex", name);
    if (read_hex(path, case_ops) < 1)
      fail($sformatf("cannot read %s", path));
    case_name = name;
  endtask

  task segment_writes(int index);
    foreach (case_ops[i])
      if (case_ops[i][63:56] == OP_WRITE && case_ops[i][55:48] == index)
        cfg_write(case_ops[i][47:32], case_ops[i][31:0]);
  endtask

  task replay_registers(int index);
    foreach (case_ops[i])
      if (case_ops[i][63:56] == OP_REPLAY && case_ops[i][55:48] == index)
        cfg_write(case_ops[i][47:32], case_ops[i][31:0]);
  endtask

  function logic [31:0] start_address(int index);
    foreach (case_ops[i])
      if (case_ops[i][63:56] == OP_START && case_ops[i][55:48] == index)
        return case_ops[i][31:0];
    return 'x;
  endfunction

  task wait_stream(longint max_cycles);
    longint deadline;
    deadline = scoreboard.cycle + max_cycles;
    while (!scoreboard.finished() && scoreboard.cycle < deadline)
      @(posedge vif.clk_pg);
    if (!scoreboard.finished())
      fail($sformatf("pattern %s stopped at beat %0d of %0d", scoreboard.stream_name,
                     scoreboard.next_beat, scoreboard.beat_count));
  endtask

  task start_segment(int index);
    wait_stream(20000);
    scoreboard.arm(case_name, index);
    scoreboard.start_state = 1;
    cfg_write(START, start_address(index));
    scoreboard.start_state = 2;
    note($sformatf("%s.s%0d started, START sent at %0.1f ns", case_name, index, ring.last_go_time));
  endtask

  task run_segment(int index);
    segment_writes(index);
    start_segment(index);
  endtask

  // The sticky stack flags are read once busy has cleared.
  task check_end_status();
    logic [31:0] status;
    int reads;
    for (reads = 0; reads < 10; reads++) begin
      read_status(status);
      if (status[0] === 1'b0)
        break;
    end
    if (status[0] !== 1'b0)
      fail("STATUS.busy stays set after the last beat");
    if (status[9:8] !== scoreboard.status_bits[9:8])
      fail($sformatf("%s ended with STATUS %08h, stack flags %b wanted", scoreboard.stream_name,
                     status, scoreboard.status_bits[9:8]));
  endtask

  // HALT AND RESTART
  task halt_by_fail(output longint edge_number);
    @(negedge vif.clk_pg);
    set_running(0);
    halt_time = $realtime;
    edge_number = scoreboard.cycle;
    formatter.set_fail(1);
    scoreboard.expect_halt(edge_number);
    halts++;
  endtask

  // The edge that takes a ring halt is not seen, so fmt_valid is only held low from here on.
  task halt_by_ring();
    set_running(0);
    halt_time = $realtime;
    scoreboard.allow_drop(1);
    ring.write(RING_CTRL, 1);
    halts++;
    pg_cycles(16);
    if (vif.fmt_valid !== 1'b0)
      fail("fmt_valid still high after a ring halt");
    scoreboard.expect_halt(scoreboard.cycle - 3);
  endtask

  task pulse_sync();
    @(negedge vif.clk_ref);
    vif.sync_in = 1;
    repeat (2) @(negedge vif.clk_ref);
    vif.sync_in = 0;
  endtask

  // A stop of more than eight intervals loses refreshes, as the owed count saturates.
  task restart();
    pulse_sync();
    scoreboard.restarted();
    if ($realtime - halt_time > 7 * refresh.interval_ns)
      refresh.forgive();
    #(80.0);
    set_running(1);
  endtask

  task expect_valid_soon();
    int waited;
    for (waited = 0; waited < 24 && vif.fmt_valid !== 1'b1; waited++)
      @(posedge vif.clk_pg);
    if (vif.fmt_valid !== 1'b1)
      fail("no beat shown after the restart");
  endtask

  task expect_closed(bit closed);
    logic [31:0] status;
    read_status(status);
    if (status[1] !== closed || status[2] !== 1'b0)
      fail($sformatf("STATUS %08h, gate %s wanted", status, closed ? "closed" : "open"));
  endtask

  // RESETS
  task pg_reset(real length);
    set_running(0);
    vif.rst_pg_n = 0;
    refresh.pg_reset_assert();
    #(1.0);
    if (vif.fmt_valid !== 1'b0)
      fail("fmt_valid did not fall at once with rst_pg_n");
    #(length - 1.0);
    vif.rst_pg_n = 1;
    formatter.set_fail(0);
    scoreboard.restarted();
    pg_cycles(4);
    set_running(1);
  endtask

  task ref_reset(real length);
    refresh.ref_reset_assert($realtime);
    vif.rst_ref_n = 0;
    #(length);
    vif.rst_ref_n = 1;
    refresh.ref_reset_release($realtime);
  endtask

  task ring_reset(real length);
    vif.rst_ring_n = 0;
    ring.forget();
    #(length);
    vif.rst_ring_n = 1;
  endtask

  task power_on();
    formatter.set_mode(HIGH, 100);
    fork
      begin
        #(3 * pg_period);
        scoreboard.judging = 1;
      end
      begin
        #(3 * RING_PERIOD);
        ring.judging = 1;
      end
    join
    #(200.0 + urandom(200));
    case (urandom(3))
      0: begin
        vif.rst_pg_n = 1;
        #(urandom(50));
        vif.rst_ref_n = 1;
        #(urandom(50));
        vif.rst_ring_n = 1;
      end
      1: begin
        vif.rst_ring_n = 1;
        #(urandom(50));
        vif.rst_pg_n = 1;
        #(urandom(50));
        vif.rst_ref_n = 1;
      end
      default: begin
        vif.rst_ref_n = 1;
        #(urandom(50));
        vif.rst_ring_n = 1;
        #(urandom(50));
        vif.rst_pg_n = 1;
      end
    endcase
    repeat (4) @(posedge vif.clk_ring);
    set_running(1);
  endtask

  task run_test();
    power_on();
    case (test_name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "link": test_link();
      "ring": test_ring();
      "resets": test_resets();
      "limits": test_limits();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // WORKLOAD
  task test_workload();
    longint figure;
    load_case("workload");
    formatter.set_mode(HIGH, 100);
    run_segment(0);
    wait_stream(40000);
    figure = scoreboard.window_ready_cycles > 0
           ? scoreboard.window_beats * 1000 / scoreboard.window_ready_cycles : 0;
    $display("FIGURE beats_per_kcycle %0d", figure);
    $display("SUMMARY workload: %0d beats in %0d cycles with fmt_ready high",
             scoreboard.window_beats, scoreboard.window_ready_cycles);
    if (figure < 998)
      fail($sformatf("%0d beats per 1000 cycles, 998 or more wanted", figure));
    check_end_status();
  endtask

  // STOP AND RESTART
  task test_stop_restart();
    longint start_cycle;
    longint edge_number;
    logic [31:0] status;
    int plan;
    load_case("stop_restart");
    formatter.set_mode(HIGH, 100);
    run_segment(0);
    start_cycle = scoreboard.cycle;

    for (int i = 0; i < 20; i++) begin
      longint point;
      point = 1000 + i * 2400 + urandom(1200);
      while (scoreboard.cycle < start_cycle + point)
        @(posedge vif.clk_pg);
      plan = urandom(3);
      case (plan)
        0: formatter.set_mode(HIGH, 100);
        1: formatter.set_mode(RANDOM, 70);
        default: begin
          formatter.set_mode(LOW, 0);
          pg_cycles(1 + urandom(20));
        end
      endcase

      if (i % 5 == 3)
        halt_by_ring();
      else
        halt_by_fail(edge_number);
      pg_cycles(10);
      read_status(status);
      if (status[1:0] !== 2'b11)
        fail($sformatf("halt %0d: STATUS %08h, busy and closed wanted", i, status));
      if (i % 4 == 1) begin
        cfg_write_expect(FIX1_LO, 32'h0F0F_0000 | i, NOT_READY);
        cfg_write_expect(START, 0, NOT_READY);
      end

      #(100.0 + urandom(3000));
      formatter.set_fail(0);
      #(urandom(500));
      read_status(status);
      if (i % 3 == 1)
        formatter.set_mode(LOW, 0);
      scoreboard.watch_restart(int'(status[7:4]));
      if (status[7:4] != 0)
        restarts_with_owed++;
      restart();
      if (!scoreboard.finished())
        expect_valid_soon();
      if (i % 3 == 1)
        pg_cycles(5 + urandom(40));
      formatter.set_mode(urandom(2) ? HIGH : RANDOM, 80);
    end

    formatter.set_mode(HIGH, 100);
    wait_stream(120000);
    check_end_status();
    $display("SUMMARY stop_restart: %0d halts, %0d restarts owing refreshes", halts,
             restarts_with_owed);
    $display("SUMMARY stop_restart: last beat %0d cycles after a request, %s %0d",
             scoreboard.max_halt_cycles, "beats ahead of owed refreshes at most",
             scoreboard.restart_max_beats);
    if (scoreboard.max_halt_cycles > 2)
      fail($sformatf("a beat was taken %0d cycles after the halt request",
                     scoreboard.max_halt_cycles));
  endtask

  // LINK
  task test_link();
    load_case("link");
    formatter.set_mode(RANDOM, 60);
    run_segment(0);
    wait_stream(30000);
    check_end_status();

    formatter.set_mode(DROPS, 85);
    run_segment(1);
    wait_stream(30000);
    check_end_status();

    formatter.set_mode(AFTER_VALID, 70);
    run_segment(2);
    wait_stream(30000);
    check_end_status();

    formatter.set_mode(RANDOM, 75);
    run_segment(3);
    wait_stream(10000);
    check_end_status();
    $display("SUMMARY link: %0d compares checked against the written words",
             scoreboard.dram_checks);
    if (scoreboard.dram_checks < 120)
      fail($sformatf("only %0d compares checked against the written words",
                     scoreboard.dram_checks));

    formatter.set_mode(HIGH, 100);
    run_segment(4);
    wait_stream(10000);
    formatter.set_mode(AFTER_VALID_LATE, 80);
    run_segment(5);
    wait_stream(10000);
    formatter.set_mode(HIGH, 100);
    run_segment(6);
    wait_stream(10000);
    check_end_status();
  endtask

  // RING
  task ring_expect_status(logic [7:0] command, logic [7:0] register_address, logic [7:0] want);
    logic [31:0] rdata;
    logic [7:0] status;
    ring.frame(command, register_address, 32'h0102_0304, rdata, status);
    if (status !== want)
      fail($sformatf("ring command %02h register %02h: status %02h, %02h wanted", command,
                     register_address, status, want));
  endtask

  task check_defaults();
    cfg_check(LATENCY, 8);
    cfg_check(REF_CTRL, 0);
    cfg_check(SCR_CTRL, 0);
    cfg_check(SEED, 32'h7FFF_FFFF);
    for (int i = 0; i < 4; i++)
      cfg_check(FIX0_LO + i, 0);
    cfg_check(XBASE, 0);
    cfg_check(XSTEP, 1);
    cfg_check(YBASE, 0);
    cfg_check(YSTEP, 1);
    for (int k = 0; k < LOOP_COUNT; k++)
      cfg_check(LOOP_RELOAD + k, 0);
    for (int i = 0; i < 30; i++)
      cfg_check(SCR_SEL + i, i);
  endtask

  // Every register is written with a value of its own, last to first, and all are read back,
  // so a write that lands in a second register is seen.
  task distinct_registers();
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] masks[$];
    addresses = '{LATENCY, REF_CTRL, SCR_CTRL, SEED, FIX0_LO, FIX0_LO + 1, FIX1_LO, FIX1_LO + 1,
                  XBASE, XSTEP, YBASE, YSTEP};
    masks = '{32'h0000_00FF, 32'h0000_FFFF, 32'h0000_0003, 32'h7FFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0003_FFFF, 32'h0003_FFFF,
              32'h0000_0FFF, 32'h0000_0FFF};
    for (int k = 0; k < LOOP_COUNT; k++) begin
      addresses.push_back(LOOP_RELOAD + k);
      masks.push_back(32'h00FF_FFFF);
    end
    for (int i = 0; i < 30; i++) begin
      addresses.push_back(SCR_SEL + i);
      masks.push_back(32'h0000_001F);
    end
    foreach (addresses[i])
      values.push_back(masks[i] & (32'h9E37_79B9 * (i + 3) ^ 32'h5A5A_A5A5 >> (i % 7)));
    values[0] = 32'd9 + urandom(190);
    values[1] = 32'h0000_0010 | values[1];
    for (int i = 0; i < 30; i++)
      values[12 + LOOP_COUNT + i] = (i * 7 + 3) % 32;
    for (int i = addresses.size() - 1; i >= 0; i--)
      cfg_write(addresses[i], values[i]);
    foreach (addresses[i])
      cfg_check(addresses[i], values[i]);
    cfg_write(REF_CTRL, 32'h0000_FFFF);
    cfg_write(LATENCY, 8);
  endtask

  task write_read(logic [15:0] address, logic [31:0] data, logic [31:0] want);
    cfg_write(address, data);
    cfg_check(address, want);
  endtask

  // FRAME TRAINS
  logic [7:0] train_bytes[$];
  bit train_frame[$];
  bit train_judged[$];
  logic [7:0] train_want[$];

  function void train_clear();
    train_bytes.delete();
    train_frame.delete();
    train_judged.delete();
    train_want.delete();
  endfunction

  function void train_push(logic [7:0] data, bit framed, bit judged, logic [7:0] want);
    train_bytes.push_back(data);
    train_frame.push_back(framed);
    train_judged.push_back(judged);
    train_want.push_back(want);
  endfunction

  // The data in an idle cycle is not zero, to show that it is forwarded as it came.
  function void train_gap(int cycles = 1);
    logic [7:0] junk;
    for (int i = 0; i < cycles; i++) begin
      junk = 8'(urandom(256));
      train_push(junk, 0, 1, junk);
    end
  endfunction

  // The answer bytes of a cut read are not judged, as the node cannot know the frame is short.
  function void train_cut(logic [7:0] bytes[], int length);
    for (int i = 0; i < length; i++)
      train_push(bytes[i], 1, !(bytes[0] == NODE && bytes[1] == 8'h01 && i >= 3), bytes[i]);
  endfunction

  function void train_full(logic [7:0] bytes[], logic [31:0] read_value, logic [7:0] status);
    logic [7:0] want;
    for (int i = 0; i < bytes.size(); i++) begin
      want = bytes[i];
      if (bytes[0] == NODE && i == 7)
        want = status;
      else if (bytes[0] == NODE && bytes[1] == 8'h01 && status == RING_DONE && i >= 3 && i <= 6)
        want = read_value[8 * (6 - i) +: 8];
      train_push(bytes[i], 1, 1, want);
    end
  endfunction

  task train_run(string what);
    logic [7:0] bytes[];
    bit frame_bits[];
    logic [7:0] out_data[];
    bit out_frame[];
    int wrong;
    bytes = new[train_bytes.size()];
    frame_bits = new[train_bytes.size()];
    foreach (bytes[i]) begin
      bytes[i] = train_bytes[i];
      frame_bits[i] = train_frame[i];
    end
    ring.send_cycles(bytes, frame_bits, out_data, out_frame);
    wrong = 0;
    foreach (bytes[i])
      if (out_frame[i] !== train_frame[i]
          || (train_judged[i] && out_data[i] !== train_want[i])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: cycle %0d of %0d forwarded as %02h frame %b, %02h frame %b wanted",
                         what, i, bytes.size(), out_data[i], out_frame[i], train_want[i],
                         train_frame[i]));
      end
  endtask

  // MB_GO AGAINST THE ANSWER
  function void train_frame_of(logic [7:0] command, logic [7:0] register_address);
    logic [7:0] bytes[8];
    bytes = '{NODE, command, register_address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (bytes[i])
      train_push(bytes[i], 1, 0, bytes[i]);
  endfunction

  function logic [31:0] train_read_value(logic [7:0] out_data[], int first);
    return {out_data[first + 3], out_data[first + 4], out_data[first + 5], out_data[first + 6]};
  endfunction

  // The read of SEED is held by rst_pg_n so that its answer can meet a MB_GO. Releasing
  // 5 ns after a clk_ring edge makes the answer reach the node at the same edge at every
  // clk_pg phase, so the MB_GO moves across it one cycle a step.
  task go_meets_answer();
    localparam int RELEASE_CYCLE = 8;
    localparam int STEPS = 9;
    int ignored;
    int accepted;
    int boundary;
    ignored = 0;
    accepted = 0;
    boundary = -1;
    for (int lead = 0; lead < STEPS; lead++) begin
      logic [7:0] bytes[];
      bit frame_bits[];
      logic [7:0] out_data[];
      bit out_frame[];
      logic [31:0] status;
      logic [31:0] seen;
      logic [31:0] data;
      int go_first;
      int status_first;
      int rdata_first;
      int again_first;

      set_running(0);
      vif.rst_pg_n = 0;
      refresh.pg_reset_assert();
      ring.write(RING_MB_ADDR, {1'b0, 15'b0, SEED});
      ring.write(RING_MB_GO, 0);
      ring.read(RING_MB_STATUS, status);
      if (status[3:0] !== 4'b0001)
        fail($sformatf("lead %0d: MB_STATUS %08h with the access held, 1 wanted", lead, status));

      train_clear();
      train_gap(lead);
      go_first = train_bytes.size();
      train_frame_of(8'h02, RING_MB_GO);
      train_gap();
      status_first = train_bytes.size();
      train_frame_of(8'h01, RING_MB_STATUS);
      train_gap();
      rdata_first = train_bytes.size();
      train_frame_of(8'h01, RING_MB_RDATA);
      train_gap();
      again_first = train_bytes.size();
      train_frame_of(8'h02, RING_MB_GO);
      train_gap();
      bytes = new[train_bytes.size()];
      frame_bits = new[train_bytes.size()];
      foreach (bytes[i]) begin
        bytes[i] = train_bytes[i];
        frame_bits[i] = train_frame[i];
      end
      fork
        ring.send_cycles(bytes, frame_bits, out_data, out_frame);
        begin
          repeat (RELEASE_CYCLE + 1) @(negedge vif.clk_ring);
          @(posedge vif.clk_ring);
          #(5.0);
          vif.rst_pg_n = 1;
          formatter.set_fail(0);
          scoreboard.restarted();
        end
      join
      pg_cycles(4);
      set_running(1);

      foreach (out_frame[i])
        if (out_frame[i] !== frame_bits[i])
          fail($sformatf("lead %0d: cycle %0d forwarded with frame %b", lead, i, out_frame[i]));
      if (out_data[go_first + 7] !== RING_DONE || out_data[status_first + 7] !== RING_DONE
          || out_data[rdata_first + 7] !== RING_DONE || out_data[again_first + 7] !== RING_DONE)
        fail($sformatf("lead %0d: status bytes %02h %02h %02h %02h", lead, out_data[go_first + 7],
                       out_data[status_first + 7], out_data[rdata_first + 7],
                       out_data[again_first + 7]));
      seen = train_read_value(out_data, status_first);
      data = train_read_value(out_data, rdata_first);

      // The held access is answered NOT_READY, and an ignored MB_GO keeps that result.
      if (seen[31:4] !== 0) begin
        fail($sformatf("lead %0d: MB_STATUS %08h after the MB_GO", lead, seen));
      end else if (seen[3] === 1'b1) begin
        ignored++;
        boundary = lead;
        if (seen[0] === 1'b0 && seen[2:1] !== NOT_READY)
          fail($sformatf("lead %0d: MB_GO ignored, yet MB_STATUS %08h, NOT_READY wanted", lead,
                         seen));
      end else begin
        accepted++;
        if (seen[0] === 1'b0 && !(seen[2:1] === OK && data === 32'h7FFF_FFFF)
            && seen[2:1] !== NOT_READY)
          fail($sformatf("lead %0d: MB_GO accepted, yet MB_STATUS %08h and MB_RDATA %08h", lead,
                         seen, data));
      end

      // With the mailbox idle at the status read, the second MB_GO must be taken.
      ring.wait_done(status);
      if (seen[0] === 1'b0 && status[3] !== 1'b0)
        fail($sformatf("lead %0d: MB_STATUS %08h, the second MB_GO found the mailbox busy", lead,
                       status));
      else if (status[3] === 1'b0 && status[2:1] !== OK)
        fail($sformatf("lead %0d: second MB_GO answered %s", lead, result_name(status[2:1])));
      ring.read(RING_MB_RDATA, data);
      if (status[2:1] === OK && data !== 32'h7FFF_FFFF)
        fail($sformatf("lead %0d: MB_RDATA %08h after the second MB_GO, 7FFFFFFF wanted", lead,
                       data));
    end
    note($sformatf("MB_GO ignored %0d times, accepted %0d times, last ignored at lead %0d",
                   ignored, accepted, boundary));
    if (ignored == 0 || accepted == 0)
      fail("the MB_GO sweep did not reach both sides of the answer");
  endtask

  task test_ring();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] bytes[];
    logic [7:0] answer[];
    logic [1:0] result;
    logic [31:0] rdata;
    longint edge_number;
    longint taken;
    logic [15:0] missing[10];
    logic [15:0] memories[6];

    missing = '{16'h0006, 16'h0007, 16'h001C, 16'h001F, 16'h003E, 16'h003F, 16'h0040, 16'h0FFF,
                16'h1800, 16'hFFFF};
    memories = '{16'h1000, 16'h13FF, 16'h1400, 16'h15FF, 16'h1600, 16'h17FF};

    note("ring registers and frames");
    ring.read(RING_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h", data));
    ring_expect_status(8'h01, 8'h07, 8'h81);
    ring_expect_status(8'h01, 8'h7F, 8'h81);
    ring_expect_status(8'h02, 8'h40, 8'h81);
    ring_expect_status(8'h00, RING_ID, 8'h81);
    ring_expect_status(8'h03, RING_ID, 8'h81);
    ring_expect_status(8'hFF, RING_ID, 8'h81);
    bytes = '{8'h22, 8'h01, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00};
    ring.send(bytes, answer);
    if (answer != bytes)
      fail("a frame for another node came back changed");
    bytes = '{8'h21, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hA5, 8'h5A};
    ring.send(bytes, answer);
    if (answer.size() != 10 || {answer[3], answer[4], answer[5], answer[6]} !== ID_VALUE
        || answer[7] !== 8'h80 || answer[8] !== 8'hA5 || answer[9] !== 8'h5A)
      fail("a ten byte frame was not answered in its first eight bytes");
    ring.write(RING_MB_WDATA, 32'hCAFE_F00D);
    ring.read(RING_MB_WDATA, data);
    if (data !== 32'hCAFE_F00D)
      fail($sformatf("MB_WDATA reads %08h", data));
    ring.write(RING_MB_ADDR, 32'h8000_1234);
    ring.read(RING_MB_ADDR, data);
    if (data !== 32'h8000_1234)
      fail($sformatf("MB_ADDR reads %08h", data));
    bytes = '{8'h21, 8'h02, RING_MB_WDATA, 8'h11, 8'h22};
    ring.send(bytes, answer);
    ring.read(RING_MB_WDATA, data);
    if (data !== 32'hCAFE_F00D)
      fail($sformatf("a frame cut after five bytes wrote MB_WDATA: %08h", data));
    ring.forget();

    note("frames cut after 2 to 7 bytes change nothing, and the frame one idle cycle later works");
    value = 32'h1357_9BDF;
    ring.write(RING_MB_WDATA, value);
    ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
    for (int length = 2; length <= 7; length++) begin
      logic [31:0] fresh;
      fresh = 32'h2468_0000 | (length << 8) | urandom(256);
      train_clear();
      train_gap(2);
      train_cut('{NODE, 8'h02, RING_MB_WDATA, 8'hDE, 8'hAD, 8'hBE, 8'hEF, 8'h00}, length);
      train_gap();
      train_full('{NODE, 8'h01, RING_MB_WDATA, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, value,
                 RING_DONE);
      train_gap();
      train_cut('{NODE, 8'h01, RING_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, length);
      train_gap();
      train_full('{NODE, 8'h01, RING_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, ID_VALUE,
                 RING_DONE);
      train_gap();
      train_cut('{NODE, 8'h01, RING_MB_ADDR, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, length);
      train_gap();
      train_cut('{NODE, 8'h02, RING_MB_GO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, length);
      train_gap();
      train_cut('{NODE, 8'h02, RING_CTRL, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00}, length);
      train_gap();
      train_cut('{NODE, 8'h02, RING_MB_ADDR, 8'h00, 8'h00, 8'h00, 8'h0E, 8'h00}, length);
      train_gap();
      train_full('{NODE, 8'h01, RING_MB_ADDR, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00},
                 {1'b1, 15'b0, XBASE}, RING_DONE);
      train_gap();
      train_cut('{8'h22, 8'h01, RING_ID, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h00}, length);
      train_gap();
      train_full('{NODE, 8'h02, RING_MB_WDATA, fresh[31:24], fresh[23:16], fresh[15:8],
                   fresh[7:0], 8'h00}, 0, RING_DONE);
      train_gap();
      train_full('{NODE, 8'h01, RING_MB_WDATA, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, fresh,
                 RING_DONE);
      train_gap();
      train_full('{8'h20, 8'h02, RING_CTRL, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00}, 0, 8'h00);
      train_run($sformatf("frames cut after %0d bytes", length));
      value = fresh;
    end
    ring.read(RING_MB_WDATA, data);
    if (data !== value)
      fail($sformatf("MB_WDATA reads %08h after the cut frames, %08h wanted", data, value));
    ring.read(RING_MB_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("MB_STATUS %08h, a cut MB_GO started an access", status));
    cfg_check(XBASE, 0);
    expect_closed(0);

    note("bytes past the eighth are forwarded unchanged, and a write in a long frame lands");
    for (int length = 9; length <= 12; length++) begin
      logic [7:0] long_bytes[];
      value = 32'hA000_0000 | (length << 16) | urandom(65536);
      train_clear();
      long_bytes = new[length];
      long_bytes[0] = NODE;
      long_bytes[1] = 8'h02;
      long_bytes[2] = RING_MB_WDATA;
      for (int i = 0; i < 4; i++)
        long_bytes[3 + i] = value[8 * (3 - i) +: 8];
      long_bytes[7] = 8'h00;
      for (int i = 8; i < length; i++)
        long_bytes[i] = 8'(urandom(256));
      train_full(long_bytes, 0, RING_DONE);
      train_gap();
      long_bytes[1] = 8'h01;
      for (int i = 3; i < 7; i++)
        long_bytes[i] = 8'(urandom(256));
      train_full(long_bytes, value, RING_DONE);
      train_gap();
      long_bytes[2] = RING_ID;
      train_full(long_bytes, ID_VALUE, RING_DONE);
      train_gap();
      long_bytes[0] = 8'h23;
      train_full(long_bytes, 0, 8'h00);
      train_gap();
      train_run($sformatf("frames of %0d bytes", length));
    end
    ring.read(RING_MB_WDATA, data);
    if (data !== value)
      fail($sformatf("MB_WDATA reads %08h after the long frames, %08h wanted", data, value));
    ring.forget();

    note("clk_pg registers: reset values, fields, unknown addresses and bad values");
    check_defaults();
    read_status(status);
    if (status[9:0] !== 0)
      fail($sformatf("STATUS %08h after reset", status));
    write_read(LATENCY, 200, 200);
    write_read(LATENCY, 32'hABCD_EF10, 16);
    write_read(REF_CTRL, 32'h7FFF_FFFF, 32'h0000_FFFF);
    write_read(SCR_CTRL, 32'hFFFF_FFFF, 3);
    write_read(SEED, 32'hFFFF_FFFF, 32'h7FFF_FFFF);
    write_read(FIX0_LO, 32'hA5A5_5A5A, 32'hA5A5_5A5A);
    write_read(FIX0_LO + 1, 32'h0123_4567, 32'h0123_4567);
    write_read(FIX1_LO, 32'h89AB_CDEF, 32'h89AB_CDEF);
    write_read(FIX1_LO + 1, 32'hFEDC_BA98, 32'hFEDC_BA98);
    write_read(XBASE, 32'hFFFF_FFFF, 32'h3FFFF);
    write_read(XSTEP, 32'hFFFF_FFFF, 32'h3FFFF);
    write_read(YBASE, 32'hFFFF_FFFF, 32'hFFF);
    write_read(YSTEP, 32'hFFFF_FFFF, 32'hFFF);
    for (int k = 0; k < LOOP_COUNT; k++)
      write_read(LOOP_RELOAD + k, 32'hFF00_0000 | (k * 32'h12345), 32'h00FF_FFFF & (k * 32'h12345));
    for (int i = 0; i < 30; i++)
      write_read(SCR_SEL + i, 32'hFFFF_FFE0 | (29 - i), 29 - i);
    write_read(LATENCY, 8, 8);
    distinct_registers();
    for (int i = 0; i < 10; i++) begin
      cfg_expect_result(0, missing[i], 0, BAD);
      if (i % 2 == 0)
        cfg_expect_result(1, missing[i], 32'h5555_5555, BAD);
    end
    for (int i = 0; i < 6; i++)
      cfg_expect_result(0, memories[i], 0, BAD);
    cfg_expect_result(1, LATENCY, 7, BAD);
    cfg_expect_result(1, LATENCY, 201, BAD);
    cfg_expect_result(1, LATENCY, 0, BAD);
    cfg_check(LATENCY, 8);
    cfg_write(REF_CTRL, 32'h0000_0010);
    cfg_expect_result(1, REF_CTRL, 32'h8000_000F, BAD);
    cfg_expect_result(1, REF_CTRL, 32'h8000_0000, BAD);
    cfg_check(REF_CTRL, 32'h0000_0010);
    pg_reset(pg_reset_ns);
    cfg_check(SCR_SEL + 5, 5);
    cfg_check(REF_CTRL, 0);

    note("a MB_GO in the cycle the held access is answered, with frames back to back");
    go_meets_answer();

    note("SRAM loads, and accesses while a pattern runs");
    load_case("ring");
    formatter.set_mode(RANDOM, 90);
    run_segment(0);
    pg_cycles(100);
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS %08h while running", status));
    cfg_check(LATENCY, 16);
    cfg_write_expect(XBASE, 32'h1111, REFUSED);
    cfg_check(XBASE, 0);
    cfg_write_expect(MICROCODE + 3 * 4, 32'h0040_0002, REFUSED);
    cfg_write_expect(PATTERN_SRAM + 2 * 8'hF3, 32'h0, REFUSED);
    cfg_write_expect(ROW_LUT + 1, 32'h0, REFUSED);
    cfg_write_expect(START, 32'h10, REFUSED);
    pulse_sync();

    note("a stop: reads are answered, writes are not ready");
    halt_by_fail(edge_number);
    pg_cycles(10);
    read_status(status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("STATUS %08h in a stop", status));
    cfg_check(LATENCY, 16);
    cfg_check(SEED, 32'h7FFF_FFFF);
    cfg_write_expect(XBASE, 1, NOT_READY);
    cfg_write_expect(START, 0, NOT_READY);
    cfg_write_expect(MICROCODE + 12, 0, NOT_READY);
    cfg_check(XBASE, 0);
    ring.write(RING_MB_WDATA, 32'h600D_D00D);
    ring.read(RING_MB_WDATA, data);
    if (data !== 32'h600D_D00D)
      fail("MB_WDATA does not take a write during a stop");
    ring.forget();
    ring.write(RING_CTRL, 1);
    pg_cycles(20);
    formatter.set_fail(0);
    while ($realtime - halt_time < 10 * refresh.interval_ns)
      #(100.0);
    read_status(status);
    if (status[7:3] !== 5'b1000_1)
      fail($sformatf("STATUS %08h after a stop of %0.0f ns, 8 owed and owed_overflow wanted",
                     status, $realtime - halt_time));
    scoreboard.watch_restart(int'(status[7:4]));
    restart();
    expect_valid_soon();
    taken = scoreboard.accepted;
    pg_cycles(400);
    if (scoreboard.accepted - taken < 200)
      fail("the pattern stopped again after a ring halt that came during the stop");
    expect_closed(0);

    note("a ring halt and fmt_fail together give one halt");
    set_running(0);
    scoreboard.allow_drop(1);
    fork
      ring.write(RING_CTRL, 1);
      begin
        @(ring.byte7_sent);
        pg_cycles(urandom(6));
        halt_by_fail(edge_number);
      end
    join
    pg_cycles(20);
    expect_closed(1);
    formatter.set_fail(0);
    restart();
    expect_valid_soon();
    taken = scoreboard.accepted;
    pg_cycles(400);
    if (scoreboard.accepted - taken < 200)
      fail("a second halt followed a ring halt and fmt_fail that came together");
    expect_closed(0);
    wait_stream(60000);
    check_end_status();

    note("a write around a halt either lands or is not ready");
    value = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] old;
      old = value;
      ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
      ring.write(RING_MB_WDATA, 32'h100 + offset);
      fork
        ring.write(RING_MB_GO, 0);
        begin
          @(ring.byte7_sent);
          repeat (offset) @(negedge vif.clk_pg);
          halt_by_fail(edge_number);
        end
      join
      ring.wait_done(status);
      cfg_read(XBASE, value);
      if (status[2:1] === OK && value !== 32'h100 + offset)
        fail($sformatf("offset %0d: write answered OK, XBASE %08h", offset, value));
      else if (status[2:1] === NOT_READY && value !== old)
        fail($sformatf("offset %0d: write answered NOT_READY, XBASE %08h", offset, value));
      else if (status[2:1] !== OK && status[2:1] !== NOT_READY)
        fail($sformatf("offset %0d: write around a halt answered %s", offset,
                       result_name(status[2:1])));
      pg_cycles(10);
      expect_closed(1);
      formatter.set_fail(0);
      restart();
      pg_cycles(6);
    end
    ring.forget();
    expect_closed(0);

    note("a ring halt while idle closes the gate, and sync_in opens it");
    halt_by_ring();
    expect_closed(1);
    cfg_write_expect(XBASE, 5, NOT_READY);
    formatter.set_fail(1);
    pg_cycles(8);
    formatter.set_fail(0);
    restart();
    pg_cycles(30);
    expect_closed(0);
    cfg_write(XBASE, 0);

    formatter.set_mode(RANDOM, 80);
    run_segment(1);
    wait_stream(10000);
    check_end_status();
    read_status(status);
    if (status[3] !== 1'b0)
      fail($sformatf("STATUS %08h, START did not clear owed_overflow", status));
  endtask

  // RESETS
  task access_retry(input bit write_access, input logic [15:0] address, input logic [31:0] data,
                    output logic [31:0] rdata);
    logic [1:0] result;
    int tries;
    for (tries = 0; tries < 6; tries++) begin
      mailbox(write_access, address, data, result, rdata);
      if (result !== NOT_READY)
        break;
    end
    if (result !== OK)
      fail($sformatf("access to %04h after a reset: %s after %0d tries", address,
                     result_name(result), tries + 1));
  endtask

  // A frame that starts in the first cycle after rst_ring_n rises may be dropped, but
  // what comes back must be a correct answer or the bytes that went in.
  task first_cycle_ring_access();
    logic [7:0] bytes[];
    logic [7:0] answer[];
    bytes = '{8'h21, 8'h01, RING_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send(bytes, answer);
    if (answer.size() == 8 && answer[0] == 8'h21 && answer[7] != 8'h00
        && ({answer[3], answer[4], answer[5], answer[6]} !== ID_VALUE || answer[7] !== 8'h80))
      fail("a frame in the first cycle after a ring reset was answered wrongly");
  endtask

  // FORWARDING AFTER RST_RING_N
  // The release is placed well clear of a clk_ring edge, so the edge count is exact.
  task ring_release_check(real phase);
    logic [7:0] taken[$];
    logic [7:0] shown[$];
    bit framed[$];
    @(posedge vif.clk_ring);
    #(5.0);
    vif.rst_ring_n = 0;
    ring.forget();
    fork
      for (int i = 0; i < 14; i++) begin
        @(negedge vif.clk_ring);
        vif.ring_in_data = 8'hC0 + i;
        vif.ring_in_frame = 1;
      end
      begin
        repeat (3) @(posedge vif.clk_ring);
        #(phase);
        vif.rst_ring_n = 1;
        for (int k = 1; k <= 6; k++) begin
          @(posedge vif.clk_ring);
          shown.push_back(vif.ring_out_data);
          framed.push_back(vif.ring_out_frame);
          taken.push_back(vif.ring_in_data);
        end
      end
    join
    @(negedge vif.clk_ring);
    vif.ring_in_frame = 0;
    vif.ring_in_data = 0;
    for (int k = 1; k <= 6; k++) begin
      if (k <= RING_FIRST_TAKEN_EDGE && framed[k - 1] !== 1'b0)
        fail($sformatf("edge %0d after rst_ring_n rose (%0.1f ns into the cycle) shows %02h %s",
                       k, phase, shown[k - 1], "with ring_out_frame high"));
      if (k > RING_FIRST_TAKEN_EDGE && (framed[k - 1] !== 1'b1 || shown[k - 1] !== taken[k - 2]))
        fail($sformatf("edge %0d after rst_ring_n rose (%0.1f ns into the cycle) shows %02h %s %b, %s %02h",
                       k, phase, shown[k - 1], "frame", framed[k - 1],
                       "the byte taken one edge earlier was", taken[k - 2]));
    end
    repeat (4) @(posedge vif.clk_ring);
  endtask

  task test_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] bytes[];
    logic [7:0] answer[];
    longint edge_number;
    real released;
    real limit;
    int refs_before;

    load_case("resets");
    formatter.set_mode(RANDOM, 70);
    run_segment(0);
    pg_cycles(300);

    note("rst_ring_n alone in mid traffic, and a frame in its first cycle after");
    @(posedge vif.clk_ring);
    #(urandom(38));
    ring_reset(RING_RESET_NS);
    @(negedge vif.clk_ring);
    first_cycle_ring_access();
    ring.read(RING_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after a ring reset", data));
    access_retry(0, STATUS, 0, status);
    if (status[0] !== 1'b1)
      fail("the pattern stopped with a ring reset");

    note("rst_ring_n in each cycle of a mailbox transfer");
    bytes = '{8'h21, 8'h02, RING_MB_GO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int offset = 0; offset < 10; offset++) begin
      ring.write(RING_MB_ADDR, {1'b0, 15'b0, STATUS});
      fork
        ring.send(bytes, answer);
        begin
          @(ring.byte7_sent);
          repeat (offset) @(posedge vif.clk_ring);
          #(1.0 + urandom(30));
          ring_reset(RING_RESET_NS);
        end
      join
      repeat (3) @(posedge vif.clk_ring);
      access_retry(0, STATUS, 0, status);
    end

    note("rst_ref_n alone in each part of the refresh interval");
    formatter.set_mode(HIGH, 100);
    for (int k = 0; k < 16; k++) begin
      refs_before = refresh.total_refs;
      limit = $realtime + 20_000.0;
      while (refresh.total_refs == refs_before && $realtime < limit)
        @(posedge vif.clk_pg);
      if (refresh.total_refs == refs_before)
        fail("no refresh beat for 20 us before a rst_ref_n");
      #(k * 50.0 + urandom(20));
      refs_before = refresh.total_refs;
      ref_reset(REF_RESET_NS);
      released = $realtime;
      limit = released + 5 * REF_PERIOD + 13 * pg_period;
      while (refresh.total_refs == refs_before && $realtime < limit + 200.0)
        @(posedge vif.clk_pg);
      if (refresh.total_refs == refs_before || refresh.last_ref_time > limit)
        fail($sformatf("no refresh within %0.1f ns of the rst_ref_n release",
                       limit - released));
      for (int i = 1; i < refresh.ref_times.size(); i++)
        if (refresh.ref_times[i] - refresh.ref_times[i - 1]
            > 40 * REF_PERIOD + REF_RESET_NS + 5 * REF_PERIOD + 13 * pg_period)
          fail($sformatf("refresh gap of %0.1f ns around rst_ref_n",
                         refresh.ref_times[i] - refresh.ref_times[i - 1]));
      #(1000.0);
    end

    note("sync_in is ignored during rst_ref_n, and a reset restarts nothing");
    formatter.set_mode(RANDOM, 70);
    halt_by_fail(edge_number);
    pg_cycles(10);
    formatter.set_fail(0);
    refresh.ref_reset_assert($realtime);
    vif.rst_ref_n = 0;
    #(5.0);
    vif.sync_in = 1;
    #(REF_RESET_NS);
    vif.rst_ref_n = 1;
    refresh.ref_reset_release($realtime);
    repeat (3) @(negedge vif.clk_ref);
    vif.sync_in = 0;
    pg_cycles(20);
    expect_closed(1);
    @(posedge vif.clk_ref);
    #(3.0);
    ref_reset(REF_RESET_NS);
    pg_cycles(10);
    expect_closed(1);

    note("a sync pulse in the first clk_ref cycle after the release restarts or is ignored");
    @(posedge vif.clk_ref);
    #(3.0);
    ref_reset(REF_RESET_NS);
    @(negedge vif.clk_ref);
    vif.sync_in = 1;
    @(negedge vif.clk_ref);
    vif.sync_in = 0;
    pg_cycles(20);
    read_status(status);
    if (status[1] === 1'b1)
      pulse_sync();
    scoreboard.restarted();
    pg_cycles(10);
    set_running(1);
    expect_closed(0);

    note("rst_pg_n alone in mid traffic: idle, registers cleared, gate open, SRAMs kept");
    pg_cycles(100 + urandom(200));
    #(urandom(7));
    pg_reset(pg_reset_ns);
    read_status(status);
    if (status[2:0] !== 3'b000 || status[7:4] > 1)
      fail($sformatf("STATUS %08h after rst_pg_n", status));
    cfg_check(LATENCY, 8);
    cfg_check(XBASE, 0);
    cfg_check(LOOP_RELOAD, 0);
    cfg_check(REF_CTRL, 0);
    replay_registers(0);
    start_segment(0);
    pg_cycles(1500);
    pg_reset(pg_reset_ns);

    note("rst_pg_n in each cycle of a mailbox write");
    value = 0;
    for (int offset = 0; offset < 24; offset++) begin
      ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
      ring.write(RING_MB_WDATA, 32'h200 + offset);
      fork
        ring.write(RING_MB_GO, 0);
        begin
          @(ring.byte7_sent);
          @(posedge vif.clk_ring);
          repeat (offset) @(posedge vif.clk_pg);
          #(1.0 + urandom(5));
          pg_reset(pg_reset_ns);
        end
      join
      ring.wait_done(status);
      if (status[2:1] !== OK && status[2:1] !== NOT_READY)
        fail($sformatf("offset %0d: write across rst_pg_n answered %s", offset,
                       result_name(status[2:1])));
      access_retry(0, XBASE, 0, data);
      if (status[2:1] === NOT_READY && data !== 0)
        fail($sformatf("offset %0d: write answered NOT_READY, XBASE %08h", offset, data));
      if (data !== 0 && data !== 32'h200 + offset)
        fail($sformatf("offset %0d: XBASE %08h", offset, data));
    end
    ring.forget();

    note("a long rst_pg_n: an access is held, answered NOT_READY, and a second MB_GO is ignored");
    set_running(0);
    vif.rst_pg_n = 0;
    refresh.pg_reset_assert();
    ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
    ring.write(RING_MB_WDATA, 32'h777);
    ring.write(RING_MB_GO, 0);
    ring.read(RING_MB_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("MB_STATUS %08h during rst_pg_n, busy wanted", status));
    ring.write(RING_MB_GO, 0);
    ring.read(RING_MB_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("MB_STATUS %08h, a MB_GO while busy was not marked", status));
    #(500.0);
    vif.rst_pg_n = 1;
    pg_cycles(4);
    set_running(1);
    ring.wait_done(status);
    if (status[2:1] !== NOT_READY)
      fail($sformatf("an access during rst_pg_n answered %s", result_name(status[2:1])));
    access_retry(0, XBASE, 0, data);
    if (data !== 0)
      fail($sformatf("an access during rst_pg_n wrote XBASE %08h", data));
    ring.read(RING_MB_STATUS, status);
    if (status[3] !== 1'b0)
      fail($sformatf("MB_STATUS %08h, an accepted MB_GO did not clear bit 3", status));

    note("rst_ring_n clears MB_STATUS bits 0 and 3");
    set_running(0);
    vif.rst_pg_n = 0;
    refresh.pg_reset_assert();
    ring.write(RING_MB_ADDR, {1'b0, 15'b0, STATUS});
    ring.write(RING_MB_GO, 0);
    ring.write(RING_MB_GO, 0);
    ring.read(RING_MB_STATUS, status);
    if (status[3] !== 1'b1 || status[0] !== 1'b1)
      fail($sformatf("MB_STATUS %08h after two MB_GO during rst_pg_n, bits 3 and 0 wanted",
                     status));
    @(posedge vif.clk_ring);
    #(3.0 + urandom(30));
    ring_reset(RING_RESET_NS);
    repeat (4) @(posedge vif.clk_ring);
    ring.read(RING_MB_STATUS, status);
    if (status[3] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("MB_STATUS %08h after rst_ring_n, bits 3 and 0 clear wanted", status));
    #(100.0);
    vif.rst_pg_n = 1;
    pg_cycles(4);
    set_running(1);
    access_retry(0, STATUS, 0, status);
    ring.read(RING_MB_STATUS, status);
    if (status[3] !== 1'b0)
      fail($sformatf("MB_STATUS %08h, bit 3 set after an accepted MB_GO", status));

    note("a MB_GO in each cycle around the answer to an access held by rst_pg_n");
    begin
      int ignored;
      int accepted;
      ignored = 0;
      accepted = 0;
      for (int step = 0; step < 24; step++) begin
        real delay;
        delay = step * RING_PERIOD / 2.0 + urandom(15);
        // Each step resets clk_pg, so XBASE reads 0 unless the second MB_GO was carried out.
        set_running(0);
        vif.rst_pg_n = 0;
        refresh.pg_reset_assert();
        ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
        ring.write(RING_MB_WDATA, 32'h400 + step);
        ring.write(RING_MB_GO, 0);
        ring.read(RING_MB_STATUS, status);
        if (status[3:0] !== 4'b0001)
          fail($sformatf("step %0d: MB_STATUS %08h after an accepted MB_GO, 1 wanted", step,
                         status));
        fork
          begin
            #(4 * RING_PERIOD);
            ring.write(RING_MB_GO, 0);
          end
          begin
            #(delay);
            vif.rst_pg_n = 1;
          end
        join
        pg_cycles(4);
        set_running(1);
        ring.wait_done(status);
        access_retry(0, XBASE, 0, data);
        if (status[3] === 1'b1) begin
          ignored++;
          if (status[2:1] !== NOT_READY || data !== 0)
            fail($sformatf("step %0d: MB_GO ignored, yet MB_STATUS %08h and XBASE %08h", step,
                           status, data));
        end else if (status[3] === 1'b0) begin
          accepted++;
          if (!(status[2:1] === OK && data === 32'h400 + step)
              && !(status[2:1] === NOT_READY && data === 0))
            fail($sformatf("step %0d: MB_GO accepted, yet MB_STATUS %08h and XBASE %08h",
                           step, status, data));
        end else begin
          fail($sformatf("step %0d: MB_STATUS %08h", step, status));
        end
        ring.read(RING_MB_STATUS, status);
        if (status[3] !== 1'b0)
          fail($sformatf("step %0d: MB_STATUS %08h after an accepted MB_GO", step, status));
        ring.forget();
      end
      note($sformatf("second MB_GO ignored %0d times, accepted %0d times", ignored, accepted));
      if (ignored == 0 || accepted == 0)
        fail("the sweep did not reach both sides of the answer");
    end

    note("forwarding resumes at a fixed clk_ring edge after rst_ring_n rises");
    for (int trial = 0; trial < 6; trial++)
      ring_release_check(5.0 + trial * 5.0 + urandom(4));

    note("rst_ring_n in each cycle of a mailbox write");
    value = 0;
    for (int offset = 0; offset < 10; offset++) begin
      ring.write(RING_MB_ADDR, {1'b1, 15'b0, XBASE});
      ring.write(RING_MB_WDATA, 32'h300 + offset);
      bytes = '{8'h21, 8'h02, RING_MB_GO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      fork
        ring.send(bytes, answer);
        begin
          @(ring.byte7_sent);
          repeat (offset) @(posedge vif.clk_ring);
          #(1.0 + urandom(30));
          ring_reset(RING_RESET_NS);
        end
      join
      repeat (3) @(posedge vif.clk_ring);
      access_retry(0, XBASE, 0, data);
      if (data !== value && data !== 32'h300 + offset)
        fail($sformatf("offset %0d: XBASE %08h after a ring reset, %08h or %08h wanted", offset,
                       data, value, 32'h300 + offset));
      value = data;
    end
    ring.forget();

    note("rst_pg_n during a halt: the gate opens and a new pattern loads");
    formatter.set_mode(RANDOM, 80);
    replay_registers(1);
    start_segment(1);
    pg_cycles(200);
    halt_by_fail(edge_number);
    pg_cycles(10);
    expect_closed(1);
    while ($realtime - halt_time < 10 * refresh.interval_ns)
      #(100.0);
    read_status(status);
    if (status[7:4] < 2)
      fail($sformatf("STATUS %08h after a stop of ten intervals, refreshes owed wanted", status));
    refs_before = int'(scoreboard.refresh_beats);
    pg_reset(pg_reset_ns);
    expect_closed(0);
    pg_cycles(100);
    if (scoreboard.refresh_beats - refs_before > 1)
      fail($sformatf("%0d refresh beats after rst_pg_n cleared the owed count",
                     scoreboard.refresh_beats - refs_before));
    replay_registers(1);
    start_segment(1);
    wait_stream(10000);
    check_end_status();

    note("all three resets together in mid traffic");
    start_segment(1);
    pg_cycles(150);
    set_running(0);
    refresh.pg_reset_assert();
    refresh.ref_reset_assert($realtime);
    vif.rst_pg_n = 0;
    vif.rst_ref_n = 0;
    vif.rst_ring_n = 0;
    ring.forget();
    fork
      begin
        #(pg_reset_ns);
        vif.rst_pg_n = 1;
      end
      begin
        #(REF_RESET_NS);
        vif.rst_ref_n = 1;
      end
      begin
        #(RING_RESET_NS);
        vif.rst_ring_n = 1;
      end
    join
    scoreboard.restarted();
    @(negedge vif.clk_ring);
    first_cycle_ring_access();
    set_running(1);
    ring.read(RING_ID, data);
    access_retry(0, STATUS, 0, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %08h after all resets", status));
    replay_registers(1);
    start_segment(1);
    wait_stream(10000);
    check_end_status();
  endtask

  // LIMITS
  task test_limits();
    logic [31:0] status;
    longint edge_number;
    longint taken;
    load_case("limits");
    formatter.set_mode(HIGH, 100);
    run_segment(0);
    wait_stream(20000);
    check_end_status();

    formatter.set_mode(RANDOM, 80);
    run_segment(1);
    wait_stream(20000);
    check_end_status();
    run_segment(2);
    wait_stream(2000);
    check_end_status();
    run_segment(3);
    wait_stream(2000);
    check_end_status();

    note("a halt in the drain after END, with READ_LATENCY 200");
    formatter.set_mode(RANDOM, 60);
    run_segment(4);
    while (!scoreboard.finished() && scoreboard.next_beat < scoreboard.beat_count - 120)
      @(posedge vif.clk_pg);
    halt_by_fail(edge_number);
    pg_cycles(20);
    expect_closed(1);
    formatter.set_fail(0);
    restart();
    wait_stream(20000);
    check_end_status();

    note("a loop of 2^24 passes runs 70000 beats, past a 16-bit count, then rst_pg_n cuts it");
    formatter.set_mode(HIGH, 100);
    run_segment(5);
    while (scoreboard.next_beat < 3000)
      @(posedge vif.clk_pg);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("the long loop ended early");
    wait_stream(90000);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("the long loop ended before 2^24 passes");
    pg_reset(pg_reset_ns);

    note("fmt_fail held high through a restart requests nothing more");
    replay_registers(6);
    start_segment(6);
    pg_cycles(400);
    halt_by_fail(edge_number);
    pg_cycles(20);
    expect_closed(1);
    restart();
    expect_valid_soon();
    taken = scoreboard.accepted;
    pg_cycles(400);
    if (scoreboard.accepted - taken < 350)
      fail("fmt_fail held high through the restart halted the pattern again");
    expect_closed(0);
    formatter.set_fail(0);
    pg_cycles(20);
    halt_by_fail(edge_number);
    pg_cycles(20);
    expect_closed(1);
    formatter.set_fail(0);
    restart();
    wait_stream(20000);
    check_end_status();

    run_segment(7);
    wait_stream(2000);
    check_end_status();
    run_segment(8);
    wait_stream(2000);
    check_end_status();

    note("each of the twelve loop counters runs loops of 66 to 1024 passes");
    formatter.set_mode(RANDOM, 85);
    run_segment(9);
    wait_stream(4000);
    check_end_status();
    formatter.set_mode(HIGH, 100);
    run_segment(10);
    wait_stream(12000);
    check_end_status();
  endtask

endclass
