// Constraint unit: limits each QAM symbol's error to the user's allowance
//
// Each of the two samples of a cycle is scaled by the user's gain and compared with the ideal
// point regenerated from its constellation index. The error's outward part on an outer level is
// set aside as free, and the rest goes to a clipper lane, which limits its magnitude to the
// allowance. The limited error and the free part are then added back to the ideal point.
module cfr_constraint
  import cfr_pkg::*;
#(
  parameter int WIDTH = SAMPLE_WIDTH
) (
  input  logic                         clk,
  input  logic                         clock_enable,
  input  logic                         test_enable,
  input  logic                         core_reset,
  input  logic signed [1:0][WIDTH-1:0] z_re,
  input  logic signed [1:0][WIDTH-1:0] z_im,
  input  logic [1:0][7:0]              index,
  input  logic [1:0]                   modulation,
  input  logic [15:0]                  unit,
  input  logic [15:0]                  allowance,
  input  logic [16:0]                  gain,
  output logic signed [1:0][19:0]      c_re,
  output logic signed [1:0][19:0]      c_im,
  output logic [15:0]                  allowance_out,
  input  logic signed [1:0][19:0]      limited_re,
  input  logic signed [1:0][19:0]      limited_im,
  output logic signed [1:0][WIDTH-1:0] out_re,
  output logic signed [1:0][WIDTH-1:0] out_im,
  output logic [1:0]                   saturated
);

  localparam int PRODUCT = WIDTH + 18;

  localparam logic signed [20:0] MAXIMUM = 21'((1 <<< (WIDTH - 1)) - 1);
  localparam logic signed [20:0] MINIMUM = -21'(1 <<< (WIDTH - 1));

  logic gated_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Allowance pipeline
  logic [15:0] allowance_1;

  always_ff @(posedge gated_clk) begin
    allowance_1 <= allowance;
    allowance_out <= allowance_1;
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    // Ideal point
    logic signed [17:0] point_re;
    logic signed [17:0] point_im;
    logic outer_re;
    logic outer_im;
    logic signed [4:0] level_re;
    logic signed [4:0] level_im;

    cfr_qam_mapper u_mapper (
      .index      (index[sample]),
      .modulation (modulation),
      .unit       (unit),
      .point_re   (point_re),
      .point_im   (point_im),
      .outer_re   (outer_re),
      .outer_im   (outer_im),
      .level_re   (level_re),
      .level_im   (level_im)
    );

    // Gain correction
    logic signed [PRODUCT-1:0] signed_gain;
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;

    assign signed_gain = PRODUCT'(gain);
    assign scaled_re = 20'((PRODUCT'($signed(z_re[sample])) * signed_gain + PRODUCT'(8192)) >>> 14);
    assign scaled_im = 20'((PRODUCT'($signed(z_im[sample])) * signed_gain + PRODUCT'(8192)) >>> 14);

    // Stage 1
    logic signed [19:0] scaled_re_1;
    logic signed [19:0] scaled_im_1;
    logic signed [17:0] point_re_1;
    logic signed [17:0] point_im_1;
    logic outward_re_1;
    logic outward_im_1;
    logic negative_re_1;
    logic negative_im_1;

    always_ff @(posedge gated_clk) begin
      scaled_re_1 <= scaled_re;
      scaled_im_1 <= scaled_im;
      point_re_1 <= point_re;
      point_im_1 <= point_im;
      outward_re_1 <= outer_re;
      outward_im_1 <= outer_im;
      negative_re_1 <= level_re < 0;
      negative_im_1 <= level_im < 0;
    end

    // Deviation and free part
    logic signed [19:0] deviation_re;
    logic signed [19:0] deviation_im;
    logic free_re;
    logic free_im;

    assign deviation_re = scaled_re_1 - 20'(point_re_1);
    assign deviation_im = scaled_im_1 - 20'(point_im_1);
    assign free_re = outward_re_1 && deviation_re != 0 && (deviation_re < 0) == negative_re_1;
    assign free_im = outward_im_1 && deviation_im != 0 && (deviation_im < 0) == negative_im_1;

    // Stage 2: error to the clipper
    // The point plus the free part is the scaled sample itself where the error is free, so
    // only one value per rail waits for the limited error.
    logic signed [19:0] base_re [2:6];
    logic signed [19:0] base_im [2:6];

    always_ff @(posedge gated_clk) begin
      c_re[sample] <= free_re ? 20'sd0 : deviation_re;
      c_im[sample] <= free_im ? 20'sd0 : deviation_im;
      base_re[2] <= free_re ? scaled_re_1 : 20'(point_re_1);
      base_im[2] <= free_im ? scaled_im_1 : 20'(point_im_1);
    end

    // Stages 3 to 6: wait for the limited error
    always_ff @(posedge gated_clk) begin
      for (int stage = 3; stage <= 6; stage++) begin
        base_re[stage] <= base_re[stage-1];
        base_im[stage] <= base_im[stage-1];
      end
    end

    // Stage 7: corrected sample
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;
    logic high_re;
    logic low_re;
    logic high_im;
    logic low_im;

    assign sum_re = 21'(base_re[6]) + 21'($signed(limited_re[sample]));
    assign sum_im = 21'(base_im[6]) + 21'($signed(limited_im[sample]));
    assign high_re = sum_re > MAXIMUM;
    assign low_re = sum_re < MINIMUM;
    assign high_im = sum_im > MAXIMUM;
    assign low_im = sum_im < MINIMUM;

    always_ff @(posedge gated_clk) begin
      if (high_re) begin
        out_re[sample] <= WIDTH'(MAXIMUM);
      end else if (low_re) begin
        out_re[sample] <= WIDTH'(MINIMUM);
      end else begin
        out_re[sample] <= WIDTH'(sum_re);
      end
      if (high_im) begin
        out_im[sample] <= WIDTH'(MAXIMUM);
      end else if (low_im) begin
        out_im[sample] <= WIDTH'(MINIMUM);
      end else begin
        out_im[sample] <= WIDTH'(sum_im);
      end
      saturated[sample] <= high_re | low_re | high_im | low_im;
    end
  end

endmodule
