// Compute core harness: pass sequencer, engine, clipper and constraint unit on their memories
//
// The harness plays the input stage and the output reorder. It reads a case folder written by
// the model (maps, jobs, beats, twiddle table and expected samples), builds each map's user
// table as the swap check would, fills an incoming buffer per symbol, lets the core process
// it and compares the outgoing buffer, in time order, with the expected samples.

module cfr_core_tb;
  import cfr_pkg::*;

  localparam int WIDTH = SAMPLE_WIDTH;
  localparam int MAX_SYMBOLS = 8;
  localparam int MAX_BEATS = 2048;
  localparam longint WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #0.5 clk = ~clk;

  // Case files
  string           folder;
  logic [31:0]     counts [3];
  logic [63:0]     jobs [MAX_SYMBOLS];
  logic [64:0]     beats [MAX_BEATS];
  logic [31:0]     entries [512];
  logic [31:0]     twiddles [512];
  logic [31:0]     expected [MAX_SYMBOLS * 2048];

  // Core inputs played by the harness
  map_table_t [1:0] map_tables;
  logic             symbol_available = 1'b0;
  logic             symbol_buffer = 1'b0;
  logic             symbol_map = 1'b0;
  logic [7:0]       symbol_beats = '0;
  logic [15:0]      clip_threshold = 16'hFFFF;
  logic             outgoing_free = 1'b1;

  // Core
  logic            busy;
  logic [1:0]      map_in_use;
  logic            symbol_done;
  logic            symbol_start;
  logic            symbol_release;
  logic            incoming_buffer;
  logic            symbol_written;
  logic [3:0]      read_ce_a;
  logic [3:0]      read_ce_b;
  logic [3:0][7:0] read_addr;
  logic            incoming_ce;
  logic [7:0]      incoming_addr;
  logic [3:0]      write_ce_a;
  logic [3:0]      write_ce_b;
  logic [3:0]      write_ce_outgoing;
  logic [3:0][7:0] write_addr;
  logic            engine_enable;
  logic            twiddle_valid;
  logic [1:0]      twiddle_mode;
  logic [23:0]     twiddle_phase;
  engine_slot_t    slot;
  engine_write_t   engine_write;
  logic            clipper_enable;
  logic            constraint_enable;
  logic            constraint_mode;
  logic [15:0]     threshold;

  cfr_pass_sequencer u_sequencer (
    .clk               (clk),
    .core_reset        (core_reset),
    .control_enable    (1'b1),
    .clip_threshold    (clip_threshold),
    .map_tables        (map_tables),
    .busy              (busy),
    .map_in_use        (map_in_use),
    .symbol_done       (symbol_done),
    .symbol_available  (symbol_available),
    .symbol_buffer     (symbol_buffer),
    .symbol_map        (symbol_map),
    .symbol_beats      (symbol_beats),
    .symbol_start      (symbol_start),
    .symbol_release    (symbol_release),
    .incoming_buffer   (incoming_buffer),
    .outgoing_free     (outgoing_free),
    .symbol_written    (symbol_written),
    .read_ce_a         (read_ce_a),
    .read_ce_b         (read_ce_b),
    .read_addr         (read_addr),
    .incoming_ce       (incoming_ce),
    .incoming_addr     (incoming_addr),
    .write_ce_a        (write_ce_a),
    .write_ce_b        (write_ce_b),
    .write_ce_outgoing (write_ce_outgoing),
    .write_addr        (write_addr),
    .engine_enable     (engine_enable),
    .twiddle_valid     (twiddle_valid),
    .twiddle_mode      (twiddle_mode),
    .twiddle_phase     (twiddle_phase),
    .slot              (slot),
    .engine_write      (engine_write),
    .clipper_enable    (clipper_enable),
    .constraint_enable (constraint_enable),
    .constraint_mode   (constraint_mode),
    .threshold         (threshold)
  );

  logic [3:0][63:0]             read_data_a;
  logic [3:0][63:0]             read_data_b;
  logic [1:0][63:0]             incoming_rdata;
  logic                         table_ce;
  logic [7:0]                   table_addr;
  logic [63:0]                  table_data;
  logic [3:0][63:0]             write_data;
  logic [3:0][63:0]             outgoing_rdata;
  logic signed [3:0][WIDTH-1:0] clip_re;
  logic signed [3:0][WIDTH-1:0] clip_im;
  logic signed [3:0][WIDTH-1:0] clipped_re;
  logic signed [3:0][WIDTH-1:0] clipped_im;
  logic signed [1:0][WIDTH-1:0] constraint_re;
  logic signed [1:0][WIDTH-1:0] constraint_im;
  logic [1:0][7:0]              constraint_index;
  logic [1:0]                   constraint_modulation;
  logic [15:0]                  constraint_unit;
  logic [15:0]                  constraint_allowance;
  logic [16:0]                  constraint_gain;
  logic signed [1:0][WIDTH-1:0] constrained_re;
  logic signed [1:0][WIDTH-1:0] constrained_im;
  logic [1:0]                   constrained_saturated;
  logic [2:0]                   saturation_events;

  cfr_butterfly_engine #(.WIDTH(WIDTH)) u_engine (
    .clk                   (clk),
    .core_reset            (core_reset),
    .enable                (engine_enable),
    .test_enable           (1'b0),
    .slot                  (slot),
    .engine_write          (engine_write),
    .twiddle_valid         (twiddle_valid),
    .twiddle_mode          (twiddle_mode),
    .twiddle_phase         (twiddle_phase),
    .read_data_a           (read_data_a),
    .read_data_b           (read_data_b),
    .incoming_data         (incoming_rdata[incoming_buffer]),
    .table_ce              (table_ce),
    .table_addr            (table_addr),
    .table_data            (table_data),
    .write_data            (write_data),
    .clip_re               (clip_re),
    .clip_im               (clip_im),
    .clipped_re            (clipped_re),
    .clipped_im            (clipped_im),
    .constraint_re         (constraint_re),
    .constraint_im         (constraint_im),
    .constraint_index      (constraint_index),
    .constraint_modulation (constraint_modulation),
    .constraint_unit       (constraint_unit),
    .constraint_allowance  (constraint_allowance),
    .constraint_gain       (constraint_gain),
    .constrained_re        (constrained_re),
    .constrained_im        (constrained_im),
    .constrained_saturated (constrained_saturated),
    .saturation_events     (saturation_events)
  );

  logic signed [1:0][19:0] error_re;
  logic signed [1:0][19:0] error_im;
  logic [15:0]             error_allowance;
  logic signed [1:0][19:0] limited_re;
  logic signed [1:0][19:0] limited_im;

  cfr_clipper #(.WIDTH(WIDTH)) u_clipper (
    .clk             (clk),
    .clock_enable    (clipper_enable),
    .test_enable     (1'b0),
    .core_reset      (core_reset),
    .constraint_mode (constraint_mode),
    .x_re            (clip_re),
    .x_im            (clip_im),
    .threshold       (threshold),
    .c_re            (error_re),
    .c_im            (error_im),
    .allowance       (error_allowance),
    .y_re            (clipped_re),
    .y_im            (clipped_im),
    .limited_re      (limited_re),
    .limited_im      (limited_im)
  );

  cfr_constraint #(.WIDTH(WIDTH)) u_constraint (
    .clk           (clk),
    .clock_enable  (constraint_enable),
    .test_enable   (1'b0),
    .core_reset    (core_reset),
    .z_re          (constraint_re),
    .z_im          (constraint_im),
    .index         (constraint_index),
    .modulation    (constraint_modulation),
    .unit          (constraint_unit),
    .allowance     (constraint_allowance),
    .gain          (constraint_gain),
    .c_re          (error_re),
    .c_im          (error_im),
    .allowance_out (error_allowance),
    .limited_re    (limited_re),
    .limited_im    (limited_im),
    .out_re        (constrained_re),
    .out_im        (constrained_im),
    .saturated     (constrained_saturated)
  );

  // Memories
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cfr_sram_256x64 u_work_a (
      .clk   (clk),
      .ce    (read_ce_a[bank] | write_ce_a[bank]),
      .we    (write_ce_a[bank]),
      .addr  (write_ce_a[bank] ? write_addr[bank] : read_addr[bank]),
      .wdata (write_data[bank]),
      .rdata (read_data_a[bank])
    );

    cfr_sram_256x64 u_work_b (
      .clk   (clk),
      .ce    (read_ce_b[bank] | write_ce_b[bank]),
      .we    (write_ce_b[bank]),
      .addr  (write_ce_b[bank] ? write_addr[bank] : read_addr[bank]),
      .wdata (write_data[bank]),
      .rdata (read_data_b[bank])
    );

    cfr_sram_256x64 u_outgoing (
      .clk   (clk),
      .ce    (write_ce_outgoing[bank]),
      .we    (write_ce_outgoing[bank]),
      .addr  (write_addr[bank]),
      .wdata (write_data[bank]),
      .rdata (outgoing_rdata[bank])
    );
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_incoming
    cfr_sram_256x64 u_incoming (
      .clk   (clk),
      .ce    (incoming_ce && incoming_buffer == 1'(buffer)),
      .we    (1'b0),
      .addr  (incoming_addr),
      .wdata ('0),
      .rdata (incoming_rdata[buffer])
    );
  end

  cfr_sram_256x64 u_twiddle (
    .clk   (clk),
    .ce    (table_ce),
    .we    (1'b0),
    .addr  (table_addr),
    .wdata ('0),
    .rdata (table_data)
  );

  // User table of a map, as the swap check builds it
  function automatic map_table_t build_table(input int map);
    map_table_t  result;
    int          users;
    int          open_user;
    logic [31:0] entry;
    result = '0;
    users = 0;
    open_user = -1;
    for (int rb = 0; rb <= RESOURCE_BLOCKS; rb++) begin
      entry = rb < RESOURCE_BLOCKS ? entries[256*map+rb] : 32'd0;
      if (open_user >= 0 && (!entry[0] || entry[4:1] != 4'(open_user))) begin
        result.users[users].size_code = size_code_of(result.users[users].rb_count);
        users++;
        open_user = -1;
      end
      if (entry[0] && open_user < 0) begin
        open_user = int'(entry[4:1]);
        result.users[users].rb0 = 8'(rb);
        result.users[users].rb_count = 8'd0;
        result.users[users].modulation = entry[6:5];
        result.users[users].evm = entry[14:7];
        result.users[users].power = entry[22:15];
      end
      if (entry[0]) begin
        result.users[users].rb_count = result.users[users].rb_count + 8'd1;
        result.rb_total = result.rb_total + 8'd1;
      end
    end
    result.user_count = 5'(users);
    return result;
  endfunction

  // Time sample t of the outgoing buffer
  function automatic logic [31:0] outgoing_sample(input int t);
    logic [9:0]  word;
    logic [8:0]  address;
    logic        group;
    logic [63:0] data;
    logic [31:0] half;
    word = {t[1:0], t[3:2], t[5:4], t[7:6], t[9:8]};
    address = word[9:1];
    group = word[0] ^ word[2] ^ word[4] ^ word[6] ^ word[8];
    case ({address[8], group})
      2'd0: data = g_bank[0].u_outgoing.u_macro.mem[address[7:0]];
      2'd1: data = g_bank[1].u_outgoing.u_macro.mem[address[7:0]];
      2'd2: data = g_bank[2].u_outgoing.u_macro.mem[address[7:0]];
      default: data = g_bank[3].u_outgoing.u_macro.mem[address[7:0]];
    endcase
    half = t >= 1024 ? data[63:32] : data[31:0];
    return {16'(half[16 +: WIDTH] << (16 - WIDTH)), 16'(half[0 +: WIDTH] << (16 - WIDTH))};
  endfunction

  // Stimulus
  longint cycle = 0;
  int     errors = 0;
  int     saturations = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    saturations <= saturations + int'(saturation_events);
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  initial begin
    int          symbols;
    int          beat_base;
    int          sent;
    int          received;
    int          map;
    longint      started;
    logic [63:0] data;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/single128";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/maps.hex"}, entries);
    $readmemh({folder, "/twiddle.hex"}, twiddles);
    $readmemh({folder, "/expected.hex"}, expected);
    symbols = int'(counts[0]);
    if (!$value$plusargs("symbols=%d", symbols)) begin
      symbols = int'(counts[0]);
    end
    map_tables[0] = build_table(0);
    map_tables[1] = build_table(1);
    for (int e = 0; e < 256; e++) begin
      u_twiddle.u_macro.mem[e] = {twiddles[2*e+1], twiddles[2*e]};
    end

    repeat (20) @(posedge clk);
    core_reset <= 1'b0;
    repeat (5) @(posedge clk);

    beat_base = 0;
    for (int number = 0; number < symbols; number++) begin
      map = int'(jobs[number][31:24]);
      sent = int'(jobs[number][23:16]);
      received = sent < int'(jobs[number][15:8]) ? sent : int'(jobs[number][15:8]);
      for (int beat = 0; beat < 256; beat++) begin
        data = beat < received ? beats[beat_base+beat][63:0] : 64'd0;
        if (number % 2 == 0) begin
          g_incoming[0].u_incoming.u_macro.mem[beat] = data;
        end else begin
          g_incoming[1].u_incoming.u_macro.mem[beat] = data;
        end
      end
      beat_base += sent;
      clip_threshold <= jobs[number][47:32];
      symbol_map <= map[0];
      symbol_buffer <= number[0];
      symbol_beats <= 8'(received);
      symbol_available <= 1'b1;
      @(posedge clk iff symbol_start);
      started = cycle;
      saturations = 0;
      symbol_available <= 1'b0;
      @(posedge clk iff symbol_written);
      for (int t = 0; t < 2048; t++) begin
        logic [31:0] sample;
        sample = outgoing_sample(t);
        if (sample !== expected[2048*number+t]) begin
          if (errors < 10) begin
            $display("symbol %0d sample %0d: %08x, expected %08x", number, t, sample, expected[2048*number+t]);
          end
          errors++;
        end
      end
      $display("symbol %0d: %0d cycles, %0d saturation events", number, cycle - started, saturations);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d samples differ", errors);
    end
    $finish;
  end

endmodule
