`timescale 1ns/1ps

import apg_tb_pkg::*;

typedef struct packed {
  logic [3:0]  cmd;
  logic [17:0] row;
  logic [11:0] col;
  logic [63:0] wdata;
  logic        cmp;
  logic [7:0]  mask;
  logic [63:0] expect_word;
} apg_tb_beat_t;

class apg_tb_scoreboard;
  localparam int BLOCK = 64;
  localparam int LOG_DEPTH = 256;
  localparam int IN_FLIGHT = 7;        // cycles 1 to 4, two skid entries and the port
  localparam int PRINTED_ERRORS = 25;
  localparam longint FNV_BASIS = 64'hCBF29CE484222325;
  localparam longint FNV_PRIME = 64'h00000100000001B3;

  virtual apg_tb_if vif;
  apg_tb_refresh_check refresh;
  int errors = 0;
  bit judging = 0;
  longint cycle = 0;
  real edge_time = 0.0;  // time of clk_pg edge cycle - 1

  // EXPECTED STREAM
  logic [175:0] records[$];
  logic [175:0] signatures[$];
  string stream_name = "none";
  bit armed = 0;
  bit complete = 0;
  bit aborted = 0;
  int serial = 0;
  int beat_count = 0;
  int record_count = 0;
  int latency = 8;
  int flags = 0;
  int compared = 0;
  int status_bits = 0;
  int next_beat = 0;
  int next_compare = 0;
  longint beat_hash = 0;
  longint compare_hash = 0;
  int streams_done = 0;
  int blocks_checked = 0;
  int start_state = 0;  // START of the armed stream: 1 sent, 2 answered

  // THROUGHPUT WINDOW
  bit window_open = 0;
  longint window_beats = 0;
  longint window_ready_cycles = 0;

  // BEAT HISTORY FOR THE COMPARE SLOTS
  bit          history_beat [LOG_DEPTH];
  int          history_index [LOG_DEPTH];
  int          history_serial [LOG_DEPTH];
  bit          history_read [LOG_DEPTH];
  bit          history_known [LOG_DEPTH];
  logic [63:0] history_data [LOG_DEPTH];
  longint position = 0;
  logic [63:0] dram [logic [29:0]];
  int dram_checks = 0;

  // LINK STATE
  bit holding = 0;
  apg_tb_beat_t held;
  longint halt_edge = -1;
  bit drop_allowed = 0;
  bit resuming = 0;  // restarted, and the held beat is not shown yet
  longint last_take_edge = 0;
  int max_halt_cycles = 0;

  // RESTART WATCH
  bit restart_watch = 0;
  int restart_owed = 0;
  int restart_refs = 0;
  int restart_beats = 0;
  int restart_max_beats = 0;

  // TOTALS
  longint accepted = 0;
  longint refresh_beats = 0;

  function new(virtual apg_tb_if vif, apg_tb_refresh_check refresh);
    this.vif = vif;
    this.refresh = refresh;
    foreach (history_beat[i]) begin
      history_beat[i] = 0;
      history_index[i] = 0;
      history_serial[i] = -1;
      history_read[i] = 0;
      history_known[i] = 0;
      history_data[i] = 0;
    end
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR: %0t cycle %0d beat %0d %s next %0d: %s", $time, cycle, position,
               stream_name, next_beat, text);
  endfunction

  function string show(apg_tb_beat_t b);
    return $sformatf("cmd %0d row %05h col %03h wdata %016h cmp %0d mask %02h expect %016h",
                     b.cmd, b.row, b.col, b.wdata, b.cmp, b.mask, b.expect_word);
  endfunction

  function longint fnv(longint value, logic [31:0] word);
    return (value ^ longint'(word)) * FNV_PRIME;
  endfunction

  // STREAM CONTROL
  function void arm(string name, int index);
    logic [175:0] header;
    string path;
    if (armed && !complete && !aborted)
      fail($sformatf("stream %s armed while %s still runs", name, stream_name));
    path = $sformatf("tests/cases/%s.s%0d.hex", name, index);
    if (read_hex(path, records) < 1) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    path = $sformatf("tests/cases/%s.s%0d.sig.hex", name, index);
    if (read_hex(path, signatures) < 1)
      fail($sformatf("cannot read %s", path));
    header = records[0];
    stream_name = $sformatf("%s.s%0d", name, index);
    beat_count = int'(header[175:144]);
    record_count = int'(header[143:112]);
    latency = int'(header[111:104]);
    flags = int'(header[103:96]);
    status_bits = int'(header[63:48]);
    compared = beat_count - latency;
    if (records.size() != record_count + 1 || signatures.size() != int'(header[95:64]))
      fail($sformatf("%s is not complete", stream_name));
    serial++;
    start_state = 0;
    armed = 1;
    complete = 0;
    aborted = 0;
    next_beat = 0;
    next_compare = 0;
    beat_hash = FNV_BASIS;
    compare_hash = FNV_BASIS;
    window_open = 0;
    window_beats = 0;
    window_ready_cycles = 0;
    dram.delete();
  endfunction

  function bit truncated();
    return (flags & FLAG_TRUNCATED) != 0;
  endfunction

  function bit finished();
    return !armed || complete || aborted;
  endfunction

  function void expect_halt(longint edge_number);
    halt_edge = edge_number;
  endfunction

  function void allow_drop(bit allowed);
    drop_allowed = allowed;
  endfunction

  function void restarted();
    if (halt_edge >= 0 && last_take_edge - halt_edge > max_halt_cycles)
      max_halt_cycles = int'(last_take_edge - halt_edge);
    halt_edge = -1;
    drop_allowed = 0;
    resuming = holding;
  endfunction

  function void watch_restart(int owed);
    restart_watch = owed > 0;
    restart_owed = owed;
    restart_refs = 0;
    restart_beats = 0;
  endfunction

  // COMPARE SLOT
  function logic [175:0] record_of(int j);
    return j < record_count ? records[j + 1] : '0;
  endfunction

  function void check_compare(apg_tb_beat_t b);
    int slot;
    int j;
    logic [175:0] record;
    logic [63:0] byte_mask;
    bit known;
    string where;

    if (b.cmp === 1'b0 && (b.expect_word !== 0 || b.mask !== 0))
      fail($sformatf("fmt_cmp low with expect %016h mask %02h", b.expect_word, b.mask));
    j = -1;
    slot = 0;
    if (position >= latency) begin
      slot = int'((position - latency) % LOG_DEPTH);
      if (history_beat[slot] && history_serial[slot] == serial)
        j = history_index[slot];
    end
    known = j < 0 || j >= compared || j < record_count;
    record = (j >= 0 && j < compared) ? record_of(j) : '0;
    if (known && (b.cmp !== record[72] || b.mask !== record[71:64]
                  || b.expect_word !== record[63:0])) begin
      where = "the compare slot";
      if (finished())
        where = "an idle beat";
      else if (start_state != 2)
        where = "a beat while START is on its way";
      fail($sformatf("%s shows cmp %0d mask %02h expect %016h, model %0d %02h %016h", where,
                     b.cmp, b.mask, b.expect_word, record[72], record[71:64], record[63:0]));
    end
    if (j < 0)
      return;

    if (j != next_compare)
      fail($sformatf("compare slot of beat %0d shown where beat %0d was due", j, next_compare));
    next_compare = j + 1;
    if (j < compared) begin
      compare_hash = fnv(compare_hash, {23'b0, b.cmp, b.mask});
      compare_hash = fnv(compare_hash, b.expect_word[31:0]);
      compare_hash = fnv(compare_hash, b.expect_word[63:32]);
      if (j % BLOCK == BLOCK - 1 || (!truncated() && j == compared - 1)) begin
        if (compare_hash !== signatures[j / BLOCK][63:0])
          fail($sformatf("compare signature of beats %0d to %0d differs from the model",
                         (j / BLOCK) * BLOCK, j));
        compare_hash = FNV_BASIS;
        blocks_checked++;
      end
    end
    if ((flags & FLAG_DRAM) && b.cmp === 1'b1 && history_read[slot] && history_known[slot]) begin
      for (int i = 0; i < 8; i++)
        byte_mask[i*8 +: 8] = {8{b.mask[i]}};
      dram_checks++;
      if (((b.expect_word ^ history_data[slot]) & byte_mask) != 0)
        fail($sformatf("expect %016h mask %02h, the memory holds %016h", b.expect_word, b.mask,
                       history_data[slot]));
    end
  endfunction

  // ONE TAKEN BEAT
  function bit take(apg_tb_beat_t b);
    int slot;
    int j;
    bit is_refresh;
    logic [175:0] record;
    apg_tb_beat_t want;

    slot = int'(position % LOG_DEPTH);
    check_compare(b);
    history_beat[slot] = 0;
    history_read[slot] = 0;
    accepted++;
    if (window_open)
      window_beats++;

    is_refresh = b.cmd == CMD_REF && !(!finished() && (flags & FLAG_INSTRUCTION_REF));
    if (is_refresh) begin
      refresh_beats++;
      if (b.row !== 0 || b.col !== 0 || b.wdata !== 0)
        fail($sformatf("refresh beat with fields: %s", show(b)));
      if (restart_watch) begin
        restart_refs++;
        if (restart_refs >= restart_owed)
          restart_watch = 0;
      end
    end else begin
      if (restart_watch) begin
        restart_beats++;
        if (restart_beats > restart_max_beats)
          restart_max_beats = restart_beats;
        if (restart_beats > IN_FLIGHT) begin
          fail($sformatf("%0d beats after the restart came before %0d owed refreshes",
                         restart_beats, restart_owed - restart_refs));
          restart_watch = 0;
        end
      end
      if (!armed || aborted) begin
        fail($sformatf("beat with no pattern running: %s", show(b)));
      end else if (complete) begin
        if (!truncated())
          fail($sformatf("beat after the end of the pattern: %s", show(b)));
      end else begin
        j = next_beat;
        next_beat++;
        if (j == 0) begin
          window_open = 1;
          window_beats = 1;
          window_ready_cycles = 1;
        end
        if (j < record_count) begin
          record = record_of(j);
          want = b;
          want.cmd = record[175:172];
          want.row = record[169:152];
          want.col = record[151:140];
          want.wdata = record[139:76];
          if (b.cmd !== want.cmd || b.row !== want.row || b.col !== want.col
              || b.wdata !== want.wdata)
            fail($sformatf("beat %s, model %s", show(b), show(want)));
        end
        beat_hash = fnv(beat_hash, {10'b0, b.cmd, b.row});
        beat_hash = fnv(beat_hash, {20'b0, b.col});
        beat_hash = fnv(beat_hash, b.wdata[31:0]);
        beat_hash = fnv(beat_hash, b.wdata[63:32]);
        if (j % BLOCK == BLOCK - 1 || (!truncated() && j == beat_count - 1)) begin
          if (beat_hash !== signatures[j / BLOCK][127:64])
            fail($sformatf("beat signature of beats %0d to %0d differs from the model",
                           (j / BLOCK) * BLOCK, j));
          beat_hash = FNV_BASIS;
          blocks_checked++;
        end
        history_beat[slot] = 1;
        history_index[slot] = j;
        history_serial[slot] = serial;
        if (flags & FLAG_DRAM) begin
          if (b.cmd == CMD_WR)
            dram[{b.row, b.col}] = b.wdata;
          if (b.cmd == CMD_RD) begin
            history_read[slot] = 1;
            history_known[slot] = dram.exists({b.row, b.col});
            if (history_known[slot])
              history_data[slot] = dram[{b.row, b.col}];
          end
        end
        if (next_beat == beat_count) begin
          complete = 1;
          window_open = 0;
          streams_done++;
          if (!truncated() && next_compare < compared)
            fail($sformatf("pattern ended with %0d compares not shown", compared - next_compare));
        end
      end
    end
    position++;
    return is_refresh;
  endfunction

  // EVERY CLK_PG EDGE
  task run();
    apg_tb_beat_t b;
    bit ref_taken;
    forever begin
      @(posedge vif.clk_pg);
      ref_taken = 0;
      b.cmd = vif.fmt_cmd;
      b.row = vif.fmt_row;
      b.col = vif.fmt_col;
      b.wdata = vif.fmt_wdata;
      b.cmp = vif.fmt_cmp;
      b.mask = vif.fmt_mask;
      b.expect_word = vif.fmt_expect;
      if (judging) begin
        if (vif.rst_pg_n !== 1'b1) begin
          if (vif.fmt_valid !== 1'b0)
            fail("fmt_valid high while rst_pg_n is low");
          holding = 0;
          resuming = 0;
          if (armed && !complete && !aborted)
            aborted = 1;
        end else begin
          if ($isunknown(vif.fmt_valid))
            fail("fmt_valid unknown");
          if (vif.fmt_valid === 1'b1 && $isunknown(b))
            fail($sformatf("beat has unknown bits: %s", show(b)));
          if (window_open && vif.fmt_ready === 1'b1)
            window_ready_cycles++;
          if (halt_edge >= 0 && cycle >= halt_edge + 3 && vif.fmt_valid === 1'b1)
            fail($sformatf("fmt_valid high %0d cycles after the halt request", cycle - halt_edge));

          if (vif.fmt_valid === 1'b1) begin
            resuming = 0;
            if (holding && b !== held)
              fail($sformatf("beat changed before it was taken: %s, was %s", show(b), show(held)));
            if (vif.fmt_ready === 1'b1) begin
              holding = 0;
              last_take_edge = cycle;
              ref_taken = take(b);
            end else begin
              holding = 1;
              held = b;
            end
          end else if (holding && !drop_allowed && !resuming
                       && (halt_edge < 0 || cycle < halt_edge + 3)) begin
            fail($sformatf("fmt_valid fell before the beat was taken (halt request at %0d): %s",
                           halt_edge, show(held)));
            holding = 0;
          end
        end
        refresh.tick($realtime, ref_taken, vif.fmt_ready === 1'b1);
      end
      edge_time = $realtime;
      cycle++;
    end
  endtask

endclass
