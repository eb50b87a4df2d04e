// Twiddle generator of the butterfly engine
//
// A request asks for the five lane twiddles of one butterfly, given by a mode and a phase. We
// split the phase into a table index m and a residual ε and read the quarter-wave table, turn ε
// into the angle δ, and rotate the table entry into its quadrant. W1 is that entry turned by
// (1 - jδ), and W2, W3 and W4 follow as rounded products of W1 in the last two stages.
module cfr_twiddle_generator (
  input  logic                    clk,
  input  logic                    request_valid,
  input  logic [1:0]              request_mode,
  input  logic [23:0]             request_phase,
  output logic                    table_ce,
  output logic [7:0]              table_addr,
  input  logic [63:0]             table_data,
  output logic signed [4:0][15:0] w_re,
  output logic signed [4:0][15:0] w_im
);

  localparam logic [1:0] POWERS = 2'd1;
  localparam logic [1:0] PAIRS = 2'd2;

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } twiddle_t;

  localparam twiddle_t UNIT = '{re: 16'sd16384, im: 16'sd0};

  // Rounded Q14 complex product
  function automatic twiddle_t multiply(input twiddle_t a, input twiddle_t b);
    multiply.re = 16'((33'(a.re) * 33'(b.re) - 33'(a.im) * 33'(b.im) + 33'sd8192) >>> 14);
    multiply.im = 16'((33'(a.re) * 33'(b.im) + 33'(a.im) * 33'(b.re) + 33'sd8192) >>> 14);
  endfunction

  // Rotation by -j per quadrant
  function automatic twiddle_t rotate(input twiddle_t entry, input logic [1:0] quadrant);
    case (quadrant)
      2'd0: rotate = entry;
      2'd1: rotate = '{re: entry.im, im: -entry.re};
      2'd2: rotate = '{re: -entry.re, im: -entry.im};
      default: rotate = '{re: -entry.im, im: entry.re};
    endcase
  endfunction

  // Table index and residual
  // The index is rounded from the phase and wraps at 2048, a full turn, so a phase within
  // 4096 of 2^24 reads entry 0 with a negative residual.
  logic [10:0] index;
  logic signed [12:0] residual;

  always_comb begin
    if (request_mode == PAIRS) begin
      index = {1'b0, request_phase[9:0]};
      residual = '0;
    end else begin
      index = request_phase[23:13] + 11'(request_phase[12]);
      residual = request_phase[12:0];
    end
  end

  // Stage 1: table read
  logic [1:0] mode_1;
  logic slot_1;
  logic [1:0] quadrant_1;
  logic signed [12:0] residual_1;

  always_ff @(posedge clk) begin
    table_ce <= request_valid && (request_mode == POWERS || request_mode == PAIRS);
    table_addr <= index[8:1];
    mode_1 <= request_mode;
    slot_1 <= index[0];
    quadrant_1 <= index[10:9];
    residual_1 <= residual;
  end

  // Stage 2: residual angle
  logic signed [15:0] angle;
  logic [1:0] mode_2;
  logic slot_2;
  logic [1:0] quadrant_2;
  logic signed [15:0] delta_2;

  assign angle = 16'((30'(residual_1) * 30'sd51472 + 30'sd4096) >>> 13);

  always_ff @(posedge clk) begin
    mode_2 <= mode_1;
    slot_2 <= slot_1;
    quadrant_2 <= quadrant_1;
    delta_2 <= angle;
  end

  // Stage 3: entry selection and quadrant
  twiddle_t entry_even;
  twiddle_t entry_odd;
  logic [1:0] mode_3;
  twiddle_t primary_3;
  twiddle_t secondary_3;
  logic signed [15:0] delta_3;

  assign entry_even = table_data[31:0];
  assign entry_odd = table_data[63:32];

  always_ff @(posedge clk) begin
    mode_3 <= mode_2;
    primary_3 <= rotate(slot_2 ? entry_odd : entry_even, quadrant_2);
    secondary_3 <= rotate(entry_odd, quadrant_2);
    delta_3 <= delta_2;
  end

  // Stage 4: fine rotation
  // The correction is summed with the entry scaled by 2^24 so that one adder tree does both:
  // T.re + round(x) is (T.re 2^24 + x + 2^23) >> 24 and T.im - round(x) is
  // (T.im 2^24 - x + 2^23 - 1) >> 24.
  twiddle_t first;
  logic [1:0] mode_4;
  twiddle_t first_4;
  twiddle_t secondary_4;

  assign first.re = 16'(((41'(primary_3.re) <<< 24) + 41'(primary_3.im) * 41'(delta_3) + 41'sd8388608) >>> 24);
  assign first.im = 16'(((41'(primary_3.im) <<< 24) - 41'(primary_3.re) * 41'(delta_3) + 41'sd8388607) >>> 24);

  always_ff @(posedge clk) begin
    mode_4 <= mode_3;
    first_4 <= first;
    secondary_4 <= secondary_3;
  end

  // Stage 5: W2
  logic [1:0] mode_5;
  twiddle_t first_5;
  twiddle_t second_5;
  twiddle_t secondary_5;

  always_ff @(posedge clk) begin
    mode_5 <= mode_4;
    first_5 <= first_4;
    second_5 <= multiply(first_4, first_4);
    secondary_5 <= secondary_4;
  end

  // Stage 6: W3, W4 and lane selection
  twiddle_t third;
  twiddle_t fourth;
  twiddle_t lanes [5];

  assign third = multiply(second_5, first_5);
  assign fourth = multiply(second_5, second_5);

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      lanes[lane] = UNIT;
    end
    case (mode_5)
      POWERS: begin
        lanes[1] = first_5;
        lanes[2] = second_5;
        lanes[3] = third;
        lanes[4] = fourth;
      end
      PAIRS: begin
        lanes[1] = first_5;
        lanes[3] = secondary_5;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 5; lane++) begin
      w_re[lane] <= lanes[lane].re;
      w_im[lane] <= lanes[lane].im;
    end
  end

endmodule
