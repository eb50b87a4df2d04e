// The metal revision's CLIPPED logic as it is built from spare cells. The base layout's registers
// give their inverted outputs (QN of the scan flops), so the inputs arrive inverted here and
// synthesis folds the inversions. The read term is ORed into the read data register's input.
module clip_status_patch
  import cfr_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic [3:0] lane_over_n,
  input  logic [1:0] lane_issue_n,
  input  logic [1:0] lane_result_n,
  input  logic [2:0] state_n,
  input  logic [3:0] target_n,
  input  logic       write_n,
  input  logic       mailbox_error_n,
  input  logic       write_data_bit_n,
  input  logic       read_data_next,
  output logic       read_data_patched
);

  logic read_bit;

  // Codes of the register file's ACCESS state and STATUS target
  cfr_clip_status #(
    .ACCESS_STATE  (3'd3),
    .STATUS_TARGET (4'd3)
  ) u_clip_status (
    .clk            (clk),
    .core_reset     (~core_reset_n),
    .lane_over      (~lane_over_n),
    .lane_issue     (slot_issue_t'(~lane_issue_n)),
    .lane_result    (slot_result_t'(~lane_result_n)),
    .state          (~state_n),
    .target         (~target_n),
    .write          (~write_n),
    .mailbox_error  (~mailbox_error_n),
    .write_data_bit (~write_data_bit_n),
    .read_bit       (read_bit)
  );

  assign read_data_patched = read_data_next | read_bit;

endmodule
