// Memory BIST controller: March C- on two backgrounds and a masked write, over two groups of four SRAMs.
module apg_mbist
  import apg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,      // scan shift opens the gate
  input  logic                      start,
  input  logic                      start_compare_test,

  // REGISTERS
  output logic                      busy,
  output logic [31:0]               status,
  output logic [15:0]               failure,

  // MEMORIES
  output logic                      select,           // wrapper multiplexers of the six memories
  output logic                      microcode_enable, // A_BIST_EN of u_mc0 and u_mc1
  output mbist_access_t [1:0]       access,
  output mbist_compare_t [1:0]      compare,
  output logic                      compare_test,
  input  logic [7:0]                fail
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] OPERATE = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // CLOCK GATE
  logic clk_mbist;

  apg_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_enable),
    .gated_clk   (clk_mbist)
  );

  // RUN STATE
  logic [1:0] state;
  logic       group;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] wait_count;

  // OPERATION
  // Elements 1 to 4 and 6 take two operations at each address, 0 and 5 one
  logic operating;
  logic paired;
  logic descending;
  logic operation_read;
  logic operation_write;
  logic operation_polarity;
  logic address_done;
  logic last_address;

  assign operating = (state == OPERATE);
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_read = operating & ((element == 3'd5) | (paired & (second == (element == 3'd6))));
  assign operation_write = operating & ((element == 3'd0) | (paired & (second != (element == 3'd6))));
  assign address_done = ~paired | second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  always_comb begin
    case (element)
      3'd1: operation_polarity = second;
      3'd2: operation_polarity = ~second;
      3'd3: operation_polarity = second;
      3'd4: operation_polarity = ~second;
      3'd6: operation_polarity = 1'b1;
      default: operation_polarity = 1'b0;
    endcase
  end

  always_ff @(posedge clk_mbist or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            group <= 1'b0;
            wait_count <= 3'd3;
          end
        end
        PREPARE: begin
          if (wait_count == 3'd0) begin
            state <= OPERATE;
            background <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        OPERATE: begin
          second <= paired & ~second;
          if (address_done & ~last_address) begin
            address <= descending ? (address - 8'd1) : (address + 8'd1);
          end
          if (address_done & last_address) begin
            if (element == 3'd6) begin
              state <= DRAIN;
              wait_count <= 3'd7;
            end else if (element == 3'd5) begin
              element <= background ? 3'd6 : 3'd0;
              background <= 1'b1;
              address <= 8'd0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end
        default: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (group) begin
            state <= IDLE;
          end else begin
            state <= PREPARE;
            group <= 1'b1;
            wait_count <= 3'd3;
          end
        end
      endcase
    end
  end

  // RUN FLAGS
  // A_BIST_EN of the microcode SRAMs is high from the start to the end of
  // group 0, so it changes six cycles before the first access and seven after the last
  logic run_end;

  assign run_end = (state == DRAIN) & (wait_count == 3'd0) & group;

  always_ff @(posedge clk_mbist or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      select <= 1'b0;
      microcode_enable <= 1'b0;
      compare_test <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        select <= 1'b1;
        microcode_enable <= 1'b1;
        compare_test <= start_compare_test;
      end
      if ((state == DRAIN) & (wait_count == 3'd0) & ~group) begin
        microcode_enable <= 1'b0;
      end
      if (run_end) begin
        busy <= 1'b0;
        select <= 1'b0;
      end
    end
  end

  // CONTROL TO THE COLLARS
  // The access set reaches the SRAM pins at the next edge. The compare set is
  // two edges later, when the read data is registered beside the macro.
  logic [1:0]      access_read;
  logic [1:0]      access_write;
  logic [1:0][7:0] access_address;
  logic [1:0]      access_polarity;
  logic [1:0]      access_background;
  logic [1:0]      access_mask;
  logic [1:0]      accessed_read;
  logic [1:0][5:0] accessed_address;
  logic [1:0]      accessed_polarity;
  logic [1:0]      accessed_background;
  logic [1:0]      accessed_mask;
  logic [1:0]      compare_read;
  logic [1:0][5:0] compare_address;
  logic [1:0]      compare_polarity;
  logic [1:0]      compare_background;
  logic [1:0]      compare_mask;

  for (genvar g = 0; g < 2; g++) begin : g_group
    always_ff @(posedge clk_mbist or negedge rst_n) begin
      if (!rst_n) begin
        access_read[g] <= 1'b0;
        access_write[g] <= 1'b0;
        accessed_read[g] <= 1'b0;
        compare_read[g] <= 1'b0;
      end else begin
        access_read[g] <= operation_read & (group == g);
        access_write[g] <= operation_write & (group == g);
        accessed_read[g] <= access_read[g];
        compare_read[g] <= accessed_read[g];
      end
    end

    always_ff @(posedge clk_mbist) begin
      if (group == g) begin
        access_address[g] <= address;
        access_polarity[g] <= operation_polarity;
        access_background[g] <= background;
        access_mask[g] <= (element == 3'd6);
      end
      accessed_address[g] <= access_address[g][5:0];
      accessed_polarity[g] <= access_polarity[g];
      accessed_background[g] <= access_background[g];
      accessed_mask[g] <= access_mask[g];
      compare_address[g] <= accessed_address[g];
      compare_polarity[g] <= accessed_polarity[g];
      compare_background[g] <= accessed_background[g];
      compare_mask[g] <= accessed_mask[g];
    end

    assign access[g] = {access_read[g], access_write[g], access_address[g], access_polarity[g], access_background[g], access_mask[g]};
    assign compare[g] = {compare_read[g], compare_address[g], compare_polarity[g], compare_background[g], compare_mask[g]};
  end

  // OPERATION HISTORY
  // The fail bits of a read reach the controller five edges after it is
  // issued, so the element, background and address of each operation are kept as long
  logic [4:0][12:0] history;
  logic             history_read;
  logic [2:0]       history_element;
  logic             history_background;
  logic [7:0]       history_address;

  always_ff @(posedge clk_mbist or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history[0] <= {operation_read, element, background, address};
      history[4:1] <= history[3:0];
    end
  end

  assign {history_read, history_element, history_background, history_address} = history[4];

  // FAIL INPUTS
  logic [7:0] fail_registered;
  logic [7:0] failing;

  always_ff @(posedge clk_mbist) begin
    fail_registered <= fail;
  end

  assign failing = fail_registered & {8{history_read}};

  // RESULT
  // The count adds every failing memory of a read. A run has 22,528 reads, so it
  // cannot overflow.
  logic [7:0]  failed;
  logic [15:0] fail_count;
  logic        done;
  logic [2:0]  first_memory;
  logic [2:0]  fail_number;

  always_comb begin
    first_memory = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (failing[m]) begin
        first_memory = 3'(m);
      end
    end
  end

  always_comb begin
    fail_number = 3'd0;
    for (int m = 0; m < 8; m++) begin
      fail_number = fail_number + {2'd0, failing[m]};
    end
  end

  always_ff @(posedge clk_mbist or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 8'd0;
      fail_count <= 16'd0;
      done <= 1'b0;
      failure <= 16'd0;
    end else if (start) begin
      failed <= 8'd0;
      fail_count <= 16'd0;
      done <= 1'b0;
      failure <= 16'd0;
    end else begin
      failed <= failed | failing;
      fail_count <= fail_count + {13'd0, fail_number};
      if (run_end) begin
        done <= 1'b1;
      end
      if ((failure[5:3] == 3'd0) & (failing != 8'd0)) begin
        failure <= {history_address, 1'b0, history_background, history_element, first_memory};
      end
    end
  end

  assign status = {fail_count, failed, 6'd0, done, busy};

endmodule
