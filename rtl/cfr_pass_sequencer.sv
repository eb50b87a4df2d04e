// Symbol and pass sequencing of the compute core
//
// We take a completed symbol from the input stage when the core is idle and enabled, note the
// number of stages of each user, and then walk the pass list of two iterations: load, DFT
// sweeps, map and IFFT, and per iteration clip, FFT, de-map, IDFT sweeps, the two constraint
// passes, DFT sweeps, map and IFFT. Each pass is cut into segments (one per taking part user,
// the gaps of the map, or one for 2,048-point work) that the segment setup prepares one ahead
// of the address generator. The last IFFT stage waits for the outgoing buffer to be free.
module cfr_pass_sequencer
  import cfr_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_enable,

  input  logic             control_enable,
  input  logic [15:0]      clip_threshold,
  input  map_table_t [1:0] map_tables,
  output logic             busy,
  output logic [1:0]       map_in_use,
  output logic             symbol_done,

  input  logic             symbol_available,
  input  logic             symbol_buffer,
  input  logic             symbol_map,
  input  logic [7:0]       symbol_beats,
  output logic             symbol_start,
  output logic             symbol_release,
  output logic             incoming_buffer,

  input  logic             outgoing_free,
  output logic             symbol_written,

  output logic [3:0]       read_ce_a,
  output logic [3:0]       read_ce_b,
  output logic [3:0][7:0]  read_addr,
  output logic             incoming_ce,
  output logic [7:0]       incoming_addr,
  output logic [3:0]       write_ce_a,
  output logic [3:0]       write_ce_b,
  output logic [3:0]       write_ce_outgoing,
  output logic [3:0][7:0]  write_addr,

  output logic             engine_enable,
  output logic             twiddle_valid,
  output logic [1:0]       twiddle_mode,
  output logic [23:0]      twiddle_phase,
  output engine_slot_t     slot,
  output engine_write_t    engine_write,
  output logic             clipper_enable,
  output logic             constraint_enable,
  output logic             constraint_mode,
  output logic [15:0]      threshold
);

  localparam logic [7:0] CARRIER_RBS = 8'(RESOURCE_BLOCKS);
  localparam logic [2:0] FULL_STAGES = 3'd6;

  typedef enum logic [2:0] {
    SEQUENCER_IDLE,
    SEQUENCER_SCAN,
    SEQUENCER_WALK,
    SEQUENCER_NEXT,
    SEQUENCER_FINISH
  } sequencer_state_t;

  typedef enum logic [3:0] {
    PASS_LOAD,
    PASS_DFT,
    PASS_MAP,
    PASS_IFFT,
    PASS_CLIP,
    PASS_FFT,
    PASS_DEMAP,
    PASS_IDFT,
    PASS_ODD,
    PASS_EVEN
  } pass_t;

  sequencer_state_t state;
  pass_t            pass;
  logic [2:0]       step;
  logic [1:0]       round;
  logic [4:0]       user;
  logic [7:0]       prefix;
  logic [7:0]       cursor;
  logic             gap_done;
  logic             first;
  logic             map_select;
  logic [7:0]       beats;
  logic [15:0][2:0] stages;
  logic [2:0]       longest;
  logic [5:0]       scan_code;
  logic [3:0]       scan_user;
  logic             scan_valid;

  // Segment setup and address generator
  logic            setup_start;
  segment_kind_t   setup_kind;
  logic            setup_source_b;
  write_target_t   setup_target;
  logic            setup_inverse;
  logic            setup_full;
  logic            setup_fft;
  logic [2:0]      setup_stage;
  logic [9:0]      setup_count;
  logic            setup_ready;
  segment_t        segment;
  logic            segment_valid;
  logic            segment_take;
  logic            generator_idle;
  segment_kind_t   emitting;

  user_entry_t     entry;
  logic [4:0]      user_count;

  assign entry = map_tables[map_select].users[user[3:0]];
  assign user_count = map_tables[map_select].user_count;

  cfr_segment_setup u_setup (
    .clk              (clk),
    .core_reset       (core_reset),
    .test_enable      (test_enable),
    .start            (setup_start),
    .start_kind       (setup_kind),
    .start_new_pass   (first),
    .start_source_b   (setup_source_b),
    .start_target     (setup_target),
    .start_inverse    (setup_inverse),
    .start_full       (setup_full),
    .start_fft        (setup_fft),
    .start_stage      (setup_stage),
    .start_size_code  (entry.size_code),
    .start_modulation (entry.modulation),
    .start_evm        (entry.evm),
    .start_power      (entry.power),
    .start_prefix     (prefix),
    .start_count      (setup_count),
    .ready            (setup_ready),
    .segment          (segment),
    .valid            (segment_valid),
    .take             (segment_take)
  );

  cfr_address_generator u_generator (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (test_enable),
    .next_segment      (segment),
    .next_valid        (segment_valid),
    .next_take         (segment_take),
    .idle              (generator_idle),
    .kind              (emitting),
    .symbol_beats      (beats),
    .read_ce_a         (read_ce_a),
    .read_ce_b         (read_ce_b),
    .read_addr         (read_addr),
    .incoming_ce       (incoming_ce),
    .incoming_addr     (incoming_addr),
    .twiddle_valid     (twiddle_valid),
    .twiddle_mode      (twiddle_mode),
    .twiddle_phase     (twiddle_phase),
    .slot              (slot),
    .engine_write      (engine_write),
    .write_ce_a        (write_ce_a),
    .write_ce_b        (write_ce_b),
    .write_ce_outgoing (write_ce_outgoing),
    .write_addr        (write_addr)
  );

  // Walk decisions
  logic       full_pass;
  logic       at_end;
  logic [2:0] user_stages;
  logic [2:0] user_stage;
  logic       takes_part;
  logic       gap_before;
  logic       gap_after;
  logic       offer;
  logic       last_ifft;
  logic [7:0] gap;

  assign full_pass = pass == PASS_IFFT || pass == PASS_CLIP || pass == PASS_FFT;
  assign at_end = user == user_count;
  assign user_stages = stages[user[3:0]];
  assign user_stage = pass == PASS_DFT ? step + user_stages - longest : step;
  assign gap_before = pass == PASS_MAP && !at_end && !gap_done && entry.rb0 > cursor;
  assign gap_after = pass == PASS_MAP && at_end && !gap_done && cursor < CARRIER_RBS;
  assign gap = gap_after ? CARRIER_RBS - cursor : entry.rb0 - cursor;
  assign last_ifft = pass == PASS_IFFT && step == FULL_STAGES && round == 2'd2;

  always_comb begin
    case (pass)
      PASS_DFT: takes_part = {1'b0, user_stages} + {1'b0, step} > {1'b0, longest};
      PASS_IDFT: takes_part = user_stages >= step;
      PASS_ODD: takes_part = user_stages[0];
      PASS_EVEN: takes_part = !user_stages[0];
      default: takes_part = 1'b1;
    endcase
  end

  always_comb begin
    if (full_pass) begin
      offer = !last_ifft || outgoing_free;
    end else if (gap_before || gap_after) begin
      offer = 1'b1;
    end else begin
      offer = !at_end && takes_part;
    end
  end

  assign setup_start = state == SEQUENCER_WALK && offer && setup_ready;

  // Segment request
  always_comb begin
    setup_kind = SEGMENT_PAIRS;
    setup_source_b = 1'b0;
    setup_target = WRITE_SET_B;
    setup_inverse = 1'b0;
    setup_full = full_pass;
    setup_fft = pass == PASS_FFT;
    setup_stage = user_stage;
    setup_count = '0;
    case (pass)
      PASS_LOAD: begin
        setup_kind = SEGMENT_LOAD;
        setup_target = user_stages[0] ? WRITE_SET_B : WRITE_SET_A;
      end
      PASS_DFT: begin
        setup_kind = user_stage == user_stages ? SEGMENT_LAST : SEGMENT_PAIRS;
        setup_source_b = !longest[0] ^ step[0];
        setup_target = setup_source_b ? WRITE_SET_A : WRITE_SET_B;
      end
      PASS_IDFT: begin
        setup_kind = user_stage == user_stages ? SEGMENT_LAST : SEGMENT_PAIRS;
        setup_source_b = step[0];
        setup_target = setup_source_b ? WRITE_SET_A : WRITE_SET_B;
        setup_inverse = 1'b1;
      end
      PASS_MAP: begin
        setup_kind = gap_before || gap_after ? SEGMENT_MAP_GAP : SEGMENT_MAP_USER;
        setup_count = {gap, 2'd0} + {1'b0, gap, 1'b0};
      end
      PASS_IFFT: begin
        setup_kind = step == FULL_STAGES ? SEGMENT_LAST : SEGMENT_PAIRS;
        setup_source_b = step[0];
        setup_inverse = 1'b1;
        if (last_ifft) begin
          setup_target = WRITE_OUTGOING;
        end else begin
          setup_target = setup_source_b ? WRITE_SET_A : WRITE_SET_B;
        end
      end
      PASS_CLIP: begin
        setup_kind = SEGMENT_CLIP;
        setup_source_b = 1'b1;
        setup_target = WRITE_SET_A;
      end
      PASS_FFT: begin
        setup_kind = step == 3'd1 ? SEGMENT_LAST : SEGMENT_PAIRS;
        setup_source_b = !step[0];
        setup_target = setup_source_b ? WRITE_SET_A : WRITE_SET_B;
      end
      PASS_DEMAP: begin
        setup_kind = SEGMENT_DEMAP;
        setup_count = {entry.rb0, 2'd0} + {1'b0, entry.rb0, 1'b0} + 10'd624;
      end
      PASS_ODD: begin
        setup_kind = SEGMENT_CONSTRAINT;
      end
      PASS_EVEN: begin
        setup_kind = SEGMENT_CONSTRAINT;
        setup_source_b = 1'b1;
        setup_target = WRITE_SET_A;
      end
      default: ;
    endcase
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= SEQUENCER_IDLE;
      busy <= 1'b0;
      symbol_start <= 1'b0;
      symbol_release <= 1'b0;
      symbol_written <= 1'b0;
    end else begin
      symbol_start <= 1'b0;
      symbol_release <= 1'b0;
      symbol_written <= 1'b0;
      case (state)
        SEQUENCER_IDLE: begin
          if (control_enable && symbol_available && generator_idle) begin
            state <= SEQUENCER_SCAN;
            busy <= 1'b1;
            symbol_start <= 1'b1;
          end
        end
        SEQUENCER_SCAN: begin
          if (user == user_count) begin
            state <= SEQUENCER_WALK;
          end
        end
        SEQUENCER_WALK: begin
          if (full_pass) begin
            if (setup_start) begin
              state <= SEQUENCER_NEXT;
            end
          end else if (at_end && !gap_after) begin
            state <= SEQUENCER_NEXT;
          end
        end
        SEQUENCER_NEXT: begin
          if (pass == PASS_IFFT && step == FULL_STAGES && round == 2'd2) begin
            state <= SEQUENCER_FINISH;
          end else begin
            state <= SEQUENCER_WALK;
          end
        end
        default: begin
          if (!segment_valid && generator_idle) begin
            state <= SEQUENCER_IDLE;
            busy <= 1'b0;
            symbol_written <= 1'b1;
            symbol_release <= 1'b1;
          end
        end
      endcase
    end
  end

  // Symbol, pass and walk registers
  always_ff @(posedge clk) begin
    case (state)
      SEQUENCER_IDLE: begin
        incoming_buffer <= symbol_buffer;
        map_select <= symbol_map;
        beats <= symbol_beats;
        threshold <= clip_threshold;
        user <= '0;
        longest <= '0;
        scan_valid <= 1'b0;
      end
      // One user a cycle, its size code looked up a cycle later
      SEQUENCER_SCAN: begin
        scan_code <= entry.size_code;
        scan_user <= user[3:0];
        scan_valid <= 1'b1;
        if (scan_valid) begin
          stages[scan_user] <= size_entry(scan_code).stages;
          if (size_entry(scan_code).stages > longest) begin
            longest <= size_entry(scan_code).stages;
          end
        end
        user <= user + 5'd1;
        if (user == user_count) begin
          pass <= PASS_LOAD;
          step <= 3'd1;
          round <= 2'd0;
          user <= '0;
          prefix <= '0;
          cursor <= '0;
          gap_done <= 1'b0;
          first <= 1'b1;
        end
      end
      SEQUENCER_WALK: begin
        if (setup_start) begin
          first <= 1'b0;
        end
        if (!full_pass) begin
          if (gap_before) begin
            if (setup_start) begin
              gap_done <= 1'b1;
              cursor <= entry.rb0;
            end
          end else if (gap_after) begin
            if (setup_start) begin
              gap_done <= 1'b1;
            end
          end else if (!at_end && (!takes_part || setup_start)) begin
            user <= user + 5'd1;
            prefix <= prefix + entry.rb_count;
            cursor <= entry.rb0 + entry.rb_count;
            gap_done <= 1'b0;
          end
        end
      end
      SEQUENCER_NEXT: begin
        user <= '0;
        prefix <= '0;
        cursor <= '0;
        gap_done <= 1'b0;
        first <= 1'b1;
        step <= 3'd1;
        case (pass)
          PASS_LOAD: pass <= PASS_DFT;
          PASS_DFT: begin
            if (step == longest) begin
              pass <= PASS_MAP;
            end else begin
              step <= step + 3'd1;
            end
          end
          PASS_MAP: pass <= PASS_IFFT;
          PASS_IFFT: begin
            if (step == FULL_STAGES) begin
              pass <= PASS_CLIP;
              round <= round + 2'd1;
            end else begin
              step <= step + 3'd1;
            end
          end
          PASS_CLIP: pass <= PASS_FFT;
          PASS_FFT: begin
            if (step == FULL_STAGES) begin
              pass <= PASS_DEMAP;
            end else begin
              step <= step + 3'd1;
            end
          end
          PASS_DEMAP: pass <= PASS_IDFT;
          PASS_IDFT: begin
            if (step == longest) begin
              pass <= PASS_ODD;
            end else begin
              step <= step + 3'd1;
            end
          end
          PASS_ODD: pass <= PASS_EVEN;
          default: pass <= PASS_DFT;
        endcase
      end
      default: ;
    endcase
  end

  // Unit enables
  assign engine_enable = busy;
  assign clipper_enable = busy && (emitting == SEGMENT_CLIP || emitting == SEGMENT_CONSTRAINT);
  assign constraint_enable = busy && emitting == SEGMENT_CONSTRAINT;
  assign constraint_mode = emitting == SEGMENT_CONSTRAINT;
  assign map_in_use = {busy && map_select, busy && !map_select};
  assign symbol_done = symbol_written;

endmodule
