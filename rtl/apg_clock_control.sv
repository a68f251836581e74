// Root clock gate, halt and restart, owed refreshes and the clk_pg end of the mailbox.
module apg_clock_control
  import apg_pkg::*;
(
  input  logic        clk_pg,           // free-running
  input  logic        rst_pg_n,
  input  logic        scan_mode,
  output logic        clk_gated,

  // HALT AND RESTART
  input  logic        fmt_fail,
  input  logic        ring_halt,        // clk_ring level
  output logic        halt_ack,
  input  logic        sync_pulse,       // clk_ref level
  output logic        last_edge,

  // REFRESH
  input  logic        refresh_due,      // clk_ref toggle
  input  logic        advance,
  input  logic        refresh_hold,     // a memory BIST run starts or goes on
  output logic        owed_refresh,

  // MAILBOX
  input  logic        mailbox_request,  // clk_ring toggle
  input  logic [16:0] mailbox_address,  // write flag and address, held while the request is open
  input  logic [31:0] mailbox_data,
  output logic        mailbox_ack,
  output logic [1:0]  mailbox_result,
  output logic [31:0] mailbox_read_data,

  // REGISTER ACCESS
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  output logic        write_strobe,
  output logic        start,            // a START write, as its own register to drive its wide fan-out
  input  logic [31:0] read_data,
  input  logic        read_ok,
  input  logic        write_ok,

  // STATUS
  input  logic        busy,
  input  logic        refused,          // the configuration refuses the write
  input  logic        stack_overflow,
  input  logic        stack_underflow
);

  // RESETS
  // The gate enable has no reset. A plain synchronizer of rst_pg_n opens the
  // gate on the free-running clock, so the gated reset synchronizer can release.
  // The registers that feed the gate enable are cleared by the same
  // synchronizer, synchronously, so that its input changes only at clock
  // edges. They clear, and the enable rises, at the third edge after
  // rst_pg_n falls.
  logic reset_level;
  logic reset_seen;
  logic rst_n;

  apg_sync u_reset_seen (
    .clk      (clk_pg),
    .data_in  (rst_pg_n),
    .data_out (reset_level)
  );

  assign reset_seen = ~reset_level;

  apg_reset_sync u_reset_sync (
    .clk       (clk_pg),
    .rst_in_n  (rst_pg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // ABSORB WINDOW
  // For three cycles after reset the edge detectors take the synchronized levels as they are
  logic [1:0] absorb_count;
  logic       absorb;

  assign absorb = (absorb_count != 2'd3);

  always_ff @(posedge clk_pg) begin
    if (reset_seen) begin
      absorb_count <= 2'd0;
    end else if (absorb) begin
      absorb_count <= absorb_count + 2'd1;
    end
  end

  // SYNCHRONIZERS
  logic halt_level;
  logic restart_level;
  logic due_level;
  logic request_level;

  apg_sync u_halt_sync (
    .clk      (clk_pg),
    .data_in  (ring_halt),
    .data_out (halt_level)
  );

  apg_sync u_restart_sync (
    .clk      (clk_pg),
    .data_in  (sync_pulse),
    .data_out (restart_level)
  );

  apg_sync u_due_sync (
    .clk      (clk_pg),
    .data_in  (refresh_due),
    .data_out (due_level)
  );

  apg_sync u_request_sync (
    .clk      (clk_pg),
    .data_in  (mailbox_request),
    .data_out (request_level)
  );

  assign halt_ack = halt_level;

  // EDGE DETECTORS
  logic fail_sample;
  logic fail_previous;
  logic halt_seen;
  logic restart_seen;
  logic due_seen;
  logic request_seen;
  logic fail_rise;
  logic halt_rise;
  logic restart_rise;
  logic due_event;
  logic request_event;

  // fmt_fail is sampled on this clock so that a flag held through a stop requests nothing
  always_ff @(posedge clk_pg) begin
    fail_sample <= fmt_fail;
    fail_previous <= fail_sample;
  end

  always_ff @(posedge clk_pg or negedge rst_n) begin
    if (!rst_n) begin
      halt_seen <= 1'b0;
      due_seen <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      halt_seen <= halt_level;
      due_seen <= due_level;
      request_seen <= request_level;
    end
  end

  always_ff @(posedge clk_pg) begin
    if (reset_seen) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart_level;
    end
  end

  assign fail_rise = fail_sample & ~fail_previous;
  assign halt_rise = ~absorb & halt_level & ~halt_seen;
  assign restart_rise = ~absorb & restart_level & ~restart_seen;
  assign due_event = ~absorb & (due_level ^ due_seen);
  assign request_event = ~absorb & (request_level ^ request_seen);

  // GATE STATE
  logic closing;
  logic closed;
  logic halt_request;
  logic restart;
  logic gate_enable;

  assign halt_request = ~closing & ~closed & (fail_rise | halt_rise);
  assign restart = closed & restart_rise;
  assign last_edge = closing;

  always_ff @(posedge clk_pg) begin
    if (reset_seen) begin
      closing <= 1'b0;
      closed <= 1'b0;
    end else begin
      closing <= halt_request;
      closed <= closing | (closed & ~restart);
    end
  end

  always_ff @(posedge clk_pg) begin
    gate_enable <= reset_seen | ~(closing | (closed & ~restart));
  end

  apg_clock_gate u_root_gate (
    .clk         (clk_pg),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_gated)
  );

  // OWED REFRESHES
  // A REF beat leaves on a gated edge, and gate_enable tells whether this edge is one.
  // A refresh owed during a memory BIST run waits for its end, because no beat may
  // leave while the SRAMs are under test. It also waits while a BIST start is being
  // carried out, so that none enters the pipeline after the start was checked.
  logic       bist_start_hold;
  logic [3:0] owed_count;
  logic [3:0] owed_next;
  logic       owed_overflow;
  logic       refresh_taken;
  logic       refresh_lost;
  logic       start_accepted;

  assign refresh_taken = advance & owed_refresh & gate_enable;
  assign refresh_lost = due_event & ~refresh_taken & (owed_count == 4'd8);

  always_comb begin
    owed_next = owed_count;
    if (due_event & ~refresh_taken & ~refresh_lost) begin
      owed_next = owed_count + 4'd1;
    end
    if (refresh_taken & ~due_event) begin
      owed_next = owed_count - 4'd1;
    end
  end

  always_ff @(posedge clk_pg or negedge rst_n) begin
    if (!rst_n) begin
      owed_count <= 4'd0;
      owed_refresh <= 1'b0;
      owed_overflow <= 1'b0;
    end else begin
      owed_count <= owed_next;
      owed_refresh <= (owed_next != 4'd0) & ~refresh_hold & ~bist_start_hold;
      if (start_accepted) begin
        owed_overflow <= 1'b0;
      end else if (refresh_lost) begin
        owed_overflow <= 1'b1;
      end
    end
  end

  // HALT CAUSE
  // A halt request sets the bit of each source that makes it, at the edge
  // where closing rises. Both sources at one edge set both bits. A request
  // that meets a closing or closed gate is not taken and sets nothing. The
  // bits hold through the stop and after the restart, and an accepted START
  // write clears them. A write is refused while a halt is requested, so the
  // clear and a set never meet at one edge.
  logic halt_taken;
  logic halted_on_fail;
  logic halted_on_ring;

  assign halt_taken = halt_request & ~reset_seen;

  always_ff @(posedge clk_pg or negedge rst_n) begin
    if (!rst_n) begin
      halted_on_fail <= 1'b0;
      halted_on_ring <= 1'b0;
    end else begin
      halted_on_fail <= (halted_on_fail & ~start_accepted) | (halt_taken & fail_rise);
      halted_on_ring <= (halted_on_ring & ~start_accepted) | (halt_taken & halt_rise);
    end
  end

  // MAILBOX CAPTURE
  // The ring holds the address and data from its toggle until the answer,
  // so they are sampled once the synchronized toggle has moved. The
  // configuration registers its answer in the cycle after (sampled), and
  // the access is carried out in the cycle after that (pending).
  logic access_write;
  logic sampled;
  logic pending;

  always_ff @(posedge clk_pg) begin
    if (request_event) begin
      access_write <= mailbox_address[16];
      access_address <= mailbox_address[15:0];
      access_data <= mailbox_data;
    end
  end

  assign bist_start_hold = access_write & (access_address == 16'h0040) & access_data[0] & (sampled | pending);

  // MAILBOX EXECUTION
  logic [31:0] status_word;
  logic        is_status;
  logic        write_accepted;
  logic [1:0]  result;
  logic [31:0] answer_data;

  assign status_word = {20'd0, halted_on_ring, halted_on_fail, stack_underflow, stack_overflow, owed_count, owed_overflow, closing,
                        closed, busy};
  assign is_status = (access_address == 16'h0000);

  always_comb begin
    write_accepted = 1'b0;
    answer_data = 32'd0;
    if (!access_write) begin
      if (is_status) begin
        result = RESULT_OK;
        answer_data = status_word;
      end else if (read_ok) begin
        result = RESULT_OK;
        answer_data = read_data;
      end else begin
        result = RESULT_BAD;
      end
    end else if (closing | closed | halt_request) begin
      result = RESULT_NOT_READY;
    end else if (busy | refused) begin
      result = RESULT_REFUSED;
    end else if (!write_ok) begin
      result = RESULT_BAD;
    end else begin
      result = RESULT_OK;
      write_accepted = 1'b1;
    end
  end

  assign start_accepted = pending & write_accepted & (access_address == 16'h0001);

  always_ff @(posedge clk_pg or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      pending <= 1'b0;
      start <= 1'b0;
    end else begin
      sampled <= request_event;
      pending <= sampled;
      start <= start_accepted;
    end
  end

  // The strobe has no reset, so a write answered OK still reaches the SRAMs
  // when rst_pg_n falls before it lands. It clears at the next edge, since
  // pending is held clear in reset.
  always_ff @(posedge clk_pg) begin
    write_strobe <= pending & write_accepted;
  end

  // MAILBOX ANSWER
  // The answer toggle, result and read data have no reset and hold through
  // rst_pg_n, because the ring end may be taking an answer as the reset falls.
  // A request made during the reset waits for the release, and the absorb
  // window then answers it with the reset result, NOT_READY.
  logic reset_answer;

  assign reset_answer = rst_n & absorb & (mailbox_ack ^ request_level);

  always_ff @(posedge clk_pg) begin
    if (rst_n & absorb) begin
      mailbox_ack <= request_level;
    end else if (pending) begin
      mailbox_ack <= request_seen;
    end
  end

  always_ff @(posedge clk_pg) begin
    if (reset_answer) begin
      mailbox_result <= RESULT_NOT_READY;
      mailbox_read_data <= 32'd0;
    end else if (pending) begin
      mailbox_result <= result;
      mailbox_read_data <= answer_data;
    end
  end

endmodule
