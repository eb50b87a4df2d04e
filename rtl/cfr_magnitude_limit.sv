// Magnitude limit shared by the clipper and the constraint unit
//
// When the power of x exceeds the square of the limit A, x is scaled by the Q16 gain
// g = A / |x|, and otherwise it passes unchanged. We find 1 / |x| in a reciprocal square root
// table indexed by the power normalized into [64, 256) by an even shift, and undo half that
// shift on A times the table value. The stages form the power, the table value, the gain and
// the scaled output.
module cfr_magnitude_limit #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic [15:0]             limit,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im,
  output logic                    over
);

  localparam int POWER = 2 * WIDTH;
  localparam int COMPARE = POWER > 32 ? POWER : 32;
  localparam int PAIR = $clog2(WIDTH + 1);
  localparam int PRODUCT = WIDTH + 17;

  // Stage 1: power
  logic signed [WIDTH-1:0] x_re_1;
  logic signed [WIDTH-1:0] x_im_1;
  logic [15:0] limit_1;
  logic [POWER-1:0] power_1;
  logic [31:0] limit_square_1;

  always_ff @(posedge clk) begin
    x_re_1 <= x_re;
    x_im_1 <= x_im;
    limit_1 <= limit;
    power_1 <= POWER'((POWER+1)'(x_re) * (POWER+1)'(x_re) + (POWER+1)'(x_im) * (POWER+1)'(x_im));
    limit_square_1 <= limit * limit;
  end

  // Normalization by the leading bit pair
  // The power is padded with six zero bits so that powers below 64 use the same window, which
  // covers the leading bit pair and the three pairs below it.
  logic [PAIR-1:0] top_pair;
  logic [POWER+5:0] power_padded;
  logic [7:0] window;
  logic [7:0] table_index;
  logic [17:0] rsqrt;

  always_comb begin
    top_pair = '0;
    for (int pair = 0; pair < WIDTH; pair++) begin
      if (power_1[2*pair +: 2] != 2'b00) begin
        top_pair = PAIR'(pair);
      end
    end
  end

  assign power_padded = {power_1, 6'b0};
  assign window = power_padded[2*top_pair +: 8];
  assign table_index = window - 8'd64;

  cfr_rsqrt_table u_rsqrt_table (
    .index (table_index),
    .value (rsqrt)
  );

  // Stage 2: table value
  logic signed [WIDTH-1:0] x_re_2;
  logic signed [WIDTH-1:0] x_im_2;
  logic [15:0] limit_2;
  logic over_2;
  logic [PAIR-1:0] gain_shift_2;
  logic [17:0] rsqrt_2;

  always_ff @(posedge clk) begin
    x_re_2 <= x_re_1;
    x_im_2 <= x_im_1;
    limit_2 <= limit_1;
    over_2 <= COMPARE'(power_1) > COMPARE'(limit_square_1);
    gain_shift_2 <= top_pair + PAIR'(1);
    rsqrt_2 <= rsqrt;
  end

  // Stage 3: gain
  logic [33:0] gain_wide;
  logic signed [WIDTH-1:0] x_re_3;
  logic signed [WIDTH-1:0] x_im_3;
  logic over_3;
  logic [15:0] gain_3;

  assign gain_wide = (34'(limit_2) * 34'(rsqrt_2)) >> gain_shift_2;

  always_ff @(posedge clk) begin
    x_re_3 <= x_re_2;
    x_im_3 <= x_im_2;
    over_3 <= over_2;
    if (gain_wide > 34'd65535) begin
      gain_3 <= 16'hffff;
    end else begin
      gain_3 <= gain_wide[15:0];
    end
  end

  assign over = over_3;

  // Stage 4: scaled output
  logic signed [PRODUCT-1:0] signed_gain;
  logic signed [WIDTH-1:0] scaled_re;
  logic signed [WIDTH-1:0] scaled_im;

  assign signed_gain = PRODUCT'(gain_3);
  assign scaled_re = WIDTH'((PRODUCT'(x_re_3) * signed_gain + PRODUCT'(32768)) >>> 16);
  assign scaled_im = WIDTH'((PRODUCT'(x_im_3) * signed_gain + PRODUCT'(32768)) >>> 16);

  always_ff @(posedge clk) begin
    if (over_3) begin
      y_re <= scaled_re;
      y_im <= scaled_im;
    end else begin
      y_re <= x_re_3;
      y_im <= x_im_3;
    end
  end

endmodule
