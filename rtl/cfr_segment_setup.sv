// Constants of the next segment of a pass
//
// The pass sequencer names a segment (its kind, sets, stage and user), and we work out the
// constants that the address generator and the engine need, straight into the segment
// register that the address generator takes next. A user stage walks the plan from the last
// stage to the first, one stage a cycle, to find the stride S_t, the twiddle step Q_t R(M)
// and, for gathered reads, the position steps D_t. Loads and constraint passes also need the
// user's unit step U and allowance E, which a two-bit-per-cycle multiplier forms meanwhile.
// The user's size table entry is looked up one cycle after the request, from registers.
module cfr_segment_setup
  import cfr_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          test_enable,

  input  logic          start,
  input  segment_kind_t start_kind,
  input  logic          start_new_pass,
  input  logic          start_source_b,
  input  write_target_t start_target,
  input  logic          start_inverse,
  input  logic          start_full,
  input  logic          start_fft,
  input  logic [2:0]    start_stage,
  input  logic [5:0]    start_size_code,
  input  logic [1:0]    start_modulation,
  input  logic [7:0]    start_evm,
  input  logic [7:0]    start_power,
  input  logic [7:0]    start_prefix,
  input  logic [9:0]    start_count,
  output logic          ready,

  output segment_t      segment,
  output logic          valid,
  input  logic          take
);

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_FETCH,
    SETUP_LOOP,
    SETUP_FINISH,
    SETUP_VALID
  } setup_state_t;

  // Plan of the user: radix-5 stages first, then radix 3, radix 4 and a last radix 2
  function automatic logic [2:0] radix_at(input logic [2:0] fives, input logic [2:0] threes,
                                          input logic [2:0] quads, input logic [2:0] stage);
    if (stage <= fives) begin
      radix_at = 3'd5;
    end else if (stage <= fives + threes) begin
      radix_at = 3'd3;
    end else if (stage <= fives + threes + quads) begin
      radix_at = 3'd4;
    end else begin
      radix_at = 3'd2;
    end
  endfunction

  function automatic logic [23:0] times(input logic [23:0] value, input logic [2:0] radix);
    case (radix)
      3'd2: times = value << 1;
      3'd3: times = value + (value << 1);
      3'd4: times = value << 2;
      default: times = value + (value << 2);
    endcase
  endfunction

  function automatic logic [11:0] qam_scale(input logic [1:0] modulation);
    case (modulation)
      2'd0: qam_scale = 12'd2896;
      2'd1: qam_scale = 12'd1295;
      2'd2: qam_scale = 12'd632;
      default: qam_scale = 12'd314;
    endcase
  endfunction

  setup_state_t state;
  logic [5:0]   size_code;
  logic [7:0]   power;
  logic [7:0]   evm;
  logic [2:0]   stage;
  logic [2:0]   loop_stage;
  logic [11:0]  span;
  logic [11:0]  whole;
  logic [23:0]  product;
  logic [9:0]   stage_stride;

  assign ready = state == SETUP_IDLE;
  assign valid = state == SETUP_VALID;

  // The setup's registers load only from a start until the segment is valid
  logic setup_enable;
  logic setup_clk;
  logic multiply_busy;

  assign setup_enable = start | (state == SETUP_FETCH) | (state == SETUP_LOOP) | (state == SETUP_FINISH) | multiply_busy;

  cfr_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (start) begin
      size_code <= start_size_code;
      power <= start_power;
      evm <= start_evm;
    end
  end

  // Unit step U = (power T N + 2^(38 - SW)) >> (39 - SW) and allowance E = min((evm U + 32) >> 6, 65535).
  // Each step adds the multiplicand times two multiplier bits to the upper part and shifts
  // the product right, so the finished low bits replace the multiplier bits.
  logic [1:0]  multiply_phase;
  logic [2:0]  multiply_steps;
  logic [25:0] multiplicand;
  logic [27:0] upper;
  logic [11:0] lower;
  logic        wants_allowance;
  logic [27:0] upper_sum;
  logic        phase_done;
  logic [15:0] rounded_unit;
  logic [18:0] rounded_allowance;

  assign upper_sum = upper + (lower[0] ? {2'd0, multiplicand} : 28'd0) + (lower[1] ? {1'b0, multiplicand, 1'b0} : 28'd0);
  assign phase_done = multiply_busy && multiply_steps == 3'd0;
  // U drops 39 - SW bits of the product, which has 12 of them below the upper part
  assign rounded_unit = 16'(upper >> (27 - SAMPLE_WIDTH)) + {15'd0, upper[26 - SAMPLE_WIDTH]};
  assign rounded_allowance = {upper[16:0], lower[11:10]} + {18'd0, lower[9]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      multiply_busy <= 1'b0;
    end else if (state == SETUP_FETCH && (segment.kind == SEGMENT_LOAD || segment.kind == SEGMENT_CONSTRAINT)) begin
      multiply_busy <= 1'b1;
    end else if (phase_done && (multiply_phase == 2'd2 || (multiply_phase == 2'd1 && !wants_allowance))) begin
      multiply_busy <= 1'b0;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (state == SETUP_FETCH) begin
      multiply_phase <= 2'd0;
      multiply_steps <= 3'd4;
      multiplicand <= {8'd0, size_entry(size_code).level};
      upper <= '0;
      lower <= {4'd0, power};
      wants_allowance <= segment.kind == SEGMENT_CONSTRAINT;
    end else if (multiply_busy) begin
      if (multiply_steps != 3'd0) begin
        upper <= {2'd0, upper_sum[27:2]};
        lower <= {upper_sum[1:0], lower[11:2]};
        multiply_steps <= multiply_steps - 3'd1;
      end else if (multiply_phase == 2'd0) begin
        multiply_phase <= 2'd1;
        multiply_steps <= 3'd6;
        multiplicand <= {upper[17:0], lower[11:4]};
        upper <= '0;
        lower <= qam_scale(segment.modulation);
      end else if (multiply_phase == 2'd1) begin
        multiply_phase <= 2'd2;
        multiply_steps <= 3'd4;
        multiplicand <= {10'd0, rounded_unit};
        upper <= '0;
        lower <= {4'd0, evm};
      end
    end
  end

  // Plan loop, from the last stage down to the first
  logic [2:0]  loop_radix;
  logic [2:0]  lower_radix;
  logic [11:0] span_next;

  assign loop_radix = radix_at(segment.fives, segment.threes, segment.fours, loop_stage);
  assign lower_radix = radix_at(segment.fives, segment.threes, segment.fours, loop_stage - 3'd1);
  assign span_next = 12'(times({12'd0, span}, loop_radix));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= SETUP_IDLE;
    end else begin
      case (state)
        SETUP_IDLE: begin
          if (start) begin
            state <= start_full || start_kind == SEGMENT_MAP_GAP ? SETUP_VALID : SETUP_FETCH;
          end
        end
        SETUP_FETCH: state <= SETUP_LOOP;
        SETUP_LOOP: begin
          if (loop_stage == 3'd1 && !multiply_busy) begin
            state <= SETUP_FINISH;
          end
        end
        SETUP_FINISH: state <= SETUP_VALID;
        default: begin
          if (take) begin
            state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  // S_(t-1) = S_t r_t; Q_t R(M) takes the radices of the stages before t, one step behind
  always_ff @(posedge setup_clk) begin
    if (start) begin
      stage <= start_stage;
    end
    if (state == SETUP_FETCH) begin
      loop_stage <= size_entry(size_code).stages;
      span <= 12'd1;
      whole <= 12'({size_entry(size_code).rb_count, 3'd0} + {size_entry(size_code).rb_count, 2'd0});
      product <= size_entry(size_code).reciprocal;
    end else if (state == SETUP_LOOP && loop_stage != 3'd1) begin
      loop_stage <= loop_stage - 3'd1;
      span <= span_next;
      if (loop_stage - 3'd1 < stage) begin
        product <= times(product, lower_radix);
      end
      if (loop_stage - 3'd1 == stage) begin
        stage_stride <= span_next[10:1];
      end
    end
  end

  // Word counter cell of a stage digit: a last radix-4 stage adds one binary cell at the
  // bottom, every other radix-4 digit two cells, radix 3 and 5 digits one each
  logic [3:0] head;
  logic [3:0] pair_cells;
  logic [2:0] stages_total;
  logic [3:0] stage_cell;

  always_comb begin
    head = {3'd0, ~segment.last_radix2};
    stages_total = segment.fives + segment.threes + segment.fours + {2'd0, segment.last_radix2};
    pair_cells = {segment.fours, 1'b0} - {2'd0, ~segment.last_radix2, 1'b0};
    if (stage <= segment.fives) begin
      stage_cell = head + pair_cells + {1'b0, segment.threes} + {1'b0, segment.fives - stage};
    end else if (stage <= segment.fives + segment.threes) begin
      stage_cell = head + pair_cells + {1'b0, segment.fives + segment.threes - stage};
    end else begin
      stage_cell = head + {stages_total - 3'd1 - stage, 1'b0};
    end
  end

  // Segment register
  always_ff @(posedge setup_clk) begin
    if (start) begin
      segment <= '0;
      segment.kind <= start_kind;
      segment.new_pass <= start_new_pass;
      segment.source_b <= start_source_b;
      segment.target <= start_target;
      segment.inverse <= start_inverse;
      segment.full <= start_full;
      segment.radix <= RADIX_PASS;
      segment.base <= 10'({start_prefix, 2'd0} + {start_prefix, 1'b0});
      segment.position <= 11'({start_prefix, 3'd0} + {start_prefix, 2'd0});
      segment.count <= start_count;
      segment.modulation <= start_modulation;
      segment.jump <= 10'd2;
      segment.frozen_count <= 2'd1;
      if (start_kind == SEGMENT_CONSTRAINT || start_kind == SEGMENT_MAP_USER) begin
        segment.jump <= 10'd1;
        segment.frozen_count <= 2'd0;
      end

      // 2,048-point stages
      if (start_full && start_kind == SEGMENT_PAIRS) begin
        segment.radix <= RADIX_FOUR;
        segment.shift <= 2'd1;
        segment.frozen_count <= 2'd2;
        if (start_fft) begin
          segment.stride <= 10'd256 >> (2 * (start_stage - 3'd2));
          segment.stride3 <= 11'd768 >> (2 * (start_stage - 3'd2));
          segment.jump <= (10'd768 >> (2 * (start_stage - 3'd2))) + 10'd1;
          segment.frozen_low <= 4'd12 - {start_stage, 1'b0};
          segment.phase_step <= 24'd16384 << (2 * (start_stage - 3'd2));
        end else begin
          segment.stride <= 10'd256 >> (2 * (start_stage - 3'd1));
          segment.stride3 <= 11'd768 >> (2 * (start_stage - 3'd1));
          segment.jump <= (10'd768 >> (2 * (start_stage - 3'd1))) + 10'd1;
          segment.frozen_low <= 4'd10 - {start_stage, 1'b0};
          segment.phase_step <= 24'd16384 << (2 * (start_stage - 3'd1));
          segment.phase_offset <= 24'd8192 << (2 * (start_stage - 3'd1));
          segment.empty_band <= start_stage == 3'd1;
        end
      end
      if (start_full && start_kind == SEGMENT_LAST) begin
        segment.radix <= RADIX_TWO_PAIRS;
        segment.shift <= start_fft ? 2'd1 : 2'd0;
        segment.twiddle_pairs <= start_fft;
      end
    end else begin
      if (state == SETUP_FETCH) begin
        segment.fives <= size_entry(size_code).fives;
        segment.threes <= size_entry(size_code).threes;
        segment.fours <= size_entry(size_code).fours;
        segment.last_radix2 <= size_entry(size_code).last_radix2;
        segment.gain <= size_entry(size_code).gain;
      end

      // User stages
      if (state == SETUP_FINISH && segment.kind == SEGMENT_PAIRS) begin
        segment.stride <= stage_stride;
        segment.stride3 <= {stage_stride, 1'b0} + {1'b0, stage_stride};
        segment.stride5 <= {stage_stride, 2'b0} + {2'b0, stage_stride};
        segment.phase_step <= {product[22:0], 1'b0};
        segment.phase_offset <= product;
        segment.frozen_low <= stage_cell;
        segment.shift <= 2'd1;
        case (radix_at(segment.fives, segment.threes, segment.fours, stage))
          3'd5: begin
            segment.radix <= RADIX_FIVE;
            segment.jump <= {stage_stride[7:0], 2'b01};
          end
          3'd3: begin
            segment.radix <= RADIX_THREE;
            segment.jump <= {stage_stride[8:0], 1'b1};
          end
          default: begin
            segment.radix <= RADIX_FOUR;
            segment.jump <= {stage_stride[8:0], 1'b1} + stage_stride;
            segment.frozen_count <= 2'd2;
          end
        endcase
      end
      if (state == SETUP_FINISH && segment.kind == SEGMENT_LAST) begin
        segment.radix <= segment.last_radix2 ? RADIX_TWO_PAIRS : RADIX_FOUR;
        segment.shift <= segment.last_radix2 ? 2'd0 : 2'd1;
      end

      // Position steps of gathered reads: D_t = S_t + S_(t-1) - M
      if (state == SETUP_LOOP && loop_stage >= 3'd2) begin
        segment.carry_step[loop_stage - 3'd2] <= span + span_next - whole;
        if (loop_stage == 3'd2) begin
          segment.first_stride <= span_next[10:0];
        end
      end

      if (phase_done && multiply_phase == 2'd1) begin
        segment.unit <= rounded_unit;
      end
      if (phase_done && multiply_phase == 2'd2) begin
        if (rounded_allowance[18:16] != 3'd0) begin
          segment.allowance <= 16'hFFFF;
        end else begin
          segment.allowance <= rounded_allowance[15:0];
        end
      end
    end
  end

endmodule
