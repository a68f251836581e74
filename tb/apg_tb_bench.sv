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

  // HALT CAUSE
  // STATUS[11:10] as the test expects them, {ring, fmt_fail}, checked at every
  // STATUS read while known.
  bit cause_known = 1;
  logic [1:0] cause_want = 2'b00;
  string cause_context = "after reset";
  int cause_checks = 0;

  // CLK_PG EDGE TIMES AND THE RING HALT DELAY
  longint edge_base = 0;
  real edge_base_time = 0.0;
  real edge_period = 0.0;
  real ring_delay_lo = -1.0e9;
  real ring_delay_hi = 1.0e9;
  int ring_samples = 0;

  // MEMORY BIST
  // Run times count from the clk_ring edge that took byte 7 of the start's MB_GO.
  bit mbist_window = 0;           // a run is going, so no beat and no compare may show
  bit mbist_flagged = 0;
  longint mbist_window_edges = 0;
  logic [31:0] mbist_want_status[2];
  logic [31:0] mbist_want_fail[2];
  int mbist_cycles = 0;
  bit mbist_compare = 0;
  real mbist_go = 0.0;
  real mbist_stopped_lo = 0.0;    // time the gate was closed during the run, bounds
  real mbist_stopped_hi = 0.0;
  logic [31:0] mbist_seen = 0;    // MBIST_STATUS at the last poll of the run
  logic [31:0] mbist_held_status = 0;  // the words the last run left
  logic [31:0] mbist_held_fail = 0;
  int mbist_runs = 0;
  int mbist_polls = 0;
  int mbist_timed = 0;
  int mbist_refs_held = 0;        // refreshes owed in the run, to leave after its end
  int mbist_refs_after = 0;
  real mbist_first_ref = -1.0;
  logic [31:0] ref_ctrl_value = 0;  // REF_CTRL as last written with OK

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
      watch_pg_reset();
      watch_mbist();
    join_none
  endtask

  // HALT CAUSE EXPECTATION
  function void cause_set(bit by_fail, bit by_ring, string where);
    cause_want |= {by_ring, by_fail};
    cause_context = where;
  endfunction

  function void cause_clear(string where);
    cause_want = 2'b00;
    cause_known = 1;
    cause_context = where;
  endfunction

  function void cause_expect(logic [1:0] want, string where);
    cause_want = want;
    cause_known = 1;
    cause_context = where;
  endfunction

  // rst_pg_n clears both bits as it falls, with the registers, and stops a BIST run.
  task watch_pg_reset();
    forever begin
      @(negedge vif.rst_pg_n);
      cause_clear("after rst_pg_n");
      ref_ctrl_value = 0;
      mbist_window = 0;
    end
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
    if (address == START && status[2:1] === OK)
      cause_clear("after an accepted START");
    if (address == REF_CTRL && status[2:1] === OK) begin
      ref_ctrl_value = data & 32'h8000_FFFF;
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
    if (status[31:12] !== 0)
      fail($sformatf("STATUS %08h, unlisted bits set", status));
    if (cause_known) begin
      cause_checks++;
      if (status[11:10] !== cause_want)
        fail($sformatf("STATUS %08h %s, halt cause %b wanted in bits 11:10", status,
                       cause_context, cause_want));
    end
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
    cause_set(1, 0, "after a halt by fmt_fail");
    halts++;
  endtask

  // The edge that takes a ring halt is not seen, so fmt_valid is only held low from here on.
  task halt_by_ring();
    set_running(0);
    halt_time = $realtime;
    scoreboard.allow_drop(1);
    ring.write(RING_CTRL, 1);
    cause_set(0, 1, "after a ring halt");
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
      "halt_cause": test_halt_cause();
      "mbist": test_mbist();
      "mbist_rules": test_mbist_rules();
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
  // Figures of the current draw, cleared by the caller. Verilator 5.046 carries a value
  // set before a loop that waits on a clock past the loop, as if the loop never ran.
  int owed_stops = 0;
  int most_owed = 0;
  int near_limit = 0;
  int held = 0;
  int kept = 0;
  longint longest_hold = 0;
  real longest = 0.0;

  // Halt points are counted in cycles that the pattern runs, from the answer to its START
  // and from the first beat shown after each restart, so two points one cycle apart put a
  // halt in the first cycle after a restart.
  task test_stop_restart();
    logic [31:0] status;
    load_case("stop_restart");

    // Two draws in turn, each on a new START of the pattern
    for (int draw = 0; draw < 2; draw++) begin
      formatter.set_mode(HIGH, 100);
      if (draw == 0)
        run_segment(0);
      else
        start_segment(0);
      owed_stops = 0;
      most_owed = 0;
      near_limit = 0;
      longest = 0.0;
      held = 0;
      kept = 0;
      longest_hold = 0;
      stop_restart_draw(draw);

      formatter.set_mode(HIGH, 100);
      wait_stream(120000);
      check_end_status();
      read_status(status);
      if (status[3] !== 1'b0)
        fail($sformatf("draw %0d ended with STATUS %08h, a refresh was lost", draw, status));
    end

    $display("SUMMARY stop_restart: %0d halts, %0d restarts owing refreshes, %0d STATUS reads %s",
             halts, restarts_with_owed, cause_checks, "checked");
    $display("SUMMARY stop_restart: last beat %0d cycles after a request, %s %0d",
             scoreboard.max_halt_cycles, "beats ahead of owed refreshes at most",
             scoreboard.restart_max_beats);
    if (scoreboard.max_halt_cycles > 2)
      fail($sformatf("a beat was taken %0d cycles after the halt request",
                     scoreboard.max_halt_cycles));
  endtask

  // One draw of 20 halt points over 50,000 cycles of a pattern that has just started.
  // A stop that begins with k refreshes owed ends within 0.95 of 7 - k intervals. The
  // owed count is read about a microsecond into the stop, so it may include a refresh
  // that fell due after the halt, which only shortens the stop.
  task stop_restart_draw(int draw);
    localparam int HALTS = 20;
    localparam int SPAN = 50000;
    longint points[$];
    longint resume_cycle;
    longint resume_point;
    longint target;
    longint hold_end;
    longint edge_number;
    logic [31:0] status;
    logic [1:0] causes;
    int plan;
    int lead;
    int after_mode;
    int owed;
    int owed_known;
    real owed_known_at;
    longint refs_known;
    real limit;
    real stop_end;
    real started;
    real read_ns;
    real tail;
    real stopped;
    longint closest;
    int interval_cycles;
    bit keep_owed;

    for (int i = 0; i < HALTS; i++)
      points.push_back(urandom(SPAN));
    points.sort();
    closest = SPAN;
    for (int i = 1; i < HALTS; i++)
      if (points[i] - points[i - 1] < closest)
        closest = points[i] - points[i - 1];

    interval_cycles = int'(refresh.interval_ns / pg_period);
    keep_owed = 0;

    // A refresh may be owed at the START.
    owed_known = 1;
    owed_known_at = $realtime;
    refs_known = scoreboard.refresh_beats;
    read_ns = 1300.0;  // until a STATUS read of this draw is timed
    resume_cycle = scoreboard.cycle;
    resume_point = 0;
    hold_end = -1;
    after_mode = HIGH;
    causes = 2'b00;

    // The draw's START comes first, so each halt adds its source to the cause bits.
    for (int i = 0; i < HALTS; i++) begin
      target = resume_cycle + (points[i] > resume_point ? points[i] - resume_point : 0);
      plan = keep_owed ? 2 : urandom(3);
      lead = plan == 2 ? 1 + urandom(20) : 0;
      while (scoreboard.cycle < target) begin
        if (hold_end >= 0 && scoreboard.cycle >= hold_end) begin
          formatter.set_mode(after_mode, 80);
          hold_end = -1;
        end
        if (plan == 2 && scoreboard.cycle >= target - lead)
          formatter.set_mode(LOW, 0);
        @(posedge vif.clk_pg);
      end

      // A halt soon after a restart may find more refreshes owed than its shortest stop
      // has room for. It then waits with fmt_ready high until enough have left.
      if (owed_bound(owed_known, owed_known_at, refs_known) > owed_room(i, read_ns)) begin
        formatter.set_mode(HIGH, 100);
        hold_end = -1;
        while (owed_bound(owed_known, owed_known_at, refs_known) > owed_room(i, read_ns))
          @(posedge vif.clk_pg);
        held++;
        if (scoreboard.cycle - target > longest_hold)
          longest_hold = scoreboard.cycle - target;
      end
      case (plan)
        0: formatter.set_mode(HIGH, 100);
        1: formatter.set_mode(RANDOM, 70);
        default: formatter.set_mode(LOW, 0);
      endcase

      if (i % 5 == 3) begin
        halt_by_ring();
        causes[1] = 1;
      end else begin
        halt_by_fail(edge_number);
        causes[0] = 1;
      end
      cause_context = $sformatf("at halt %0d, by %s", i, i % 5 == 3 ? "the ring" : "fmt_fail");
      pg_cycles(10);
      started = $realtime;
      read_status(status);
      read_ns = $realtime - started;
      if (status[1:0] !== 2'b11)
        fail($sformatf("halt %0d: STATUS %08h, busy and closed wanted", i, status));
      if (status[11:10] !== causes)
        fail($sformatf("halt %0d: STATUS %08h, halt cause %b wanted", i, status, causes));
      if (status[3] !== 1'b0)
        fail($sformatf("halt %0d: STATUS %08h, a refresh was lost", i, status));
      owed = int'(status[7:4]);
      if (i % 4 == 1) begin
        cfg_write_expect(FIX1_LO, 32'h0F0F_0000 | i, NOT_READY);
        cfg_write_expect(START, 0, NOT_READY);
      end

      // Half the stops are drawn from 0.85 to 0.95 of the limit. The last STATUS read
      // and the sync pulse are started early enough to end before it.
      limit = (7 - owed) * refresh.interval_ns;
      stop_end = halt_time + limit * (urandom(2) ? 0.85 + 0.01 * urandom(11) : 0.01 * urandom(85));
      tail = read_ns + 150.0;
      if (i % 4 == 1)
        tail += 450.0;
      wait_until(stop_end - tail - urandom(500));
      formatter.set_fail(0);
      wait_until(stop_end - tail);
      owed_known_at = $realtime;
      read_status(status);
      if (status[11:10] !== causes)
        fail($sformatf("halt %0d: STATUS %08h before the restart, halt cause %b wanted", i,
                       status, causes));
      if (status[3] !== 1'b0)
        fail($sformatf("halt %0d: STATUS %08h before the restart, a refresh was lost", i,
                       status));
      owed_known = int'(status[7:4]);
      refs_known = scoreboard.refresh_beats;

      // A restart before a halt less than an interval away holds fmt_ready low until that
      // halt, so that it begins with these refreshes still owed, where its shortest stop
      // leaves room for them and two more.
      keep_owed = i + 1 < HALTS && points[i + 1] - points[i] < interval_cycles
                  && owed_known + 2 <= owed_room(i + 1, read_ns);
      if (i % 3 == 1 || keep_owed)
        formatter.set_mode(LOW, 0);
      scoreboard.watch_restart(owed_known);
      if (owed_known != 0)
        restarts_with_owed++;
      stop_resume();

      stopped = $realtime - halt_time;
      note($sformatf("halt %0d at cycle %0d, %0d owed: stop %0.0f ns, %0.2f of the limit, %s",
                     i, points[i], owed, stopped, stopped / limit,
                     $sformatf("%0d owed at the restart", owed_known)));
      if (stopped >= limit)
        fail($sformatf("halt %0d: stop of %0.0f ns with %0d refreshes owed, under %0.0f wanted",
                       i, stopped, owed, limit));
      if (owed > 0)
        owed_stops++;
      if (owed > most_owed)
        most_owed = owed;
      if (stopped / limit >= 0.85)
        near_limit++;
      if (stopped / limit > longest)
        longest = stopped / limit;

      resume_cycle = scoreboard.cycle;
      resume_point = points[i] + 1;
      after_mode = urandom(2) ? HIGH : RANDOM;
      hold_end = -1;
      if (keep_owed)
        kept++;
      else if (i % 3 == 1)
        hold_end = resume_cycle + 5 + urandom(40);
      else
        formatter.set_mode(after_mode, 80);
    end

    $display("SUMMARY stop_restart draw %0d: closest halts %0d cycles apart, %0d %s %0d",
             draw, closest, owed_stops, "stops began owing refreshes, at most", most_owed);
    $display("SUMMARY stop_restart draw %0d: %0d stops from 0.85 of the limit, longest %0.2f",
             draw, near_limit, longest);
    $display("SUMMARY stop_restart draw %0d: %0d restarts held owed refreshes, %0d %s %0d %s",
             draw, kept, held, "halts waited for them to leave,", longest_hold, "cycles at most");
  endtask

  // Refreshes that can be owed by the next STATUS read: those of the last read, those
  // that fell due since, and one more, less the REF beats taken since.
  function int owed_bound(int owed, real read_at, longint refs_at_read);
    int bound;
    bound = owed + 1 - int'(scoreboard.refresh_beats - refs_at_read);
    for (int k = refresh.due_hi.size() - 1; k >= 0 && refresh.due_hi[k] >= read_at; k--)
      bound++;
    return bound;
  endfunction

  // Shortest stop of halt i, with its STATUS reads, its NOT_READY writes and the restart.
  function real shortest_stop(int i, real read_ns);
    real length;
    length = 10 * pg_period + 2 * read_ns + 150.0;
    if (i % 5 == 3)
      length += 500.0 + 16 * pg_period;
    if (i % 4 == 1)
      length += 2 * read_ns + 1350.0;
    return length;
  endfunction

  // Most refreshes that halt i may find owed, so that its shortest stop fits in 0.95 of
  // the limit.
  function int owed_room(int i, real read_ns);
    return 7 - int'($ceil(shortest_stop(i, read_ns) / (0.95 * refresh.interval_ns)));
  endfunction

  // The first beat shown after sync_in is taken as the first cycle that the pattern runs
  // again. It must show within 35 cycles of the pulse, the 80 ns and 24 cycles that
  // restart and expect_valid_soon allow. Without a pattern the gate is taken as open
  // 80 ns after the pulse.
  task stop_resume();
    int waited;
    pulse_sync();
    scoreboard.restarted();
    if (scoreboard.finished()) begin
      #(80.0);
      set_running(1);
      return;
    end
    for (waited = 0; waited < 35 && vif.fmt_valid !== 1'b1; waited++)
      @(posedge vif.clk_pg);
    set_running(1);
    if (vif.fmt_valid !== 1'b1)
      fail("no beat shown after the restart");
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

  // READ-WRITE REGISTERS AND THEIR RESET VALUES
  function void register_list(output logic [15:0] addresses[$]);
    addresses = '{LATENCY, REF_CTRL, SCR_CTRL, SEED, FIX0_LO, FIX0_LO + 1, FIX1_LO, FIX1_LO + 1,
                  XBASE, XSTEP, YBASE, YSTEP};
    for (int k = 0; k < LOOP_COUNT; k++)
      addresses.push_back(LOOP_RELOAD + k);
    for (int i = 0; i < 30; i++)
      addresses.push_back(SCR_SEL + i);
  endfunction

  function logic [31:0] reset_value(logic [15:0] address);
    if (address == LATENCY)
      return 8;
    if (address == SEED)
      return 32'h7FFF_FFFF;
    if (address == XSTEP || address == YSTEP)
      return 1;
    if (address >= SCR_SEL && address < SCR_SEL + 30)
      return address - SCR_SEL;
    return 0;
  endfunction

  task check_defaults();
    logic [15:0] addresses[$];
    register_list(addresses);
    foreach (addresses[i])
      cfg_check(addresses[i], reset_value(addresses[i]));
    cfg_check(MBIST_STATUS, 0);
    cfg_check(MBIST_FAIL, 0);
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

  // With first_taken set, rst_ring_n is low from the start and rises 10 ns after the edge
  // that takes cycle first_taken - 3, so cycle first_taken is taken at edge 3 after it.
  // Nothing before that cycle may be forwarded.
  task train_run(string what, int first_taken = -1);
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
    if (first_taken < 0) begin
      ring.send_cycles(bytes, frame_bits, out_data, out_frame);
    end else begin
      vif.rst_ring_n = 0;
      ring.forget();
      fork
        ring.send_cycles(bytes, frame_bits, out_data, out_frame);
        begin
          @(negedge vif.clk_ring);
          repeat (first_taken - 2) @(posedge vif.clk_ring);
          #(10.0);
          vif.rst_ring_n = 1;
        end
      join
    end
    wrong = 0;
    foreach (bytes[i]) begin
      bit want_frame;
      bit judged;
      want_frame = i < first_taken ? 1'b0 : train_frame[i];
      judged = i >= first_taken && train_judged[i];
      if (out_frame[i] !== want_frame || (judged && out_data[i] !== train_want[i])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: cycle %0d of %0d forwarded as %02h frame %b, %02h frame %b wanted",
                         what, i, bytes.size(), out_data[i], out_frame[i], train_want[i],
                         want_frame));
      end
    end
  endtask

  // RST_RING_N INSIDE A FRAME
  // A 40-byte frame for another node runs through the release with no low cycle, and its
  // byte position is taken at edge 3 after rst_ring_n rises. From edge start on it carries
  // a write of MB_WDATA or a read of ID to this node, which must pass unchanged.
  task ring_release_in_frame(input int position, input int start, input bit read_id,
                             input logic [31:0] kept);
    logic [7:0] bytes[40];
    logic [31:0] value;
    logic [31:0] data;
    int embedded;
    string access;
    value = 32'hD000_0000 | (position << 12) | (start << 4) | read_id;
    embedded = position + start - RING_FIRST_TAKEN_EDGE;
    foreach (bytes[i])
      bytes[i] = 8'(urandom(256));
    bytes[0] = 8'h5C;
    bytes[embedded] = NODE;
    bytes[embedded + 1] = read_id ? 8'h01 : 8'h02;
    bytes[embedded + 2] = read_id ? RING_ID : RING_MB_WDATA;
    for (int i = 0; i < 4; i++)
      bytes[embedded + 3 + i] = value[8 * (3 - i) +: 8];
    bytes[embedded + 7] = 8'h00;
    ring.write(RING_MB_WDATA, 32'h600D_F00D);
    train_clear();
    train_gap(3);
    foreach (bytes[i])
      train_push(bytes[i], 1, 1, bytes[i]);
    train_gap(2);
    access = read_id ? "ID read" : "MB_WDATA write";
    train_run($sformatf("rst_ring_n released at byte %0d of a long frame, %s from edge %0d",
                        position, access, start), 3 + position);
    repeat (2) @(posedge vif.clk_ring);
    ring.read(RING_MB_WDATA, data);
    if (data !== kept)
      fail($sformatf("rst_ring_n released at byte %0d of a long frame: MB_WDATA %08h, %08h %s",
                     position, data, kept, "wanted as the frame is not decoded"));
  endtask

  // The last low cycle before a frame to this node is taken at edge low_edge after
  // rst_ring_n rises, and byte 0 at the edge after it. Before the low cycle the line is idle
  // or carries a frame that runs through the reset. The frame is decoded only when its low
  // cycle is taken at edge 3 or later.
  task ring_release_before_frame(input int low_edge, input bit carried, input bit read_id,
                                 input logic [31:0] kept);
    localparam int FIRST_TAKEN = 6;
    logic [7:0] bytes[];
    logic [31:0] value;
    logic [31:0] data;
    bit decoded;
    string line;
    string access;
    string what;
    decoded = low_edge >= RING_FIRST_TAKEN_EDGE;
    value = 32'hB000_0000 | (low_edge << 8) | (carried << 4) | read_id;
    bytes = '{NODE, read_id ? 8'h01 : 8'h02, read_id ? RING_ID : RING_MB_WDATA, value[31:24],
              value[23:16], value[15:8], value[7:0], 8'h00};
    line = carried ? "a frame through it" : "an idle line";
    access = read_id ? "ID read" : "MB_WDATA write";
    what = $sformatf("rst_ring_n with %s, a low cycle at edge %0d and an %s from edge %0d", line,
                     low_edge, access, low_edge + 1);
    ring.write(RING_MB_WDATA, 32'h600D_F00D);
    train_clear();
    for (int i = 0; i < FIRST_TAKEN + low_edge - RING_FIRST_TAKEN_EDGE; i++)
      if (carried)
        train_push(8'hE0 + i, 1, 1, 8'hE0 + i);
      else
        train_gap();
    train_gap();
    if (decoded)
      train_full(bytes, ID_VALUE, RING_DONE);
    else
      foreach (bytes[i])
        train_push(bytes[i], 1, 1, bytes[i]);
    train_gap(2);
    train_run(what, FIRST_TAKEN);
    repeat (2) @(posedge vif.clk_ring);
    ring.read(RING_MB_WDATA, data);
    if (!read_id && decoded && data !== value)
      fail($sformatf("%s: MB_WDATA %08h, %08h wanted", what, data, value));
    if ((read_id || !decoded) && data !== kept)
      fail($sformatf("%s: MB_WDATA %08h, %08h wanted", what, data, kept));
  endtask

  // The value MB_WDATA keeps through a plain rst_ring_n, which the cases below compare with.
  task ring_frames_after_release();
    int positions[4];
    logic [31:0] kept;
    positions = '{3, 9, 15, 22};
    ring.write(RING_MB_WDATA, 32'h600D_F00D);
    @(posedge vif.clk_ring);
    #(5.0);
    ring_reset(RING_RESET_NS);
    repeat (4) @(posedge vif.clk_ring);
    ring.read(RING_MB_WDATA, kept);
    note($sformatf("MB_WDATA %08h after rst_ring_n", kept));

    note("rst_ring_n released inside a long frame: nothing in the rest of it is decoded");
    foreach (positions[k]) begin
      ring_release_in_frame(positions[k], 3, 0, kept);
      ring_release_in_frame(positions[k], 4 + k, k % 2, kept);
    end
    ring_release_in_frame(5, 3, 1, kept);

    note("the first frame decoded after rst_ring_n has its low cycle at edge 3 or later");
    for (int low_edge = 2; low_edge <= 3; low_edge++)
      for (int carried = 0; carried <= 1; carried++) begin
        ring_release_before_frame(low_edge, carried, 0, kept);
        ring_release_before_frame(low_edge, carried, 1, kept);
      end
    ring.forget();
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

    missing = '{16'h0006, 16'h0007, 16'h001C, 16'h001F, 16'h003E, 16'h003F, 16'h0043, 16'h0FFF,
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
        ring.wait_byte7();
        pg_cycles(urandom(6));
        halt_by_fail(edge_number);
      end
    join
    cause_known = 0;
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
          ring.wait_byte7();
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

    ring_frames_after_release();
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

  // A sweep gives one error, with its first miss and the count.
  function void sweep_miss(inout int missed, inout string first, input string text);
    if (missed == 0)
      first = text;
    missed++;
  endfunction

  function void sweep_result(string what, int missed, int trials, string first);
    if (missed > 0)
      fail($sformatf("%s: %0d of %0d missed, first %s", what, missed, trials, first));
    else
      note($sformatf("%s: %0d of %0d kept", what, trials, trials));
  endfunction

  // REFRESH DUE AGAINST RST_REF_N
  // A first rst_ref_n is released in mid cycle, so the clk_ref edges after it are counted
  // exactly. The second falls offset ns after edge due_edge, and the REF beats are counted
  // from its fall until the refresh made due by its own release has left.
  task ref_reset_after_edge(input int due_edge, input real offset, output int beats);
    longint counted;
    @(posedge vif.clk_ref);
    #(REF_PERIOD / 2.0);
    ref_reset(REF_RESET_NS);
    repeat (due_edge) @(posedge vif.clk_ref);
    #(offset);
    counted = scoreboard.refresh_beats;
    ref_reset(REF_RESET_NS);
    #(300.0);
    beats = int'(scoreboard.refresh_beats - counted);
  endtask

  // The release makes a refresh due and two more follow, one interval apart, so a reset
  // after the third owes its REF beat, one for the odd count and the release's own.
  task refresh_due_against_reset();
    localparam int INTERVAL = 32;
    int due_edge;
    int beats;
    int missed;
    string first;
    due_edge = REF_RELEASE_DUE_EDGE + 2 * INTERVAL;
    formatter.set_mode(HIGH, 100);
    cfg_write(REF_CTRL, 32'(INTERVAL));
    cfg_write(REF_CTRL, 32'h8000_0000 | 32'(INTERVAL));

    // due edge
    ref_reset_after_edge(due_edge - 1, 15.0, beats);
    if (beats != 1)
      fail($sformatf("rst_ref_n 15 ns after clk_ref edge %0d: %0d REF beats, 1 wanted",
                     due_edge - 1, beats));
    ref_reset_after_edge(due_edge, 15.0, beats);
    if (beats != 3)
      fail($sformatf("rst_ref_n 15 ns after clk_ref edge %0d: %0d REF beats, 3 wanted", due_edge,
                     beats));

    missed = 0;
    for (int step = 1; step <= 13; step++) begin
      ref_reset_after_edge(due_edge, 0.5 * step, beats);
      if (beats != 3)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with REF beats %0d, 3 wanted",
                                            0.5 * step, beats));
    end
    sweep_result("rst_ref_n 0.5 to 6.5 ns after the edge of the third refresh due", missed, 13,
                 first);
    cfg_write(REF_CTRL, 32'(INTERVAL));
  endtask

  // SYNC_IN AGAINST RST_REF_N
  // sync_in is taken at the first clk_ref edge, its pulse leaves at the second, and
  // rst_ref_n falls offset ns after that.
  task sync_against_reset(input real offset, output logic [31:0] status);
    longint edge_number;
    halt_by_fail(edge_number);
    pg_cycles(10);
    formatter.set_fail(0);
    expect_closed(1);
    @(negedge vif.clk_ref);
    vif.sync_in = 1;
    repeat (2) @(posedge vif.clk_ref);
    scoreboard.restarted();
    #(offset);
    refresh.ref_reset_assert($realtime);
    vif.rst_ref_n = 0;
    #(REF_PERIOD);
    vif.sync_in = 0;
    #(REF_RESET_NS - REF_PERIOD);
    vif.rst_ref_n = 1;
    refresh.ref_reset_release($realtime);
    pg_cycles(20);
    read_status(status);
    if (status[1] !== 1'b0)
      pulse_sync();
    pg_cycles(10);
    set_running(1);
  endtask

  task syncs_against_reset();
    logic [31:0] status;
    int missed;
    string first;
    missed = 0;
    for (int step = 0; step < 7; step++) begin
      sync_against_reset(0.5 + step, status);
      if (status[1] !== 1'b0)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with STATUS %08h, gate open wanted",
                                            0.5 + step, status));
    end
    sweep_result("rst_ref_n 0.5 to 6.5 ns after the sync_in pulse left its edge", missed, 7,
                 first);
  endtask

  // MAILBOX ANSWER AGAINST RST_PG_N
  // rst_pg_n falls delay ns after the edge that takes byte 7 of the MB_GO.
  task answer_against_pg_reset(input bit write_access, input logic [15:0] address,
                               input logic [31:0] data, input real delay,
                               output logic [31:0] status, output logic [31:0] rdata);
    ring.write(RING_MB_ADDR, {write_access, 15'b0, address});
    if (write_access)
      ring.write(RING_MB_WDATA, data);
    fork
      ring.write(RING_MB_GO, 0);
      begin
        ring.wait_byte7();
        @(posedge vif.clk_ring);
        #(delay);
        pg_reset(pg_reset_ns);
      end
    join
    ring.accesses++;
    ring.wait_done(status);
    rdata = 'x;
    if (!write_access)
      ring.read(RING_MB_RDATA, rdata);
  endtask

  // The node takes the answer three or four clk_ring cycles after the MB_GO, so a reset from
  // two cycles on comes after the answer. LATENCY is written before each read, as rst_pg_n
  // clears it.
  task answers_against_pg_reset();
    logic [31:0] status;
    logic [31:0] rdata;
    real delay;
    int missed;
    string first;

    // read answered OK
    missed = 0;
    for (int step = 0; step < 17; step++) begin
      delay = 2 * RING_PERIOD + 2.0 + 5.0 * step;
      cfg_write(LATENCY, 32'h28);
      answer_against_pg_reset(0, LATENCY, 0, delay, status, rdata);
      if (status[2:1] !== OK || rdata !== 32'h28)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with MB_STATUS %08h and MB_RDATA %08h, %s",
                                            delay, status, rdata, "OK and 00000028 wanted"));
    end
    sweep_result("rst_pg_n 82 to 162 ns after a MB_GO reading LATENCY", missed, 17, first);

    // read answered BAD
    missed = 0;
    for (int step = 0; step < 4; step++) begin
      delay = 2 * RING_PERIOD + 7.0 + 10.0 * step;
      answer_against_pg_reset(0, 16'h0006, 0, delay, status, rdata);
      if (status[2:1] !== BAD)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with MB_STATUS %08h, BAD wanted", delay,
                                            status));
    end
    sweep_result("rst_pg_n 87 to 117 ns after a MB_GO reading 0006", missed, 4, first);

    // write answered REFUSED
    missed = 0;
    formatter.set_mode(LOW, 0);
    for (int step = 0; step < 3; step++) begin
      delay = 2 * RING_PERIOD + 12.0 + 12.0 * step;
      replay_registers(1);
      start_segment(1);
      pg_cycles(20);
      answer_against_pg_reset(1, XBASE, 32'h1111, delay, status, rdata);
      if (status[2:1] !== REFUSED)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with MB_STATUS %08h, REFUSED wanted",
                                            delay, status));
    end
    sweep_result("rst_pg_n 92 to 116 ns after a MB_GO writing XBASE in a pattern", missed, 3,
                 first);
    formatter.set_mode(RANDOM, 80);
    ring.forget();
  endtask

  // MICROCODE WRITE AGAINST RST_PG_N
  // Word 0x80 holds a single END instruction, and each trial writes its bits 31:0 with the
  // other of two commands, MRS or PREA. rst_pg_n falls 30 to 140 ns after the edge that
  // takes byte 7 of the MB_GO, so it meets the answer or the SRAM write that follows. An OK
  // must leave the new word and a NOT_READY the old one. A START at 0x80 then shows the
  // word's command in its first beat, which holds on the link while fmt_ready is low, and a
  // second rst_pg_n ends the pattern. The program reads no register, so nothing cleared by
  // the reset has to be written again.
  task microcode_write_against_pg_reset();
    localparam logic [7:0] WORD = 8'h80;
    localparam logic [31:0] END_MRS = 32'h0140_0007;
    localparam logic [31:0] END_PREA = 32'h0140_0006;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] held;
    logic [31:0] sent;
    logic [31:0] want;
    logic [3:0] command;
    real delay;
    int missed;
    string first;

    formatter.set_mode(LOW, 0);
    for (int quarter = 1; quarter < 4; quarter++)
      cfg_write(MICROCODE + 4 * WORD + quarter, 0);
    cfg_write(MICROCODE + 4 * WORD, END_MRS);
    held = END_MRS;

    missed = 0;
    for (int step = 0; step < 56; step++) begin
      delay = 30.0 + 2.0 * step;
      sent = held == END_MRS ? END_PREA : END_MRS;
      answer_against_pg_reset(1, MICROCODE + 4 * WORD, sent, delay, status, rdata);

      // the word by its beat
      cfg_write(START, 32'(WORD));
      for (int waited = 0; waited < 24 && vif.fmt_valid !== 1'b1; waited++)
        @(posedge vif.clk_pg);
      command = vif.fmt_valid === 1'b1 ? vif.fmt_cmd : 4'bx;
      pg_reset(pg_reset_ns);

      want = status[2:1] === OK ? sent : held;
      if (status[2:1] !== OK && status[2:1] !== NOT_READY)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with MB_STATUS %08h, %s", delay,
                                            status, "OK or NOT_READY wanted"));
      else if (command !== want[3:0])
        sweep_miss(missed, first, $sformatf("at %0.1f ns with MB_STATUS %08h (%s), %s %0d, %0d %s",
                                            delay, status, result_name(status[2:1]),
                                            "the beat of word 80 shows command", command,
                                            want[3:0], "wanted"));
      if (command === sent[3:0])
        held = sent;
    end
    sweep_result("rst_pg_n 30 to 140 ns after a MB_GO writing microcode word 80", missed, 56,
                 first);
    formatter.set_mode(RANDOM, 80);
    ring.forget();
  endtask

  // MB_GO AND CTRL.HALT AGAINST RST_RING_N
  // rst_ring_n falls offset ns after the edge that takes byte 7.
  task go_against_ring_reset(input real offset, input logic [31:0] value,
                             output logic [31:0] data);
    logic [7:0] bytes[];
    logic [7:0] answer[];
    ring.write(RING_MB_ADDR, {1'b1, 15'b0, LATENCY});
    ring.write(RING_MB_WDATA, value);
    bytes = '{NODE, 8'h02, RING_MB_GO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      ring.send(bytes, answer);
      begin
        ring.wait_byte7();
        @(posedge vif.clk_ring);
        #(offset);
        ring_reset(RING_RESET_NS);
      end
    join
    ring.accesses++;
    repeat (3) @(posedge vif.clk_ring);
    access_retry(0, LATENCY, 0, data);
  endtask

  // The gate is closed and opened again for the next trial.
  task halt_against_ring_reset(input real offset, output logic [31:0] status);
    logic [7:0] bytes[];
    logic [7:0] answer[];
    set_running(0);
    halt_time = $realtime;
    scoreboard.allow_drop(1);
    bytes = '{NODE, 8'h02, RING_CTRL, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00};
    fork
      ring.send(bytes, answer);
      begin
        ring.wait_byte7();
        @(posedge vif.clk_ring);
        #(offset);
        ring_reset(RING_RESET_NS);
      end
    join
    repeat (3) @(posedge vif.clk_ring);
    cfg_read(STATUS, status);
    if (status[1] === 1'b1) begin
      halts++;
      cause_set(0, 1, "after a CTRL.halt cut by rst_ring_n");
      restart();
    end else begin
      cause_expect(status[11:10], "after a CTRL.halt cut by rst_ring_n");
      scoreboard.allow_drop(0);
      set_running(1);
    end
    pg_cycles(10);
    expect_closed(0);
  endtask

  task accesses_against_ring_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    int missed;
    string first;

    missed = 0;
    for (int step = 0; step < 7; step++) begin
      value = 32'h30 + step;
      go_against_ring_reset(0.5 + step, value, data);
      if (data !== value)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with LATENCY %08h, %08h wanted",
                                            0.5 + step, data, value));
    end
    sweep_result("rst_ring_n 0.5 to 6.5 ns after byte 7 of a MB_GO writing LATENCY", missed, 7,
                 first);

    missed = 0;
    for (int step = 0; step < 4; step++) begin
      halt_against_ring_reset(0.5 + 2.0 * step, status);
      if (status[1] !== 1'b1 || status[11] !== 1'b1)
        sweep_miss(missed, first, $sformatf("at %0.1f ns with STATUS %08h, %s", 0.5 + 2.0 * step,
                                            status, "closed by the ring wanted"));
    end
    sweep_result("rst_ring_n 0.5 to 6.5 ns after byte 7 of a CTRL.halt", missed, 4, first);
    ring.forget();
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
          ring.wait_byte7();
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
          ring.wait_byte7();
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
          ring.wait_byte7();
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

    note("rst_ref_n 0.5 to 6.5 ns after a refresh falls due loses no refresh");
    refresh_due_against_reset();

    note("rst_ref_n just after the sync_in pulse leaves its edge keeps the restart");
    formatter.set_mode(RANDOM, 80);
    start_segment(1);
    syncs_against_reset();
    wait_stream(10000);
    check_end_status();

    note("rst_pg_n between the mailbox answer and the node taking it keeps the answer");
    answers_against_pg_reset();

    note("a microcode write cut by rst_pg_n lands if answered OK and never if NOT_READY");
    microcode_write_against_pg_reset();

    note("rst_ring_n just after byte 7 of a MB_GO or a CTRL.halt keeps the access");
    accesses_against_ring_reset();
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

  // HALT CAUSE
  // Edge times come from a reference edge, as clk_pg runs at a fixed period.
  task edge_reference();
    @(negedge vif.clk_pg);
    edge_base = scoreboard.cycle - 1;
    edge_base_time = scoreboard.edge_time;
  endtask

  task edge_measure();
    @(negedge vif.clk_pg);
    edge_period = (scoreboard.edge_time - edge_base_time) / (scoreboard.cycle - 1 - edge_base);
  endtask

  function real edge_time_of(longint n);
    return edge_base_time + (n - edge_base) * edge_period;
  endfunction

  function longint edge_after(real t);
    return edge_base + longint'($rtoi((t - edge_base_time) / edge_period)) + 1;
  endfunction

  // The ring halt leaves at a fixed delay after byte 7 of the CTRL write, so the last
  // gated edge L of a ring halt is the first clk_pg edge after sent + delay. Each
  // ring halt narrows the delay to [time(L - 1), time(L)) - sent.
  function void ring_sample(real sent, longint last);
    real lo;
    real hi;
    lo = edge_time_of(last - 1) - sent;
    hi = edge_time_of(last) - sent;
    if (lo > ring_delay_lo)
      ring_delay_lo = lo;
    if (hi < ring_delay_hi)
      ring_delay_hi = hi;
    ring_samples++;
    if (ring_delay_lo >= ring_delay_hi)
      fail($sformatf("ring halt %0d ended at edge %0d, %0.3f ns after byte 7, outside %s",
                     ring_samples, last, hi, "the delay of the earlier ring halts"));
  endfunction

  // The last gated edge of a ring halt sent at this time, or -1 where the delay
  // known so far leaves two edges possible.
  function longint ring_last_edge(real sent);
    longint edge_number;
    real lo;
    real hi;
    if (ring_samples < 2)
      return -1;
    lo = sent + ring_delay_lo;
    hi = sent + ring_delay_hi;
    edge_number = edge_after(lo);
    if (edge_time_of(edge_number) < hi + 0.05 || lo - edge_time_of(edge_number - 1) < 0.05)
      return -1;
    return edge_number;
  endfunction

  // A ring halt with beats taken on every edge, so the last beat marks the last gated edge.
  task ring_halt_sample(output longint last, output bit sampled);
    real sent;
    longint first_edge;
    longint taken;
    set_running(0);
    halt_time = $realtime;
    scoreboard.allow_drop(1);
    fork
      ring.write(RING_CTRL, 1);
      begin
        ring.wait_byte7();
        sent = $realtime;
        first_edge = scoreboard.cycle;
        taken = scoreboard.accepted;
      end
    join
    cause_set(0, 1, "after a ring halt");
    halts++;
    pg_cycles(16);
    if (vif.fmt_valid !== 1'b0)
      fail("fmt_valid still high after a ring halt");
    scoreboard.expect_halt(scoreboard.cycle - 3);
    last = scoreboard.last_take_edge;
    sampled = scoreboard.accepted - taken == last - first_edge + 1;
    if (sampled)
      ring_sample(sent, last);
  endtask

  // One CTRL halt with a fmt_fail rise placed k edges after the one that meets it at
  // one edge. The fail request is taken at edge F + 1, the ring request at R = L - 1.
  //   k -2: ring meets CLOSED      k -1: ring meets CLOSING      k 0: both at one edge
  //   k  1: fmt_fail meets CLOSING k  2: fmt_fail meets CLOSED
  task cause_trial(int k, output bit judged);
    real sent;
    longint ring_last;
    longint fail_edge;
    longint first_edge;
    longint taken;
    longint last;
    longint want_last;
    logic [1:0] want;
    logic [31:0] status;
    bit raised;
    judged = 0;
    raised = 0;
    ring_last = -1;
    fail_edge = -1;
    set_running(0);
    halt_time = $realtime;
    scoreboard.allow_drop(1);
    fork
      ring.write(RING_CTRL, 1);
      begin
        ring.wait_byte7();
        sent = $realtime;
        first_edge = scoreboard.cycle;
        taken = scoreboard.accepted;
        ring_last = ring_last_edge(sent);
        fail_edge = ring_last - 2 + k;
        if (ring_last >= 0 && fail_edge > scoreboard.cycle) begin
          while (scoreboard.cycle < fail_edge)
            @(negedge vif.clk_pg);
          formatter.set_fail(1);
          scoreboard.expect_halt(fail_edge);
          raised = 1;
        end
      end
    join
    halts++;
    pg_cycles(16);
    if (vif.fmt_valid !== 1'b0)
      fail("fmt_valid still high after a ring halt");
    if (!raised)
      scoreboard.expect_halt(scoreboard.cycle - 3);
    last = scoreboard.last_take_edge;
    if (scoreboard.accepted - taken != last - first_edge + 1) begin
      note($sformatf("offset %0d: a beat was not taken on every edge, no judgement", k));
      cause_known = 0;
      read_status(status);
      return;
    end
    if (!raised || k >= 0)
      ring_sample(sent, last);
    if (!raised) begin
      cause_expect(2'b10, "after a ring halt alone");
      read_status(status);
      return;
    end

    want = k < 0 ? 2'b01 : k == 0 ? 2'b11 : 2'b10;
    want_last = k <= 0 ? fail_edge + 2 : ring_last;
    cause_expect(want, $sformatf("with fmt_fail at offset %0d from the ring halt", k));
    read_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("offset %0d: STATUS %08h, gate closed wanted", k, status));
    if (last != want_last)
      fail($sformatf("offset %0d: last gated edge %0d, %0d wanted (fmt_fail at %0d, ring %0d)",
                     k, last, want_last, fail_edge, ring_last));
    judged = 1;
  endtask

  task test_halt_cause();
    logic [31:0] status;
    longint edge_number;
    longint last;
    bit sampled;
    bit judged;
    int judgements[5];
    int tries;
    int trials;
    int accepted;
    int refused;

    load_case("link");
    formatter.set_mode(HIGH, 100);
    edge_reference();
    run_segment(0);
    read_status(status);

    note("fmt_fail alone, then requests, resets and a START while closed");
    pg_cycles(100);
    halt_by_fail(edge_number);
    pg_cycles(10);
    expect_closed(1);
    ring.write(RING_CTRL, 1);
    pg_cycles(20);
    cause_context = "after a ring halt while closed";
    expect_closed(1);
    cfg_write_expect(START, start_address(0), NOT_READY);
    ring_reset(RING_RESET_NS);
    repeat (4) @(posedge vif.clk_ring);
    cause_context = "after rst_ring_n while closed";
    expect_closed(1);
    ref_reset(REF_RESET_NS);
    pg_cycles(20);
    cause_context = "after rst_ref_n while closed";
    expect_closed(1);
    formatter.set_fail(0);
    restart();
    expect_valid_soon();
    cause_context = "after the restart";
    expect_closed(0);

    note("a ring halt later adds its bit, and resets of the ring and clk_ref keep both");
    edge_measure();
    pg_cycles(30);
    ring_halt_sample(last, sampled);
    expect_closed(1);
    formatter.set_fail(1);
    pg_cycles(8);
    formatter.set_fail(0);
    cause_context = "after fmt_fail while closed";
    expect_closed(1);
    restart();
    expect_valid_soon();
    ring_reset(RING_RESET_NS);
    repeat (4) @(posedge vif.clk_ring);
    ref_reset(REF_RESET_NS);
    pg_cycles(20);
    cause_context = "after rst_ring_n and rst_ref_n while open";
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS %08h after resets of the ring and clk_ref, running wanted", status));
    wait_stream(20000);
    cause_context = "with the pattern ended";
    read_status(status);

    note("START clears both bits, then the ring alone");
    start_segment(0);
    read_status(status);
    for (int i = 0; i < 3; i++) begin
      pg_cycles(30 + urandom(60));
      #(urandom(40));
      ring_halt_sample(last, sampled);
      expect_closed(1);
      restart();
      expect_valid_soon();
    end

    note("fmt_fail and a ring halt an edge or two apart, and at one edge");
    foreach (judgements[i])
      judgements[i] = 0;
    trials = 0;
    for (tries = 0; tries < 24; tries++) begin
      int k;
      k = tries % 5 - 2;
      if (judgements[k + 2] > 0)
        continue;
      start_segment(0);
      edge_measure();
      pg_cycles(30 + urandom(60));
      #(urandom(40));
      trials++;
      cause_trial(k, judged);
      if (judged)
        judgements[k + 2]++;
      formatter.set_fail(0);
      restart();
      if (!scoreboard.finished())
        expect_valid_soon();
    end
    note($sformatf("ring halt delay %0.3f to %0.3f ns after byte 7 from %0d halts", ring_delay_lo,
                   ring_delay_hi, ring_samples));
    note($sformatf("offsets -2 to 2 judged %0d %0d %0d %0d %0d times in %0d trials", judgements[0],
                   judgements[1], judgements[2], judgements[3], judgements[4], trials));
    foreach (judgements[i])
      if (judgements[i] == 0)
        fail($sformatf("no trial could place fmt_fail at offset %0d from the ring halt", i - 2));

    note("a halt request against the edge of a START write");
    accepted = 0;
    refused = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [1:0] earlier;
      wait_stream(20000);
      halt_by_ring();
      cause_context = $sformatf("after a ring halt while idle, offset %0d", offset);
      read_status(status);
      if (status[2:0] !== 3'b010)
        fail($sformatf("offset %0d: STATUS %08h after a ring halt while idle", offset, status));
      earlier = status[11:10];
      if (earlier[1] !== 1'b1)
        fail($sformatf("offset %0d: STATUS %08h, a ring halt while idle set no bit", offset,
                       status));
      restart();
      pg_cycles(10);
      ring.write(RING_MB_ADDR, {1'b1, 15'b0, START});
      ring.write(RING_MB_WDATA, start_address(0));
      scoreboard.arm(case_name, 0);
      scoreboard.start_state = 1;
      fork
        ring.write(RING_MB_GO, 0);
        begin
          ring.wait_byte7();
          repeat (offset) @(negedge vif.clk_pg);
          halt_by_fail(edge_number);
        end
      join
      ring.wait_done(status);
      if (status[2:1] === OK) begin
        accepted++;
        scoreboard.start_state = 2;
        cause_expect(2'b01, $sformatf("after a START answered OK, then fmt_fail, offset %0d",
                                      offset));
      end else if (status[2:1] === NOT_READY) begin
        refused++;
        scoreboard.aborted = 1;
        cause_expect(earlier | 2'b01, $sformatf("after a START answered NOT_READY, offset %0d",
                                               offset));
      end else begin
        fail($sformatf("offset %0d: START against a halt answered %s", offset,
                       result_name(status[2:1])));
        scoreboard.aborted = 1;
        cause_known = 0;
      end
      pg_cycles(10);
      expect_closed(1);
      formatter.set_fail(0);
      restart();
      pg_cycles(6);
    end
    ring.forget();
    note($sformatf("START against a halt: %0d answered OK, %0d NOT_READY", accepted, refused));
    if (accepted == 0 || refused == 0)
      fail("the START sweep did not reach both sides of the halt");

    note("rst_pg_n alone in a stop clears both bits");
    wait_stream(20000);
    start_segment(0);
    pg_cycles(100);
    halt_by_fail(edge_number);
    pg_cycles(10);
    formatter.set_fail(0);
    restart();
    expect_valid_soon();
    pg_cycles(30);
    halt_by_ring();
    cause_context = "after fmt_fail and a ring halt";
    expect_closed(1);
    pg_reset(pg_reset_ns);
    expect_closed(0);
    pg_cycles(20);
    read_status(status);
    $display("SUMMARY halt_cause: %0d halts, %0d STATUS reads checked, %0d ring halt samples",
             halts, cause_checks, ring_samples);
  endtask

  // MEMORY BIST
  task watch_mbist();
    forever begin
      @(posedge vif.clk_pg);
      if (mbist_window && vif.rst_pg_n === 1'b1) begin
        mbist_window_edges++;
        // A refresh held through the run may show its REF beat once busy has cleared,
        // which is before the poll that closes the watch.
        if (vif.fmt_valid === 1'b1 && vif.fmt_cmd === CMD_REF && mbist_refs_held > 0
            && $realtime >= run_time(mbist_cycles + 5) + mbist_stopped_lo) begin
          if (vif.fmt_ready === 1'b1) begin
            if (mbist_refs_after == 0)
              mbist_first_ref = $realtime;
            mbist_refs_after++;
          end
        // fmt_cmp counts only with fmt_valid; the port keeps the last beat's value
        end else if (vif.fmt_valid !== 1'b0 && !mbist_flagged) begin
          fail($sformatf("fmt_valid %b (fmt_cmp %b) during a BIST run", vif.fmt_valid,
                         vif.fmt_cmp));
          mbist_flagged = 1;
        end
      end
    end
  endtask

  task load_mbist_results();
    int found;
    found = 0;
    foreach (case_ops[i]) begin
      if (case_ops[i][63:56] == OP_MBIST_RESULT) begin
        if (case_ops[i][47:32] == MBIST_STATUS)
          mbist_want_status[case_ops[i][48]] = case_ops[i][31:0];
        else
          mbist_want_fail[case_ops[i][48]] = case_ops[i][31:0];
        found++;
      end
      if (case_ops[i][63:56] == OP_MBIST_CYCLES) begin
        mbist_cycles = int'(case_ops[i][31:0]);
        found++;
      end
    end
    if (found != 5)
      fail($sformatf("%s holds %0d of the 5 BIST result words", case_name, found));
    note($sformatf("model: %0d cycles, MBIST_STATUS %08h and %08h, MBIST_FAIL %08h and %08h",
                   mbist_cycles, mbist_want_status[0], mbist_want_status[1], mbist_want_fail[0],
                   mbist_want_fail[1]));
  endtask

  task wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function real run_time(real cycles);
    return mbist_go + cycles * pg_period;
  endfunction

  task load_srams(int index);
    foreach (case_ops[i])
      if (case_ops[i][63:56] == OP_WRITE && case_ops[i][55:48] == index
          && case_ops[i][47:32] >= MICROCODE)
        cfg_write(case_ops[i][47:32], case_ops[i][31:0]);
  endtask

  // Registers as the case left them, REF_CTRL as last written.
  function logic [31:0] case_register(int index, logic [15:0] address);
    logic [31:0] value;
    value = reset_value(address);
    foreach (case_ops[i])
      if (case_ops[i][63:56] == OP_REPLAY && case_ops[i][55:48] == index
          && case_ops[i][47:32] == address)
        value = case_ops[i][31:0];
    if (address == REF_CTRL)
      value = ref_ctrl_value;
    return value;
  endfunction

  task registers_hold(int index);
    logic [15:0] addresses[$];
    register_list(addresses);
    foreach (addresses[i])
      cfg_check(addresses[i], case_register(index, addresses[i]));
  endtask

  // The watch begins as the MB_GO frame ends, well after the start write has been
  // carried out.
  task mbist_start(input bit compare_test, input logic [1:0] want);
    logic [31:0] status;
    real taken;
    ring.go(1, MBIST_CTRL, {30'b0, compare_test, 1'b1});
    taken = ring.last_go_time + RING_PERIOD / 2.0;
    if (want === OK) begin
      mbist_window = 1;
      mbist_flagged = 0;
    end
    ring.wait_done(status);
    if (status[2:1] !== want)
      fail($sformatf("BIST start with compare_test %0d: %s, %s wanted", compare_test,
                     result_name(status[2:1]), result_name(want)));
    if (status[2:1] === OK) begin
      mbist_go = taken;
      mbist_compare = compare_test;
      mbist_stopped_lo = 0.0;
      mbist_stopped_hi = 0.0;
      mbist_seen = 0;
      mbist_refs_held = 0;
      mbist_refs_after = 0;
      mbist_first_ref = -1.0;
      mbist_runs++;
      mbist_window = 1;
    end else if (want === OK) begin
      mbist_window = 0;
    end
  endtask

  // A poll taken up to 6 cycles before the stated end must see busy, one taken 6 or more
  // after it must see done: either request may take five cycles to reach the clk_pg end.
  function void mbist_judge(real taken, logic [31:0] status, logic [31:0] failure);
    real early;
    real late;
    real at;
    logic [31:0] want;
    mbist_polls++;
    want = mbist_want_status[mbist_compare];
    early = run_time(mbist_cycles - 6) + mbist_stopped_lo;
    late = run_time(mbist_cycles + 6) + mbist_stopped_hi;
    at = (taken - mbist_go) / pg_period;
    if (status[7:2] !== 0 || failure[31:16] !== 0 || failure[7] !== 1'b0)
      fail($sformatf("MBIST_STATUS %08h MBIST_FAIL %08h, unlisted bits set", status, failure));
    if (taken <= early && status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS %08h at %0.1f cycles into the run, busy wanted up to %0d",
                     status, at, mbist_cycles));
    if (taken >= late && status[1:0] !== 2'b10)
      fail($sformatf("MBIST_STATUS %08h at %0.1f cycles into the run, done wanted from %0d",
                     status, at, mbist_cycles));
    if (status[1:0] === 2'b10) begin
      if (status !== want || failure !== mbist_want_fail[mbist_compare])
        fail($sformatf("run ended with MBIST_STATUS %08h MBIST_FAIL %08h, model %08h %08h",
                       status, failure, want, mbist_want_fail[mbist_compare]));
      return;
    end
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("MBIST_STATUS %08h at %0.1f cycles into the run", status, at));
      return;
    end

    // With compare_test every read fails, group 0 first: the words only grow towards
    // the result, and MBIST_FAIL holds the first failure once one is counted.
    if (!mbist_compare) begin
      if (status !== 32'h0000_0001 || failure !== 0)
        fail($sformatf("MBIST_STATUS %08h MBIST_FAIL %08h during a run on good memories",
                       status, failure));
      return;
    end
    if (status[31:16] < mbist_seen[31:16] || (status[15:8] & mbist_seen[15:8]) != mbist_seen[15:8])
      fail($sformatf("MBIST_STATUS %08h after %08h", status, mbist_seen));
    if (status[31:16] > want[31:16] || (status[15:8] & ~want[15:8]) != 0)
      fail($sformatf("MBIST_STATUS %08h during the run, past the result %08h", status, want));
    if (status[15:12] != 0 && status[11:8] != 4'hF)
      fail($sformatf("MBIST_STATUS %08h, group 1 fails before every memory of group 0",
                     status));
    if ((status[31:16] != 0 && failure !== mbist_want_fail[1])
        || (failure !== 0 && failure !== mbist_want_fail[1]))
      fail($sformatf("MBIST_FAIL %08h after MBIST_STATUS %08h, %08h wanted", failure, status,
                     mbist_want_fail[1]));
    mbist_seen = status;
  endfunction

  // A read that keeps the time of the clk_ring edge that took byte 7 of its MB_GO.
  task timed_read(input logic [15:0] address, output logic [31:0] data, output real taken);
    logic [31:0] status;
    ring.go(0, address, 0);
    taken = ring.last_go_time + RING_PERIOD / 2.0;
    ring.wait_done(status);
    data = 'x;
    if (status[2:1] !== OK)
      fail($sformatf("read %04h: %s", address, result_name(status[2:1])));
    else
      ring.read(RING_MB_RDATA, data);
  endtask

  task mbist_poll(output logic [31:0] status, output logic [31:0] failure);
    real taken;
    timed_read(MBIST_STATUS, status, taken);
    cfg_read(MBIST_FAIL, failure);
    mbist_judge(taken, status, failure);
  endtask

  task mbist_address();
    if (!ring.address_known || ring.address_cache !== {16'b0, MBIST_STATUS})
      ring.write(RING_MB_ADDR, {16'b0, MBIST_STATUS});
  endtask

  // A poll whose MB_GO is taken at the clk_ring edge nearest to `take`, at or before it
  // (ahead set) or at or after it. Byte 7 is driven half a cycle ahead of that edge.
  task mbist_poll_at(input real take, input bit ahead, output logic [31:0] status,
                     output real taken);
    logic [31:0] mailbox_status;
    logic [31:0] failure;
    real target;
    mbist_address();
    target = take - RING_PERIOD / 2.0;
    if ($realtime + 10 * RING_PERIOD > target)
      fail($sformatf("no time left to place a poll at %0.1f ns", take));
    else
      #(target - $realtime - 10 * RING_PERIOD);
    @(negedge vif.clk_ring);
    if (ahead)
      while ($realtime + 9 * RING_PERIOD <= target + 0.001)
        @(negedge vif.clk_ring);
    else
      while ($realtime + 8 * RING_PERIOD < target - 0.001)
        @(negedge vif.clk_ring);
    ring.write(RING_MB_GO, 0);
    ring.accesses++;
    taken = ring.last_go_time + RING_PERIOD / 2.0;
    ring.wait_done(mailbox_status);
    status = 'x;
    if (mailbox_status[2:1] !== OK)
      fail($sformatf("MBIST_STATUS read: %s", result_name(mailbox_status[2:1])));
    else
      ring.read(RING_MB_RDATA, status);
    cfg_read(MBIST_FAIL, failure);
    mbist_judge(taken, status, failure);
    mbist_timed++;
    note($sformatf("MBIST_STATUS %08h at %0.2f cycles from the start's MB_GO", status,
                   (taken - mbist_go) / pg_period));
  endtask

  // The first poll is placed where the run should have ended, then one a microsecond.
  task mbist_wait_end();
    logic [31:0] status;
    logic [31:0] failure;
    real limit;
    wait_until(run_time(mbist_cycles + 6) + mbist_stopped_hi);
    limit = $realtime + 20_000.0;
    mbist_poll(status, failure);
    while (status[0] === 1'b1 && $realtime < limit) begin
      #(1000.0);
      mbist_poll(status, failure);
    end
    if (status[1:0] !== 2'b10)
      fail($sformatf("MBIST_STATUS %08h %0.0f cycles after the start", status,
                     ($realtime - mbist_go) / pg_period));
    mbist_window = 0;
    mbist_held_status = status;
    mbist_held_fail = failure;
  endtask

  // A halt during a run, the checks of the stop, and a restart by sync_in. The closed time
  // moves the end of the run, known to within the delays of the request and the restart.
  task mbist_halt(bit by_ring, real when);
    logic [31:0] status;
    logic [31:0] frozen;
    logic [31:0] failure;
    longint edge_number;
    real saved_hi;
    real stopped;
    wait_until(when);
    saved_hi = mbist_stopped_hi;
    mbist_stopped_hi = 1.0e12;
    if (by_ring)
      halt_by_ring();
    else
      halt_by_fail(edge_number);
    pg_cycles(10);
    cause_context = $sformatf("in a BIST run halted by %s", by_ring ? "the ring" : "fmt_fail");
    read_status(status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("STATUS %08h in a halted BIST run, gate closed and busy clear wanted",
                     status));
    mbist_poll(frozen, failure);
    if (frozen[1:0] !== 2'b01)
      fail($sformatf("MBIST_STATUS %08h in a halted run, busy wanted", frozen));
    cfg_write_expect(MBIST_CTRL, 32'h0000_0001, NOT_READY);
    cfg_write_expect(LATENCY, 99, NOT_READY);
    #(200.0 + urandom(1500));

    // In a compare test the count moves with every read, so it shows a run that goes on
    // while the gate is closed.
    mbist_poll(status, failure);
    if (status !== frozen)
      fail($sformatf("MBIST_STATUS moved from %08h to %08h while the gate was closed", frozen,
                     status));
    formatter.set_fail(0);
    stopped = $realtime - halt_time;
    restart();
    mbist_stopped_lo += stopped > 600.0 ? stopped - 600.0 : 0.0;
    mbist_stopped_hi = saved_hi + stopped + 120.0;
  endtask

  // rst_ref_n may make one refresh owed even with REF_CTRL.enable clear. It is held
  // through the run, and its REF beat is the only one after the end. With want below
  // zero the test cannot tell whether the reset flips the due toggle.
  int owed_in_run = 0;
  longint refs_before_end = 0;

  function void owed_after_run(logic [31:0] status, int want);
    owed_in_run = int'(status[7:4]);
    refs_before_end = scoreboard.refresh_beats;
    mbist_refs_held = owed_in_run;
    refresh.extra++;
    if (owed_in_run > 1 || status[3] !== 1'b0)
      fail($sformatf("STATUS %08h after rst_ref_n in a run, one refresh owed at most", status));
    else if (want >= 0 && owed_in_run != want)
      fail($sformatf("STATUS %08h after rst_ref_n in a run, %0d refresh owed wanted", status,
                     want));
    note($sformatf("%0d refresh owed after rst_ref_n in the run", owed_in_run));
  endfunction

  task owed_held(string where);
    logic [31:0] status;
    read_status(status);
    if (status[7:4] !== 4'(owed_in_run) || status[3] !== 1'b0 || status[2:0] !== 3'b000)
      fail($sformatf("STATUS %08h %s, %0d refresh owed, gate open and busy clear wanted",
                     status, where, owed_in_run));
  endtask

  task owed_left();
    logic [31:0] status;
    pg_cycles(40);
    if (scoreboard.refresh_beats - refs_before_end != owed_in_run)
      fail($sformatf("%0d refresh beats after the run, %0d owed during it",
                     scoreboard.refresh_beats - refs_before_end, owed_in_run));
    if (owed_in_run > 0 && mbist_refs_after != owed_in_run)
      fail($sformatf("%0d of %0d held REF beats seen between the end of the run and the poll",
                     mbist_refs_after, owed_in_run));
    if (mbist_refs_after > 0)
      note($sformatf("held REF beat shown %0.1f cycles after the stated end of the run",
                     (mbist_first_ref - run_time(mbist_cycles + 6)) / pg_period));
    read_status(status);
    if (status[7:4] !== 0)
      fail($sformatf("STATUS %08h after the run, no refresh owed wanted", status));
  endtask

  // Wait for an idle sequencer, no refresh owed and nothing in the link.
  task refreshes_settled(string where);
    logic [31:0] status;
    int polls;
    for (polls = 0; polls < 10; polls++) begin
      read_status(status);
      if (status[7:4] === 0 && status[0] === 1'b0)
        break;
    end
    if (status[7:4] !== 0 || status[3:0] !== 4'b0000)
      fail($sformatf("STATUS %08h %s, idle with no refresh owed wanted", status, where));
    pg_cycles(16);
    if (vif.fmt_valid !== 1'b0)
      fail($sformatf("fmt_valid high %s with no refresh owed", where));
  endtask

  // rst_ref_n takes the due toggle to its reset level, whatever that is, and each due
  // flips it. After an odd count of dues the next rst_ref_n with REF_CTRL.enable clear
  // flips it once more, so it owes exactly one refresh.
  task odd_dues(int count, int interval);
    longint counted;
    real limit;
    counted = scoreboard.refresh_beats;
    refresh.extra++;
    ref_reset(REF_RESET_NS);
    refreshes_settled("after rst_ref_n with REF_CTRL.enable clear");
    if (scoreboard.refresh_beats - counted > 1)
      fail($sformatf("%0d refresh beats after one rst_ref_n with REF_CTRL.enable clear",
                     scoreboard.refresh_beats - counted));
    note($sformatf("%0d refresh owed by rst_ref_n with REF_CTRL.enable clear",
                   scoreboard.refresh_beats - counted));

    counted = scoreboard.refresh_beats;
    cfg_write(REF_CTRL, 32'h8000_0000 | 32'(interval));
    limit = $realtime + (count + 1) * interval * REF_PERIOD + 2000.0;
    while (scoreboard.refresh_beats - counted < count && $realtime < limit)
      @(posedge vif.clk_pg);
    cfg_write(REF_CTRL, 32'(interval));
    refreshes_settled("after REF_CTRL.enable was cleared");
    if (scoreboard.refresh_beats - counted != count)
      fail($sformatf("%0d refresh beats with REF_CTRL.enable set, %0d wanted",
                     scoreboard.refresh_beats - counted, count));
  endtask

  // A MBIST_STATUS read whose MB_GO is taken at the first clk_ring edge after rst_pg_n
  // (which 0) or rst_ref_n (which 1) ends. With rst_ref_n, sync_in also rises in the
  // first clk_ref cycle after the release.
  task reset_then_read(input int which, input real length, output logic [1:0] result,
                       output logic [31:0] data);
    logic [31:0] status;
    real lead;
    mbist_address();
    lead = 2.0 + urandom(15);
    @(negedge vif.clk_ring);
    fork
      ring.write(RING_MB_GO, 0);
      begin
        #(8.5 * RING_PERIOD - lead - length);
        if (which == 0) begin
          set_running(0);
          refresh.pg_reset_assert();
          vif.rst_pg_n = 0;
          #(1.0);
          if (vif.fmt_valid !== 1'b0)
            fail("fmt_valid did not fall at once with rst_pg_n");
          #(length - 1.0);
          vif.rst_pg_n = 1;
          formatter.set_fail(0);
          scoreboard.restarted();
        end else begin
          refresh.ref_reset_assert($realtime);
          vif.rst_ref_n = 0;
          #(length);
          vif.rst_ref_n = 1;
          refresh.ref_reset_release($realtime);
          @(negedge vif.clk_ref);
          vif.sync_in = 1;
          @(negedge vif.clk_ref);
          vif.sync_in = 0;
        end
      end
    join
    ring.accesses++;
    ring.wait_done(status);
    result = status[2:1];
    data = 'x;
    if (result === OK)
      ring.read(RING_MB_RDATA, data);
    if (which == 0) begin
      pg_cycles(4);
      set_running(1);
    end
  endtask

  task test_mbist();
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] data;
    logic [1:0] result;
    logic [7:0] bytes[];
    logic [7:0] answer[];
    real taken;
    longint refs_before;

    load_case("mbist");
    load_mbist_results();
    formatter.set_mode(HIGH, 100);

    note("reset values, and a run on good memories");
    cfg_check(MBIST_STATUS, 0);
    cfg_check(MBIST_FAIL, 0);
    cfg_expect_result(0, MBIST_CTRL, 0, BAD);
    mbist_start(0, OK);
    $display("FIGURE mbist_start_ns %0d", $rtoi(mbist_go + 5 * pg_period) + 1);
    mbist_poll(status, failure);
    for (int i = 1; i <= 3; i++) begin
      wait_until(run_time(i * 2500 + urandom(1500)));
      mbist_poll(status, failure);
    end
    mbist_poll_at(run_time(mbist_cycles - 6), 1, status, taken);
    $display("FIGURE mbist_end_ns %0d", $rtoi(taken));
    mbist_wait_end();

    note("a pattern after the run, with microcode, patterns and lookups loaded again");
    run_segment(0);
    wait_stream(20000);
    check_end_status();

    note("the compare test: every read of every memory fails in one bit");
    mbist_start(1, OK);
    for (int i = 0; i < 3; i++) begin
      wait_until(run_time(i * 3000 + urandom(1500)));
      mbist_poll(status, failure);
    end
    mbist_poll_at(run_time(mbist_cycles + 6), 0, status, taken);
    mbist_wait_end();

    note("a compare test run halted twice by fmt_fail and once by CTRL.halt");
    mbist_start(1, OK);
    mbist_halt(0, run_time(10 + urandom(400)));
    mbist_halt(1, run_time(5400 + urandom(500)) + mbist_stopped_hi);
    mbist_poll(status, failure);
    mbist_halt(0, run_time(7000 + urandom(3500)) + mbist_stopped_hi);
    mbist_wait_end();

    note("rst_ring_n alone at its minimum length in a compare test run, with a read in flight");
    mbist_start(1, OK);
    wait_until(run_time(1000 + urandom(6000)));
    mbist_address();
    bytes = '{NODE, 8'h02, RING_MB_GO, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      ring.send(bytes, answer);
      begin
        ring.wait_byte7();
        repeat (urandom(4)) @(posedge vif.clk_ring);
        #(1.0 + urandom(30));
        ring_reset(RING_RESET_NS);
      end
    join
    @(negedge vif.clk_ring);
    first_cycle_ring_access();
    ring.read(RING_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after a ring reset in a run", data));
    mbist_poll(status, failure);
    mbist_poll_at(run_time(mbist_cycles - 6), 1, status, taken);
    mbist_wait_end();

    note("rst_ref_n alone at its minimum length in a run, then sync_in and a read at once");
    mbist_start(0, OK);
    wait_until(run_time(1000 + urandom(8000)));
    reset_then_read(1, REF_RESET_NS, result, data);
    if (result !== OK || data !== 32'h0000_0001)
      fail($sformatf("read at the end of rst_ref_n: %s, MBIST_STATUS %08h",
                     result_name(result), data));
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %08h after sync_in in a run, gate open and busy clear wanted",
                     status));
    owed_after_run(status, -1);
    mbist_poll_at(run_time(mbist_cycles + 6), 0, status, taken);
    mbist_wait_end();
    owed_left();

    note("rst_pg_n at its minimum length stops a compare test run and clears its words");
    mbist_start(1, OK);
    wait_until(run_time(2000 + urandom(7000)));
    mbist_poll(status, failure);
    if (status[31:16] == 0 || failure == 0)
      fail($sformatf("MBIST_STATUS %08h MBIST_FAIL %08h, a failure wanted before the reset",
                     status, failure));
    reset_then_read(0, pg_reset_ns, result, data);
    if (!(result === NOT_READY || (result === OK && data === 0)))
      fail($sformatf("read at the end of rst_pg_n: %s, MBIST_STATUS %08h",
                     result_name(result), data));
    access_retry(0, MBIST_STATUS, 0, data);
    if (data !== 0)
      fail($sformatf("MBIST_STATUS %08h after rst_pg_n", data));
    access_retry(0, MBIST_FAIL, 0, data);
    if (data !== 0)
      fail($sformatf("MBIST_FAIL %08h after rst_pg_n", data));
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %08h after rst_pg_n", status));
    check_defaults();
    wait_until(run_time(mbist_cycles + 200));
    cfg_check(MBIST_STATUS, 0);

    note("a pattern after rst_pg_n cut a run");
    run_segment(0);
    wait_stream(20000);
    check_end_status();
    $display("SUMMARY mbist: %0d runs, %0d polls judged, %0d placed at the stated end, %0d %s",
             mbist_runs, mbist_polls, mbist_timed, mbist_window_edges,
             "clk_pg edges watched in runs");
  endtask

  // A start is refused while the pattern runs. Then the pattern ends with fmt_ready low,
  // so with STATUS.busy clear beats still wait in the pipeline and the port, and a
  // start must be refused until they have left.
  task drain_refusal(input int left, inout int reached);
    logic [31:0] status;
    bit busy_clear;
    bit shown;
    int remaining;
    formatter.set_mode(LOW, 0);
    start_segment(0);
    read_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h with the pattern held by fmt_ready, busy wanted", status));
    mbist_start(0, REFUSED);
    formatter.set_mode(HIGH, 100);
    while (!scoreboard.finished() && scoreboard.beat_count - scoreboard.next_beat > left) begin
      @(posedge vif.clk_pg);
      #(0.5);
    end
    formatter.set_mode(LOW, 0);
    pg_cycles(8);
    remaining = scoreboard.beat_count - scoreboard.next_beat;
    busy_clear = 0;
    for (int polls = 0; polls < 6 && !busy_clear; polls++) begin
      read_status(status);
      busy_clear = status[0] === 1'b0;
    end
    shown = vif.fmt_valid === 1'b1;
    if (remaining > 0 && !shown)
      fail($sformatf("%0d beats wait behind fmt_ready, yet fmt_valid is low", remaining));
    mbist_start(0, REFUSED);
    mbist_start(1, REFUSED);
    if (busy_clear && shown && vif.fmt_valid === 1'b1)
      reached++;
    if (busy_clear)
      note($sformatf("starts refused with %0d beats waiting and STATUS.busy clear", remaining));
    else
      note($sformatf("starts refused with %0d beats waiting and STATUS.busy set", remaining));
    cfg_check(MBIST_STATUS, mbist_held_status);
    cfg_check(MBIST_FAIL, mbist_held_fail);
    formatter.set_mode(HIGH, 100);
    wait_stream(2000);
    check_end_status();
  endtask

  task refresh_refusals();
    logic [31:0] status;
    real lowered;
    note("a start with REF_CTRL.enable set is refused");
    cfg_write(REF_CTRL, 32'h8000_0030);
    pg_cycles(300);
    mbist_start(0, REFUSED);

    note("a start with refreshes owed behind fmt_ready is refused");
    formatter.set_mode(LOW, 0);
    lowered = $realtime;
    status = 0;
    for (int polls = 0; polls < 20 && status[7:4] < 2; polls++)
      read_status(status);
    cfg_write(REF_CTRL, 32'h0000_0030);
    read_status(status);
    if (status[7:4] == 0 || status[3] !== 1'b0)
      fail($sformatf("STATUS %08h after %0.0f ns with fmt_ready low, %s", status,
                     $realtime - lowered, "refreshes owed and no overflow wanted"));
    mbist_start(0, REFUSED);
    cfg_check(MBIST_STATUS, mbist_held_status);
    formatter.set_mode(HIGH, 100);
    pg_cycles(100);
    read_status(status);
    if (status[7:4] !== 0)
      fail($sformatf("STATUS %08h, refreshes still owed with fmt_ready high", status));
  endtask

  // Writes during a run are refused and change nothing, and reads are answered.
  task requests_during_run();
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] status;
    logic [31:0] failure;
    real limit;
    mbist_start(1, REFUSED);
    mbist_start(0, REFUSED);
    addresses = '{START, REF_CTRL, LATENCY, SCR_CTRL, SEED, FIX0_LO, FIX1_LO + 1, XBASE, XSTEP,
                  YBASE, YSTEP, LOOP_RELOAD + 3, SCR_SEL + 7, MICROCODE + 16'h0200,
                  PATTERN_SRAM + 16'h0191, ROW_LUT + 16'h0041, COL_LUT + 16'h00C7, MBIST_CTRL,
                  MBIST_CTRL, LATENCY, REF_CTRL, 16'h0043, 16'h1800};
    values = '{32'h0000_0080, 32'h8000_0020, 32'd100, 32'h0, 32'h1234_5678, 32'hFFFF_FFFF, 32'h0,
               32'h1_5555, 32'h7, 32'h123, 32'h9, 32'hABC, 32'd3, 32'h0040_0002, 32'h5A5A_5A5A,
               32'h8000_00FF, 32'h0000_0011, 32'h0, 32'h2, 32'd7, 32'h8000_000F, 32'h1,
               32'h5555_5555};
    limit = run_time(mbist_cycles) - 3000.0;
    foreach (addresses[i]) begin
      if ($realtime > limit) begin
        fail("the run ended before every write during it was tried");
        break;
      end
      cfg_write_expect(addresses[i], values[i], REFUSED);
    end
    mbist_poll(status, failure);
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %08h during a run, busy clear and gate open wanted", status));
    cfg_expect_result(0, MBIST_CTRL, 0, BAD);
    foreach (addresses[i])
      if (addresses[i] > START && addresses[i] < MBIST_CTRL)
        cfg_check(addresses[i], case_register(0, addresses[i]));
    mbist_poll(status, failure);
  endtask

  task test_mbist_rules();
    logic [31:0] status;
    logic [31:0] failure;
    int reached;

    load_case("mbist_rules");
    load_mbist_results();
    formatter.set_mode(HIGH, 100);
    segment_writes(0);
    reached = 0;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        note("microcode, patterns and lookups loaded again after the run");
        load_srams(0);
      end
      note($sformatf("a start while %0d beats of a pattern wait behind fmt_ready", round + 1));
      drain_refusal(round + 1, reached);
      case (round)
        0: begin
          refresh_refusals();
          note("a run on good memories, with a second start, writes and reads during it");
          mbist_start(0, OK);
          requests_during_run();
        end
        1: begin
          note("a run on good memories, with a second start, halted by fmt_fail and CTRL.halt");
          mbist_start(0, OK);
          mbist_start(1, REFUSED);
          mbist_halt(0, run_time(300 + urandom(5000)));
          mbist_halt(1, run_time(5700 + urandom(4500)) + mbist_stopped_hi);
        end
        default: begin
          note("a write of MBIST_CTRL with start clear changes nothing, then a compare test");
          cfg_write_expect(MBIST_CTRL, 32'h0000_0002, OK);
          cfg_write_expect(MBIST_CTRL, 32'h0000_0000, OK);
          pg_cycles(100);
          cfg_check(MBIST_STATUS, mbist_held_status);
          cfg_check(MBIST_FAIL, mbist_held_fail);
          note("three refreshes due after rst_ref_n, then REF_CTRL.enable cleared");
          odd_dues(3, 200);
          mbist_start(1, OK);
          mbist_start(0, REFUSED);
          mbist_poll(status, failure);
          note("rst_ref_n alone in the run owes one refresh, held to the end of the run");
          wait_until(run_time(500 + urandom(8000)));
          @(posedge vif.clk_ref);
          #(2.0 + urandom(15));
          ref_reset(REF_RESET_NS);
          read_status(status);
          owed_after_run(status, 1);
          mbist_poll(status, failure);
          owed_held("after a poll in the run");
          wait_until(run_time(mbist_cycles - 400));
          owed_held("near the end of the run");
        end
      endcase
      mbist_wait_end();
      if (round == 2)
        owed_left();
      registers_hold(0);
    end

    note("a pattern after the last run, and a start while it runs");
    load_srams(0);
    formatter.set_mode(LOW, 0);
    start_segment(0);
    mbist_start(1, REFUSED);
    cfg_check(MBIST_STATUS, mbist_held_status);
    cfg_check(MBIST_FAIL, mbist_held_fail);
    formatter.set_mode(HIGH, 100);
    wait_stream(2000);
    check_end_status();
    if (reached == 0)
      fail("no start was tried with STATUS.busy clear and a beat still in the port");
    $display("SUMMARY mbist_rules: %0d runs, %0d polls judged, %0d of 3 %s, %0d %s",
             mbist_runs, mbist_polls, reached, "starts tried with STATUS.busy clear and beats waiting",
             mbist_window_edges, "clk_pg edges watched in runs");
  endtask

endclass
