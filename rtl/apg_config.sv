// Configuration registers and the SRAM load port of the clk_pg register space.
module apg_config #(
  parameter int LOOP_COUNT = 8
) (
  input  logic                        clk,
  input  logic                        clk_free,         // free-running clk_pg
  input  logic                        rst_n,
  input  logic                        test_enable,      // scan shift opens every clock gate

  // MAILBOX ACCESS
  input  logic [15:0]                 access_address,
  input  logic [31:0]                 access_data,
  input  logic                        write_strobe,
  output logic [31:0]                 read_data,
  output logic                        read_ok,
  output logic                        write_ok,
  output logic                        refused,

  // MEMORY BIST
  input  logic                        mbist_busy,
  input  logic                        mbist_ready,      // sequencer idle, pipeline empty, no refresh
  input  logic [31:0]                 mbist_status,
  input  logic [15:0]                 mbist_failure,
  output logic                        mbist_start,
  output logic                        mbist_compare_test,

  // REGISTERS
  output logic [7:0]                  latency,
  output logic [15:0]                 refresh_interval,
  output logic                        refresh_enable,
  output logic                        row_lookup,
  output logic                        column_lookup,
  output logic [30:0]                 seed,
  output logic [63:0]                 fixed0,
  output logic [63:0]                 fixed1,
  output logic [17:0]                 x_base,
  output logic [17:0]                 x_step,
  output logic [11:0]                 y_base,
  output logic [11:0]                 y_step,
  output logic [LOOP_COUNT-1:0][23:0] loop_reload,
  output logic [29:0][4:0]            scramble_select,

  // SRAM LOADS
  output logic [1:0]                  microcode_write,
  output logic                        pattern_write,
  output logic                        row_lookup_write,
  output logic                        column_lookup_write,
  output logic [7:0]                  load_address,
  output logic [31:0]                 load_data,
  output logic [63:0]                 half_word_mask    // selects the 32 bits written
);

  localparam logic [4:0] LOOP_LIMIT = 5'(LOOP_COUNT);

  // ADDRESS DECODE
  logic        page_registers;
  logic [5:0]  register_index;
  logic        is_start;
  logic        is_latency;
  logic        is_refresh;
  logic        is_scramble_control;
  logic        is_seed;
  logic        is_fixed;
  logic        is_base_step;
  logic        is_loop;
  logic        is_select;
  logic        is_microcode;
  logic        is_pattern;
  logic        is_row_lookup;
  logic        is_column_lookup;
  logic        is_mbist_control;
  logic        is_mbist_status;
  logic        is_mbist_failure;

  assign page_registers = (access_address[15:6] == 10'd0);
  assign register_index = access_address[5:0];
  assign is_start = page_registers & (register_index == 6'h01);
  assign is_latency = page_registers & (register_index == 6'h02);
  assign is_refresh = page_registers & (register_index == 6'h03);
  assign is_scramble_control = page_registers & (register_index == 6'h04);
  assign is_seed = page_registers & (register_index == 6'h05);
  assign is_fixed = page_registers & (register_index[5:2] == 4'h2);
  assign is_base_step = page_registers & (register_index[5:2] == 4'h3);
  assign is_loop = page_registers & (register_index[5:4] == 2'h1) & ({1'b0, register_index[3:0]} < LOOP_LIMIT);
  assign is_select = page_registers & (register_index[5] == 1'b1) & (register_index[4:0] < 5'd30);
  assign is_microcode = (access_address[15:10] == 6'b000100);
  assign is_pattern = (access_address[15:9] == 7'b0001010);
  assign is_row_lookup = (access_address[15:8] == 8'h16);
  assign is_column_lookup = (access_address[15:8] == 8'h17);
  assign is_mbist_control = (access_address == 16'h0040);
  assign is_mbist_status = (access_address == 16'h0041);
  assign is_mbist_failure = (access_address == 16'h0042);

  // WRITE CHECKS
  logic latency_in_range;
  logic interval_in_range;

  assign latency_in_range = (access_data[7:0] >= 8'd8) & (access_data[7:0] <= 8'd200);
  assign interval_in_range = (access_data[15:0] >= 16'd16);

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (is_latency) begin
      register_value[7:0] = latency;
    end
    if (is_refresh) begin
      register_value = {refresh_enable, 15'd0, refresh_interval};
    end
    if (is_scramble_control) begin
      register_value[1:0] = {column_lookup, row_lookup};
    end
    if (is_seed) begin
      register_value[30:0] = seed;
    end
    if (is_fixed) begin
      case (register_index[1:0])
        2'd0: register_value = fixed0[31:0];
        2'd1: register_value = fixed0[63:32];
        2'd2: register_value = fixed1[31:0];
        default: register_value = fixed1[63:32];
      endcase
    end
    if (is_base_step) begin
      case (register_index[1:0])
        2'd0: register_value[17:0] = x_base;
        2'd1: register_value[17:0] = x_step;
        2'd2: register_value[11:0] = y_base;
        default: register_value[11:0] = y_step;
      endcase
    end
    for (int k = 0; k < LOOP_COUNT; k++) begin
      if (is_loop & (register_index[3:0] == 4'(k))) begin
        register_value[23:0] = loop_reload[k];
      end
    end
    for (int i = 0; i < 30; i++) begin
      if (is_select & (register_index[4:0] == 5'(i))) begin
        register_value[4:0] = scramble_select[i];
      end
    end
    if (is_mbist_status) begin
      register_value = mbist_status;
    end
    if (is_mbist_failure) begin
      register_value[15:0] = mbist_failure;
    end
  end

  // The answer is registered on the free-running clock, so that reads are
  // answered with the gate closed. It is valid one cycle after the address.
  always_ff @(posedge clk_free) begin
    read_data <= register_value;
    read_ok <= is_latency | is_refresh | is_scramble_control | is_seed | is_fixed | is_base_step | is_loop | is_select | is_mbist_status | is_mbist_failure;
    write_ok <= is_start | (is_latency & latency_in_range) | (is_refresh & interval_in_range) | is_scramble_control | is_seed | is_fixed | is_base_step | is_loop | is_select | is_microcode | is_pattern | is_row_lookup | is_column_lookup | is_mbist_control;
    refused <= mbist_busy | (is_mbist_control & access_data[0] & ~mbist_ready);
  end

  // MEMORY BIST START
  assign mbist_start = write_strobe & is_mbist_control & access_data[0];
  assign mbist_compare_test = access_data[1];

  // WRITE ENABLES
  logic                  write_latency;
  logic                  write_refresh;
  logic                  write_scramble_control;
  logic                  write_seed;
  logic [3:0]            write_fixed;
  logic [3:0]            write_base_step;
  logic [LOOP_COUNT-1:0] write_loop;
  logic [29:0]           write_select;

  assign write_latency = write_strobe & is_latency;
  assign write_refresh = write_strobe & is_refresh;
  assign write_scramble_control = write_strobe & is_scramble_control;
  assign write_seed = write_strobe & is_seed;

  for (genvar w = 0; w < 4; w++) begin : g_word_write
    assign write_fixed[w] = write_strobe & is_fixed & (register_index[1:0] == w);
    assign write_base_step[w] = write_strobe & is_base_step & (register_index[1:0] == w);
  end

  for (genvar k = 0; k < LOOP_COUNT; k++) begin : g_loop_write
    assign write_loop[k] = write_strobe & is_loop & (register_index[3:0] == k);
  end

  for (genvar i = 0; i < 30; i++) begin : g_select_write
    assign write_select[i] = write_strobe & is_select & (register_index[4:0] == i);
  end

  // REGISTER CLOCK GATES
  // Every register takes the clock only on its own write, as the ring writes
  // them while the sequencer is idle and never during a pattern
  logic       clk_latency;
  logic       clk_refresh;
  logic       clk_scramble_control;
  logic       clk_seed;
  logic [3:0] clk_fixed;
  logic [3:0] clk_base_step;

  apg_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (write_latency),
    .test_enable (test_enable),
    .gated_clk   (clk_latency)
  );

  apg_clock_gate u_refresh_gate (
    .clk         (clk),
    .enable      (write_refresh),
    .test_enable (test_enable),
    .gated_clk   (clk_refresh)
  );

  apg_clock_gate u_scramble_control_gate (
    .clk         (clk),
    .enable      (write_scramble_control),
    .test_enable (test_enable),
    .gated_clk   (clk_scramble_control)
  );

  apg_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (write_seed),
    .test_enable (test_enable),
    .gated_clk   (clk_seed)
  );

  for (genvar w = 0; w < 4; w++) begin : g_word_gate
    apg_clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (write_fixed[w]),
      .test_enable (test_enable),
      .gated_clk   (clk_fixed[w])
    );

    apg_clock_gate u_base_step_gate (
      .clk         (clk),
      .enable      (write_base_step[w]),
      .test_enable (test_enable),
      .gated_clk   (clk_base_step[w])
    );
  end

  // REGISTER WRITES
  // The clock controller issues a strobe only for an access that passed its checks
  always_ff @(posedge clk_latency or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 8'd8;
    end else begin
      latency <= access_data[7:0];
    end
  end

  always_ff @(posedge clk_refresh or negedge rst_n) begin
    if (!rst_n) begin
      refresh_interval <= 16'd0;
      refresh_enable <= 1'b0;
    end else begin
      refresh_interval <= access_data[15:0];
      refresh_enable <= access_data[31];
    end
  end

  always_ff @(posedge clk_scramble_control or negedge rst_n) begin
    if (!rst_n) begin
      row_lookup <= 1'b0;
      column_lookup <= 1'b0;
    end else begin
      row_lookup <= access_data[0];
      column_lookup <= access_data[1];
    end
  end

  always_ff @(posedge clk_seed or negedge rst_n) begin
    if (!rst_n) begin
      seed <= 31'h7FFFFFFF;
    end else begin
      seed <= access_data[30:0];
    end
  end

  always_ff @(posedge clk_fixed[0] or negedge rst_n) begin
    if (!rst_n) begin
      fixed0[31:0] <= 32'd0;
    end else begin
      fixed0[31:0] <= access_data;
    end
  end

  always_ff @(posedge clk_fixed[1] or negedge rst_n) begin
    if (!rst_n) begin
      fixed0[63:32] <= 32'd0;
    end else begin
      fixed0[63:32] <= access_data;
    end
  end

  always_ff @(posedge clk_fixed[2] or negedge rst_n) begin
    if (!rst_n) begin
      fixed1[31:0] <= 32'd0;
    end else begin
      fixed1[31:0] <= access_data;
    end
  end

  always_ff @(posedge clk_fixed[3] or negedge rst_n) begin
    if (!rst_n) begin
      fixed1[63:32] <= 32'd0;
    end else begin
      fixed1[63:32] <= access_data;
    end
  end

  always_ff @(posedge clk_base_step[0] or negedge rst_n) begin
    if (!rst_n) begin
      x_base <= 18'd0;
    end else begin
      x_base <= access_data[17:0];
    end
  end

  always_ff @(posedge clk_base_step[1] or negedge rst_n) begin
    if (!rst_n) begin
      x_step <= 18'd1;
    end else begin
      x_step <= access_data[17:0];
    end
  end

  always_ff @(posedge clk_base_step[2] or negedge rst_n) begin
    if (!rst_n) begin
      y_base <= 12'd0;
    end else begin
      y_base <= access_data[11:0];
    end
  end

  always_ff @(posedge clk_base_step[3] or negedge rst_n) begin
    if (!rst_n) begin
      y_step <= 12'd1;
    end else begin
      y_step <= access_data[11:0];
    end
  end

  for (genvar k = 0; k < LOOP_COUNT; k++) begin : g_reload
    logic clk_reload;

    apg_clock_gate u_reload_gate (
      .clk         (clk),
      .enable      (write_loop[k]),
      .test_enable (test_enable),
      .gated_clk   (clk_reload)
    );

    always_ff @(posedge clk_reload or negedge rst_n) begin
      if (!rst_n) begin
        loop_reload[k] <= 24'd0;
      end else begin
        loop_reload[k] <= access_data[23:0];
      end
    end
  end

  for (genvar i = 0; i < 30; i++) begin : g_select
    logic clk_select;

    apg_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (clk_select)
    );

    always_ff @(posedge clk_select or negedge rst_n) begin
      if (!rst_n) begin
        scramble_select[i] <= 5'(i);
      end else begin
        scramble_select[i] <= access_data[4:0];
      end
    end
  end

  // SRAM LOADS
  // A load is registered on its strobe and reaches the macros one edge
  // later. The SRAMs are loaded only while the sequencer is idle. The write
  // enables have no reset: SRAM contents survive rst_pg_n, so a load that was
  // answered OK must land even if the reset falls before it. They clear at
  // the next edge after the strobe.
  logic load_upper;

  always_ff @(posedge clk) begin
    microcode_write[0] <= write_strobe & is_microcode & ~access_address[1];
    microcode_write[1] <= write_strobe & is_microcode & access_address[1];
    pattern_write <= write_strobe & is_pattern;
    row_lookup_write <= write_strobe & is_row_lookup;
    column_lookup_write <= write_strobe & is_column_lookup;
  end

  logic clk_load;

  apg_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (test_enable),
    .gated_clk   (clk_load)
  );

  always_ff @(posedge clk_load) begin
    if (is_microcode) begin
      load_address <= access_address[9:2];
    end else if (is_pattern) begin
      load_address <= access_address[8:1];
    end else begin
      load_address <= access_address[7:0];
    end
    load_data <= access_data;
    load_upper <= access_address[0];
  end

  assign half_word_mask = load_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
