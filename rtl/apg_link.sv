// Skid buffer and port registers of the formatter link.
module apg_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,    // scan shift opens every clock gate
  input  logic        last_edge,      // the gate closes after this edge

  // BEAT FROM STAGE 4
  input  logic        beat_valid,
  input  logic [3:0]  beat_command,
  input  logic [17:0] beat_row,
  input  logic [11:0] beat_column,
  input  logic [63:0] beat_write_data,
  input  logic [63:0] beat_expect,
  input  logic [7:0]  beat_mask,
  input  logic        beat_compare,
  output logic        advance,
  output logic        empty,          // no beat in the skid buffer or the port registers

  // FORMATTER
  output logic        fmt_valid,
  input  logic        fmt_ready,
  output logic [3:0]  fmt_cmd,
  output logic [17:0] fmt_row,
  output logic [11:0] fmt_col,
  output logic [63:0] fmt_wdata,
  output logic [63:0] fmt_expect,
  output logic [7:0]  fmt_mask,
  output logic        fmt_cmp
);

  localparam int WIDTH = 171;

  // SKID BUFFER
  logic [1:0][WIDTH-1:0] skid;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            skid_count;
  logic                  port_full;
  logic                  transfer;
  logic                  push;
  logic                  pop;
  logic [1:0]            skid_count_next;
  logic                  port_full_next;

  assign transfer = fmt_valid & fmt_ready;
  assign push = advance & beat_valid;
  assign pop = (~port_full | transfer) & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
  assign port_full_next = pop | (port_full & ~transfer);
  assign empty = (skid_count == 2'd0) & ~port_full;

  // Each skid entry and the port registers take the clock only when loaded
  logic [1:0] clk_skid;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    apg_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == e)),
      .test_enable (test_enable),
      .gated_clk   (clk_skid[e])
    );

    always_ff @(posedge clk_skid[e]) begin
      skid[e] <= {beat_command, beat_row, beat_column, beat_write_data, beat_expect, beat_mask, beat_compare};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      skid_count <= skid_count_next;
    end
  end

  // FLOW CONTROL
  // The enable is a register, so it lets the next edge advance only when a
  // place is still free after this one. The skid then takes the beat in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= ({1'b0, skid_count_next} + {2'b00, port_full_next}) <= 3'd2;
    end
  end

  // PORT REGISTERS
  // A beat not taken at the last edge before a stop stays here, and is shown again after the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      fmt_valid <= 1'b0;
    end else begin
      port_full <= port_full_next;
      fmt_valid <= port_full_next & ~last_edge;
    end
  end

  logic clk_port;

  apg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      fmt_cmd <= 4'd0;
      fmt_cmp <= 1'b0;
    end else begin
      fmt_cmd <= skid[read_pointer][170:167];
      fmt_cmp <= skid[read_pointer][0];
    end
  end

  always_ff @(posedge clk_port) begin
    fmt_row <= skid[read_pointer][166:149];
    fmt_col <= skid[read_pointer][148:137];
    fmt_wdata <= skid[read_pointer][136:73];
    fmt_expect <= skid[read_pointer][72:9];
    fmt_mask <= skid[read_pointer][8:1];
  end

endmodule
