// Shared encodings and datapath functions of the pattern generator.
package apg_pkg;

  // BEAT COMMANDS
  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_WR = 4'd2;
  localparam logic [3:0] CMD_REF = 4'd5;

  // SEQUENCING OPERATIONS
  localparam logic [3:0] OP_JUMP = 4'd1;
  localparam logic [3:0] OP_LOOP = 4'd2;
  localparam logic [3:0] OP_CALL = 4'd3;
  localparam logic [3:0] OP_RET = 4'd4;
  localparam logic [3:0] OP_END = 4'd5;

  // ADDRESS OPERATIONS
  localparam logic [2:0] AOP_HOLD = 3'd0;
  localparam logic [2:0] AOP_ADD_STEP = 3'd1;
  localparam logic [2:0] AOP_SUB_STEP = 3'd2;
  localparam logic [2:0] AOP_LOAD_BASE = 3'd3;
  localparam logic [2:0] AOP_LOAD_IMMEDIATE = 3'd4;
  localparam logic [2:0] AOP_INCREMENT = 3'd5;
  localparam logic [2:0] AOP_DECREMENT = 3'd6;
  localparam logic [2:0] AOP_INVERT = 3'd7;

  // BACKGROUNDS
  localparam logic [2:0] BG_FIX0 = 3'd1;
  localparam logic [2:0] BG_FIX1 = 3'd2;
  localparam logic [2:0] BG_ADDRESS = 3'd3;
  localparam logic [2:0] BG_CHECKER = 3'd4;
  localparam logic [2:0] BG_PRBS = 3'd5;
  localparam logic [2:0] BG_PATTERN = 3'd6;

  // MAILBOX RESULTS
  localparam logic [1:0] RESULT_OK = 2'd0;
  localparam logic [1:0] RESULT_NOT_READY = 2'd1;
  localparam logic [1:0] RESULT_REFUSED = 2'd2;
  localparam logic [1:0] RESULT_BAD = 2'd3;

  // MEMORY BIST CONTROL
  // One access set drives a group's collars, and one compare set, two edges
  // later, forms the expected word of the reads it registered
  typedef struct packed {
    logic       read;
    logic       write;
    logic [7:0] address;
    logic       polarity;
    logic       background;
    logic       mask_element;
  } mbist_access_t;

  typedef struct packed {
    logic       read;
    logic [5:0] address;
    logic       polarity;
    logic       background;
    logic       mask_element;
  } mbist_compare_t;

  // PRBS-31
  // Bits 0 to 30 are the state from s[30] down to s[0]. Bit 31 + i is the
  // bit shifted in by step i, which is s[30] ^ s[27] of that step.
  function automatic logic [94:0] prbs_stream(input logic [30:0] state);
    logic [94:0] stream;
    for (int i = 0; i < 31; i++) begin
      stream[i] = state[30 - i];
    end
    for (int i = 31; i < 95; i++) begin
      stream[i] = stream[i - 31] ^ stream[i - 28];
    end
    return stream;
  endfunction

  function automatic logic [63:0] prbs_word(input logic [30:0] state);
    logic [94:0] stream;
    stream = prbs_stream(state);
    return stream[94:31];
  endfunction

  function automatic logic [30:0] prbs_after_word(input logic [30:0] state);
    logic [94:0] stream;
    logic [30:0] next_state;
    stream = prbs_stream(state);
    for (int k = 0; k < 31; k++) begin
      next_state[k] = stream[94 - k];
    end
    return next_state;
  endfunction

  // BACKGROUND WORD
  function automatic logic [63:0] background_word(
    input logic [2:0] background,
    input logic [17:0] x,
    input logic [11:0] y,
    input logic [63:0] fixed0,
    input logic [63:0] fixed1,
    input logic [63:0] prbs,
    input logic [63:0] pattern
  );
    logic [63:0] word;
    case (background)
      BG_FIX0: word = fixed0;
      BG_FIX1: word = fixed1;
      BG_ADDRESS: word = {x, y, 2'b00, x, y, 2'b00};
      BG_CHECKER: word = {64{x[0] ^ y[0]}};
      BG_PRBS: word = prbs;
      BG_PATTERN: word = pattern;
      default: word = 64'd0;
    endcase
    return word;
  endfunction

endpackage
