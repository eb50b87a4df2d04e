// Digit-reversed position of every second frequency of a user's DFT output
//
// Frequency k is held as its mixed-radix digits k_1 (lowest, radix r_1) to k_K together with
// its position P(k) = sum k_t S_t plus four times the region's base address. Each step adds
// two to k: k_1 moves by two, and when it wraps the upper digits count up by one, which moves
// the position by S_1 + D(t) for the lowest upper digit t that increments, with
// D(t) = S_t + S_(t-1) - M given per segment. Without a wrap the position moves by 2 S_1.
// The position's lowest bit is the sample's slot in its word, and bits 10:2 its address.
module cfr_frequency_counter #(
  parameter bit ODD = 1'b0
) (
  input  logic             clk,
  input  logic             start,
  input  logic             step,
  input  logic [5:0][2:0]  digit_top,
  input  logic [5:0]       digit_parity,
  input  logic [5:0]       digit_last,
  input  logic             last_radix4,
  input  logic [10:0]      base,
  input  logic [10:0]      first_stride,
  input  logic [4:0][11:0] carry_step,
  output logic [8:0]       address,
  output logic             group,
  output logic             slot
);

  logic [5:0][2:0] digit;
  logic [11:0]     offset;
  logic [3:0]      lowest_sum;
  logic            wrap;
  logic [5:0][2:0] digit_next;
  logic [11:0]     wrap_step;
  logic [11:0]     step_size;

  // Lowest digit moves by two
  assign lowest_sum = {1'b0, digit[0]} + 4'd2;
  assign wrap = lowest_sum > {1'b0, digit_top[0]};

  // Upper digits count the wraps
  always_comb begin
    logic running;
    running = wrap;
    wrap_step = '0;
    digit_next[0] = wrap ? 3'(lowest_sum - {1'b0, digit_top[0]} - 4'd1) : lowest_sum[2:0];
    for (int t = 1; t < 6; t++) begin
      digit_next[t] = digit[t];
      if (running) begin
        if (digit[t] == digit_top[t]) begin
          digit_next[t] = 3'd0;
        end else begin
          digit_next[t] = digit[t] + 3'd1;
          wrap_step = carry_step[t-1];
          running = 1'b0;
        end
      end
    end
  end

  assign step_size = wrap ? wrap_step : {1'b0, first_stride};

  // Group bit of the next word; frequency 1 has k_1 = 1 and every plan has two stages or more
  logic group_next;

  always_comb begin
    group_next = 1'b0;
    for (int t = 0; t < 6; t++) begin
      group_next = group_next ^ (digit_parity[t] & digit_next[t][0]) ^ (digit_last[t] & last_radix4 & digit_next[t][1]);
    end
  end

  assign address = offset[10:2];
  assign slot = offset[0];

  // State
  always_ff @(posedge clk) begin
    if (start) begin
      digit <= {15'd0, ODD ? 3'd1 : 3'd0};
      group <= ODD;
      offset <= ODD ? {1'b0, base} + {1'b0, first_stride} : {1'b0, base};
    end else if (step) begin
      digit <= digit_next;
      group <= group_next;
      offset <= offset + {1'b0, first_stride} + step_size;
    end
  end

endmodule
