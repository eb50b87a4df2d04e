// Ittiri-CFR top-level testbench
`timescale 1ns/1ps
module ittiri_cfr_tb;
  import cfr_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int SYMBOL_PERIOD_CYCLES = 37800;

  // Run options
  bit start_run = 0;
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period_ns = 0.9434;
  real hclk_phase_ns = 0.613;
  string case_option = "";
  longint cycle_limit = 400000;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // Design under test
  logic        sym_valid;
  logic        sym_ready;
  logic        sym_first;
  logic [63:0] sym_data;
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [16:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ittiri_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_first     (sym_first),
    .sym_data      (sym_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  cfr_tb_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  cfr_tb_symbol_source u_source (
    .clk       (clk),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_first (sym_first),
    .sym_data  (sym_data)
  );

  cfr_tb_sample_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data)
  );

  // Port checks

  // sym_ready and smp_valid are low from the third clk edge after rst_n
  // falls until the core leaves reset on the fifth clk edge after it rises.
  // Values are sampled on an edge, so the ones an edge leaves are seen at the
  // next. An edge at the very time rst_n changes does not count.
  int reset_port_faults = 0;
  bit armed = 0;

  task automatic check_reset_ports(input string when);
    if (armed && (sym_ready !== 1'b0 || smp_valid !== 1'b0)) begin
      reset_port_faults++;
      if (reset_port_faults <= 4)
        fail($sformatf("sym_ready %b, smp_valid %b %s", sym_ready, smp_valid, when));
    end
  endtask

  initial begin
    realtime change;
    int edges;
    forever begin
      if (rst_n)
        @(negedge rst_n);
      change = $realtime;
      edges = 0;
      while (!rst_n) begin
        @(posedge clk or posedge rst_n);
        if (!rst_n && $realtime > change) begin
          edges++;
          if (edges >= 4)
            check_reset_ports($sformatf("after clk edge %0d of the core reset", edges - 1));
        end
      end
      change = $realtime;
      edges = 0;
      while (rst_n && edges < 5) begin
        @(posedge clk or negedge rst_n);
        if (rst_n && $realtime > change) begin
          edges++;
          check_reset_ports($sformatf("after clk edge %0d since rst_n rose", edges - 1));
        end
      end
    end
  end

  always @(posedge clk)
    if (rst_n && armed && ($isunknown(sym_ready) || $isunknown(smp_valid)))
      fail("sym_ready or smp_valid unknown after reset");

  // The core leaves reset on the fifth clk edge after rst_n rises, and the AHB
  // side sees that on the second hclk edge after it (ahb_sees_core). An
  // address phase is the hclk cycle that ends on the edge taking it, so a
  // transfer taken on that edge or earlier gets ERROR and a later one is served.
  localparam realtime NOT_YET = 1.0e15;
  realtime rst_rise_time = 0.0;
  realtime core_out_time = NOT_YET;
  realtime ahb_sees_core = NOT_YET;
  event core_left_reset;

  initial begin
    realtime rise;
    int edges;
    forever begin
      @(posedge rst_n);
      rise = $realtime;
      rst_rise_time = rise;
      core_out_time = NOT_YET;
      ahb_sees_core = NOT_YET;
      edges = 0;
      while (rst_n && edges < 5) begin
        @(posedge clk or negedge rst_n);
        if (rst_n && $realtime > rise)
          edges++;
      end
      if (!rst_n)
        continue;
      core_out_time = $realtime;
      -> core_left_reset;
      edges = 0;
      while (rst_n && edges < 2) begin
        @(posedge hclk or negedge rst_n);
        if (rst_n && $realtime > core_out_time)
          edges++;
      end
      if (rst_n)
        ahb_sees_core = $realtime;
    end
  end

  // Every beat with sym_first leaves sym_ready low for the next cycle, and a
  // held one keeps it low until it has opened its symbol. first_beat_held
  // stays set from the first beat until sym_ready is seen high again.
  bit first_beat_after = 0;
  bit first_beat_held = 0;
  longint first_beat_cycle = 0;
  longint ready_return_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_beat_after = 0;
      first_beat_held = 0;
    end else begin
      if (first_beat_after && sym_ready !== 1'b0)
        fail("sym_ready high in the cycle after a beat with sym_first");
      else if (first_beat_held && sym_ready === 1'b1) begin
        first_beat_held = 0;
        ready_return_cycle = clk_cycles;
      end
      first_beat_after = 0;
      if (armed && sym_valid === 1'b1 && sym_ready === 1'b1 && sym_first === 1'b1) begin
        first_beat_after = 1;
        first_beat_held = 1;
        first_beat_cycle = clk_cycles;
      end
    end
  end

  always @(posedge hclk)
    if (armed && hresetn && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail("ahb_hreadyout or ahb_hresp unknown after reset");

  // Case vectors

  logic [63:0] jobs [0:MAX_SYMBOLS-1];
  logic [31:0] counts [0:2];
  logic [31:0] maps [0:511];
  logic [31:0] twiddles [0:511];
  logic [31:0] loaded_twiddles [0:511];
  logic [31:0] clip_counts [0:MAX_SYMBOLS-1];
  string case_name = "";
  int case_symbols = 0;
  int beat_offset [0:MAX_SYMBOLS];

  function automatic int job_clip(int symbol);
    return int'(jobs[symbol][47:32]);
  endfunction

  function automatic int job_map(int symbol);
    return int'(jobs[symbol][31:24]);
  endfunction

  function automatic int job_beats(int symbol);
    return int'(jobs[symbol][23:16]);
  endfunction

  function automatic bit job_short(int symbol);
    return jobs[symbol][0];
  endfunction

  function automatic bit job_long(int symbol);
    return jobs[symbol][1];
  endfunction

  // Samples limited in the clip passes of a symbol, from clipped.hex
  function automatic bit model_clips(int symbol);
    return clip_counts[symbol] != 0;
  endfunction

  function automatic string symbol_label(int symbol);
    return $sformatf("%s symbol %0d", case_name, symbol);
  endfunction

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      abort_run($sformatf("vector file %s is missing", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string folder;
    int total;
    folder = {case_root, "/", name};
    require_file({folder, "/counts.hex"});
    require_file({folder, "/jobs.hex"});
    require_file({folder, "/maps.hex"});
    require_file({folder, "/twiddle.hex"});
    require_file({folder, "/beats.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/clipped.hex"});

    counts[0] = '0;
    counts[1] = '0;
    counts[2] = '0;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      jobs[i] = '0;
      clip_counts[i] = '0;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/maps.hex"}, maps);
    $readmemh({folder, "/twiddle.hex"}, twiddles);
    $readmemh({folder, "/clipped.hex"}, clip_counts);
    case_symbols = int'(counts[0]);
    if (case_symbols < 1 || case_symbols > MAX_SYMBOLS)
      abort_run($sformatf("case %s: %0d symbols, the bench takes 1 to %0d", name, case_symbols, MAX_SYMBOLS));
    if (counts[1] > MAX_BEATS)
      abort_run($sformatf("case %s: %0d beats, the bench takes up to %0d", name, counts[1], MAX_BEATS));

    total = 0;
    for (int s = 0; s < case_symbols; s++) begin
      beat_offset[s] = total;
      total += job_beats(s);
    end
    beat_offset[case_symbols] = total;
    if (total != int'(counts[1]))
      abort_run($sformatf("case %s: jobs.hex sends %0d beats, counts.hex says %0d", name, total, counts[1]));

    u_source.load({folder, "/beats.hex"});
    u_sink.load({folder, "/expected.hex"});
    case_name = name;
    note($sformatf("case %s: %0d symbols, %0d beats, %0d maps", name, case_symbols, total, counts[2]));
  endtask

  // Run end

  int queued_symbols = 0;

  // $finish lets the calling process run on to its next wait, so the
  // summary is printed once and the caller is held here
  bit finished = 0;
  bit never = 0;

  task automatic finish_run();
    if (finished)
      wait (never);
    finished = 1;
    note($sformatf("summary: test %s, seed %0d, %0d clk cycles, %0d symbols queued, %0d checked, %0d failed",
                   test_name, seed, clk_cycles, queued_symbols, u_sink.symbols_done, u_sink.symbols_failed));
    note($sformatf("summary: %0d samples compared, %0d mismatches, %0d discarded at resets",
                   u_sink.samples_checked, u_sink.mismatches, u_sink.samples_discarded));
    note($sformatf("summary: %0d AHB transfers, %0d ERROR responses, %0d ended by hresetn, longest wait %0d hclk",
                   u_ahb.transfers, u_ahb.error_responses, u_ahb.aborted_transfers, u_ahb.longest_wait));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", failures);
    $finish;
    wait (never);
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // Watchdog: a whole-run limit, and a limit on the wait for the next sample
  longint progress_cycle = 0;

  initial begin
    forever begin
      #(2000.0 * clk_period_ns);
      if (u_sink.last_sample_cycle > progress_cycle)
        progress_cycle = u_sink.last_sample_cycle;
      if (clk_cycles > cycle_limit)
        abort_run($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
      if (u_sink.outstanding() > 0 && clk_cycles - progress_cycle > 100000)
        abort_run($sformatf("watchdog: no sample for 100,000 clk cycles with %0d symbols outstanding",
                            u_sink.outstanding()));
    end
  end

  // Reset sequences

  real rst_min_ns;
  int hresetn_min_hclk;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Time for the released core reset to pass both synchronizer chains
  task automatic wait_core_ready();
    wait_clk(8);
    wait_hclk(4);
  endtask

  int current_map = -1;
  int current_clip = 'hFFFF;
  bit enabled = 0;
  int epoch_symbols = 0;

  // CLIPPED as the model has it: set by a completed symbol that limited a
  // sample since the last clear. Symbols still queued are held apart in order,
  // with the sink's count of completed symbols at the last reset.
  bit clipped_expected = 0;
  bit clipped_queue [$];
  int clipped_retired = 0;
  int clipped_counted = 0;
  int clipped_limiting = 0;

  task automatic forget_core_state();
    current_map = -1;
    current_clip = 'hFFFF;
    enabled = 0;
    epoch_symbols = 0;
    clipped_expected = 0;
    clipped_queue.delete();
    clipped_retired = u_sink.symbols_done;
    clipped_counted = 0;
    clipped_limiting = 0;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(12);
    armed = 1;
    u_sink.armed = 1;
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    #(0.37);
    rst_n = 1'b1;
    wait_core_ready();
    forget_core_state();
  endtask

  // Core reset of minimum length from now; the streams lose every open symbol
  task automatic core_reset_pulse(input real extra_ns = 0.0);
    rst_n = 1'b0;
    u_sink.flush();
    if (!u_source.idle())
      u_source.abort();
    #(rst_min_ns + extra_ns);
    rst_n = 1'b1;
    forget_core_state();
  endtask

  // Registers after a core reset; ACTIVE_MAP has no meaning without a map
  task automatic check_core_reset_values();
    u_ahb.check(REG_ID, ID_VALUE);
    u_ahb.check(REG_CONTROL, 32'h0);
    u_ahb.check(REG_STATUS, 32'h0, ~(32'h1 << ACTIVE_MAP));
    u_ahb.check(REG_CLIP, 32'h0000_FFFF);
    u_ahb.check(REG_MAP_SWAP, 32'h0);
    u_ahb.check(REG_REFUSAL, 32'h0);
    u_ahb.check(REG_SAT_COUNT, 32'h0);
    u_ahb.check(REG_SYMBOLS, 32'h0);
  endtask

  // Programming, as a driver does it

  task automatic load_twiddles();
    for (int m = 0; m < 512; m++) begin
      u_ahb.write(TWIDDLE_BASE + 16'(4 * m), twiddles[m]);
      loaded_twiddles[m] = twiddles[m];
    end
  endtask

  function automatic logic [15:0] map_address(int entry);
    return MAP_BASE + 16'(4 * entry);
  endfunction

  task automatic write_map(input int index);
    for (int rb = 0; rb < RESOURCE_BLOCKS; rb++)
      u_ahb.write(map_address(rb), maps[256 * index + rb]);
  endtask

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(REG_STATUS, status);
    if (REVISION == 1 && status[CLIPPED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h: reserved bit 13 set in revision 1", status));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int spacing_clk,
                             input longint limit_clk, input string what, output logic [31:0] status);
    longint start;
    start = clk_cycles;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (clk_cycles - start > limit_clk) begin
        fail($sformatf("STATUS 0x%08h: %s not seen within %0d clk cycles", status, what, limit_clk));
        return;
      end
      wait_clk(spacing_clk);
    end
  endtask

  // Request a swap and poll until it is done, refused, or waiting for a symbol
  // boundary. The sticky bits are cleared first, so that an old SWAP_DONE is
  // not taken for this one.
  task automatic request_swap(output logic [31:0] status);
    longint start;
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_DONE | 32'h1 << SWAP_REFUSED);
    u_ahb.write(REG_MAP_SWAP, 32'h1);
    start = clk_cycles;
    forever begin
      read_status(status);
      if (status[SWAP_REFUSED] || status[5:4] == 2'(SWAP_WAITING) ||
          (status[SWAP_DONE] && status[5:4] == 2'(SWAP_IDLE)))
        return;
      if (clk_cycles - start > 2000) begin
        fail($sformatf("map check not finished within 2,000 clk cycles, STATUS 0x%08h", status));
        return;
      end
    end
  endtask

  task automatic wait_pending_unlocked();
    logic [31:0] status;
    poll_status(32'h1 << PENDING_LOCKED, 32'h0, 400, 80000, "pending map unlocked", status);
  endtask

  task automatic activate_map(input int index);
    logic [31:0] status;
    logic [31:0] refusal;
    wait_pending_unlocked();
    write_map(index);
    request_swap(status);
    if (status[SWAP_REFUSED]) begin
      u_ahb.read(REG_REFUSAL, refusal);
      fail($sformatf("case %s map %0d refused, REFUSAL 0x%08h", case_name, index, refusal));
    end
    if (status[SWAP_DONE])
      u_ahb.write(REG_STATUS, 32'h1 << SWAP_DONE);
    current_map = index;
  endtask

  task automatic wait_source_idle();
    longint start;
    start = clk_cycles;
    while (!u_source.idle()) begin
      wait_clk(16);
      if (clk_cycles - start > 120000)
        abort_run("symbol source stalled for 120,000 clk cycles");
    end
  endtask

  // Symbol k of the epoch is in the engine, or done
  task automatic wait_symbol_started(input int k);
    logic [31:0] symbols;
    logic [31:0] status;
    longint start;
    wait_source_idle();
    start = clk_cycles;
    forever begin
      u_ahb.read(REG_SYMBOLS, symbols);
      if (symbols >= k + 1)
        return;
      if (symbols == k) begin
        read_status(status);
        if (status[BUSY])
          return;
      end
      if (clk_cycles - start > 80000)
        abort_run($sformatf("symbol %0d of the epoch not started within 80,000 clk cycles", k));
      wait_clk(200);
    end
  endtask

  task automatic set_clip(input int value);
    u_ahb.write(REG_CLIP, 32'(value));
    current_clip = value;
  endtask

  task automatic queue_symbol(input int symbol);
    u_source.send(beat_offset[symbol], job_beats(symbol));
    u_sink.expect_symbol(symbol, symbol_label(symbol));
    clipped_queue.push_back(model_clips(symbol));
    queued_symbols++;
    epoch_symbols++;
  endtask

  // Map, threshold and enable for a symbol
  task automatic program_for(input int symbol);
    if (job_map(symbol) != current_map)
      activate_map(job_map(symbol));
    if (job_clip(symbol) != current_clip)
      set_clip(job_clip(symbol));
    if (!enabled) begin
      u_ahb.write(REG_CONTROL, 32'h1);
      enabled = 1;
    end
  endtask

  // A swap must not catch an earlier first beat, and a new threshold must
  // not reach the symbol before
  task automatic prepare_symbol(input int symbol);
    if (job_map(symbol) != current_map)
      wait_source_idle();
    if (job_clip(symbol) != current_clip && epoch_symbols > 0)
      wait_symbol_started(epoch_symbols - 1);
    program_for(symbol);
  endtask

  task automatic run_symbol(input int symbol);
    prepare_symbol(symbol);
    queue_symbol(symbol);
  endtask

  task automatic wait_symbols_done(input int count);
    wait (u_sink.symbols_done >= count);
  endtask

  task automatic wait_more_symbols(input int count);
    int target;
    target = u_sink.symbols_done + count;
    wait (u_sink.symbols_done >= target);
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    power_on_reset();
    u_ahb.check(REG_ID, ID_VALUE);
    load_twiddles();
  endtask

  // Mean interval between the first samples of consecutive symbols
  function automatic longint mean_interval(int first, int last);
    return (u_sink.first_sample_cycle[last] - u_sink.first_sample_cycle[first] + (last - first) / 2) /
           (last - first);
  endfunction

  // Two incoming buffers: with symbols k-2 and k-1 of the epoch in them, the
  // first beat of symbol k is taken into the input register and held there,
  // and sym_ready stays low until the engine has finished symbol k-2
  task automatic check_held_for_buffer(input int k);
    logic [31:0] symbols;
    longint taken;
    wait (u_source.items_started >= k + 1);
    taken = first_beat_cycle;
    u_ahb.read(REG_SYMBOLS, symbols);
    if (symbols >= k - 1) begin
      fail($sformatf("first beat of symbol %0d taken with SYMBOLS at %0d, so no held beat was checked", k, symbols));
      return;
    end
    wait (!first_beat_held);
    u_ahb.read(REG_SYMBOLS, symbols);
    if (symbols < k - 1)
      fail($sformatf("held first beat of symbol %0d opened after %0d cycles with SYMBOLS at %0d, both buffers busy",
                     k, ready_return_cycle - taken, symbols));
    note($sformatf("first beat of symbol %0d held %0d clk cycles for a free incoming buffer", k,
                   ready_return_cycle - taken));
  endtask

  task automatic check_flags(input bit short_flag, input bit long_flag);
    logic [31:0] status;
    read_status(status);
    if (status[SHORT_SYMBOL] !== short_flag || status[LONG_SYMBOL] !== long_flag)
      fail($sformatf("STATUS 0x%08h: SHORT_SYMBOL %b and LONG_SYMBOL %b, expected %b and %b", status,
                     status[SHORT_SYMBOL], status[LONG_SYMBOL], short_flag, long_flag));
  endtask

  task automatic check_saturation_flag();
    logic [31:0] count;
    logic [31:0] status;
    u_ahb.read(REG_SAT_COUNT, count);
    read_status(status);
    if ((count[15:0] != 0) !== status[SATURATED])
      fail($sformatf("SAT_COUNT %0d with SATURATED %b", count[15:0], status[SATURATED]));
    note($sformatf("SAT_COUNT %0d", count[15:0]));
  endtask

  // Completed symbols into the expectation, oldest first
  task automatic settle_clipped();
    bit limits;
    while (clipped_retired < u_sink.symbols_done && clipped_queue.size() > 0) begin
      limits = clipped_queue.pop_front();
      clipped_expected |= limits;
      clipped_counted++;
      clipped_limiting += int'(limits);
      clipped_retired++;
    end
  endtask

  function automatic bit clipped_open();
    foreach (clipped_queue[i])
      if (clipped_queue[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // CLIPPED against the model. A symbol that limits samples and has not yet
  // completed may or may not have set the flag, so the state is known only
  // when a completed symbol has set it or no such symbol is still queued.
  task automatic check_clipped_model(input string when);
    logic [31:0] status;
    bit expected;
    settle_clipped();
    if (!clipped_expected && clipped_open()) begin
      fail($sformatf("CLIPPED not known %s, since a symbol that limits samples has not completed", when));
      return;
    end
    expected = REVISION == 2 && clipped_expected;
    read_status(status);
    note($sformatf("CLIPPED %b %s, expected %b (%0d of %0d symbols completed since the last clear limit samples)",
                   status[CLIPPED], when, expected, clipped_limiting, clipped_counted));
    if (status[CLIPPED] !== expected)
      fail($sformatf("STATUS 0x%08h %s: CLIPPED %b, expected %b in revision %0d", status, when, status[CLIPPED],
                     expected, REVISION));
  endtask

  // Check, then clear by a write of 1 and check again. Clearing with a
  // limiting symbol still queued would leave the flag unknown, so that fails.
  task automatic check_and_clear_clipped(input string when);
    check_clipped_model(when);
    if (clipped_open()) begin
      fail($sformatf("CLIPPED not cleared %s, since a symbol that limits samples has not completed", when));
      return;
    end
    u_ahb.write(REG_STATUS, 32'h1 << CLIPPED);
    clipped_expected = 0;
    clipped_counted = 0;
    clipped_limiting = 0;
    check_clipped_model({"after a write of 1 to bit 13 ", when});
  endtask

  // Runs

  task automatic test_workload();
    longint interval;
    longint latency;
    bring_up("workload");
    for (int s = 0; s < case_symbols; s++)
      run_symbol(s);
    if (case_symbols > 2)
      check_held_for_buffer(2);
    wait_symbols_done(case_symbols);
    latency = u_sink.first_sample_cycle[0] - u_source.item_last_cycle[0];
    note($sformatf("first symbol: %0d clk cycles from its last beat to its first sample", latency));
    if (case_symbols < 2)
      abort_run("workload needs two symbols or more to measure the interval");
    interval = mean_interval(0, case_symbols - 1);
    note($sformatf("mean interval between symbols: %0d clk cycles over %0d intervals", interval,
                   case_symbols - 1));
    $display("FIGURE symbol_cycles %0d", interval);
    u_ahb.check(REG_SYMBOLS, 32'(case_symbols));
    check_flags(1'b0, 1'b0);
    check_saturation_flag();
    check_and_clear_clipped("after the workload");
  endtask

  task automatic test_paced();
    longint interval;
    int symbols;
    bring_up("workload");
    symbols = case_symbols < 3 ? case_symbols : 3;
    u_sink.mode = SINK_PACED;
    u_sink.pace_cycles = 18;
    for (int s = 0; s < symbols; s++)
      run_symbol(s);
    wait_symbols_done(symbols);
    interval = mean_interval(0, symbols - 1);
    note($sformatf("paced sink, one sample per 18 cycles: %0d clk cycles between symbols", interval));
    if (interval > SYMBOL_PERIOD_CYCLES)
      fail($sformatf("paced sink: %0d clk cycles between symbols, above the %0d-cycle symbol period", interval,
                     SYMBOL_PERIOD_CYCLES));
    u_ahb.check(REG_SYMBOLS, 32'(symbols));
    check_and_clear_clipped("after the paced symbols");
  endtask

  task automatic test_backpressure();
    int symbols;
    bring_up(case_option == "" ? "workload" : case_option);
    symbols = case_symbols < 2 ? case_symbols : 2;
    u_source.gap_percent = 30;
    u_sink.mode = SINK_RANDOM_READY;
    u_sink.ready_percent = 40;
    for (int s = 0; s < symbols; s++)
      run_symbol(s);
    wait_symbols_done(symbols);
    u_ahb.check(REG_SYMBOLS, 32'(symbols));
    check_and_clear_clipped($sformatf("after case %s under back-pressure", case_name));
  endtask

  task automatic test_allocations();
    string names[3];
    int done;
    longint latency;
    names = '{"single128", "corners", "worst"};
    done = 0;
    for (int c = 0; c < 3; c++) begin
      if (c == 0) begin
        bring_up(names[c]);
      end else begin
        wait_symbols_done(done);
        check_and_clear_clipped($sformatf("after case %s", case_name));
        load_case(names[c]);
        for (int m = 0; m < 512; m++)
          if (twiddles[m] !== loaded_twiddles[m])
            abort_run($sformatf("case %s has another twiddle table", names[c]));
        current_map = -1;
      end
      for (int s = 0; s < case_symbols; s++)
        run_symbol(s);
      done += case_symbols;
    end
    wait_symbols_done(done);
    latency = u_sink.first_sample_cycle[done - 1] - u_source.item_last_cycle[done - 1];
    note($sformatf("worst allocation: %0d clk cycles from the last beat to the first sample", latency));
    $display("FIGURE worst_symbol_cycles %0d", latency);
    check_and_clear_clipped($sformatf("after case %s", case_name));
  endtask

  // User map entry: valid, user, modulation, EVM allowance, power
  function automatic logic [31:0] map_entry(int user, int modulation, int evm, int power);
    return 32'h1 | 32'(user) << 1 | 32'(modulation) << 5 | 32'(evm) << 7 | 32'(power) << 15;
  endfunction

  task automatic expect_refusal(input int reason, input bit active_map);
    logic [31:0] status;
    request_swap(status);
    if (!status[SWAP_REFUSED])
      fail($sformatf("map with refusal reason %0d not refused, STATUS 0x%08h", reason, status));
    u_ahb.check(REG_REFUSAL, 32'h1 << reason);
    if (!status[MAP_ACTIVE] || status[ACTIVE_MAP] !== active_map || status[PENDING_LOCKED] || status[5:4] != 0)
      fail($sformatf("after a refusal STATUS is 0x%08h, the old map must stay active and the pending map unlocked",
                     status));
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_REFUSED);
    read_status(status);
    if (status[SWAP_REFUSED])
      fail("SWAP_REFUSED not cleared by writing 1");
  endtask

  // One refused map per REFUSAL bit, built up in the pending map
  task automatic refusal_checks(input bit active_map);
    for (int rb = 0; rb < RESOURCE_BLOCKS; rb++)
      u_ahb.write(map_address(rb), 32'h0);
    u_ahb.write(map_address(140), map_entry(3, 1, 20, 128));
    expect_refusal(REFUSE_EMPTY, active_map);

    for (int rb = 0; rb < 7; rb++)
      u_ahb.write(map_address(rb), map_entry(0, 1, 20, 128));
    expect_refusal(REFUSE_SIZE, active_map);

    u_ahb.write(map_address(7), map_entry(0, 1, 21, 128));
    expect_refusal(REFUSE_USER_FIELDS, active_map);

    // Two runs of four RBs: every run, the total and the span are allowed sizes
    u_ahb.write(map_address(7), map_entry(0, 1, 20, 128));
    for (int rb = 20; rb < 24; rb++)
      u_ahb.write(map_address(rb), map_entry(1, 2, 30, 100));
    for (int rb = 28; rb < 32; rb++)
      u_ahb.write(map_address(rb), map_entry(1, 2, 30, 100));
    expect_refusal(REFUSE_NOT_CONTIGUOUS, active_map);
  endtask

  // A swap waiting for a symbol boundary completes when the held first beat of
  // symbol k opens, which it does once the engine has finished symbol k-2.
  // STATUS, the MAP window and SYMBOLS are read in turn until a round has
  // started after sym_ready rose. A read is sampled somewhere between its start
  // and its end, so a read that starts after an earlier one saw the swap done,
  // or after sym_ready rose, must see the swap done, the old map in the window
  // and a free buffer.
  task automatic watch_held_swap(input int k, input bit old_active, input logic [31:0] old_entry,
                                 input logic [31:0] new_entry, input int probe);
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] symbols;
    bit released;
    bit window_late;
    bit count_late;
    bit done;
    bit done_seen;
    bit waiting_seen;
    bit held_seen;
    bit old_window;
    bit early_swap;
    longint taken;
    longint start;
    longint read_start;
    longint waiting_until;
    longint done_from;
    wait (u_source.items_started >= k + 1);
    taken = first_beat_cycle;
    start = clk_cycles;
    early_swap = 0;
    done_seen = 0;
    waiting_seen = 0;
    held_seen = 0;
    old_window = 0;
    forever begin
      released = !first_beat_held;
      read_start = clk_cycles;
      read_status(status);
      done = status[SWAP_DONE];
      if (done && !done_seen)
        done_from = read_start;
      if (!done)
        waiting_until = clk_cycles;
      if (!status[MAP_ACTIVE] || !status[PENDING_LOCKED] ||
          (done && (status[ACTIVE_MAP] === old_active || status[5:4] != SWAP_IDLE)) ||
          (!done && (status[ACTIVE_MAP] !== old_active || status[5:4] != SWAP_WAITING)))
        fail($sformatf("STATUS 0x%08h while the first beat of symbol %0d is held or just opened", status, k));
      if (!done) begin
        if (done_seen)
          fail($sformatf("STATUS 0x%08h: SWAP_DONE fell again", status));
        if (released)
          fail($sformatf("STATUS 0x%08h: swap still waiting after the held first beat of symbol %0d opened", status,
                         k));
        if (old_window)
          fail($sformatf("MAP[%0d] showed the old map before the swap completed", probe));
        waiting_seen = 1;
      end
      done_seen |= done;

      window_late = !first_beat_held;
      u_ahb.read(map_address(probe), entry);
      if (entry !== old_entry && entry !== new_entry)
        fail($sformatf("MAP[%0d] reads 0x%08h during the swap, neither map's entry", probe, entry));
      else if (entry === new_entry && (done_seen || window_late))
        fail($sformatf("MAP[%0d] still shows the new map after the swap completed", probe));
      old_window = entry === old_entry;

      count_late = !first_beat_held;
      u_ahb.read(REG_SYMBOLS, symbols);
      if (symbols < k - 1) begin
        held_seen = 1;
        if (done_seen && !early_swap) begin
          early_swap = 1;
          fail($sformatf("swap completed with SYMBOLS at %0d, before symbol %0d was done", symbols, k - 2));
        end
        if (count_late)
          fail($sformatf("held first beat of symbol %0d opened after %0d cycles with SYMBOLS at %0d, both buffers busy",
                         k, ready_return_cycle - taken, symbols));
      end
      if (released)
        break;
      if (clk_cycles - start > 80000) begin
        fail($sformatf("first beat of symbol %0d still held after 80,000 clk cycles", k));
        break;
      end
    end
    if (!held_seen || !waiting_seen || !done_seen)
      fail($sformatf("first beat of symbol %0d not seen held with the swap waiting, so the swap was not checked", k));
    else
      note($sformatf("first beat of symbol %0d held %0d clk cycles, swap waiting at %0d and done at %0d from the rise",
                     k, ready_return_cycle - taken, waiting_until - ready_return_cycle,
                     done_from - ready_return_cycle));
  endtask

  // With no map active a first beat is taken into the input register and held
  // until a swap has passed its check, then opens its symbol on that map
  task automatic open_held_with_first_map(input int symbol, input int accepted, input int hold_cycles);
    logic [31:0] status;
    bit released;
    longint start;
    wait_clk(hold_cycles);
    if (u_source.beats_accepted == accepted)
      fail($sformatf("first beat of %s not taken into the input register with no map active",
                     symbol_label(symbol)));
    else if (u_source.beats_accepted > accepted + 1)
      fail($sformatf("%0d beats of %s accepted with no map active", u_source.beats_accepted - accepted,
                     symbol_label(symbol)));
    else if (!first_beat_held)
      fail("sym_ready rose while a first beat was held with no map active");
    read_status(status);
    if (status[MAP_ACTIVE])
      fail($sformatf("STATUS 0x%08h: a map is active before the first swap", status));

    wait_pending_unlocked();
    write_map(job_map(symbol));
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_DONE | 32'h1 << SWAP_REFUSED);
    u_ahb.write(REG_MAP_SWAP, 32'h1);
    start = clk_cycles;
    forever begin
      released = !first_beat_held;
      read_status(status);
      if (status[MAP_ACTIVE])
        break;
      if (released)
        fail($sformatf("STATUS 0x%08h: sym_ready rose before the first swap passed its check", status));
      if (status[SWAP_REFUSED] || clk_cycles - start > 2000) begin
        fail($sformatf("STATUS 0x%08h: first map not active within 2,000 clk cycles", status));
        break;
      end
    end
    if (!status[SWAP_DONE] || status[5:4] != SWAP_IDLE)
      fail($sformatf("STATUS 0x%08h when the first map became active", status));
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_DONE);
    current_map = job_map(symbol);

    start = clk_cycles;
    while (first_beat_held && clk_cycles - start < 20000)
      @(posedge clk);
    if (first_beat_held)
      fail($sformatf("held first beat of %s not opened within 20,000 clk cycles of the swap", symbol_label(symbol)));
    else
      note($sformatf("first beat of %s held %0d clk cycles until the first swap", symbol_label(symbol),
                     ready_return_cycle - first_beat_cycle));
  endtask

  task automatic test_swap();
    logic [31:0] status;
    bit old_active;
    int old_map;
    int new_map;
    int first_new;
    int probe;
    int accepted;
    bring_up("swap");
    probe = 5;

    // First map becomes active at once
    run_symbol(0);
    read_status(status);
    if (!status[MAP_ACTIVE])
      fail($sformatf("STATUS 0x%08h: no map active after the first swap", status));
    old_active = status[ACTIVE_MAP];
    old_map = job_map(0);
    refusal_checks(old_active);

    first_new = 1;
    while (first_new < case_symbols && job_map(first_new) == old_map) begin
      queue_symbol(first_new);
      first_new++;
    end
    if (first_new >= case_symbols)
      abort_run("case swap has no symbol with a second map");
    if (first_new < 2)
      abort_run("case swap needs two symbols on its first map, so that the next first beat waits for a buffer");
    new_map = job_map(first_new);
    wait_source_idle();

    // Pending map locked during the check and until the symbol boundary
    write_map(new_map);
    u_ahb.write(map_address(133), map_entry(4, 3, 40, 128));
    u_ahb.write(map_address(200), map_entry(0, 0, 1, 1));
    u_ahb.write(map_address(255), map_entry(15, 2, 80, 255));
    u_ahb.write(REG_MAP_SWAP, 32'h1);
    u_ahb.expect_error(1'b1, map_address(probe), 32'h0);
    u_ahb.expect_error(1'b0, map_address(probe));
    poll_status(32'h3 << 4 | 32'h1 << SWAP_REFUSED, SWAP_WAITING << 4, 0, 2000, "swap waiting for a boundary",
                status);
    if (!status[PENDING_LOCKED] || status[SWAP_DONE] || status[ACTIVE_MAP] !== old_active)
      fail($sformatf("STATUS 0x%08h while the swap waits for a symbol boundary", status));
    u_ahb.expect_error(1'b1, map_address(probe), 32'h0);
    u_ahb.expect_error(1'b1, REG_MAP_SWAP, 32'h1);
    u_ahb.check(map_address(probe), maps[256 * new_map + probe]);

    // The next first beat waits for a buffer and opens the first symbol on the new map
    queue_symbol(first_new);
    watch_held_swap(first_new, old_active, maps[256 * old_map + probe], maps[256 * new_map + probe], probe);
    read_status(status);
    if (!status[PENDING_LOCKED])
      fail($sformatf("STATUS 0x%08h: old map unlocked while the engine still has its symbols", status));
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_DONE);
    u_ahb.expect_error(1'b1, map_address(probe), 32'h0);
    u_ahb.check(map_address(probe), maps[256 * old_map + probe]);

    // Old map unlocks once its symbols have left the engine
    wait_symbols_done(first_new);
    wait_pending_unlocked();
    u_ahb.write(map_address(probe), 32'h0012_3456);
    u_ahb.check(map_address(probe), 32'h0012_3456);
    wait_symbols_done(first_new + 1);
    u_ahb.check(REG_SYMBOLS, 32'(first_new + 1));
    check_clipped_model("after the symbols on both maps");

    // Core reset with a half-written pending map: no map is active until a swap passes
    for (int rb = 0; rb < 66; rb++)
      u_ahb.write(map_address(rb), maps[256 * new_map + rb]);
    core_reset_pulse();
    wait_core_ready();
    check_core_reset_values();
    if (first_new + 1 < case_symbols) begin
      accepted = u_source.beats_accepted;
      queue_symbol(first_new + 1);
      open_held_with_first_map(first_new + 1, accepted, 2000);
      program_for(first_new + 1);
      wait_symbols_done(first_new + 2);
      u_ahb.check(REG_SYMBOLS, 32'h1);
      check_and_clear_clipped("after the first symbol since the core reset");
    end
  endtask

  task automatic test_framing();
    bit short_seen;
    bit long_seen;
    int accepted;
    bring_up("framing");

    // Before any map: beats without sym_first are dropped, a first beat is held
    u_source.send(-1, 6);
    wait_source_idle();
    check_flags(1'b0, 1'b0);
    accepted = u_source.beats_accepted;
    queue_symbol(0);
    open_held_with_first_map(0, accepted, 1500);
    program_for(0);
    wait_source_idle();

    short_seen = 0;
    long_seen = job_long(0);
    check_flags(short_seen, long_seen);
    for (int s = 1; s < case_symbols; s++) begin
      run_symbol(s);
      wait_source_idle();
      short_seen |= job_short(s - 1);
      long_seen |= job_long(s);
      check_flags(short_seen, long_seen);
    end
    if (job_short(case_symbols - 1))
      abort_run("case framing ends with a short symbol, which nothing closes");
    wait_symbols_done(case_symbols);
    if (!short_seen || !long_seen)
      fail("case framing lacks a short or a long symbol");
    u_ahb.write(REG_STATUS, 32'h1 << SHORT_SYMBOL | 32'h1 << LONG_SYMBOL);
    check_flags(1'b0, 1'b0);
    u_ahb.check(REG_SYMBOLS, 32'(case_symbols));
    check_and_clear_clipped("after the framing symbols");
  endtask

  // CLIPPED of the metal revision at points of the threshold run
  longint count_before_cycle = 0;

  // The next symbol's first clip pass comes about 6,500 clk cycles after the
  // symbol counted (cycle estimate of the threshold map), so a STATUS read
  // ending within 3,000 cycles of the count shows no sample of the next symbol.
  localparam int CLIPPED_WINDOW_CYCLES = 3000;

  // CLIPPED must read as set in the metal revision, and as zero in revision 1
  task automatic check_clipped(input bit set, input string when, output logic [31:0] status);
    bit expected;
    expected = REVISION == 2 && set;
    read_status(status);
    note($sformatf("CLIPPED %b %s, expected %b", status[CLIPPED], when, expected));
    if (status[CLIPPED] !== expected)
      fail($sformatf("STATUS 0x%08h %s: CLIPPED %b, expected %b in revision %0d", status, when, status[CLIPPED],
                     expected, REVISION));
  endtask

  // SYMBOLS polled until it counts symbol k; count_before_cycle is where the
  // last read that saw the count below k began
  task automatic wait_symbol_counted(input int k);
    logic [31:0] symbols;
    longint start;
    longint read_start;
    count_before_cycle = -CLIPPED_WINDOW_CYCLES - 1;
    start = clk_cycles;
    forever begin
      read_start = clk_cycles;
      u_ahb.read(REG_SYMBOLS, symbols);
      if (symbols >= k)
        break;
      count_before_cycle = read_start;
      if (clk_cycles - start > 80000)
        abort_run($sformatf("SYMBOLS not at %0d within 80,000 clk cycles", k));
      wait_clk(100);
    end
    if (symbols != k)
      fail($sformatf("SYMBOLS read %0d while waiting for %0d", symbols, k));
  endtask

  task automatic check_clipped_window(input int k);
    if (clk_cycles - count_before_cycle > CLIPPED_WINDOW_CYCLES)
      fail($sformatf("STATUS read %0d clk cycles after SYMBOLS counted %0d, too late to exclude the next symbol",
                     clk_cycles - count_before_cycle, k));
  endtask

  task automatic refuse_swap();
    logic [31:0] status;
    request_swap(status);
    if (!status[SWAP_REFUSED])
      fail($sformatf("STATUS 0x%08h: a map of zeros not refused", status));
  endtask

  // CLIP written while the previous symbol is in the engine, before symbol s
  // arrives or, with waiting set, while it waits in its incoming buffer
  task automatic next_threshold(input int s, input bit waiting);
    wait_symbol_started(s - 1);
    if (waiting)
      queue_symbol(s);
    set_clip(job_clip(s));
    u_ahb.check(REG_CLIP, 32'(job_clip(s)));
    if (!waiting)
      queue_symbol(s);
  endtask

  // A CLIP write during a symbol applies from the next symbol on, whether that
  // symbol is still to arrive or already waits in its incoming buffer. Between
  // the symbols CLIPPED is read, written and reset.
  task automatic test_threshold();
    logic [31:0] status;
    bring_up("threshold");
    for (int s = 1; s < case_symbols; s++)
      if (job_map(s) != job_map(0))
        abort_run("case threshold must use one map");
    if (case_symbols != 4 || job_clip(0) != 'hFFFF || job_clip(2) != 'hFFFF || model_clips(0) || !model_clips(1) ||
        model_clips(2) || !model_clips(3))
      abort_run("case threshold must hold symbols at 0xFFFF, clipping, at 0xFFFF and clipping, in that order");
    note($sformatf("revision %0d, limited samples per symbol 0x%08h, 0x%08h, 0x%08h, 0x%08h", REVISION, clip_counts[0],
                   clip_counts[1], clip_counts[2], clip_counts[3]));
    check_clipped(1'b0, "after the power-on reset", status);

    // Clear after a symbol at 0xFFFF
    run_symbol(0);
    next_threshold(1, 1'b0);
    wait_symbol_counted(1);
    check_clipped(1'b0, "after a symbol at 0xFFFF", status);
    check_clipped_window(1);

    // Set by a symbol that clips, and held across reads
    wait_pending_unlocked();
    for (int rb = 0; rb < RESOURCE_BLOCKS; rb++)
      u_ahb.write(map_address(rb), 32'h0);
    next_threshold(2, 1'b0);
    wait_symbol_counted(2);
    check_clipped(1'b1, "after a symbol that the model says clips", status);
    check_clipped_window(2);
    for (int i = 0; i < 3; i++)
      check_clipped(1'b1, "on a further read", status);

    // A write with bit 13 at 0 leaves it and clears the other sticky bits
    refuse_swap();
    u_ahb.write(REG_STATUS, ~(32'h1 << CLIPPED));
    check_clipped(1'b1, "after a STATUS write with bit 13 at 0", status);
    if (status[SWAP_REFUSED])
      fail($sformatf("STATUS 0x%08h: SWAP_REFUSED not cleared by a write of 1", status));
    refuse_swap();

    // Held across a symbol at 0xFFFF, then cleared by a write of 1 alone
    next_threshold(3, 1'b1);
    wait_symbol_counted(3);
    check_clipped(1'b1, "after a further symbol at 0xFFFF", status);
    u_ahb.write(REG_STATUS, 32'h1 << CLIPPED);
    check_clipped(1'b0, "after a STATUS write of 1 to bit 13", status);
    check_clipped_window(3);
    if (!status[SWAP_REFUSED])
      fail($sformatf("STATUS 0x%08h: SWAP_REFUSED cleared by a write of 1 to bit 13 alone", status));
    u_ahb.write(REG_STATUS, 32'h1 << SWAP_REFUSED);

    // Set again; an AHB reset alone leaves it, a core reset clears it
    wait_symbol_counted(4);
    check_clipped(1'b1, "after the last symbol, which the model says clips", status);
    ahb_reset_pulse();
    check_clipped(1'b1, "after an AHB reset alone", status);
    wait_symbols_done(case_symbols);
    core_reset_pulse();
    wait_core_ready();
    check_core_reset_values();
    check_clipped(1'b0, "after a core reset", status);
  endtask

  // Transfer with a core reset asserted a given number of hclk cycles after its start
  task automatic core_reset_during_transfer(input bit write, input int offset);
    logic [31:0] rdata;
    int outcome;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    u_ahb.claim_slot();
    fork
      begin
        if (write)
          u_ahb.transfer(1'b1, REG_CLIP, 3'd2, 32'h0000_1357, rdata, outcome);
        else
          u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, rdata, outcome);
      end
      begin
        wait_hclk(offset);
        #(0.29);
        core_reset_pulse();
      end
    join
    if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("core reset %0d hclk cycles into a %s: %s", offset, write ? "write" : "read",
                     outcome_name(outcome)));
    if (outcome == OKAY && !write && rdata !== ID_VALUE)
      fail($sformatf("core reset %0d hclk cycles into a read: OKAY with 0x%08h", offset, rdata));
    access_after_core_reset();
    u_ahb.check(REG_CLIP, 32'h0000_FFFF);
    u_ahb.check(REG_CONTROL, 32'h0);
  endtask

  // Transfers while the core leaves reset, judged against ahb_sees_core
  int exit_probes_last_error = 0;
  int exit_probes_first_served = 0;

  task automatic judge_reset_exit(input int outcome, input logic [31:0] rdata, output bit due);
    realtime taken_at;
    string when;
    taken_at = u_ahb.address_edge;
    due = taken_at > ahb_sees_core + 0.001;
    if (ahb_sees_core >= NOT_YET)
      when = "before the core left reset";
    else
      when = $sformatf("%0d hclk edges after the AHB side saw the core out of reset",
                       $rtoi($floor((taken_at - ahb_sees_core) / HCLK_PERIOD_NS + 0.5)));
    if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("ID read %0.3f ns after rst_n rose: %s", taken_at - rst_rise_time, outcome_name(outcome)));
    else if (due && outcome != OKAY)
      fail($sformatf("ID read taken %0.3f ns after rst_n rose, %s: ERROR, expected OKAY", taken_at - rst_rise_time,
                     when));
    else if (!due && outcome != ERROR)
      fail($sformatf("ID read taken %0.3f ns after rst_n rose, %s: OKAY, expected ERROR", taken_at - rst_rise_time,
                     when));
    if (outcome == OKAY && rdata !== ID_VALUE)
      fail($sformatf("ID read after a core reset: 0x%08h", rdata));
    if (ahb_sees_core < NOT_YET) begin
      if (taken_at > ahb_sees_core - 0.001 && taken_at < ahb_sees_core + 0.001)
        exit_probes_last_error++;
      if (taken_at > ahb_sees_core + HCLK_PERIOD_NS - 0.001 && taken_at < ahb_sees_core + HCLK_PERIOD_NS + 0.001)
        exit_probes_first_served++;
    end
  endtask

  // Access in the first hclk cycle after rst_n rises, then again until the
  // AHB side has seen the core out of reset, about 10 ns later
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    int outcome;
    bit due;
    u_ahb.claim_slot();
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, rdata, outcome);
      judge_reset_exit(outcome, rdata, due);
      if (due || outcome != ERROR)
        return;
    end
    fail($sformatf("AHB side not out of reset %0.3f ns after rst_n rose", $realtime - rst_rise_time));
  endtask

  // A transfer taken on the hclk edge where the AHB side sees the core out of
  // reset (the last to get ERROR), or on the edge after it (the first served)
  task automatic probe_reset_exit(input bit last_error, input int unsigned draw);
    logic [31:0] rdata;
    int outcome;
    bit due;
    wait_clk(3 + int'(draw % 50));
    #(real'(draw % 900) / 1000.0);
    core_reset_pulse();
    @(core_left_reset);
    @(posedge hclk);
    if (!last_error)
      @(posedge hclk);
    #(DRIVE_DELAY_NS);
    u_ahb.claim_slot();
    u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, rdata, outcome);
    judge_reset_exit(outcome, rdata, due);
    if (!due) begin
      u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, rdata, outcome);
      judge_reset_exit(outcome, rdata, due);
    end
  endtask

  task automatic test_core_reset();
    int partial;
    int unsigned state;
    bring_up("workload");
    if (case_symbols < 3)
      abort_run("core_reset needs three symbols");
    u_sink.mode = SINK_RANDOM_READY;
    u_sink.ready_percent = 50;

    // Symbol 0 in readout, symbol 1 in the engine, symbol 2 open
    partial = job_beats(2) / 4;
    run_symbol(0);
    queue_symbol(1);
    u_source.send(beat_offset[2], partial);
    wait (u_sink.sample_index >= 700);
    if (!u_source.idle())
      fail("symbol 2 was not open when the core reset came");
    #(0.21);
    core_reset_pulse(3.1);
    wait_core_ready();
    check_core_reset_values();

    // The rest of the lost symbol is accepted and dropped
    u_source.send(beat_offset[2] + partial, job_beats(2) - partial);
    wait_source_idle();
    u_sink.mode = SINK_ALWAYS_READY;
    run_symbol(2);
    wait_more_symbols(1);
    u_ahb.check(REG_SYMBOLS, 32'h1);

    // Symbols 0 and 1 may have set CLIPPED before the reset, so it is read
    // only after the reset and after symbol 2
    check_clipped_model("after the first symbol since the core reset");

    // A core reset at every hclk offset of a transfer
    for (int offset = 0; offset < 10; offset++) begin
      core_reset_during_transfer(1'b0, offset);
      core_reset_during_transfer(1'b1, offset);
    end

    // Transfers on either side of the edge where the AHB side sees the core out of reset
    state = seed_state(seed, 11);
    for (int probe = 0; probe < 8; probe++) begin
      state = next_random(state);
      probe_reset_exit(probe % 2 == 0, state);
    end
    note($sformatf("reset exit: %0d transfers taken on the edge where the AHB side sees the core, %0d on the next",
                   exit_probes_last_error, exit_probes_first_served));
    if (exit_probes_last_error == 0 || exit_probes_first_served == 0)
      fail("no transfer was taken on the edge where the AHB side sees the core out of reset, or on the next");
    check_clipped_model("after the last core reset");
  endtask

  // Transfer with an AHB reset asserted a given number of hclk cycles after its start
  logic [31:0] probe_value [140:159];

  task automatic ahb_reset_during_transfer(input bit write, input int offset);
    logic [31:0] rdata;
    logic [31:0] value;
    int outcome;
    int entry;
    entry = 140 + offset;
    value = 32'h0040_0000 | 32'(offset) << 8 | 32'(write);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    u_ahb.claim_slot();
    fork
      begin
        if (write)
          u_ahb.transfer(1'b1, map_address(entry), 3'd2, value, rdata, outcome);
        else
          u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'h0, rdata, outcome);
      end
      begin
        wait_hclk(offset);
        if (offset > 0)
          #(DRIVE_DELAY_NS);
        hresetn = 1'b0;
        wait_hclk(hresetn_min_hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
      end
    join
    if (outcome == ERROR || outcome == HANG)
      fail($sformatf("AHB reset %0d hclk cycles into a %s: %s", offset, write ? "write" : "read",
                     outcome_name(outcome)));
    if (outcome == OKAY && !write && rdata !== ID_VALUE)
      fail($sformatf("AHB reset %0d hclk cycles into a read: OKAY with 0x%08h", offset, rdata));

    // The next transfer is sampled on the first edge after hresetn rises
    u_ahb.claim_slot();
    u_ahb.read(map_address(entry), rdata);
    if (write) begin
      if (rdata !== value && (outcome == OKAY || rdata !== probe_value[entry]))
        fail($sformatf("MAP[%0d] reads 0x%08h after an AHB reset during its write of 0x%08h (%s)", entry, rdata,
                       value, outcome_name(outcome)));
    end else if (rdata !== probe_value[entry]) begin
      fail($sformatf("MAP[%0d] reads 0x%08h, expected 0x%08h", entry, rdata, probe_value[entry]));
    end
    probe_value[entry] = value;
    u_ahb.write(map_address(entry), value);
    u_ahb.check(map_address(entry), value);
  endtask

  task automatic test_ahb_reset();
    int symbols;
    bring_up("workload");
    symbols = case_symbols < 2 ? case_symbols : 2;
    for (int s = 0; s < symbols; s++)
      run_symbol(s);
    for (int entry = 140; entry < 160; entry++) begin
      probe_value[entry] = 32'h0000_0100 + 32'(entry);
      u_ahb.write(map_address(entry), probe_value[entry]);
    end
    wait_source_idle();
    wait_clk(3000);

    for (int offset = 0; offset < 10; offset++) begin
      ahb_reset_during_transfer(1'b1, offset);
      ahb_reset_during_transfer(1'b0, offset);
    end

    // The core side saw none of it
    u_ahb.check(REG_CONTROL, 32'h1);
    u_ahb.check(REG_CLIP, 32'(current_clip));
    wait_symbols_done(symbols);
    u_ahb.check(REG_SYMBOLS, 32'(symbols));
    check_and_clear_clipped("after the AHB resets");
  endtask

  // hresetn of minimum length, driven like every other hclk input
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    wait_hclk(hresetn_min_hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
  endtask

  task automatic rst_pulse();
    rst_n = 1'b0;
    #(rst_min_ns);
    rst_n = 1'b1;
  endtask

  // Both resets at their minimum lengths, in four orders, from a random point
  task automatic both_resets_pulse(input int order);
    real gap;
    realtime start;
    gap = 0.2 + real'(next_random(seed_state(seed, 7 + order)) % 4000) / 1000.0;
    u_sink.flush();
    if (!u_source.idle())
      u_source.abort();
    case (order)
      0: begin
        // rst_n first, released in assertion order
        fork
          rst_pulse();
          begin
            #(gap);
            ahb_reset_pulse();
          end
        join
      end
      1: begin
        // hresetn first, released in assertion order
        fork
          ahb_reset_pulse();
          begin
            #(gap);
            rst_pulse();
          end
        join
      end
      2: begin
        // Together
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        start = $realtime;
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_hclk(hresetn_min_hclk);
        while ($realtime + DRIVE_DELAY_NS - start < rst_min_ns)
          @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
        rst_n = 1'b1;
      end
      default: begin
        // rst_n first, hresetn released first
        rst_n = 1'b0;
        #(gap);
        ahb_reset_pulse();
        #(gap);
        rst_n = 1'b1;
      end
    endcase
    forget_core_state();
  endtask

  task automatic test_both_resets();
    int unsigned state;
    int delay;
    bring_up("workload");
    state = seed_state(seed, 3);
    for (int order = 0; order < 4; order++) begin
      run_symbol(order % case_symbols);
      state = next_random(state);
      delay = 2000 + int'(state % 30000);
      note($sformatf("both resets, order %0d, %0d clk cycles into the symbol", order, delay));
      wait_clk(delay);
      #(0.13);
      both_resets_pulse(order);
      wait_core_ready();
      check_core_reset_values();

      // Memories survive, so the table loaded at power-on still serves
      run_symbol((order + 1) % case_symbols);
      wait_more_symbols(1);
      u_ahb.check(REG_SYMBOLS, 32'h1);

      // The interrupted symbol may or may not have limited a sample before the
      // reset, so CLIPPED is judged only after the reset (reset values above)
      // and once the next symbol has completed. It is left set for the next
      // reset to clear.
      check_clipped_model($sformatf("after the symbol that followed reset order %0d", order));
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] status;
    int outcome0;
    int outcome1;
    logic [15:0] unmapped [10];
    int twiddle_probes [8];
    twiddle_probes = '{0, 1, 2, 3, 256, 257, 510, 511};
    load_case("workload");
    power_on_reset();

    // Reset values and read/write behaviour
    check_core_reset_values();
    u_ahb.write(REG_CONTROL, 32'hFFFF_FFFF);
    u_ahb.check(REG_CONTROL, 32'h1);
    u_ahb.write(REG_CONTROL, 32'h0);
    u_ahb.check(REG_CONTROL, 32'h0);
    u_ahb.write(REG_CLIP, 32'hA5A5_1234);
    u_ahb.check(REG_CLIP, 32'h0000_1234);
    u_ahb.write(REG_SAT_COUNT, 32'h0000_1234);
    u_ahb.check(REG_SAT_COUNT, 32'h0);
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.check(REG_STATUS, 32'h0, ~(32'h1 << ACTIVE_MAP));
    for (int i = 0; i < 3; i++) begin
      logic [15:0] address;
      logic [31:0] previous;
      logic [31:0] unused;
      address = i == 0 ? REG_ID : i == 1 ? REG_REFUSAL : REG_SYMBOLS;
      u_ahb.read(address, previous);
      u_ahb.transfer(1'b1, address, 3'd2, 32'hFFFF_FFFF, unused, outcome0);
      note($sformatf("write to read-only 0x%04h: %s", address, outcome_name(outcome0)));
      if (outcome0 != OKAY && outcome0 != ERROR)
        fail($sformatf("write to read-only 0x%04h: %s", address, outcome_name(outcome0)));
      u_ahb.check(address, previous);
    end
    u_ahb.write(map_address(0), 32'h0012_3457);
    u_ahb.write(map_address(77), 32'h007F_FFFF);
    u_ahb.write(map_address(132), 32'h0055_AAAA);
    u_ahb.write(map_address(133), 32'h002A_5555);
    u_ahb.write(map_address(255), 32'h0000_0001);
    u_ahb.check(map_address(0), 32'h0012_3457);
    u_ahb.check(map_address(77), 32'h007F_FFFF);
    u_ahb.check(map_address(132), 32'h0055_AAAA);
    u_ahb.check(map_address(133), 32'h002A_5555);
    u_ahb.check(map_address(255), 32'h0000_0001);
    load_twiddles();
    foreach (twiddle_probes[i])
      u_ahb.check(TWIDDLE_BASE + 16'(4 * twiddle_probes[i]), twiddles[twiddle_probes[i]]);

    // Unmapped addresses
    unmapped = '{16'h0020, 16'h0024, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2800, 16'h2FFC, 16'h3000, 16'h8000,
                 16'hFFFC};
    foreach (unmapped[i]) begin
      u_ahb.expect_error(1'b0, unmapped[i]);
      u_ahb.expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.expect_error(1'b0, REG_CLIP, 32'h0, 3'(size));
      u_ahb.expect_error(1'b1, REG_CLIP, 32'h0000_0BAD, 3'(size));
    end
    u_ahb.expect_error(1'b1, REG_CLIP + 16'h2, 32'h0000_0BAD);
    u_ahb.expect_error(1'b0, REG_CLIP + 16'h1);
    u_ahb.expect_error(1'b1, map_address(0) + 16'h2, 32'h0);
    u_ahb.check(REG_CLIP, 32'h0000_1234);
    u_ahb.check(REG_CONTROL, 32'h0);
    u_ahb.check(map_address(0), 32'h0012_3457);

    // IDLE and BUSY, then pipelined transfers
    u_ahb.idle_transfer(2'b00, REG_CLIP);
    u_ahb.idle_transfer(2'b01, REG_CLIP);
    u_ahb.transfer_pair(1'b1, REG_CLIP, 32'h0000_1111, 1'b0, REG_CLIP, 32'h0, outcome0, outcome1, value);
    if (outcome0 != OKAY || outcome1 != OKAY || value !== 32'h0000_1111)
      fail($sformatf("pipelined write and read of CLIP: %s, %s, 0x%08h", outcome_name(outcome0),
                     outcome_name(outcome1), value));
    u_ahb.transfer_pair(1'b1, 16'h0020, 32'h0, 1'b0, REG_CLIP, 32'h0, outcome0, outcome1, value);
    if (outcome0 != ERROR || outcome1 != OKAY || value !== 32'h0000_1111)
      fail($sformatf("pipelined unmapped write and CLIP read: %s, %s, 0x%08h", outcome_name(outcome0),
                     outcome_name(outcome1), value));

    // TWIDDLE while ENABLE is 1
    u_ahb.write(REG_CONTROL, 32'h1);
    u_ahb.expect_error(1'b0, TWIDDLE_BASE + 16'(4 * 10));
    u_ahb.expect_error(1'b1, TWIDDLE_BASE + 16'(4 * 10), 32'h1234_5678);
    u_ahb.expect_error(1'b1, TWIDDLE_BASE + 16'(4 * 11), 32'h1234_5678);
    u_ahb.write(REG_CONTROL, 32'h0);
    u_ahb.check(TWIDDLE_BASE + 16'(4 * 10), twiddles[10]);
    u_ahb.check(TWIDDLE_BASE + 16'(4 * 11), twiddles[11]);

    // MAP and MAP_SWAP while the pending map is locked
    activate_map(job_map(0));
    write_map(job_map(0));
    u_ahb.write(REG_MAP_SWAP, 32'h1);
    u_ahb.expect_error(1'b0, map_address(3));
    u_ahb.expect_error(1'b1, map_address(3), 32'h0);
    poll_status(32'h3 << 4, SWAP_WAITING << 4, 0, 2000, "swap waiting for a boundary", status);
    u_ahb.expect_error(1'b1, map_address(3), 32'h0);
    u_ahb.expect_error(1'b1, REG_MAP_SWAP, 32'h1);
    u_ahb.check(map_address(3), maps[256 * job_map(0) + 3]);

    // TWIDDLE while BUSY, with ENABLE already cleared
    set_clip(job_clip(0));
    u_ahb.write(REG_CONTROL, 32'h1);
    enabled = 1;
    queue_symbol(0);
    wait_source_idle();
    poll_status(32'h1 << BUSY, 32'h1 << BUSY, 100, 5000, "BUSY", status);
    u_ahb.write(REG_CONTROL, 32'h0);
    enabled = 0;
    u_ahb.expect_error(1'b0, TWIDDLE_BASE + 16'(4 * 12));
    u_ahb.expect_error(1'b1, TWIDDLE_BASE + 16'(4 * 12), 32'h0BAD_0BAD);
    u_ahb.expect_error(1'b1, TWIDDLE_BASE + 16'(4 * 13), 32'h0BAD_0BAD);

    // The symbol in the engine finishes, the next one does not start
    queue_symbol(1);
    wait_symbols_done(1);
    poll_status(32'h1 << BUSY, 32'h0, 100, 5000, "BUSY low", status);
    u_ahb.check(TWIDDLE_BASE + 16'(4 * 12), twiddles[12]);
    u_ahb.check(TWIDDLE_BASE + 16'(4 * 13), twiddles[13]);
    wait_clk(3000);
    read_status(status);
    if (status[BUSY])
      fail("a symbol started with ENABLE cleared");
    u_ahb.check(REG_SYMBOLS, 32'h1);
    check_clipped_model("after the symbol finished with ENABLE cleared");

    // Any transfer during a core reset
    rst_n = 1'b0;
    u_sink.flush();
    wait_hclk(6);
    u_ahb.expect_error(1'b0, REG_ID);
    u_ahb.expect_error(1'b1, REG_CLIP, 32'h0000_2222);
    u_ahb.expect_error(1'b0, map_address(0));
    u_ahb.expect_error(1'b1, TWIDDLE_BASE, 32'h0);
    u_ahb.expect_error(1'b1, REG_MAP_SWAP, 32'h1);
    rst_n = 1'b1;
    forget_core_state();
    wait_core_ready();
    check_core_reset_values();
    u_ahb.check(TWIDDLE_BASE, twiddles[0]);
  endtask

  // Main

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("case=%s", case_option));
    hclk_phase_ns = 0.2 + real'(seed_state(seed, 5) % 2100) / 1000.0;
    u_ahb.trace = $test$plusargs("trace_ahb");
    u_source.trace = $test$plusargs("trace_stream");
    if (clk_period_ns < 0.1 || clk_period_ns > 100.0)
      abort_run($sformatf("period_ns %f out of range", clk_period_ns));
    rst_min_ns = 16.0 * clk_period_ns > 8.0 * HCLK_PERIOD_NS ? 16.0 * clk_period_ns : 8.0 * HCLK_PERIOD_NS;
    rst_min_ns += 0.05;
    hresetn_min_hclk = 8;
    while (real'(hresetn_min_hclk) * HCLK_PERIOD_NS < 4.0 * clk_period_ns)
      hresetn_min_hclk++;
    u_source.random_state = seed_state(seed, 1);
    u_sink.random_state = seed_state(seed, 2);
    note($sformatf("test %s, seed %0d, clk %0.4f ns, hclk %0.1f ns from %0.3f ns", test_name, seed, clk_period_ns,
                   HCLK_PERIOD_NS, hclk_phase_ns));
    note($sformatf("revision %0d, ID 0x%08h", REVISION, ID_VALUE));
    if (REVISION != 1 && REVISION != 2)
      abort_run($sformatf("revision %0d, the bench knows 1 and 2", REVISION));

    high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    fork
      forever begin
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
        #(clk_period_ns - high_ns);
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD_NS / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    case (test_name)
      "workload":     cycle_limit = 200000;
      "paced":        cycle_limit = 200000;
      "backpressure": cycle_limit = 160000;
      "allocations":  cycle_limit = 320000;
      "swap":         cycle_limit = 260000;
      "framing":      cycle_limit = 300000;
      "threshold":    cycle_limit = 200000;
      "core_reset":   cycle_limit = 200000;
      "ahb_reset":    cycle_limit = 160000;
      "both_resets":  cycle_limit = 360000;
      "errors":       cycle_limit = 160000;
      "case":         cycle_limit = 400000;
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
    start_run = 1;
  end

  // One process per run keeps each generated function small

  task automatic end_run();
    if (u_sink.outstanding() != 0)
      fail($sformatf("%0d symbols still outstanding at the end", u_sink.outstanding()));
    finish_run();
  endtask

  initial begin
    wait (start_run);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "paced") begin
      test_paced();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "allocations") begin
      test_allocations();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "swap") begin
      test_swap();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "framing") begin
      test_framing();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "threshold") begin
      test_threshold();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "both_resets") begin
      test_both_resets();
      end_run();
    end
  end

  // Any case, symbols back to back
  initial begin
    wait (start_run);
    if (test_name == "case") begin
      bring_up(case_option);
      for (int s = 0; s < case_symbols; s++)
        run_symbol(s);
      wait_symbols_done(case_symbols);
      check_and_clear_clipped($sformatf("after every symbol of case %s", case_name));
      end_run();
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "errors") begin
      test_errors();
      end_run();
    end
  end

endmodule
