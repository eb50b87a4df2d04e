// Ittiri-CFR testbench constants and common functions
`timescale 1ns/1ps
package cfr_tb_pkg;

  // Register map
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CONTROL   = 16'h0004;
  localparam logic [15:0] REG_STATUS    = 16'h0008;
  localparam logic [15:0] REG_CLIP      = 16'h000C;
  localparam logic [15:0] REG_MAP_SWAP  = 16'h0010;
  localparam logic [15:0] REG_REFUSAL   = 16'h0014;
  localparam logic [15:0] REG_SAT_COUNT = 16'h0018;
  localparam logic [15:0] REG_SYMBOLS   = 16'h001C;
  localparam logic [15:0] MAP_BASE      = 16'h1000;
  localparam logic [15:0] TWIDDLE_BASE  = 16'h2000;

  // Revision of the design under test, from the design's package
  localparam int REVISION = cfr_pkg::REVISION;
  localparam logic [31:0] ID_VALUE = REVISION == 2 ? 32'h4346_5202 : 32'h4346_5201;

  // STATUS fields
  localparam int BUSY           = 0;
  localparam int MAP_ACTIVE     = 1;
  localparam int ACTIVE_MAP     = 2;
  localparam int PENDING_LOCKED = 3;
  localparam int SWAP_DONE      = 8;
  localparam int SWAP_REFUSED   = 9;
  localparam int SHORT_SYMBOL   = 10;
  localparam int LONG_SYMBOL    = 11;
  localparam int SATURATED      = 12;
  localparam int CLIPPED        = 13;

  localparam int SWAP_IDLE     = 0;
  localparam int SWAP_WAITING  = 2;

  // REFUSAL bits
  localparam int REFUSE_NOT_CONTIGUOUS = 0;
  localparam int REFUSE_SIZE           = 1;
  localparam int REFUSE_USER_FIELDS    = 2;
  localparam int REFUSE_EMPTY          = 3;

  // AHB transfer outcomes
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int HANG    = 3;

  // Sink modes
  localparam int SINK_ALWAYS_READY = 0;
  localparam int SINK_PACED        = 1;
  localparam int SINK_RANDOM_READY = 2;

  localparam int RESOURCE_BLOCKS = 133;
  localparam int SYMBOL_SAMPLES  = 2048;
  localparam int MAX_SYMBOLS     = 8;
  localparam int MAX_BEATS       = 4096;

  // Inputs change this long after the clock edge that samples the outputs
  localparam real DRIVE_DELAY_NS = 0.1;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      ABORTED: return "ABORTED";
      default: return "HANG";
    endcase
  endfunction

  // xorshift32, so that every simulator draws the same sequence for a seed
  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h2545_F491 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned seed_state(int seed, int unsigned stream);
    return next_random(next_random(32'(seed) * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 1));
  endfunction

endpackage
