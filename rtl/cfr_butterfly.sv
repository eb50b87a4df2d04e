// Radix 2, 3, 4 and 5 butterfly of the memory pipeline
//
// The first stage forms sums and differences of input pairs, and the second finishes radix 2
// and 4 and forms the Q14 constant products of radix 3 and 5 as pairs (u, v), with the rounding
// half already in u. The third stage turns each pair into u - jv and u + jv, drops the 14
// fraction bits and selects the lanes. Radix 3 and 5 share the first pair's adders.
module cfr_butterfly
  import cfr_pkg::*;
#(
  parameter int WIDTH = SAMPLE_WIDTH
) (
  input  logic                         clk,
  input  logic [2:0]                   radix,
  input  logic signed [4:0][WIDTH-1:0] x_re,
  input  logic signed [4:0][WIDTH-1:0] x_im,
  output logic signed [4:0][WIDTH+2:0] y_re,
  output logic signed [4:0][WIDTH+2:0] y_im
);

  localparam logic [2:0] RADIX2 = 3'd0;
  localparam logic [2:0] RADIX3 = 3'd1;
  localparam logic [2:0] RADIX4 = 3'd2;
  localparam logic [2:0] RADIX5 = 3'd3;
  localparam logic [2:0] PASS = 3'd4;

  localparam int SUM = WIDTH + 1;
  localparam int OUT = WIDTH + 3;
  localparam int WIDE = WIDTH + 16;

  // Q14 constants
  localparam logic signed [WIDE-1:0] C3 = WIDE'(14189);
  localparam logic signed [WIDE-1:0] C1 = WIDE'(5063);
  localparam logic signed [WIDE-1:0] C2 = -WIDE'(13255);
  localparam logic signed [WIDE-1:0] S1 = WIDE'(15582);
  localparam logic signed [WIDE-1:0] S2 = WIDE'(9630);
  localparam logic signed [WIDE-1:0] HALF = WIDE'(8192);

  typedef struct packed {
    logic signed [WIDTH-1:0] re;
    logic signed [WIDTH-1:0] im;
  } sample_t;

  typedef struct packed {
    logic signed [SUM-1:0] re;
    logic signed [SUM-1:0] im;
  } sum_t;

  typedef struct packed {
    logic signed [OUT-1:0] re;
    logic signed [OUT-1:0] im;
  } out_t;

  typedef struct packed {
    logic signed [WIDE-1:0] re;
    logic signed [WIDE-1:0] im;
  } wide_t;

  sample_t x [5];

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      x[lane].re = x_re[lane];
      x[lane].im = x_im[lane];
    end
  end

  // Operand pairs
  sample_t first_left;
  sample_t first_right;
  sample_t second_left;
  sample_t second_right;

  always_comb begin
    first_left = '0;
    first_right = '0;
    second_left = '0;
    second_right = '0;
    case (radix)
      RADIX2: begin
        first_left = x[0];
        first_right = x[1];
        second_left = x[2];
        second_right = x[3];
      end
      RADIX3: begin
        first_left = x[1];
        first_right = x[2];
      end
      RADIX4: begin
        first_left = x[0];
        first_right = x[2];
        second_left = x[1];
        second_right = x[3];
      end
      RADIX5: begin
        first_left = x[1];
        first_right = x[4];
        second_left = x[2];
        second_right = x[3];
      end
      PASS: begin
        first_left = x[1];
        second_left = x[2];
      end
      default: ;
    endcase
  end

  // Stage 1: sums and differences
  logic [2:0] radix_1;
  sample_t centre_1;
  sum_t sum_first_1;
  sum_t sum_second_1;
  sum_t difference_first_1;
  sum_t difference_second_1;

  always_ff @(posedge clk) begin
    radix_1 <= radix;
    centre_1 <= x[0];
    sum_first_1.re <= SUM'(first_left.re) + SUM'(first_right.re);
    sum_first_1.im <= SUM'(first_left.im) + SUM'(first_right.im);
    sum_second_1.re <= SUM'(second_left.re) + SUM'(second_right.re);
    sum_second_1.im <= SUM'(second_left.im) + SUM'(second_right.im);
    if (radix == PASS) begin
      difference_first_1.re <= SUM'(x[3].re);
      difference_first_1.im <= SUM'(x[3].im);
      difference_second_1.re <= SUM'(x[4].re);
      difference_second_1.im <= SUM'(x[4].im);
    end else begin
      difference_first_1.re <= SUM'(first_left.re) - SUM'(first_right.re);
      difference_first_1.im <= SUM'(first_left.im) - SUM'(first_right.im);
      difference_second_1.re <= SUM'(second_left.re) - SUM'(second_right.re);
      difference_second_1.im <= SUM'(second_left.im) - SUM'(second_right.im);
    end
  end

  // Radix 2 and 4 outputs, centre sums
  out_t direct [5];

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      direct[lane] = '0;
    end
    case (radix_1)
      RADIX2: begin
        direct[0].re = OUT'(sum_first_1.re);
        direct[0].im = OUT'(sum_first_1.im);
        direct[1].re = OUT'(difference_first_1.re);
        direct[1].im = OUT'(difference_first_1.im);
        direct[2].re = OUT'(sum_second_1.re);
        direct[2].im = OUT'(sum_second_1.im);
        direct[3].re = OUT'(difference_second_1.re);
        direct[3].im = OUT'(difference_second_1.im);
      end
      RADIX3: begin
        direct[0].re = OUT'(centre_1.re) + OUT'(sum_first_1.re);
        direct[0].im = OUT'(centre_1.im) + OUT'(sum_first_1.im);
      end
      RADIX4: begin
        direct[0].re = OUT'(sum_first_1.re) + OUT'(sum_second_1.re);
        direct[0].im = OUT'(sum_first_1.im) + OUT'(sum_second_1.im);
        direct[1].re = OUT'(difference_first_1.re) + OUT'(difference_second_1.im);
        direct[1].im = OUT'(difference_first_1.im) - OUT'(difference_second_1.re);
        direct[2].re = OUT'(sum_first_1.re) - OUT'(sum_second_1.re);
        direct[2].im = OUT'(sum_first_1.im) - OUT'(sum_second_1.im);
        direct[3].re = OUT'(difference_first_1.re) - OUT'(difference_second_1.im);
        direct[3].im = OUT'(difference_first_1.im) + OUT'(difference_second_1.re);
      end
      RADIX5: begin
        direct[0].re = OUT'(centre_1.re) + OUT'(sum_first_1.re) + OUT'(sum_second_1.re);
        direct[0].im = OUT'(centre_1.im) + OUT'(sum_first_1.im) + OUT'(sum_second_1.im);
      end
      PASS: begin
        direct[0].re = OUT'(centre_1.re);
        direct[0].im = OUT'(centre_1.im);
        direct[1].re = OUT'(sum_first_1.re);
        direct[1].im = OUT'(sum_first_1.im);
        direct[2].re = OUT'(sum_second_1.re);
        direct[2].im = OUT'(sum_second_1.im);
        direct[3].re = OUT'(difference_first_1.re);
        direct[3].im = OUT'(difference_first_1.im);
        direct[4].re = OUT'(difference_second_1.re);
        direct[4].im = OUT'(difference_second_1.im);
      end
      default: ;
    endcase
  end

  // Constant products
  wide_t centre_scaled;
  wide_t radix3_u;
  wide_t radix3_v;
  wide_t radix5_first_u;
  wide_t radix5_first_v;
  wide_t radix5_second_u;
  wide_t radix5_second_v;

  always_comb begin
    centre_scaled.re = (WIDE'(centre_1.re) <<< 14) + HALF;
    centre_scaled.im = (WIDE'(centre_1.im) <<< 14) + HALF;

    radix3_u.re = centre_scaled.re - (WIDE'(sum_first_1.re) <<< 13);
    radix3_u.im = centre_scaled.im - (WIDE'(sum_first_1.im) <<< 13);
    radix3_v.re = C3 * WIDE'(difference_first_1.re);
    radix3_v.im = C3 * WIDE'(difference_first_1.im);

    radix5_first_u.re = centre_scaled.re + C1 * WIDE'(sum_first_1.re) + C2 * WIDE'(sum_second_1.re);
    radix5_first_u.im = centre_scaled.im + C1 * WIDE'(sum_first_1.im) + C2 * WIDE'(sum_second_1.im);
    radix5_first_v.re = S1 * WIDE'(difference_first_1.re) + S2 * WIDE'(difference_second_1.re);
    radix5_first_v.im = S1 * WIDE'(difference_first_1.im) + S2 * WIDE'(difference_second_1.im);
    radix5_second_u.re = centre_scaled.re + C2 * WIDE'(sum_first_1.re) + C1 * WIDE'(sum_second_1.re);
    radix5_second_u.im = centre_scaled.im + C2 * WIDE'(sum_first_1.im) + C1 * WIDE'(sum_second_1.im);
    radix5_second_v.re = S2 * WIDE'(difference_first_1.re) - S1 * WIDE'(difference_second_1.re);
    radix5_second_v.im = S2 * WIDE'(difference_first_1.im) - S1 * WIDE'(difference_second_1.im);
  end

  // Stage 2
  logic [2:0] radix_2;
  out_t direct_2 [5];
  wide_t pair_first_u_2;
  wide_t pair_first_v_2;
  wide_t pair_second_u_2;
  wide_t pair_second_v_2;

  always_ff @(posedge clk) begin
    radix_2 <= radix_1;
    direct_2 <= direct;
    if (radix_1 == RADIX3) begin
      pair_first_u_2 <= radix3_u;
      pair_first_v_2 <= radix3_v;
    end else begin
      pair_first_u_2 <= radix5_first_u;
      pair_first_v_2 <= radix5_first_v;
    end
    pair_second_u_2 <= radix5_second_u;
    pair_second_v_2 <= radix5_second_v;
  end

  // Pair outputs u - jv and u + jv
  out_t first_minus;
  out_t first_plus;
  out_t second_minus;
  out_t second_plus;

  always_comb begin
    first_minus.re = OUT'(((WIDE+1)'(pair_first_u_2.re) + (WIDE+1)'(pair_first_v_2.im)) >>> 14);
    first_minus.im = OUT'(((WIDE+1)'(pair_first_u_2.im) - (WIDE+1)'(pair_first_v_2.re)) >>> 14);
    first_plus.re = OUT'(((WIDE+1)'(pair_first_u_2.re) - (WIDE+1)'(pair_first_v_2.im)) >>> 14);
    first_plus.im = OUT'(((WIDE+1)'(pair_first_u_2.im) + (WIDE+1)'(pair_first_v_2.re)) >>> 14);
    second_minus.re = OUT'(((WIDE+1)'(pair_second_u_2.re) + (WIDE+1)'(pair_second_v_2.im)) >>> 14);
    second_minus.im = OUT'(((WIDE+1)'(pair_second_u_2.im) - (WIDE+1)'(pair_second_v_2.re)) >>> 14);
    second_plus.re = OUT'(((WIDE+1)'(pair_second_u_2.re) - (WIDE+1)'(pair_second_v_2.im)) >>> 14);
    second_plus.im = OUT'(((WIDE+1)'(pair_second_u_2.im) + (WIDE+1)'(pair_second_v_2.re)) >>> 14);
  end

  // Stage 3: lane selection
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 5; lane++) begin
      y_re[lane] <= direct_2[lane].re;
      y_im[lane] <= direct_2[lane].im;
    end
    case (radix_2)
      RADIX3: begin
        y_re[1] <= first_minus.re;
        y_im[1] <= first_minus.im;
        y_re[2] <= first_plus.re;
        y_im[2] <= first_plus.im;
      end
      RADIX5: begin
        y_re[1] <= first_minus.re;
        y_im[1] <= first_minus.im;
        y_re[4] <= first_plus.re;
        y_im[4] <= first_plus.im;
        y_re[2] <= second_minus.re;
        y_im[2] <= second_minus.im;
        y_re[3] <= second_plus.re;
        y_im[3] <= second_plus.im;
      end
      default: ;
    endcase
  end

endmodule
