// Refresh interval counter and tester sync capture on clk_ref.
module apg_refresh_timer (
  input  logic        clk_ref,
  input  logic        rst_n,

  // CONFIGURATION FROM CLK_PG
  input  logic        enable,           // REF_CTRL.enable
  input  logic [15:0] interval,         // held while enable is set

  input  logic        sync_in,
  output logic        refresh_due,      // toggles once for each refresh due
  output logic        sync_pulse        // one cycle for each rising edge of sync_in
);

  // ENABLE
  // The interval is taken only while the synchronized enable is clear, when it cannot change
  logic        enable_level;
  logic [15:0] interval_held;

  apg_sync u_enable_sync (
    .clk      (clk_ref),
    .data_in  (enable),
    .data_out (enable_level)
  );

  always_ff @(posedge clk_ref) begin
    if (!enable_level) begin
      interval_held <= interval;
    end
  end

  // INTERVAL COUNTER
  // The first cycle after reset makes one refresh due, so a reset never loses one
  logic [15:0] count;
  logic        after_reset;
  logic        due;

  assign due = enable_level & (after_reset | (count == interval_held - 16'd1));

  always_ff @(posedge clk_ref or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
      if (!enable_level | due) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end
  end

  // The toggle is cleared at a clock edge, not at once, so that every change
  // of it lasts a full clk_ref cycle. An asynchronous clear just after a due
  // could undo the toggle before the clk_pg synchronizer sampled it, and both
  // the due and the refresh that the reset adds would be lost.
  always_ff @(posedge clk_ref) begin
    if (!rst_n) begin
      refresh_due <= 1'b0;
    end else if (due) begin
      refresh_due <= ~refresh_due;
    end
  end

  // SYNC LINE
  // Both samples reset high, so a line held high through reset gives no edge
  logic sync_sample;
  logic sync_previous;

  always_ff @(posedge clk_ref or negedge rst_n) begin
    if (!rst_n) begin
      sync_sample <= 1'b1;
      sync_previous <= 1'b1;
    end else begin
      sync_sample <= sync_in;
      sync_previous <= sync_sample;
    end
  end

  // The pulse has no reset of its own. It ends at the next edge, since both
  // samples read high in reset, so a reset never shortens a pulse already sent.
  always_ff @(posedge clk_ref) begin
    sync_pulse <= sync_sample & ~sync_previous;
  end

endmodule
