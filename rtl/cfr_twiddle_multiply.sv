// Twiddle multiply, pass shift, rounding and saturation of the butterfly outputs
//
// Each lane multiplies its butterfly output by a Q14 twiddle, adds the rounding half of the
// pass shift and drops 14 + shift fraction bits, then saturates to the sample width. The
// multiply is split on the twiddle's bytes: the first stage forms the high and low byte
// products of each rail, the second adds them with the rounding half, the third applies the
// shift and the fourth saturates.
module cfr_twiddle_multiply
  import cfr_pkg::*;
#(
  parameter int WIDTH = SAMPLE_WIDTH
) (
  input  logic                         clk,
  input  logic signed [4:0][WIDTH+2:0] y_re,
  input  logic signed [4:0][WIDTH+2:0] y_im,
  input  logic signed [4:0][15:0]      w_re,
  input  logic signed [4:0][15:0]      w_im,
  input  logic [1:0]                   shift,
  output logic signed [4:0][WIDTH-1:0] out_re,
  output logic signed [4:0][WIDTH-1:0] out_im,
  output logic [4:0]                   saturated
);

  localparam int IN = WIDTH + 3;
  localparam int PART = IN + 10;
  localparam int PRODUCT = IN + 17;
  localparam int ROUNDED = PRODUCT - 14;

  localparam logic signed [WIDTH-1:0] MAXIMUM = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MINIMUM = {1'b1, {(WIDTH - 1){1'b0}}};

  logic [1:0] shift_1;
  logic [1:0] shift_2;

  always_ff @(posedge clk) begin
    shift_1 <= shift;
    shift_2 <= shift_1;
  end

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    logic signed [IN-1:0] in_re;
    logic signed [IN-1:0] in_im;

    assign in_re = y_re[lane];
    assign in_im = y_im[lane];

    // Stage 1: byte products
    logic signed [PART-1:0] high_re_1;
    logic signed [PART-1:0] high_im_1;
    logic signed [PART-1:0] low_re_1;
    logic signed [PART-1:0] low_im_1;

    if (lane == 0) begin : g_unit
      // Lane 0 always carries W^0 = 1, so its product is the input shifted by 14 and the
      // twiddle inputs of lane 0 are not used.
      always_ff @(posedge clk) begin
        high_re_1 <= PART'(in_re) <<< 6;
        high_im_1 <= PART'(in_im) <<< 6;
        low_re_1 <= '0;
        low_im_1 <= '0;
      end
    end else begin : g_multiply
      logic signed [PART-1:0] w_re_high;
      logic signed [PART-1:0] w_im_high;
      logic signed [PART-1:0] w_re_low;
      logic signed [PART-1:0] w_im_low;

      assign w_re_high = PART'($signed(w_re[lane][15:8]));
      assign w_im_high = PART'($signed(w_im[lane][15:8]));
      assign w_re_low = PART'(w_re[lane][7:0]);
      assign w_im_low = PART'(w_im[lane][7:0]);

      always_ff @(posedge clk) begin
        high_re_1 <= PART'(in_re) * w_re_high - PART'(in_im) * w_im_high;
        high_im_1 <= PART'(in_re) * w_im_high + PART'(in_im) * w_re_high;
        low_re_1 <= PART'(in_re) * w_re_low - PART'(in_im) * w_im_low;
        low_im_1 <= PART'(in_re) * w_im_low + PART'(in_im) * w_re_low;
      end
    end

    // Stage 2: full product with the rounding half
    logic signed [PRODUCT-1:0] half;
    logic signed [PRODUCT-1:0] product_re;
    logic signed [PRODUCT-1:0] product_im;
    logic signed [ROUNDED-1:0] rounded_re_2;
    logic signed [ROUNDED-1:0] rounded_im_2;

    assign half = PRODUCT'(1) <<< (5'd13 + 5'(shift_1));
    assign product_re = (PRODUCT'(high_re_1) <<< 8) + PRODUCT'(low_re_1) + half;
    assign product_im = (PRODUCT'(high_im_1) <<< 8) + PRODUCT'(low_im_1) + half;

    always_ff @(posedge clk) begin
      rounded_re_2 <= ROUNDED'(product_re >>> 14);
      rounded_im_2 <= ROUNDED'(product_im >>> 14);
    end

    // Stage 3: pass shift
    logic signed [ROUNDED-1:0] shifted_re_3;
    logic signed [ROUNDED-1:0] shifted_im_3;

    always_ff @(posedge clk) begin
      shifted_re_3 <= rounded_re_2 >>> shift_2;
      shifted_im_3 <= rounded_im_2 >>> shift_2;
    end

    // Stage 4: saturation
    logic high_re;
    logic low_re;
    logic high_im;
    logic low_im;

    assign high_re = shifted_re_3 > ROUNDED'(MAXIMUM);
    assign low_re = shifted_re_3 < ROUNDED'(MINIMUM);
    assign high_im = shifted_im_3 > ROUNDED'(MAXIMUM);
    assign low_im = shifted_im_3 < ROUNDED'(MINIMUM);

    always_ff @(posedge clk) begin
      if (high_re) begin
        out_re[lane] <= MAXIMUM;
      end else if (low_re) begin
        out_re[lane] <= MINIMUM;
      end else begin
        out_re[lane] <= WIDTH'(shifted_re_3);
      end
      if (high_im) begin
        out_im[lane] <= MAXIMUM;
      end else if (low_im) begin
        out_im[lane] <= MINIMUM;
      end else begin
        out_im[lane] <= WIDTH'(shifted_im_3);
      end
      saturated[lane] <= high_re | low_re | high_im | low_im;
    end
  end

endmodule
