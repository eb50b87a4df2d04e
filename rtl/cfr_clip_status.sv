// CLIPPED status flag of the metal revision
//
// The flag is set when a clipper lane limits a sample of a clip pass, and cleared by a write of
// 1 to STATUS bit 13 or by the core reset; a set wins over a clear. Every input is a register of
// the base revision's layout, because the metal revision builds this logic from spare cells.
// read_bit is the flag's term of the mailbox read data, zero outside a STATUS read.
module cfr_clip_status
  import cfr_pkg::*;
#(
  parameter logic [2:0] ACCESS_STATE,
  parameter logic [3:0] STATUS_TARGET
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [3:0]   lane_over,
  input  slot_issue_t  lane_issue,
  input  slot_result_t lane_result,
  input  logic [2:0]   state,
  input  logic [3:0]   target,
  input  logic         write,
  input  logic         mailbox_error,
  input  logic         write_data_bit,
  output logic         read_bit
);

  logic clipped;
  logic set_flag;
  logic clear_flag;

  assign set_flag = (lane_issue != ISSUE_NONE) & (lane_result == RESULT_CLIP) & (|lane_over);
  assign clear_flag = (state == ACCESS_STATE) & write & ~mailbox_error & (target == STATUS_TARGET) & write_data_bit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clipped <= 1'b0;
    end else begin
      clipped <= (clipped & ~clear_flag) | set_flag;
    end
  end

  assign read_bit = (state == ACCESS_STATE) & ~write & (target == STATUS_TARGET) & clipped;

endmodule
