`timescale 1ns/1ps

package apg_tb_pkg;

  // RING REGISTERS
  localparam logic [7:0] NODE = 8'h21;
  localparam logic [7:0] RING_ID = 8'h00;
  localparam logic [7:0] RING_CTRL = 8'h01;
  localparam logic [7:0] RING_MB_ADDR = 8'h02;
  localparam logic [7:0] RING_MB_WDATA = 8'h03;
  localparam logic [7:0] RING_MB_GO = 8'h04;
  localparam logic [7:0] RING_MB_STATUS = 8'h05;
  localparam logic [7:0] RING_MB_RDATA = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4150_4731;
  localparam logic [7:0] RING_DONE = 8'h80;
  localparam logic [7:0] RING_UNKNOWN = 8'h81;

  // CLK_PG REGISTERS
  localparam logic [15:0] STATUS = 16'h0000;
  localparam logic [15:0] START = 16'h0001;
  localparam logic [15:0] LATENCY = 16'h0002;
  localparam logic [15:0] REF_CTRL = 16'h0003;
  localparam logic [15:0] SCR_CTRL = 16'h0004;
  localparam logic [15:0] SEED = 16'h0005;
  localparam logic [15:0] FIX0_LO = 16'h0008;
  localparam logic [15:0] FIX1_LO = 16'h000A;
  localparam logic [15:0] XBASE = 16'h000C;
  localparam logic [15:0] XSTEP = 16'h000D;
  localparam logic [15:0] YBASE = 16'h000E;
  localparam logic [15:0] YSTEP = 16'h000F;
  localparam logic [15:0] LOOP_RELOAD = 16'h0010;
  localparam logic [15:0] SCR_SEL = 16'h0020;
  localparam logic [15:0] MICROCODE = 16'h1000;
  localparam logic [15:0] PATTERN_SRAM = 16'h1400;
  localparam logic [15:0] ROW_LUT = 16'h1600;
  localparam logic [15:0] COL_LUT = 16'h1700;
  localparam logic [15:0] MBIST_CTRL = 16'h0040;
  localparam logic [15:0] MBIST_STATUS = 16'h0041;
  localparam logic [15:0] MBIST_FAIL = 16'h0042;
  localparam int LOOP_COUNT = 12;

  // MAILBOX RESULTS
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] BAD = 2'd3;

  // CASE FILES
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] OP_REPLAY = 8'h03;
  localparam logic [7:0] OP_MBIST_RESULT = 8'h04;
  localparam logic [7:0] OP_MBIST_CYCLES = 8'h05;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam int FLAG_INSTRUCTION_REF = 1;
  localparam int FLAG_DRAM = 2;
  localparam int FLAG_TRUNCATED = 4;

  // BEAT COMMANDS
  localparam logic [3:0] CMD_WR = 4'd2;
  localparam logic [3:0] CMD_RD = 4'd3;
  localparam logic [3:0] CMD_REF = 4'd5;

  // READY PATTERNS
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int RANDOM = 2;
  localparam int DROPS = 3;              // single low cycles
  localparam int AFTER_VALID = 4;        // ready only in a cycle that shows fmt_valid
  localparam int AFTER_VALID_LATE = 5;   // ready one cycle after fmt_valid was seen

  // CLOCKS AND RESET LENGTHS
  localparam real REF_PERIOD = 20.002;   // slightly off 20 ns so the phases walk
  localparam real RING_PERIOD = 40.006;
  localparam real REF_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 80.0;
  localparam int RING_FIRST_TAKEN_EDGE = 3;  // edge that takes the first byte after rst_ring_n
  localparam int REF_RELEASE_DUE_EDGE = 3;   // edge whose refresh the rst_ref_n release makes due

  function automatic string result_name(logic [1:0] result);
    case (result)
      OK: return "OK";
      NOT_READY: return "NOT_READY";
      REFUSED: return "REFUSED";
      BAD: return "BAD";
      default: return "unknown";
    endcase
  endfunction

  // Case files hold one hexadecimal word a line, after comment lines.
  function automatic int read_hex(string path, ref logic [175:0] words[$]);
    int fd;
    string line;
    logic [175:0] value;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(fd);
    return words.size();
  endfunction

endpackage
