// Microcode fetch, loop counters, call stack and the control fields of each beat.
module apg_sequencer
  import apg_pkg::*;
#(
  parameter int LOOP_COUNT = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,   // scan shift opens every clock gate
  input  logic                        advance,
  input  logic                        owed_refresh,

  // START AND CONFIGURATION
  input  logic                        start,
  input  logic [7:0]                  start_address,
  input  logic [7:0]                  latency,
  input  logic [LOOP_COUNT-1:0][23:0] loop_reload,
  input  logic [7:0]                  microcode_write_address,

  // MICROCODE SRAMS
  input  logic [63:0]                 microcode_low,
  input  logic [63:0]                 microcode_high,
  output logic [7:0]                  microcode_address,
  output logic                        microcode_read,

  // STATUS
  output logic                        busy,
  output logic                        stack_overflow,
  output logic                        stack_underflow,

  // BEAT PIPELINE
  output logic [7:0]                  beat_number,
  output logic                        s1_valid,
  output logic                        s1_history,    // READ_LATENCY beats of this pattern are logged
  output logic                        history_next,  // the same for the beat entering stage 1
  output logic [2:0]                  issue_xop,     // operations of the beat entering stage 1
  output logic [2:0]                  issue_yop,
  output logic [17:0]                 issue_ximm,
  output logic [11:0]                 issue_yimm,
  output logic                        s2_valid,
  output logic [2:0]                  s2_background,
  output logic                        s3_valid,
  output logic [3:0]                  s3_command,
  output logic [2:0]                  s3_background,
  output logic                        s3_reseed,
  output logic                        s4_valid,
  output logic                        s4_inserted,
  output logic [3:0]                  s4_command,
  output logic                        s4_compare,
  output logic [7:0]                  s4_mask,
  output logic [2:0]                  s4_background,
  output logic                        s4_dinv,
  output logic                        s4_reseed
);

  // INSTRUCTION FIELDS
  logic [3:0] operation;
  logic [7:0] target;
  logic [3:0] loop_index;

  assign operation = microcode_low[25:22];
  assign target = microcode_low[33:26];
  assign loop_index = microcode_low[37:34];

  // BEAT STAGES
  logic       s1_inserted;
  logic       s1_last;
  logic [3:0] s1_command;
  logic       s1_compare;
  logic [7:0] s1_mask;
  logic [2:0] s1_background;
  logic       s1_dinv;
  logic       s1_reseed;
  logic       s2_inserted;
  logic       s2_last;
  logic [3:0] s2_command;
  logic       s2_compare;
  logic [7:0] s2_mask;
  logic       s2_dinv;
  logic       s2_reseed;
  logic       s3_inserted;
  logic       s3_last;
  logic       s3_compare;
  logic [7:0] s3_mask;
  logic       s3_dinv;
  logic       s4_last;

  // FETCH STATE
  logic                        running;
  logic                        draining;
  logic [7:0]                  drain_left;
  logic [7:0]                  pattern_beats;
  logic [7:0]                  pc;
  logic [7:0]                  pc_plus_one;
  logic [LOOP_COUNT-1:0][23:0] loop_counter;
  logic [LOOP_COUNT-1:0]       loop_zero;
  logic [LOOP_COUNT-1:0]       loop_finished;   // zero flag after the LOOP issued last cycle
  logic [3:0][7:0]             stack;
  logic [2:0]                  stack_depth;
  logic [7:0]                  stack_top;
  logic                        stack_empty;

  // NEXT ADDRESS
  // Only microcode outputs and registers reach the address pins, to fit
  // the cycle after the SRAM access.
  logic [15:0] loop_done;
  logic        take_target;
  logic        take_return;
  logic [7:0]  next_address;
  logic [7:0]  idle_address;
  logic        fetch;

  always_comb begin
    loop_done = '1;
    loop_done[LOOP_COUNT-1:0] = loop_finished;
  end

  assign pc_plus_one = pc + 8'd1;
  assign take_target = (operation == OP_JUMP) | (operation == OP_CALL) | ((operation == OP_LOOP) & ~loop_done[loop_index]);
  assign take_return = (operation == OP_RET);
  assign next_address = take_target ? target : (take_return ? stack_top : pc_plus_one);

  assign idle_address = start ? start_address : microcode_write_address;
  assign microcode_address = busy ? next_address : idle_address;

  assign fetch = running & advance & ~owed_refresh;
  assign microcode_read = busy ? fetch : start;

  // PATTERN STATE
  logic pattern_end;
  logic issue;
  logic issue_instruction;
  logic drain_last;

  assign pattern_end = fetch & ((operation == OP_END) | (take_return & stack_empty));
  assign issue = owed_refresh | running | draining;
  assign issue_instruction = ~owed_refresh & running;
  assign drain_last = ~owed_refresh & ~running & draining & (drain_left == 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
    end else if (pattern_end) begin
      running <= 1'b0;
      draining <= 1'b1;
    end else if (advance & draining & ~owed_refresh & (drain_left == 8'd1)) begin
      draining <= 1'b0;
    end
  end

  // The drain count does not wait for pattern_end, as draining never overlaps running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= 8'd0;
    end else if (start) begin
      drain_left <= latency;
    end else if (advance & draining & ~owed_refresh) begin
      drain_left <= drain_left - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (advance & s4_valid & s4_last) begin
      busy <= 1'b0;
    end
  end

  logic clk_pc;

  apg_clock_gate u_pc_gate (
    .clk         (clk),
    .enable      (start | fetch),
    .test_enable (test_enable),
    .gated_clk   (clk_pc)
  );

  always_ff @(posedge clk_pc) begin
    if (start) begin
      pc <= start_address;
    end else begin
      pc <= next_address;
    end
  end

  // LOOP COUNTERS
  // An issued LOOP only sets its counter's flag, and the counter moves on
  // the next edge, to keep the 24-bit update off the microcode output.
  // loop_finished is the zero flag with that update applied, formed from
  // registers, for a LOOP that issues again in the next cycle.
  for (genvar k = 0; k < LOOP_COUNT; k++) begin : g_loop
    logic consumed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        consumed <= 1'b0;
      end else begin
        consumed <= fetch & (operation == OP_LOOP) & (loop_index == k);
      end
    end

    assign loop_finished[k] = consumed ? (loop_zero[k] ? (loop_reload[k] == 24'd0) : (loop_counter[k] == 24'd1)) : loop_zero[k];

    // A counter takes the clock only on START and on its own LOOP
    logic clk_counter;

    apg_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (start | consumed),
      .test_enable (test_enable),
      .gated_clk   (clk_counter)
    );

    always_ff @(posedge clk_counter) begin
      if (start | loop_zero[k]) begin
        loop_counter[k] <= loop_reload[k];
        loop_zero[k] <= (loop_reload[k] == 24'd0);
      end else begin
        loop_counter[k] <= loop_counter[k] - 24'd1;
        loop_zero[k] <= (loop_counter[k] == 24'd1);
      end
    end
  end

  // CALL STACK
  // A push or pop is carried out one edge after its instruction issues, in
  // the same way as the loop counters. The top and the empty flag include
  // the operation still held.
  logic       push_held;
  logic       pop_held;
  logic [7:0] push_address;

  assign stack_top = push_held ? push_address : (pop_held ? stack[1] : stack[0]);
  assign stack_empty = ~push_held & (pop_held ? (stack_depth == 3'd1) : (stack_depth == 3'd0));

  logic clk_push_address;
  logic clk_stack;

  apg_clock_gate u_push_address_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (clk_push_address)
  );

  apg_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (push_held | pop_held),
    .test_enable (test_enable),
    .gated_clk   (clk_stack)
  );

  always_ff @(posedge clk_push_address) begin
    push_address <= pc_plus_one;
  end

  always_ff @(posedge clk_stack) begin
    if (push_held) begin
      stack <= {stack[2:0], push_address};
    end else begin
      stack <= {stack[3], stack[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_held <= 1'b0;
      pop_held <= 1'b0;
    end else begin
      push_held <= fetch & (operation == OP_CALL);
      pop_held <= fetch & take_return & ~stack_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_depth <= 3'd0;
      stack_overflow <= 1'b0;
      stack_underflow <= 1'b0;
    end else if (start) begin
      stack_depth <= 3'd0;
      stack_overflow <= 1'b0;
      stack_underflow <= 1'b0;
    end else begin
      if (push_held) begin
        if (stack_depth == 3'd4) begin
          stack_overflow <= 1'b1;
        end else begin
          stack_depth <= stack_depth + 3'd1;
        end
      end
      if (pop_held) begin
        stack_depth <= stack_depth - 3'd1;
      end
      if (fetch & take_return & stack_empty) begin
        stack_underflow <= 1'b1;
      end
    end
  end

  // BEAT COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= 8'd0;
    end else if (advance & issue) begin
      beat_number <= beat_number + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_beats <= 8'd0;
    end else if (start) begin
      pattern_beats <= 8'd0;
    end else if (advance & issue & (pattern_beats != 8'hFF)) begin
      pattern_beats <= pattern_beats + 8'd1;
    end
  end

  // STAGE 1
  assign history_next = (running | draining) & (pattern_beats >= latency);

  assign issue_xop = issue_instruction ? microcode_low[20:18] : AOP_HOLD;
  assign issue_yop = issue_instruction ? microcode_low[44:42] : AOP_HOLD;
  assign issue_ximm = microcode_high[17:0];
  assign issue_yimm = microcode_high[53:42];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
    end
  end

  // Fields that an inserted beat cannot use keep the microcode bits
  always_ff @(posedge clk) begin
    if (advance) begin
      s1_inserted <= ~issue_instruction;
      s1_last <= drain_last;
      s1_history <= history_next;
      if (owed_refresh) begin
        s1_command <= CMD_REF;
      end else if (running) begin
        s1_command <= microcode_low[3:0];
      end else begin
        s1_command <= CMD_NOP;
      end
      s1_compare <= issue_instruction & microcode_low[4];
      s1_mask <= microcode_low[12:5];
      s1_background <= microcode_low[15:13];
      s1_dinv <= microcode_low[16];
      s1_reseed <= issue_instruction & microcode_low[17];
    end
  end

  // STAGES 2 TO 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_inserted <= s1_inserted;
      s2_last <= s1_last;
      s2_command <= s1_command;
      s2_compare <= s1_compare;
      s2_mask <= s1_mask;
      s2_background <= s1_background;
      s2_dinv <= s1_dinv;
      s2_reseed <= s1_reseed;

      s3_inserted <= s2_inserted;
      s3_last <= s2_last;
      s3_command <= s2_command;
      s3_compare <= s2_compare;
      s3_mask <= s2_mask;
      s3_background <= s2_background;
      s3_dinv <= s2_dinv;
      s3_reseed <= s2_reseed;

      s4_inserted <= s3_inserted;
      s4_last <= s3_last;
      s4_command <= s3_command;
      s4_compare <= s3_compare;
      s4_mask <= s3_mask;
      s4_background <= s3_background;
      s4_dinv <= s3_dinv;
      s4_reseed <= s3_reseed;
    end
  end

endmodule
