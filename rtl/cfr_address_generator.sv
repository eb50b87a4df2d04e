// Read slots, twiddle requests and write slots of the memory pipeline
//
// We take one segment at a time from the pass sequencer and walk it item by item: a butterfly
// pair, a word pair, or a gathered pair of samples. Each item takes one to three read slots,
// and every slot leaves as registered bank enables and rows, a twiddle request and a
// descriptor for the engine, while its write slot waits in a delay line until the engine's
// results arrive 12 cycles later (13 for radix 5 and loads). The engine sees each write slot
// one cycle before the macros do, to register its assembly selects. A segment that opens a
// pass waits until the previous pass's last write is done, and a late slot followed by any
// other gets one idle cycle so that their writes do not meet.
module cfr_address_generator
  import cfr_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                test_enable,

  input  segment_t            next_segment,
  input  logic                next_valid,
  output logic                next_take,
  output logic                idle,
  output segment_kind_t       kind,

  input  logic [7:0]          symbol_beats,

  output logic [3:0]          read_ce_a,
  output logic [3:0]          read_ce_b,
  output logic [3:0][7:0]     read_addr,
  output logic                incoming_ce,
  output logic [7:0]          incoming_addr,

  output logic                twiddle_valid,
  output logic [1:0]          twiddle_mode,
  output logic [23:0]         twiddle_phase,

  output engine_slot_t        slot,
  output engine_write_t       engine_write,

  output logic [3:0]          write_ce_a,
  output logic [3:0]          write_ce_b,
  output logic [3:0]          write_ce_outgoing,
  output logic [3:0][7:0]     write_addr
);

  localparam int WRITE_DELAY = 12;
  localparam logic [9:0] MAP_FIRST_WORD = 10'd624;
  localparam logic [9:0] EMPTY_FIRST = 10'd398;
  localparam logic [9:0] EMPTY_LAST = 10'd623;

  // Constants of the current segment
  typedef struct packed {
    segment_kind_t    kind;
    logic             source_b;
    write_target_t    target;
    logic             inverse;
    logic             twiddle_pairs;
    logic             empty_band;
    logic [2:0]       radix;
    logic [1:0]       shift;
    logic             last_radix2;
    logic [3:0]       frozen_low;
    logic [9:0]       stride;
    logic [10:0]      stride3;
    logic [11:0]      stride5;
    logic [9:0]       jump;
    logic [23:0]      phase_step;
    logic [23:0]      phase_offset;
    logic [10:0]      first_stride;
    logic [4:0][11:0] carry_step;
    logic [1:0]       modulation;
    logic [15:0]      unit;
    logic [15:0]      allowance;
    logic [16:0]      gain;
  } constants_t;

  constants_t      current;
  logic            loaded;
  logic            hold;
  logic [1:0]      slot_index;
  logic [9:0]      map_word;
  logic [10:0]     position;
  logic [9:0]      gap_left;
  logic [3:0]      drain;
  logic            previous_late;

  logic [9:0][2:0] cell_top;
  logic [9:0]      cell_parity;
  logic [9:0]      cell_frozen;
  logic [5:0][2:0] digit_top;
  logic [5:0]      digit_parity;
  logic [5:0]      digit_last;

  // Cell layout of the next segment
  logic [9:0][2:0] next_cell_top;
  logic [9:0]      next_cell_parity;
  logic [9:0]      next_cell_frozen;
  logic [5:0][2:0] next_digit_top;
  logic [5:0]      next_digit_parity;
  logic [5:0]      next_digit_last;

  always_comb begin
    logic [3:0] head;
    logic [3:0] quads;
    logic [3:0] threes_end;
    logic [3:0] fives_end;
    logic [2:0] stages;

    head = {3'd0, ~next_segment.last_radix2};
    quads = next_segment.last_radix2 ? {1'b0, next_segment.fours} : {1'b0, next_segment.fours} - 4'd1;
    threes_end = head + 4'(quads << 1) + {1'b0, next_segment.threes};
    fives_end = threes_end + {1'b0, next_segment.fives};
    stages = next_segment.fives + next_segment.threes + next_segment.fours + {2'd0, next_segment.last_radix2};

    for (int i = 0; i < 10; i++) begin
      if (next_segment.full) begin
        next_cell_top[i] = 3'd1;
        next_cell_parity[i] = (i % 2) == 0;
        next_cell_frozen[i] = 1'b0;
      end else if (4'(i) < head) begin
        next_cell_top[i] = 3'd1;
        next_cell_parity[i] = 1'b1;
        next_cell_frozen[i] = 1'b0;
      end else if (4'(i) < head + 4'(quads << 1)) begin
        next_cell_top[i] = 3'd1;
        next_cell_parity[i] = (4'(i) - head) % 2 == 0;
        next_cell_frozen[i] = 1'b0;
      end else if (4'(i) < threes_end) begin
        next_cell_top[i] = 3'd2;
        next_cell_parity[i] = 1'b1;
        next_cell_frozen[i] = 1'b0;
      end else if (4'(i) < fives_end) begin
        next_cell_top[i] = 3'd4;
        next_cell_parity[i] = 1'b1;
        next_cell_frozen[i] = 1'b0;
      end else begin
        next_cell_top[i] = 3'd0;
        next_cell_parity[i] = 1'b0;
        next_cell_frozen[i] = 1'b1;
      end
      if (5'(i) >= {1'b0, next_segment.frozen_low} && 5'(i) < {1'b0, next_segment.frozen_low} + {3'd0, next_segment.frozen_count}) begin
        next_cell_frozen[i] = 1'b1;
      end
    end

    for (int t = 0; t < 6; t++) begin
      next_digit_parity[t] = 3'(t + 1) < stages;
      next_digit_last[t] = 3'(t + 1) == stages;
      if (3'(t) < next_segment.fives) begin
        next_digit_top[t] = 3'd4;
      end else if (3'(t) < next_segment.fives + next_segment.threes) begin
        next_digit_top[t] = 3'd2;
      end else if (3'(t) < next_segment.fives + next_segment.threes + next_segment.fours) begin
        next_digit_top[t] = 3'd3;
      end else if (3'(t) < stages) begin
        next_digit_top[t] = 3'd1;
      end else begin
        next_digit_top[t] = 3'd0;
      end
    end
  end

  // Counters
  logic        start;
  logic        word_step;
  logic [9:0]  word;
  logic        word_group;
  logic [23:0] phase;
  logic        word_last;
  logic        frequency_step;
  logic [8:0]  even_address;
  logic        even_group;
  logic        even_slot;
  logic [8:0]  odd_address;
  logic        odd_group;
  logic        odd_slot;
  logic [10:0] first_stride;

  assign first_stride = next_take ? next_segment.first_stride : current.first_stride;

  cfr_word_counter u_words (
    .clk         (clk),
    .start       (start),
    .step        (word_step),
    .cell_top    (cell_top),
    .cell_parity (cell_parity),
    .cell_frozen (cell_frozen),
    .frozen_low  (current.frozen_low),
    .base        (next_segment.base),
    .jump        (current.jump),
    .phase_step  (current.phase_step),
    .word        (word),
    .group       (word_group),
    .phase       (phase),
    .last        (word_last)
  );

  cfr_frequency_counter #(.ODD(1'b0)) u_even (
    .clk          (clk),
    .start        (start),
    .step         (frequency_step),
    .digit_top    (digit_top),
    .digit_parity (digit_parity),
    .digit_last   (digit_last),
    .last_radix4  (~current.last_radix2),
    .base         ({next_segment.base, 1'b0}),
    .first_stride (first_stride),
    .carry_step   (current.carry_step),
    .address      (even_address),
    .group        (even_group),
    .slot         (even_slot)
  );

  cfr_frequency_counter #(.ODD(1'b1)) u_odd (
    .clk          (clk),
    .start        (start),
    .step         (frequency_step),
    .digit_top    (digit_top),
    .digit_parity (digit_parity),
    .digit_last   (digit_last),
    .last_radix4  (~current.last_radix2),
    .base         ({next_segment.base, 1'b0}),
    .first_stride (first_stride),
    .carry_step   (current.carry_step),
    .address      (odd_address),
    .group        (odd_group),
    .slot         (odd_slot)
  );

  // Gathered pair: the two words share a bank when their addresses agree in bit 8 and group
  logic [1:0] even_bank;
  logic [1:0] odd_bank;
  logic       split;

  assign even_bank = {even_address[8], even_group};
  assign odd_bank = {odd_address[8], odd_group};
  assign split = even_bank == odd_bank;

  // Slots of the current item
  logic       radix5;
  logic [1:0] item_slots;
  logic       item_last;
  logic       late;

  assign radix5 = current.radix == RADIX_FIVE;
  assign late = (current.kind == SEGMENT_PAIRS && radix5) || current.kind == SEGMENT_LOAD;

  always_comb begin
    case (current.kind)
      SEGMENT_PAIRS: item_slots = radix5 ? 2'd3 : 2'd2;
      SEGMENT_MAP_USER: item_slots = split ? 2'd2 : 2'd1;
      SEGMENT_CONSTRAINT: item_slots = split ? 2'd2 : 2'd1;
      default: item_slots = 2'd1;
    endcase
    if (current.kind == SEGMENT_MAP_GAP) begin
      item_last = gap_left == 10'd1;
    end else begin
      item_last = word_last;
    end
  end

  // Slot flow
  logic emit;
  logic final_slot;
  logic advance;
  logic segment_end;

  assign emit = loaded && !(hold && drain != 4'd0) && !(previous_late && !late);
  assign final_slot = slot_index == item_slots - 2'd1;
  assign advance = emit && final_slot;
  assign segment_end = advance && item_last;
  assign next_take = next_valid && (!loaded || segment_end);
  assign start = next_take;
  assign word_step = advance && !segment_end;
  assign frequency_step = word_step;
  assign idle = !loaded && drain == 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded <= 1'b0;
      hold <= 1'b0;
      slot_index <= '0;
      drain <= '0;
      previous_late <= 1'b0;
    end else begin
      previous_late <= emit && late;
      if (emit) begin
        drain <= late ? 4'(WRITE_DELAY + 1) : 4'(WRITE_DELAY);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      if (next_take) begin
        loaded <= 1'b1;
        hold <= next_segment.new_pass;
        slot_index <= '0;
      end else begin
        if (segment_end) begin
          loaded <= 1'b0;
        end
        if (emit) begin
          hold <= 1'b0;
        end
        if (advance) begin
          slot_index <= '0;
        end else if (emit) begin
          slot_index <= slot_index + 2'd1;
        end
      end
    end
  end

  // Segment registers, loaded only when the next segment is taken
  logic segment_clk;

  cfr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (next_take | core_reset),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (next_take) begin
      current.kind <= next_segment.kind;
      current.source_b <= next_segment.source_b;
      current.target <= next_segment.target;
      current.inverse <= next_segment.inverse;
      current.twiddle_pairs <= next_segment.twiddle_pairs;
      current.empty_band <= next_segment.empty_band;
      current.radix <= next_segment.radix;
      current.shift <= next_segment.shift;
      current.last_radix2 <= next_segment.last_radix2;
      current.frozen_low <= next_segment.frozen_low;
      current.stride <= next_segment.stride;
      current.stride3 <= next_segment.stride3;
      current.stride5 <= next_segment.stride5;
      current.jump <= next_segment.jump;
      current.phase_step <= next_segment.phase_step;
      current.phase_offset <= next_segment.phase_offset;
      current.first_stride <= next_segment.first_stride;
      current.carry_step <= next_segment.carry_step;
      current.modulation <= next_segment.modulation;
      current.unit <= next_segment.unit;
      current.allowance <= next_segment.allowance;
      current.gain <= next_segment.gain;
      cell_top <= next_cell_top;
      cell_parity <= next_cell_parity;
      cell_frozen <= next_cell_frozen;
      digit_top <= next_digit_top;
      digit_parity <= next_digit_parity;
      digit_last <= next_digit_last;
    end
  end

  // Position and gap count step with every item
  always_ff @(posedge clk) begin
    if (next_take) begin
      position <= next_segment.position;
      gap_left <= next_segment.count;
    end else if (advance) begin
      gap_left <= gap_left - 10'd1;
      case (current.kind)
        SEGMENT_LOAD: position <= position + 11'd4;
        SEGMENT_CONSTRAINT: position <= position + 11'd2;
        default: ;
      endcase
    end
  end

  // The map's write word runs on across its gap and user segments
  always_ff @(posedge clk) begin
    if (next_take && next_segment.kind == SEGMENT_DEMAP) begin
      map_word <= next_segment.count;
    end else if (next_take && next_segment.new_pass) begin
      map_word <= MAP_FIRST_WORD;
    end else if (advance) begin
      case (current.kind)
        SEGMENT_MAP_GAP, SEGMENT_MAP_USER: map_word <= map_word + 10'd1;
        SEGMENT_DEMAP: map_word <= map_word + 10'd2;
        default: ;
      endcase
    end
  end

  // Slot contents
  logic [1:0]      slot_read_ce;
  logic [1:0][1:0] slot_read_bank;
  logic [1:0][7:0] slot_read_row;
  logic            slot_index_ce;
  logic [7:0]      slot_index_addr;
  logic            slot_twiddle;
  logic [1:0]      slot_twiddle_mode;
  logic [23:0]     slot_twiddle_phase;
  slot_issue_t     slot_issue;
  slot_lanes_t     slot_lanes;
  logic            slot_split;
  write_slot_t     slot_write;
  slot_result_t    slot_result;
  logic            slot_load;

  logic [9:0] pair_first;
  logic [9:0] pair_second;
  logic       second_word;
  logic       map_group;
  logic [9:1] reversed;
  logic       reversed_group;
  logic       stream_ce;
  logic       empty_first;
  logic       empty_second;

  always_comb begin
    case (slot_index)
      2'd0: pair_first = word;
      2'd1: pair_first = word + {current.stride[8:0], 1'b0};
      default: pair_first = word + {current.stride[7:0], 2'b0};
    endcase
    case (slot_index)
      2'd0: pair_second = word + current.stride;
      2'd1: pair_second = 10'({1'b0, word} + current.stride3);
      default: pair_second = 10'({2'b0, word} + current.stride5);
    endcase
  end

  // Clip and de-map read words rev4(v) and rev4(v) + 256 for an even v
  always_comb begin
    if (current.kind == SEGMENT_CLIP) begin
      reversed = {word[1:0], word[3:2], word[5:4], word[7:6], word[9]};
      reversed_group = word_group;
    end else begin
      reversed = {map_word[1:0], map_word[3:2], map_word[5:4], map_word[7:6], map_word[9]};
      reversed_group = map_group;
    end
  end

  assign second_word = !(current.radix == RADIX_THREE && slot_index == 2'd1) && !(radix5 && slot_index == 2'd2);
  assign empty_first = current.empty_band && pair_first >= EMPTY_FIRST && pair_first <= EMPTY_LAST;
  assign empty_second = current.empty_band && pair_second >= EMPTY_FIRST && pair_second <= EMPTY_LAST;
  assign map_group = map_word[0] ^ map_word[2] ^ map_word[4] ^ map_word[6] ^ map_word[8];
  assign stream_ce = position[10:3] < symbol_beats;

  always_comb begin
    slot_read_ce = '0;
    slot_read_bank = '0;
    slot_read_row = '0;
    slot_index_ce = 1'b0;
    slot_index_addr = position[10:3];
    slot_twiddle = 1'b0;
    slot_twiddle_mode = TWIDDLE_UNITY;
    slot_twiddle_phase = phase;
    slot_issue = ISSUE_SINGLE;
    slot_lanes = LANES_WORDS;
    slot_split = 1'b0;
    slot_result = RESULT_MULTIPLY;
    slot_load = 1'b0;
    slot_write = '0;
    slot_write.target = current.target;
    slot_write.swap = current.inverse;
    slot_write.assembly = ASSEMBLE_WORDS;

    case (current.kind)
      SEGMENT_PAIRS: begin
        slot_read_ce = {second_word && !empty_second, !empty_first};
        slot_read_bank[0] = {pair_first[9], word_group};
        slot_read_bank[1] = {pair_second[9], ~word_group};
        slot_read_row[0] = pair_first[8:1];
        slot_read_row[1] = pair_second[8:1];
        slot_lanes = radix5 ? LANES_PAIR5 : LANES_PAIR;
        if (radix5) begin
          case (slot_index)
            2'd0: slot_issue = ISSUE_NONE;
            2'd1: slot_issue = ISSUE_A;
            default: slot_issue = ISSUE_B;
          endcase
        end else begin
          slot_issue = slot_index == 2'd0 ? ISSUE_A : ISSUE_B;
        end
        slot_twiddle = slot_issue != ISSUE_NONE;
        slot_twiddle_mode = TWIDDLE_POWERS;
        slot_twiddle_phase = slot_issue == ISSUE_B ? phase + current.phase_offset : phase;
        slot_write.valid = 1'b1;
        slot_write.we = {second_word, 1'b1};
        slot_write.bank = slot_read_bank;
        slot_write.row = slot_read_row;
        case (slot_index)
          2'd0: slot_write.assembly = ASSEMBLE_PAIR0;
          2'd1: slot_write.assembly = ASSEMBLE_PAIR1;
          default: slot_write.assembly = ASSEMBLE_PAIR2;
        endcase
      end

      SEGMENT_LAST: begin
        slot_read_ce = 2'b11;
        slot_read_bank[0] = {word[9], word_group};
        slot_read_bank[1] = {word[9], ~word_group};
        slot_read_row[0] = word[8:1];
        slot_read_row[1] = word[8:1];
        slot_twiddle = 1'b1;
        slot_twiddle_mode = current.twiddle_pairs ? TWIDDLE_PAIRS : TWIDDLE_UNITY;
        slot_twiddle_phase = {14'd0, word};
        slot_write.valid = 1'b1;
        slot_write.we = 2'b11;
        slot_write.bank = slot_read_bank;
        slot_write.row = slot_read_row;
      end

      SEGMENT_LOAD: begin
        slot_index_ce = stream_ce;
        slot_load = 1'b1;
        slot_twiddle = 1'b1;
        slot_write.valid = 1'b1;
        slot_write.we = 2'b11;
        slot_write.bank[0] = {word[9], word_group};
        slot_write.bank[1] = {word[9], ~word_group};
        slot_write.row[0] = word[8:1];
        slot_write.row[1] = word[8:1];
      end

      SEGMENT_CLIP, SEGMENT_DEMAP: begin
        slot_read_ce = 2'b11;
        slot_read_bank[0] = {reversed[9], reversed_group};
        slot_read_bank[1] = {reversed[9], ~reversed_group};
        slot_read_row[0] = reversed[8:1];
        slot_read_row[1] = {1'b1, reversed[7:1]};
        slot_twiddle = 1'b1;
        slot_result = current.kind == SEGMENT_CLIP ? RESULT_CLIP : RESULT_MULTIPLY;
        slot_write.valid = 1'b1;
        slot_write.we = 2'b11;
        slot_write.bank[0] = {word[9], word_group};
        slot_write.bank[1] = {word[9], ~word_group};
        slot_write.row[0] = word[8:1];
        slot_write.row[1] = word[8:1];
      end

      SEGMENT_MAP_GAP: begin
        slot_lanes = LANES_GATHER;
        slot_twiddle = 1'b1;
        slot_write.valid = 1'b1;
        slot_write.we = 2'b01;
        slot_write.bank[0] = {map_word[9], map_group};
        slot_write.row[0] = map_word[8:1];
        slot_write.assembly = ASSEMBLE_GATHER;
      end

      default: begin
        // Gathered pairs of the map and constraint passes
        slot_lanes = LANES_GATHER;
        slot_read_bank[0] = even_bank;
        slot_read_bank[1] = odd_bank;
        slot_read_row[0] = even_address[7:0];
        slot_read_row[1] = odd_address[7:0];
        if (split && slot_index == 2'd0) begin
          slot_read_ce = 2'b01;
          slot_issue = ISSUE_NONE;
        end else begin
          slot_read_ce = split ? 2'b10 : 2'b11;
          slot_split = split;
          slot_twiddle = 1'b1;
          slot_write.valid = 1'b1;
          slot_write.we = 2'b01;
          slot_write.assembly = ASSEMBLE_GATHER;
          if (current.kind == SEGMENT_CONSTRAINT) begin
            slot_index_ce = stream_ce;
            slot_result = RESULT_CONSTRAINT;
            slot_write.bank[0] = {word[9], word_group};
            slot_write.row[0] = word[8:1];
          end else begin
            slot_write.bank[0] = {map_word[9], map_group};
            slot_write.row[0] = map_word[8:1];
          end
        end
      end
    endcase
  end

  // Read side, presented in the cycle before the macros sample it
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (slot_read_ce[0] && slot_read_bank[0] == 2'(bank)) begin
        read_addr[bank] <= slot_read_row[0];
      end else if (slot_read_ce[1] && slot_read_bank[1] == 2'(bank)) begin
        read_addr[bank] <= slot_read_row[1];
      end
    end
    incoming_addr <= slot_index_addr;
    twiddle_phase <= slot_twiddle_phase;
    slot.source_b <= current.source_b;
    slot.read_bank <= slot_read_bank;
    slot.index_select <= position[2:1];
    slot.lanes <= slot_lanes;
    slot.gather_split <= slot_split;
    slot.gather_slot <= {odd_slot, even_slot};
    slot.radix <= current.radix;
    slot.swap <= current.inverse;
    slot.shift <= current.shift;
    slot.result <= slot_result;
    slot.modulation <= current.modulation;
    slot.unit <= current.unit;
    slot.allowance <= current.allowance;
    slot.gain <= current.gain;
    if (core_reset) begin
      read_ce_a <= '0;
      read_ce_b <= '0;
      incoming_ce <= 1'b0;
      twiddle_valid <= 1'b0;
      twiddle_mode <= TWIDDLE_UNITY;
      kind <= SEGMENT_PAIRS;
      slot.issue <= ISSUE_NONE;
      slot.read_ce <= '0;
      slot.index_ce <= 1'b0;
      slot.load <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_ce_a[bank] <= emit && !current.source_b && ((slot_read_ce[0] && slot_read_bank[0] == 2'(bank)) || (slot_read_ce[1] && slot_read_bank[1] == 2'(bank)));
        read_ce_b[bank] <= emit && current.source_b && ((slot_read_ce[0] && slot_read_bank[0] == 2'(bank)) || (slot_read_ce[1] && slot_read_bank[1] == 2'(bank)));
      end
      incoming_ce <= emit && slot_index_ce;
      twiddle_valid <= emit && slot_twiddle;
      // A load's lanes meet the twiddles of the next cycle's request: the next load's, or the
      // unity request of the idle cycle that follows every late slot.
      twiddle_mode <= emit ? slot_twiddle_mode : TWIDDLE_UNITY;
      if (emit) begin
        kind <= current.kind;
      end
      slot.issue <= emit ? slot_issue : ISSUE_NONE;
      slot.read_ce <= emit ? slot_read_ce : 2'b00;
      slot.index_ce <= emit && slot_index_ce;
      slot.load <= emit && slot_load;
    end
  end

  // Write delay line
  write_slot_t                delay [WRITE_DELAY + 1];
  logic [WRITE_DELAY:0]       delay_late;

  always_ff @(posedge clk) begin
    delay[0] <= slot_write;
    delay_late <= {delay_late[WRITE_DELAY-1:0], late};
    for (int stage = 1; stage <= WRITE_DELAY; stage++) begin
      delay[stage] <= delay[stage-1];
    end
    if (core_reset) begin
      for (int stage = 0; stage <= WRITE_DELAY; stage++) begin
        delay[stage].valid <= 1'b0;
      end
    end else begin
      delay[0].valid <= emit && slot_write.valid;
    end
  end

  // A late slot leaves one stage later
  logic            leaving_late;
  logic            leaving;
  logic [1:0]      leaving_we;
  logic [1:0][1:0] leaving_bank;
  logic [1:0][7:0] leaving_row;
  write_target_t   leaving_target;

  assign leaving_late = delay[WRITE_DELAY].valid && delay_late[WRITE_DELAY];
  assign leaving = leaving_late || (delay[WRITE_DELAY - 1].valid && !delay_late[WRITE_DELAY - 1]);
  assign leaving_we = leaving_late ? delay[WRITE_DELAY].we : delay[WRITE_DELAY - 1].we;
  assign leaving_bank = leaving_late ? delay[WRITE_DELAY].bank : delay[WRITE_DELAY - 1].bank;
  assign leaving_row = leaving_late ? delay[WRITE_DELAY].row : delay[WRITE_DELAY - 1].row;
  assign leaving_target = leaving_late ? delay[WRITE_DELAY].target : delay[WRITE_DELAY - 1].target;

  // The same choice one stage earlier, for the engine
  logic engine_late;

  assign engine_late = delay[WRITE_DELAY - 1].valid && delay_late[WRITE_DELAY - 1];
  assign engine_write.valid = engine_late || (delay[WRITE_DELAY - 2].valid && !delay_late[WRITE_DELAY - 2]);
  assign engine_write.we = engine_late ? delay[WRITE_DELAY - 1].we : delay[WRITE_DELAY - 2].we;
  assign engine_write.bank = engine_late ? delay[WRITE_DELAY - 1].bank : delay[WRITE_DELAY - 2].bank;
  assign engine_write.target = engine_late ? delay[WRITE_DELAY - 1].target : delay[WRITE_DELAY - 2].target;
  assign engine_write.assembly = engine_late ? delay[WRITE_DELAY - 1].assembly : delay[WRITE_DELAY - 2].assembly;
  assign engine_write.swap = engine_late ? delay[WRITE_DELAY - 1].swap : delay[WRITE_DELAY - 2].swap;

  // Write side, registered at the destination macros
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ce_a <= '0;
      write_ce_b <= '0;
      write_ce_outgoing <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic hit;
        hit = leaving && ((leaving_we[0] && leaving_bank[0] == 2'(bank)) || (leaving_we[1] && leaving_bank[1] == 2'(bank)));
        write_ce_a[bank] <= hit && leaving_target == WRITE_SET_A;
        write_ce_b[bank] <= hit && leaving_target == WRITE_SET_B;
        write_ce_outgoing[bank] <= hit && leaving_target == WRITE_OUTGOING;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (leaving && leaving_we[0] && leaving_bank[0] == 2'(bank)) begin
        write_addr[bank] <= leaving_row[0];
      end else if (leaving && leaving_we[1] && leaving_bank[1] == 2'(bank)) begin
        write_addr[bank] <= leaving_row[1];
      end
    end
  end

endmodule
