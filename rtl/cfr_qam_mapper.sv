// Gray-coded QAM index to ideal constellation point
module cfr_qam_mapper (
  input  logic [7:0]         index,
  input  logic [1:0]         modulation,
  input  logic [15:0]        unit,
  output logic signed [17:0] point_re,
  output logic signed [17:0] point_im,
  output logic               outer_re,
  output logic               outer_im,
  output logic signed [4:0]  level_re,
  output logic signed [4:0]  level_im
);

  function automatic logic [3:0] gray_decode(input logic [3:0] code);
    gray_decode[3] = code[3];
    gray_decode[2] = code[2] ^ gray_decode[3];
    gray_decode[1] = code[1] ^ gray_decode[2];
    gray_decode[0] = code[0] ^ gray_decode[1];
  endfunction

  // Rail bits
  logic [2:0] bits_per_rail;
  logic [3:0] top_code;
  logic [3:0] code_re;
  logic [3:0] code_im;

  assign bits_per_rail = 3'(modulation) + 3'd1;
  assign top_code = 4'((5'd1 << bits_per_rail) - 5'd1);
  assign code_re = 4'(index >> bits_per_rail) & top_code;
  assign code_im = index[3:0] & top_code;

  // Levels
  logic [3:0] step_re;
  logic [3:0] step_im;

  assign step_re = gray_decode(code_re);
  assign step_im = gray_decode(code_im);
  assign level_re = $signed({step_re, 1'b0}) - $signed({1'b0, top_code});
  assign level_im = $signed({step_im, 1'b0}) - $signed({1'b0, top_code});
  assign outer_re = step_re == 4'd0 || step_re == top_code;
  assign outer_im = step_im == 4'd0 || step_im == top_code;

  // Points
  // A unit from the user's power, size and modulation keeps |level| times unit below 2^17, so
  // the product is cut to 18 bits.
  assign point_re = 18'(22'(level_re) * $signed({6'b0, unit}));
  assign point_im = 18'(22'(level_im) * $signed({6'b0, unit}));

endmodule
