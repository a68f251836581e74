// Register ring node with the ring end of the mailbox and the halt handshake.
module apg_ring_node
  import apg_pkg::*;
#(
  parameter logic [7:0] RING_NODE = 8'h21
) (
  input  logic        clk_ring,
  input  logic        rst_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // HALT HANDSHAKE
  output logic        halt_request,
  input  logic        halt_ack,         // clk_pg level

  // MAILBOX
  output logic        mailbox_request,  // toggles for each accepted MB_GO
  output logic [16:0] mailbox_address,  // write flag and address
  output logic [31:0] mailbox_data,
  input  logic        mailbox_ack,      // clk_pg toggle
  input  logic [1:0]  mailbox_result,
  input  logic [31:0] mailbox_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h41504731;
  localparam logic [7:0] STATUS_DONE = 8'h80;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h81;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_MB_ADDR = 8'h02;
  localparam logic [7:0] REG_MB_WDATA = 8'h03;
  localparam logic [7:0] REG_MB_GO = 8'h04;
  localparam logic [7:0] REG_MB_STATUS = 8'h05;
  localparam logic [7:0] REG_MB_RDATA = 8'h06;

  // SYNCHRONIZERS
  logic halt_ack_level;
  logic ack_level;

  apg_sync u_halt_ack_sync (
    .clk      (clk_ring),
    .data_in  (halt_ack),
    .data_out (halt_ack_level)
  );

  apg_sync u_ack_sync (
    .clk      (clk_ring),
    .data_in  (mailbox_ack),
    .data_out (ack_level)
  );

  // FRAME POSITION
  logic [3:0] byte_index;          // of the byte now at the input, 8 past the eighth
  logic       addressed;
  logic       command_read;
  logic       command_write;
  logic [7:0] register_address;
  logic [31:0] shift;

  // Reset leaves the position past the eighth byte, so a frame that runs on
  // through the release is forwarded unchanged and only a cycle with
  // ring_in_frame low makes the next byte a frame start.
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 4'd8;
    end else if (!ring_in_frame) begin
      byte_index <= 4'd0;
    end else if (byte_index != 4'd8) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
    end else if (ring_in_frame & (byte_index == 4'd0)) begin
      addressed <= (ring_in_data == RING_NODE);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_frame & (byte_index == 4'd1)) begin
      command_read <= (ring_in_data == 8'd1);
      command_write <= (ring_in_data == 8'd2);
    end
    if (ring_in_frame & (byte_index == 4'd2)) begin
      register_address <= ring_in_data;
    end
  end

  // REGISTER DECODE
  logic known_read;
  logic known_write;
  logic known;

  always_comb begin
    case (register_address)
      REG_ID, REG_MB_ADDR, REG_MB_WDATA, REG_MB_STATUS, REG_MB_RDATA: known_read = 1'b1;
      default: known_read = 1'b0;
    endcase
    case (register_address)
      REG_CTRL, REG_MB_ADDR, REG_MB_WDATA, REG_MB_GO: known_write = 1'b1;
      default: known_write = 1'b0;
    endcase
  end

  assign known = (command_read & known_read) | (command_write & known_write);

  // MAILBOX STATE
  logic        outstanding;
  logic        overrun;
  logic [1:0]  result;
  logic [31:0] read_data;

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    case (register_address)
      REG_ID: register_value = ID_VALUE;
      REG_MB_ADDR: register_value = {mailbox_address[16], 15'd0, mailbox_address[15:0]};
      REG_MB_WDATA: register_value = mailbox_data;
      REG_MB_STATUS: register_value = {28'd0, overrun, result, outstanding};
      REG_MB_RDATA: register_value = read_data;
      default: register_value = 32'd0;
    endcase
  end

  // FORWARDING
  // Bytes 3 to 6 of a read addressed here carry the register, most significant byte first
  logic in_body;
  logic read_here;

  assign in_body = ring_in_frame & addressed & (byte_index >= 4'd3) & (byte_index <= 4'd6);
  assign read_here = in_body & command_read & known_read;

  always_ff @(posedge clk_ring) begin
    if (read_here & (byte_index == 4'd3)) begin
      shift <= register_value;
    end else if (in_body) begin
      shift <= {shift[23:0], ring_in_data};
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (read_here & (byte_index == 4'd3)) begin
        ring_out_data <= register_value[31:24];
      end else if (read_here) begin
        ring_out_data <= shift[23:16];
      end else if (ring_in_frame & addressed & (byte_index == 4'd7)) begin
        ring_out_data <= known ? STATUS_DONE : STATUS_UNKNOWN;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // WRITES
  // A write takes effect as byte 7 arrives, so a frame cut short changes nothing
  logic        write_now;
  logic [31:0] write_value;

  assign write_now = ring_in_frame & addressed & (byte_index == 4'd7) & command_write;
  assign write_value = shift;

  // CROSSING REGISTERS
  // The registers that the clk_pg end samples are cleared at the first
  // clk_ring edge of the reset, never at once. A change then lasts a full
  // clk_ring cycle, which the clk_pg synchronizers always see. They must be
  // known by the end of the clk_pg end's absorb window after a power-up
  // reset, so the clear takes the reset level itself, not a synchronized copy.
  //
  // A ring reset moves the request toggle, which the clk_pg end takes as a
  // new request. The write flag is cleared at the same edge, so that request
  // is a read and has no effect. The address and data keep no reset, to stay
  // steady while the clk_pg end may be sampling them for a request in flight.
  logic        mailbox_write;
  logic [15:0] mailbox_target;

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      mailbox_write <= 1'b0;
    end else if (write_now & (register_address == REG_MB_ADDR)) begin
      mailbox_write <= write_value[31];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (write_now & (register_address == REG_MB_ADDR)) begin
      mailbox_target <= write_value[15:0];
    end
    if (write_now & (register_address == REG_MB_WDATA)) begin
      mailbox_data <= write_value;
    end
  end

  assign mailbox_address = {mailbox_write, mailbox_target};

  // HALT HANDSHAKE
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      halt_request <= 1'b0;
    end else if (halt_request & halt_ack_level) begin
      halt_request <= 1'b0;
    end else if (write_now & (register_address == REG_CTRL) & write_value[0] & ~halt_ack_level) begin
      halt_request <= 1'b1;
    end
  end

  // MAILBOX
  logic go;
  logic answered;

  assign go = write_now & (register_address == REG_MB_GO);
  assign answered = outstanding & (ack_level == mailbox_request);

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      overrun <= 1'b0;
      result <= RESULT_OK;
      read_data <= 32'd0;
    end else begin
      if (answered) begin
        outstanding <= 1'b0;
        result <= mailbox_result;
        read_data <= mailbox_read_data;
      end
      if (go & outstanding) begin
        overrun <= 1'b1;
      end else if (go & (ack_level != mailbox_request)) begin
        // The clk_pg end was reset and has not caught up
        overrun <= 1'b0;
        result <= RESULT_NOT_READY;
        read_data <= 32'd0;
      end else if (go) begin
        overrun <= 1'b0;
        outstanding <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      mailbox_request <= 1'b0;
    end else if (go & ~outstanding & (ack_level == mailbox_request)) begin
      mailbox_request <= ~mailbox_request;
    end
  end

endmodule
