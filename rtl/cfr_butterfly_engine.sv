// Memory pipeline of the butterfly engine
//
// Read data is captured a cycle after the macros are read and shifts through a short history
// of word pairs, from which the read crossbar picks the lanes of butterfly A three cycles after
// its pair's first read and those of butterfly B a cycle later. Element passes use the same
// pipeline, with the butterfly as a pass-through and the clipper's or the constraint unit's
// lanes in place of the twiddle multiply; a load's QAM points enter a cycle later. Results are
// held per butterfly and assembled into output words for the write crossbar, whose selects are
// registered from the write slot one cycle ahead.
module cfr_butterfly_engine
  import cfr_pkg::*;
#(
  parameter int WIDTH = SAMPLE_WIDTH
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         enable,
  input  logic                         test_enable,

  input  engine_slot_t                 slot,
  input  engine_write_t                engine_write,
  input  logic                         twiddle_valid,
  input  logic [1:0]                   twiddle_mode,
  input  logic [23:0]                  twiddle_phase,

  input  logic [3:0][63:0]             read_data_a,
  input  logic [3:0][63:0]             read_data_b,
  input  logic [63:0]                  incoming_data,

  output logic                         table_ce,
  output logic [7:0]                   table_addr,
  input  logic [63:0]                  table_data,

  output logic [3:0][63:0]             write_data,

  output logic signed [3:0][WIDTH-1:0] clip_re,
  output logic signed [3:0][WIDTH-1:0] clip_im,
  input  logic signed [3:0][WIDTH-1:0] clipped_re,
  input  logic signed [3:0][WIDTH-1:0] clipped_im,

  output logic signed [1:0][WIDTH-1:0] constraint_re,
  output logic signed [1:0][WIDTH-1:0] constraint_im,
  output logic [1:0][7:0]              constraint_index,
  output logic [1:0]                   constraint_modulation,
  output logic [15:0]                  constraint_unit,
  output logic [15:0]                  constraint_allowance,
  output logic [16:0]                  constraint_gain,
  input  logic signed [1:0][WIDTH-1:0] constrained_re,
  input  logic signed [1:0][WIDTH-1:0] constrained_im,
  input  logic [1:0]                   constrained_saturated,

  output logic [2:0]                   saturation_events,

  output slot_issue_t                  lane_issue,
  output slot_result_t                 lane_result
);

  typedef struct packed {
    logic signed [WIDTH-1:0] re;
    logic signed [WIDTH-1:0] im;
  } sample_t;

  typedef sample_t [1:0] word_t;
  typedef word_t [1:0] word_pair_t;

  typedef struct packed {
    slot_issue_t  issue;
    slot_lanes_t  lanes;
    logic [2:0]   radix;
    logic [1:0]   shift;
    slot_result_t result;
    logic [1:0]   modulation;
    logic [15:0]  unit;
    logic [15:0]  allowance;
    logic [16:0]  gain;
  } issue_t;

  typedef struct packed {
    slot_issue_t  issue;
    logic [2:0]   radix;
    logic [1:0]   shift;
    slot_result_t result;
  } lane_control_t;

  typedef struct packed {
    logic            valid;
    logic [1:0]      we;
    logic [1:0][1:0] bank;
    write_target_t   target;
  } write_use_t;

  typedef struct packed {
    logic         load;
    logic [1:0]   index_select;
    logic         gather_split;
    logic [1:0]   gather_slot;
    issue_t       issue;
  } capture_t;

  typedef struct packed {
    slot_issue_t  issue;
    logic [2:0]   radix;
    logic [1:0]   shift;
    slot_result_t result;
    logic [1:0]   modulation;
    logic [15:0]  unit;
    logic [15:0]  allowance;
    logic [16:0]  gain;
  } issued_t;

  // Inverse passes swap I and Q of every sample as it is read
  function automatic word_t unpack(input logic [63:0] data, input logic swap);
    for (int position = 0; position < 2; position++) begin
      if (swap) begin
        unpack[position].re = data[32*position +: WIDTH];
        unpack[position].im = data[32*position+16 +: WIDTH];
      end else begin
        unpack[position].re = data[32*position+16 +: WIDTH];
        unpack[position].im = data[32*position +: WIDTH];
      end
    end
  endfunction

  function automatic logic [31:0] pack(input sample_t sample, input logic swap);
    if (swap) begin
      pack = {16'(sample.im), 16'(sample.re)};
    end else begin
      pack = {16'(sample.re), 16'(sample.im)};
    end
  endfunction

  function automatic logic [2:0] count_ones(input logic [4:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
  endfunction

  // Clock gate, forced on during the core reset
  logic gated_clk;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Slot descriptors in the read stages
  engine_slot_t slot_1;
  capture_t     slot_2;
  issue_t       slot_3;
  logic         slot_3_load;

  always_ff @(posedge gated_clk) begin
    slot_1 <= slot;
    slot_2.index_select <= slot_1.index_select;
    slot_2.gather_split <= slot_1.gather_split;
    slot_2.gather_slot <= slot_1.gather_slot;
    slot_2.load <= slot_1.load;
    slot_2.issue.issue <= slot_1.issue;
    slot_2.issue.lanes <= slot_1.lanes;
    slot_2.issue.radix <= slot_1.radix;
    slot_2.issue.shift <= slot_1.shift;
    slot_2.issue.result <= slot_1.result;
    slot_2.issue.modulation <= slot_1.modulation;
    slot_2.issue.unit <= slot_1.unit;
    slot_2.issue.allowance <= slot_1.allowance;
    slot_2.issue.gain <= slot_1.gain;
    slot_3 <= slot_2.issue;
    slot_3_load <= slot_2.load;
    if (core_reset) begin
      slot_1.issue <= ISSUE_NONE;
      slot_2.issue.issue <= ISSUE_NONE;
      slot_3.issue <= ISSUE_NONE;
    end
  end

  // Bank-select muxes and capture
  word_pair_t captured;
  logic [63:0] indices;

  always_ff @(posedge gated_clk) begin
    for (int position = 0; position < 2; position++) begin
      if (!slot_1.read_ce[position]) begin
        captured[position] <= '0;
      end else if (slot_1.source_b) begin
        captured[position] <= unpack(read_data_b[slot_1.read_bank[position]], slot_1.swap);
      end else begin
        captured[position] <= unpack(read_data_a[slot_1.read_bank[position]], slot_1.swap);
      end
    end
    indices <= slot_1.index_ce ? incoming_data : 64'd0;
  end

  // Levels of a load's four indices
  logic [3:0][7:0]         load_index;
  logic signed [3:0][4:0]  level_re;
  logic signed [3:0][4:0]  level_im;
  logic [15:0]             level_unit;

  assign load_index = indices[32*slot_2.index_select[1] +: 32];

  for (genvar lane = 0; lane < 4; lane++) begin : g_level
    logic signed [4:0] decoded_re;
    logic signed [4:0] decoded_im;

    cfr_qam_mapper u_mapper (
      .index      (load_index[lane]),
      .modulation (slot_2.issue.modulation),
      .unit       (slot_2.issue.unit),
      .point_re   (),
      .point_im   (),
      .outer_re   (),
      .outer_im   (),
      .level_re   (decoded_re),
      .level_im   (decoded_im)
    );

    always_ff @(posedge gated_clk) begin
      level_re[lane] <= decoded_re;
      level_im[lane] <= decoded_im;
    end
  end

  always_ff @(posedge gated_clk) begin
    level_unit <= slot_2.issue.unit;
  end

  // QAM points of a load: level times the unit step, a shifted term per level bit. The unit
  // step scales with the sample width, so that |level| U stays below 2^(SW-1) for every size,
  // power and modulation (at most 19,265 at SW = 16), and no point needs saturation.
  function automatic logic [WIDTH-1:0] level_times(input logic [4:0] level, input logic [15:0] unit);
    logic [WIDTH-1:0] unit_1;
    logic [WIDTH-1:0] unit_2;
    logic [WIDTH-1:0] unit_4;
    logic [WIDTH-1:0] unit_8;
    logic [WIDTH-1:0] unit_16;
    unit_1 = level[0] ? WIDTH'(unit) : '0;
    unit_2 = level[1] ? WIDTH'(unit) << 1 : '0;
    unit_4 = level[2] ? WIDTH'(unit) << 2 : '0;
    unit_8 = level[3] ? WIDTH'(unit) << 3 : '0;
    unit_16 = level[4] ? WIDTH'(unit) << 4 : '0;
    level_times = unit_1 + unit_2 + unit_4 + unit_8 - unit_16;
  endfunction

  word_pair_t points;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      points[lane/2][lane%2].re = level_times(level_re[lane], level_unit);
      points[lane/2][lane%2].im = level_times(level_im[lane], level_unit);
    end
  end

  // Pairing history
  word_pair_t history_1;
  word_pair_t history_2;
  word_pair_t history_3;
  sample_t [1:0] gathered;
  logic [1:0][7:0] index_pair;

  // A gathered pair's first sample comes from the previous slot when its reads were split.
  // A load's points replace the history one cycle late; a late slot is followed by an idle
  // one, so no slot of another kind needs the history then.
  always_ff @(posedge gated_clk) begin
    history_1 <= slot_3_load ? points : captured;
    history_2 <= history_1;
    history_3 <= history_2;
    if (slot_2.gather_split) begin
      gathered[0] <= history_1[0][slot_2.gather_slot[0]];
    end else begin
      gathered[0] <= captured[0][slot_2.gather_slot[0]];
    end
    gathered[1] <= captured[1][slot_2.gather_slot[1]];
    index_pair <= indices[16*slot_2.index_select +: 16];
  end

  // Issuing slot, registered: a load issues from the stage after the others
  issued_t issuer;
  issue_t  issue_next;

  always_comb begin
    if (slot_3_load) begin
      issue_next = slot_3;
    end else begin
      issue_next = slot_2.issue;
      if (slot_2.load) begin
        issue_next.issue = ISSUE_NONE;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    issuer.radix <= issue_next.radix;
    issuer.shift <= issue_next.shift;
    issuer.result <= issue_next.result;
    issuer.modulation <= issue_next.modulation;
    issuer.unit <= issue_next.unit;
    issuer.allowance <= issue_next.allowance;
    issuer.gain <= issue_next.gain;
    if (core_reset) begin
      issuer.issue <= ISSUE_NONE;
    end else begin
      issuer.issue <= issue_next.issue;
    end
  end

  // Read crossbar sources, one-hot per lane and registered with the issuing slot
  //   lane 0: A H1.w0, B H2.w0, radix-5 A H2.w0, radix-5 B H3.w0, words H1.w0.s0, gather
  //   lane 1: A H1.w1, B H2.w1, radix-5 A H2.w1, radix-5 B H3.w1, words H1.w0.s1, gather
  //   lane 2: A C.w0, B H1.w0, radix-5 A H1.w0, radix-5 B H2.w0, words H1.w1.s0
  //   lane 3: A C.w1, B and words H1.w1.s1, radix-5 A H1.w1, radix-5 B H2.w1
  //   lane 4: radix-5 A C.w0, radix-5 B H1.w0.s1
  logic       next_pair_a;
  logic       next_pair_b;
  logic       next_five_a;
  logic       next_five_b;
  logic       next_words;
  logic       next_gather;
  logic [5:0] select_0;
  logic [5:0] select_1;
  logic [4:0] select_2;
  logic [3:0] select_3;
  logic [1:0] select_4;

  assign next_pair_a = issue_next.lanes == LANES_PAIR && issue_next.issue != ISSUE_B;
  assign next_pair_b = issue_next.lanes == LANES_PAIR && issue_next.issue == ISSUE_B;
  assign next_five_a = issue_next.lanes == LANES_PAIR5 && issue_next.issue != ISSUE_B;
  assign next_five_b = issue_next.lanes == LANES_PAIR5 && issue_next.issue == ISSUE_B;
  assign next_words = issue_next.lanes == LANES_WORDS;
  assign next_gather = issue_next.lanes == LANES_GATHER;

  always_ff @(posedge gated_clk) begin
    select_0 <= {next_gather, next_words, next_five_b, next_five_a, next_pair_b, next_pair_a};
    select_1 <= {next_gather, next_words, next_five_b, next_five_a, next_pair_b, next_pair_a};
    select_2 <= {next_words, next_five_b, next_five_a, next_pair_b, next_pair_a};
    select_3 <= {next_five_b, next_five_a, next_pair_b || next_words, next_pair_a};
    select_4 <= {next_five_b, next_five_a};
  end

  // Read crossbar
  function automatic sample_t pick(input logic select, input sample_t sample);
    pick = select ? sample : '0;
  endfunction

  sample_t lane_in [5];

  always_comb begin
    lane_in[0] = pick(select_0[0], history_1[0][0]) | pick(select_0[1], history_2[0][1]) | pick(select_0[2], history_2[0][0])
               | pick(select_0[3], history_3[0][1]) | pick(select_0[4], history_1[0][0]) | pick(select_0[5], gathered[0]);
    lane_in[1] = pick(select_1[0], history_1[1][0]) | pick(select_1[1], history_2[1][1]) | pick(select_1[2], history_2[1][0])
               | pick(select_1[3], history_3[1][1]) | pick(select_1[4], history_1[0][1]) | pick(select_1[5], gathered[1]);
    lane_in[2] = pick(select_2[0], captured[0][0]) | pick(select_2[1], history_1[0][1]) | pick(select_2[2], history_1[0][0])
               | pick(select_2[3], history_2[0][1]) | pick(select_2[4], history_1[1][0]);
    lane_in[3] = pick(select_3[0], captured[1][0]) | pick(select_3[1], history_1[1][1]) | pick(select_3[2], history_1[1][0])
               | pick(select_3[3], history_2[1][1]);
    lane_in[4] = pick(select_4[0], captured[0][0]) | pick(select_4[1], history_1[0][1]);
  end

  // Butterfly
  logic signed [4:0][WIDTH-1:0] butterfly_re;
  logic signed [4:0][WIDTH-1:0] butterfly_im;
  logic signed [4:0][WIDTH+2:0] sum_re;
  logic signed [4:0][WIDTH+2:0] sum_im;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      butterfly_re[lane] = lane_in[lane].re;
      butterfly_im[lane] = lane_in[lane].im;
    end
  end

  cfr_butterfly #(.WIDTH(WIDTH)) u_butterfly (
    .clk    (gated_clk),
    .radix  (issuer.radix),
    .x_re   (butterfly_re),
    .x_im   (butterfly_im),
    .y_re   (sum_re),
    .y_im   (sum_im)
  );

  // Constraint unit inputs
  assign constraint_re = {gathered[1].re, gathered[0].re};
  assign constraint_im = {gathered[1].im, gathered[0].im};
  assign constraint_index = index_pair;
  assign constraint_modulation = issuer.modulation;
  assign constraint_unit = issuer.unit;
  assign constraint_allowance = issuer.allowance;
  assign constraint_gain = issuer.gain;

  // Lane control through the butterfly and twiddle multiply
  lane_control_t control [4:10];

  always_ff @(posedge gated_clk) begin
    control[4] <= '{issue: issuer.issue, radix: issuer.radix, shift: issuer.shift, result: issuer.result};
    for (int stage = 5; stage <= 10; stage++) begin
      control[stage] <= control[stage-1];
    end
    if (core_reset) begin
      for (int stage = 4; stage <= 10; stage++) begin
        control[stage].issue <= ISSUE_NONE;
      end
    end
  end

  // Lane control of the samples in the clipper's third stage, for the metal revision's CLIPPED
  assign lane_issue = control[9].issue;
  assign lane_result = control[9].result;

  // Twiddles and multiply
  logic signed [4:0][15:0] twiddle_re;
  logic signed [4:0][15:0] twiddle_im;
  logic signed [4:0][WIDTH-1:0] product_re;
  logic signed [4:0][WIDTH-1:0] product_im;
  logic [4:0] product_saturated;

  cfr_twiddle_generator u_twiddle (
    .clk           (gated_clk),
    .request_valid (twiddle_valid),
    .request_mode  (twiddle_mode),
    .request_phase (twiddle_phase),
    .table_ce      (table_ce),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .w_re          (twiddle_re),
    .w_im          (twiddle_im)
  );

  cfr_twiddle_multiply #(.WIDTH(WIDTH)) u_multiply (
    .clk       (gated_clk),
    .y_re      (sum_re),
    .y_im      (sum_im),
    .w_re      (twiddle_re),
    .w_im      (twiddle_im),
    .shift     (control[6].shift),
    .out_re    (product_re),
    .out_im    (product_im),
    .saturated (product_saturated)
  );

  // Clipper lanes take the butterfly's pass-through outputs
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      clip_re[lane] = sum_re[lane][WIDTH-1:0];
      clip_im[lane] = sum_im[lane][WIDTH-1:0];
    end
  end

  // Lane results
  sample_t result [5];
  logic [4:0] lane_mask;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      result[lane].re = product_re[lane];
      result[lane].im = product_im[lane];
    end
    case (control[10].result)
      RESULT_CLIP: begin
        for (int lane = 0; lane < 4; lane++) begin
          result[lane].re = clipped_re[lane];
          result[lane].im = clipped_im[lane];
        end
      end
      RESULT_CONSTRAINT: begin
        for (int lane = 0; lane < 2; lane++) begin
          result[lane].re = constrained_re[lane];
          result[lane].im = constrained_im[lane];
        end
      end
      default: ;
    endcase
    case (control[10].radix)
      RADIX_TWO_PAIRS: lane_mask = 5'b01111;
      RADIX_THREE: lane_mask = 5'b00111;
      RADIX_FOUR: lane_mask = 5'b01111;
      RADIX_FIVE: lane_mask = 5'b11111;
      default: lane_mask = 5'b00000;
    endcase
  end

  // Saturation events
  logic [2:0] lane_events;

  always_comb begin
    lane_events = 3'd0;
    if (control[10].issue != ISSUE_NONE) begin
      if (control[10].result == RESULT_MULTIPLY) begin
        lane_events = count_ones(product_saturated & lane_mask);
      end else if (control[10].result == RESULT_CONSTRAINT) begin
        lane_events = count_ones({3'd0, constrained_saturated});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      saturation_events <= '0;
    end else begin
      saturation_events <= lane_events;
    end
  end

  // Results held per butterfly
  sample_t held_a [5];
  sample_t held_b [5];

  always_ff @(posedge gated_clk) begin
    if (control[10].issue == ISSUE_A || control[10].issue == ISSUE_SINGLE) begin
      held_a <= result;
    end
    if (control[10].issue == ISSUE_B) begin
      held_b <= result;
    end
  end

  // Write assembly selects, registered from the write slot a cycle ahead of the write
  logic       assemble_pair0;
  logic       assemble_pair1;
  logic       assemble_pair2;
  logic       assemble_words;
  logic       assembly_swap;
  logic [3:0] take_first;
  logic [3:0] take_second;
  write_use_t writing_next;
  write_use_t writing;

  always_ff @(posedge gated_clk) begin
    assemble_pair0 <= engine_write.assembly == ASSEMBLE_PAIR0;
    assemble_pair1 <= engine_write.assembly == ASSEMBLE_PAIR1;
    assemble_pair2 <= engine_write.assembly == ASSEMBLE_PAIR2;
    assemble_words <= engine_write.assembly == ASSEMBLE_WORDS || engine_write.assembly == ASSEMBLE_GATHER;
    assembly_swap <= engine_write.swap;
    writing_next.we <= engine_write.we;
    writing_next.bank <= engine_write.bank;
    writing_next.target <= engine_write.target;
    writing.we <= writing_next.we;
    writing.bank <= writing_next.bank;
    writing.target <= writing_next.target;
    for (int bank = 0; bank < 4; bank++) begin
      take_first[bank] <= engine_write.valid && engine_write.we[0] && engine_write.bank[0] == 2'(bank);
      take_second[bank] <= engine_write.valid && engine_write.we[1] && engine_write.bank[1] == 2'(bank);
    end
    if (core_reset) begin
      writing_next.valid <= 1'b0;
      writing.valid <= 1'b0;
    end else begin
      writing_next.valid <= engine_write.valid;
      writing.valid <= writing_next.valid;
    end
  end

  // Write assembly and write crossbar
  function automatic logic [63:0] word_of(input logic select, input sample_t high, input sample_t low, input logic swap);
    word_of = select ? {pack(high, swap), pack(low, swap)} : 64'd0;
  endfunction

  logic [1:0][63:0] output_word;

  always_comb begin
    output_word[0] = word_of(assemble_pair0, result[0], held_a[0], assembly_swap)
                   | word_of(assemble_pair1, held_b[2], held_a[2], assembly_swap)
                   | word_of(assemble_pair2, held_b[4], held_a[4], assembly_swap)
                   | word_of(assemble_words, held_a[1], held_a[0], assembly_swap);
    output_word[1] = word_of(assemble_pair0, result[1], held_a[1], assembly_swap)
                   | word_of(assemble_pair1, held_b[3], held_a[3], assembly_swap)
                   | word_of(assemble_words, held_a[3], held_a[2], assembly_swap);
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (take_first[bank]) begin
        write_data[bank] <= output_word[0];
      end else if (take_second[bank]) begin
        write_data[bank] <= output_word[1];
      end
    end
  end

  // Bank conflict check
  // Reads presented now and the writes registered now reach the macros on the same edge.
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    if (slot.read_ce == 2'b11 && slot.read_bank[0] == slot.read_bank[1]) begin
      conflict = 1'b1;
    end
    if (writing.valid && writing.we == 2'b11 && writing.bank[0] == writing.bank[1]) begin
      conflict = 1'b1;
    end
    for (int read = 0; read < 2; read++) begin
      for (int write = 0; write < 2; write++) begin
        if (slot.read_ce[read] && writing.valid && writing.we[write] && slot.read_bank[read] == writing.bank[write]) begin
          if (slot.source_b ? writing.target == WRITE_SET_B : writing.target == WRITE_SET_A) begin
            conflict = 1'b1;
          end
        end
      end
    end
  end

  // Checked only once the core reset is known low, because four-state simulation starts unknown.
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) conflict !== 1'b1)
    else $error("bank accessed twice in one cycle");

endmodule
