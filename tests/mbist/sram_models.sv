// Behavioural models of the kit's SRAM macros, each able to carry one fault.
`timescale 1ns/1ps

module sram_model_array #(
  parameter int WIDTH = 32
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  input  logic             a_bist_clk,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  input  logic             b_bist_clk,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm,
  output logic [WIDTH-1:0] b_dout
);

  typedef enum int {NONE, STUCK, TRANSITION, COUPLING, MASK, PIN} fault_kind_t;
  typedef enum int {PIN_A_ADDR, PIN_A_DIN, PIN_A_BM, PIN_B_ADDR, PIN_A_MEN, PIN_A_WEN, PIN_B_MEN,
                    PIN_B_REN, PIN_B_WEN} fault_pin_t;

  logic [WIDTH-1:0] memory [0:255];

  // FAULT
  // A fault is armed by plusargs in the instance whose path holds +fault_mem as a
  // whole name, and +fault_off keeps it disarmed:
  //   +fault_kind=stuck       bit fault_bit of word fault_address holds fault_value
  //   +fault_kind=transition  that bit cannot change to fault_value on a write
  //   +fault_kind=coupling    a write that changes that bit to fault_value sets bit
  //                           fault_victim_bit of word fault_victim_address to
  //                           fault_victim_value
  //   +fault_kind=mask        a write at fault_address with mask bit fault_bit clear
  //                           writes that bit all the same
  //   +fault_kind=pin         functional input fault_pin (A_ADDR, A_DIN, A_BM, B_ADDR,
  //                           or an enable A_MEN, A_WEN, B_MEN, B_REN, B_WEN) is stuck
  //                           at fault_value in bit fault_bit
  fault_kind_t kind = NONE;
  fault_pin_t  pin = PIN_A_ADDR;
  int          fault_address = 0;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;
  int          victim_address = 0;
  int          victim_bit = 0;
  logic        victim_value = 1'b0;

  function automatic bit names_instance(input string path, input string name);
    int last;
    last = path.len() - name.len();
    for (int i = 0; i <= last; i++) begin
      if (path.substr(i, i + name.len() - 1) != name) continue;
      if (i > 0 && path[i - 1] != "." && path[i - 1] != "\\") continue;
      if (i < last && path[i + name.len()] != "." && path[i + name.len()] != " ") continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A stuck enable leaves the result of a run to what the macro held at power-up,
  // so the array then starts from the reference model's words and the output
  // registers from 0
  function automatic logic [WIDTH-1:0] power_up_word(input int address);
    logic [63:0] word;
    word = 64'(address + 1) * 64'h9E37_79B9_7F4A_7C15;
    return word[63 -: WIDTH];
  endfunction

  function automatic int plusarg_int(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  initial begin
    string path;
    string target;
    string kind_name;
    string pin_name;
    path = $sformatf("%m");
    target = "";
    kind_name = "";
    pin_name = "";
    void'($value$plusargs("fault_mem=%s", target));
    if (target != "" && !$test$plusargs("fault_off") && names_instance(path, target)) begin
      void'($value$plusargs("fault_kind=%s", kind_name));
      void'($value$plusargs("fault_pin=%s", pin_name));
      fault_address = plusarg_int("fault_address", 0);
      fault_bit = plusarg_int("fault_bit", 0);
      fault_value = plusarg_int("fault_value", 0) != 0;
      victim_address = plusarg_int("fault_victim_address", 0);
      victim_bit = plusarg_int("fault_victim_bit", 0);
      victim_value = plusarg_int("fault_victim_value", 0) != 0;
      case (kind_name)
        "stuck": kind = STUCK;
        "transition": kind = TRANSITION;
        "coupling": kind = COUPLING;
        "mask": kind = MASK;
        "pin": kind = PIN;
        default: $display("ERROR: %s: unknown fault kind '%s'", path, kind_name);
      endcase
      case (pin_name)
        "", "A_ADDR": pin = PIN_A_ADDR;
        "A_DIN": pin = PIN_A_DIN;
        "A_BM": pin = PIN_A_BM;
        "B_ADDR": pin = PIN_B_ADDR;
        "A_MEN": pin = PIN_A_MEN;
        "A_WEN": pin = PIN_A_WEN;
        "B_MEN": pin = PIN_B_MEN;
        "B_REN": pin = PIN_B_REN;
        "B_WEN": pin = PIN_B_WEN;
        default: $display("ERROR: %s: unknown fault pin '%s'", path, pin_name);
      endcase
      if (kind == PIN && pin >= PIN_A_MEN)
        $display("FAULT ARMED %s: %s stuck at %0d", path, pin_name, fault_value);
      else if (kind == PIN)
        $display("FAULT ARMED %s: %s[%0d] stuck at %0d", path, pin_name, fault_bit, fault_value);
      else if (kind == COUPLING)
        $display("FAULT ARMED %s: %s word %0d bit %0d value %0d, victim word %0d bit %0d value %0d",
                 path, kind_name, fault_address, fault_bit, fault_value, victim_address, victim_bit,
                 victim_value);
      else if (kind != NONE)
        $display("FAULT ARMED %s: %s word %0d bit %0d value %0d", path, kind_name, fault_address,
                 fault_bit, fault_value);
      if (kind == STUCK) memory[fault_address][fault_bit] = fault_value;
      if (kind == PIN && pin >= PIN_A_MEN) begin
        for (int i = 0; i < 256; i++) memory[i] = power_up_word(i);
        a_dout = '0;
        b_dout = '0;
      end
    end
  end

  function automatic logic [7:0] pin_address(input logic [7:0] address, input fault_pin_t which);
    if (kind == PIN && pin == which) address[fault_bit] = fault_value;
    return address;
  endfunction

  function automatic logic [WIDTH-1:0] pin_word(input logic [WIDTH-1:0] word, input fault_pin_t which);
    if (kind == PIN && pin == which) word[fault_bit] = fault_value;
    return word;
  endfunction

  // The enables read the fault state directly, so that a tied pin takes its stuck
  // value as soon as the fault is armed
  wire  a_men_pin = (kind == PIN && pin == PIN_A_MEN) ? fault_value : a_men;
  wire  a_wen_pin = (kind == PIN && pin == PIN_A_WEN) ? fault_value : a_wen;
  wire  b_men_pin = (kind == PIN && pin == PIN_B_MEN) ? fault_value : b_men;
  wire  b_ren_pin = (kind == PIN && pin == PIN_B_REN) ? fault_value : b_ren;
  wire  b_wen_pin = (kind == PIN && pin == PIN_B_WEN) ? fault_value : b_wen;

  // Edges at which a stuck enable differs from the value its pin is driven to
  int   held_edges = 0;

  always @(posedge a_clk) begin
    if (a_bist_en !== 1'b1 && ((a_men_pin !== a_men) || (a_wen_pin !== a_wen)))
      held_edges++;
  end

  always @(posedge b_clk) begin
    if (b_bist_en !== 1'b1 && ((b_men_pin !== b_men) || (b_ren_pin !== b_ren) || (b_wen_pin !== b_wen)))
      held_edges++;
  end

  final begin
    if (kind == PIN && pin >= PIN_A_MEN)
      $display("FAULT HELD %m: %0d edges", held_edges);
  end

  // CELL ACCESS
  task automatic write_word(input logic [7:0] address, input logic [WIDTH-1:0] data,
                            input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] new_word;
    if ($isunknown(address)) return;
    if (kind == MASK && address == fault_address) mask[fault_bit] = 1'b1;
    old = memory[address];
    new_word = (old & ~mask) | (data & mask);
    if ((kind == TRANSITION || kind == COUPLING) && address == fault_address
        && old[fault_bit] === ~fault_value && new_word[fault_bit] === fault_value) begin
      if (kind == TRANSITION) new_word[fault_bit] = old[fault_bit];
      else memory[victim_address][victim_bit] = victim_value;
    end
    if (kind == STUCK && address == fault_address) new_word[fault_bit] = fault_value;
    memory[address] = new_word;
  endtask

  function automatic logic [WIDTH-1:0] read_word(input logic [7:0] address);
    if ($isunknown(address)) return 'x;
    return memory[address];
  endfunction

  // PORT A
  wire             a_sel = a_bist_en;
  wire             a_clk_mux = a_sel ? a_bist_clk : a_clk;
  wire             a_men_mux = a_sel ? a_bist_men : a_men_pin;
  wire             a_wen_mux = a_sel ? a_bist_wen : a_wen_pin;
  wire             a_ren_mux = a_sel ? a_bist_ren : a_ren;
  wire [7:0]       a_addr_mux = a_sel ? a_bist_addr : pin_address(a_addr, PIN_A_ADDR);
  wire [WIDTH-1:0] a_din_mux = a_sel ? a_bist_din : pin_word(a_din, PIN_A_DIN);
  wire [WIDTH-1:0] a_bm_mux = a_sel ? a_bist_bm : pin_word(a_bm, PIN_A_BM);

  always @(posedge a_clk_mux) begin
    if (a_men_mux === 1'b1 && a_wen_mux === 1'b1) begin
      write_word(a_addr_mux, a_din_mux, a_bm_mux);
      if (a_ren_mux === 1'b1) a_dout <= read_word(a_addr_mux);
    end else if (a_men_mux === 1'b1 && a_ren_mux === 1'b1) begin
      a_dout <= read_word(a_addr_mux);
    end
  end

  // PORT B
  wire             b_sel = b_bist_en;
  wire             b_clk_mux = b_sel ? b_bist_clk : b_clk;
  wire             b_men_mux = b_sel ? b_bist_men : b_men_pin;
  wire             b_wen_mux = b_sel ? b_bist_wen : b_wen_pin;
  wire             b_ren_mux = b_sel ? b_bist_ren : b_ren_pin;
  wire [7:0]       b_addr_mux = b_sel ? b_bist_addr : pin_address(b_addr, PIN_B_ADDR);
  wire [WIDTH-1:0] b_din_mux = b_sel ? b_bist_din : b_din;
  wire [WIDTH-1:0] b_bm_mux = b_sel ? b_bist_bm : b_bm;

  always @(posedge b_clk_mux) begin
    if (b_men_mux === 1'b1 && b_wen_mux === 1'b1) begin
      write_word(b_addr_mux, b_din_mux, b_bm_mux);
      if (b_ren_mux === 1'b1) b_dout <= read_word(b_addr_mux);
    end else if (b_men_mux === 1'b1 && b_ren_mux === 1'b1) begin
      b_dout <= read_word(b_addr_mux);
    end
  end

  // BIST_EN RULE
  // No access in the last cycle before a BIST_EN change or the first after it. The
  // enable is sampled on the functional clock, which the design also ties to BIST_CLK.
  logic a_en_last = 1'b0;
  logic a_access_last = 1'b0;
  logic b_en_last = 1'b0;
  logic b_access_last = 1'b0;

  always @(posedge a_clk) begin
    if (a_bist_en !== a_en_last && (a_access_last || (a_men_mux === 1'b1 && (a_wen_mux === 1'b1 || a_ren_mux === 1'b1))))
      $display("ERROR: %m: port A access within one cycle of A_BIST_EN changing, at %0t", $time);
    a_en_last <= a_bist_en;
    a_access_last <= a_men_mux === 1'b1 && (a_wen_mux === 1'b1 || a_ren_mux === 1'b1);
  end

  always @(posedge b_clk) begin
    if (b_bist_en !== b_en_last && (b_access_last || (b_men_mux === 1'b1 && (b_wen_mux === 1'b1 || b_ren_mux === 1'b1))))
      $display("ERROR: %m: port B access within one cycle of B_BIST_EN changing, at %0t", $time);
    b_en_last <= b_bist_en;
    b_access_last <= b_men_mux === 1'b1 && (b_wen_mux === 1'b1 || b_ren_mux === 1'b1);
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_model_array #(.WIDTH(64)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN),
    .a_bist_men (A_BIST_MEN), .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR), .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0),
    .b_din (64'd0), .b_bm (64'd0), .b_bist_clk (1'b0), .b_bist_en (1'b0),
    .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (8'd0),
    .b_bist_din (64'd0), .b_bist_bm (64'd0), .b_dout ()
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_model_array #(.WIDTH(32)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN),
    .a_bist_men (A_BIST_MEN), .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR), .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (8'd0),
    .b_din (32'd0), .b_bm (32'd0), .b_bist_clk (1'b0), .b_bist_en (1'b0),
    .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr (8'd0),
    .b_bist_din (32'd0), .b_bist_bm (32'd0), .b_dout ()
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  sram_model_array #(.WIDTH(32)) u_array (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN),
    .a_bist_men (A_BIST_MEN), .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR), .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .a_dout (A_DOUT),
    .b_clk (B_CLK), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN), .b_addr (B_ADDR),
    .b_din (B_DIN), .b_bm (B_BM), .b_bist_clk (B_BIST_CLK), .b_bist_en (B_BIST_EN),
    .b_bist_men (B_BIST_MEN), .b_bist_wen (B_BIST_WEN), .b_bist_ren (B_BIST_REN),
    .b_bist_addr (B_BIST_ADDR), .b_bist_din (B_BIST_DIN), .b_bist_bm (B_BIST_BM),
    .b_dout (B_DOUT)
  );

endmodule
