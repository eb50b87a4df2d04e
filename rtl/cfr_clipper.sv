// Clipper: four magnitude limit lanes, two of them lent to the constraint unit
//
// In a clip pass every lane limits one working sample to the clip threshold. In a constraint
// pass lanes 0 and 1 limit the constraint unit's error vectors to the user's allowance instead,
// and their results leave on limited_re and limited_im.
module cfr_clipper
  import cfr_pkg::*;
#(
  parameter int WIDTH = SAMPLE_WIDTH
) (
  input  logic                         clk,
  input  logic                         clock_enable,
  input  logic                         test_enable,
  input  logic                         core_reset,
  input  logic                         constraint_mode,
  input  logic signed [3:0][WIDTH-1:0] x_re,
  input  logic signed [3:0][WIDTH-1:0] x_im,
  input  logic [15:0]                  threshold,
  input  logic signed [1:0][19:0]      c_re,
  input  logic signed [1:0][19:0]      c_im,
  input  logic [15:0]                  allowance,
  output logic signed [3:0][WIDTH-1:0] y_re,
  output logic signed [3:0][WIDTH-1:0] y_im,
  output logic signed [1:0][19:0]      limited_re,
  output logic signed [1:0][19:0]      limited_im,
  output logic [3:0]                   lane_over
);

  logic gated_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Lanes 0 and 1 also limit 20-bit errors
  for (genvar lane = 0; lane < 2; lane++) begin : g_shared
    logic signed [19:0] sample_re;
    logic signed [19:0] sample_im;
    logic signed [19:0] in_re;
    logic signed [19:0] in_im;
    logic [15:0] limit;
    logic signed [19:0] out_re;
    logic signed [19:0] out_im;

    assign sample_re = 20'($signed(x_re[lane]));
    assign sample_im = 20'($signed(x_im[lane]));
    assign in_re = constraint_mode ? c_re[lane] : sample_re;
    assign in_im = constraint_mode ? c_im[lane] : sample_im;
    assign limit = constraint_mode ? allowance : threshold;

    cfr_magnitude_limit #(
      .WIDTH (20)
    ) u_limit (
      .clk   (gated_clk),
      .x_re  (in_re),
      .x_im  (in_im),
      .limit (limit),
      .y_re  (out_re),
      .y_im  (out_im),
      .over  (lane_over[lane])
    );

    // A limited sample is never larger than its input, so it fits the sample width.
    assign y_re[lane] = WIDTH'(out_re);
    assign y_im[lane] = WIDTH'(out_im);
    assign limited_re[lane] = out_re;
    assign limited_im[lane] = out_im;
  end

  // Lanes 2 and 3 clip only
  for (genvar lane = 2; lane < 4; lane++) begin : g_clip
    logic signed [WIDTH-1:0] out_re;
    logic signed [WIDTH-1:0] out_im;

    cfr_magnitude_limit #(
      .WIDTH (WIDTH)
    ) u_limit (
      .clk   (gated_clk),
      .x_re  (x_re[lane]),
      .x_im  (x_im[lane]),
      .limit (threshold),
      .y_re  (out_re),
      .y_im  (out_im),
      .over  (lane_over[lane])
    );

    assign y_re[lane] = out_re;
    assign y_im[lane] = out_im;
  end

endmodule
