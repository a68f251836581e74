`timescale 1ns/1ps

import apg_tb_pkg::*;

class apg_tb_ring_host;
  localparam int POLLS = 40;
  localparam int PRINTED_ERRORS = 25;

  virtual apg_tb_if vif;
  int errors = 0;
  bit judging = 0;
  longint byte7_count = 0;
  realtime last_go_time;
  longint frames_sent = 0;
  longint accesses = 0;

  // MAILBOX REGISTER CACHE
  bit address_known = 0;
  bit wdata_known = 0;
  logic [31:0] address_cache = 0;
  logic [31:0] wdata_cache = 0;

  // FORWARDING MONITOR
  logic [7:0] received[$];
  bit suspended = 1;
  int quiet_edges = 0;
  logic [7:0] last_data = 0;
  logic last_frame = 0;
  int last_index = 0;
  logic [7:0] frame_node = 0;
  logic [7:0] frame_command = 0;

  function new(virtual apg_tb_if vif);
    this.vif = vif;
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR: %0t ring: %s", $time, text);
  endfunction

  function void forget();
    address_known = 0;
    wdata_known = 0;
  endfunction

  function bit answer_slot(int index);
    if (frame_node != NODE)
      return 0;
    if (index == 7)
      return 1;
    return index >= 3 && index <= 6 && frame_command == 8'h01;
  endfunction

  // Bytes are compared with what the node took one edge earlier. After a reset the
  // check waits for a gap between frames, because the bytes of a cut frame may be dropped.
  task run();
    int index;
    vif.ring_in_data = 0;
    vif.ring_in_frame = 0;
    forever begin
      @(posedge vif.clk_ring);
      if (judging) begin
        if (vif.rst_ring_n !== 1'b1) begin
          if (vif.ring_out_frame !== 1'b0)
            fail("ring_out_frame high during rst_ring_n");
          suspended = 1;
          quiet_edges = 0;
        end else begin
          if (suspended) begin
            quiet_edges = (vif.ring_in_frame === 1'b0 && last_frame === 1'b0) ? quiet_edges + 1 : 0;
            if (quiet_edges >= 3)
              suspended = 0;
          end else begin
            if (vif.ring_out_frame !== last_frame)
              fail($sformatf("ring_out_frame %b, %b came in", vif.ring_out_frame, last_frame));
            else if (last_frame && !answer_slot(last_index) && vif.ring_out_data !== last_data)
              fail($sformatf("byte %0d forwarded as %02h, %02h came in", last_index,
                             vif.ring_out_data, last_data));
            else if (!last_frame && vif.ring_out_data !== last_data)
              fail($sformatf("idle cycle forwarded as %02h, %02h came in", vif.ring_out_data,
                             last_data));
          end
          if (vif.ring_out_frame === 1'b1)
            received.push_back(vif.ring_out_data);
        end
      end
      index = (vif.ring_in_frame && last_frame) ? last_index + 1 : 0;
      if (vif.ring_in_frame && index == 0)
        frame_node = vif.ring_in_data;
      if (vif.ring_in_frame && index == 1)
        frame_command = vif.ring_in_data;
      last_index = index;
      last_frame = vif.ring_in_frame;
      last_data = vif.ring_in_data;
    end
  endtask

  // FRAMES
  task send(input logic [7:0] bytes[], output logic [7:0] answer[]);
    received.delete();
    foreach (bytes[i]) begin
      @(negedge vif.clk_ring);
      vif.ring_in_data = bytes[i];
      vif.ring_in_frame = 1;
      if (i == 7) begin
        last_go_time = $realtime;
        byte7_count++;
      end
    end
    @(negedge vif.clk_ring);
    vif.ring_in_frame = 0;
    vif.ring_in_data = 0;
    repeat (2) @(posedge vif.clk_ring);
    #1;
    answer = received;
    frames_sent++;
  endtask

  // Returns as byte 7 of the next frame is driven. A named event would not do, as a
  // wait that starts after an earlier trigger can wake on that one.
  task wait_byte7();
    longint seen;
    seen = byte7_count;
    wait (byte7_count != seen);
  endtask

  // Drives one byte a cycle with no gap of its own, and returns what the node showed for
  // each, sampled at the edge after the one that took it.
  task send_cycles(input logic [7:0] bytes[], input bit frame_bits[],
                   output logic [7:0] out_data[], output bit out_frame[]);
    out_data = new[bytes.size()];
    out_frame = new[bytes.size()];
    foreach (bytes[i]) begin
      @(negedge vif.clk_ring);
      vif.ring_in_data = bytes[i];
      vif.ring_in_frame = frame_bits[i];
      @(posedge vif.clk_ring);
      if (i > 0) begin
        out_data[i - 1] = vif.ring_out_data;
        out_frame[i - 1] = vif.ring_out_frame;
      end
    end
    @(negedge vif.clk_ring);
    vif.ring_in_frame = 0;
    vif.ring_in_data = 0;
    @(posedge vif.clk_ring);
    out_data[bytes.size() - 1] = vif.ring_out_data;
    out_frame[bytes.size() - 1] = vif.ring_out_frame;
    repeat (2) @(posedge vif.clk_ring);
    #1;
    frames_sent++;
  endtask

  task frame(input logic [7:0] command, input logic [7:0] register_address,
             input logic [31:0] data, output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] bytes[];
    logic [7:0] answer[];
    bytes = '{NODE, command, register_address, data[31:24], data[23:16], data[15:8], data[7:0],
              8'h00};
    send(bytes, answer);
    rdata = 'x;
    status = 'x;
    if (answer.size() != 8) begin
      fail($sformatf("frame to register %02h came back with %0d bytes", register_address,
                     answer.size()));
      return;
    end
    rdata = {answer[3], answer[4], answer[5], answer[6]};
    status = answer[7];
  endtask

  task read(input logic [7:0] register_address, output logic [31:0] data);
    logic [7:0] status;
    frame(8'h01, register_address, 0, data, status);
    if (status !== RING_DONE)
      fail($sformatf("read of ring register %02h: status %02h", register_address, status));
  endtask

  task write(input logic [7:0] register_address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] rdata;
    frame(8'h02, register_address, data, rdata, status);
    if (status !== RING_DONE)
      fail($sformatf("write of ring register %02h: status %02h", register_address, status));
    if (register_address == RING_MB_ADDR) begin
      address_cache = data;
      address_known = status === RING_DONE;
    end
    if (register_address == RING_MB_WDATA) begin
      wdata_cache = data;
      wdata_known = status === RING_DONE;
    end
  endtask

  // MAILBOX
  task go(input bit write_access, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] mailbox_address;
    mailbox_address = {write_access, 15'b0, address};
    if (!address_known || address_cache !== mailbox_address)
      write(RING_MB_ADDR, mailbox_address);
    if (write_access && (!wdata_known || wdata_cache !== data))
      write(RING_MB_WDATA, data);
    write(RING_MB_GO, 0);
    accesses++;
  endtask

  task wait_done(output logic [31:0] status);
    int polls;
    for (polls = 0; polls < POLLS; polls++) begin
      read(RING_MB_STATUS, status);
      if (status[0] === 1'b0)
        break;
    end
    if (polls == POLLS)
      fail("mailbox stays busy");
  endtask

  task access(input bit write_access, input logic [15:0] address, input logic [31:0] data,
              output logic [1:0] result, output logic [31:0] rdata);
    logic [31:0] status;
    go(write_access, address, data);
    wait_done(status);
    result = status[2:1];
    rdata = 'x;
    if (!write_access && result === OK)
      read(RING_MB_RDATA, rdata);
  endtask

endclass
