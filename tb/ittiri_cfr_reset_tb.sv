// Ittiri-CFR testbench of resets: short core-reset pulses, CLIPPED through an AHB reset alone and a
// core reset of minimum length, restarts from any point of a symbol, and the stream handshakes while
// the core reset acts
`timescale 1ns/1ps
module ittiri_cfr_reset_tb;
  import cfr_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SHORT_PULSE_NS = 1.0;
  localparam logic [31:0] CLIP_WRITTEN = 32'h0000_1357;
  localparam real PI = 3.14159265358979323846;

  // The one-RB user's first IFFT output has an RMS level of about 111 (specification, Operating
  // point), so at 64 its clip passes limit samples in every symbol, and CLIPPED is set
  localparam logic [31:0] CLIP_LIMITING = 32'h0000_0040;

  // One user of one RB at RB 0: QPSK, evm 16, power 128
  localparam logic [31:0] USER_ENTRY = 32'h0040_0801;

  string test_name = "short_reset";
  int seed = 1;
  real clk_period_ns = 0.9434;
  real hclk_phase_ns = 0.613;
  real rst_min_ns;
  real rst_exact_ns;
  int hresetn_min_hclk;
  longint cycle_limit = 200000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // Design under test
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic        sym_first = 1'b0;
  logic [63:0] sym_data = '0;
  logic        smp_valid;
  logic        smp_ready = 1'b1;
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

  // Stream events
  longint last_beat_cycle = -1;
  longint first_sample_cycle = -1;
  int samples_seen = 0;

  always @(posedge clk) begin
    if (sym_valid && sym_ready && !sym_first)
      last_beat_cycle <= clk_cycles;
    if (smp_valid && smp_ready) begin
      if (samples_seen == 0)
        first_sample_cycle <= clk_cycles;
      samples_seen <= samples_seen + 1;
    end
  end

  // Stream handshakes at the clk edges at which the core reset acts, from the third after rst_n
  // falls to the fifth after it rises
  bit in_core_reset = 0;
  int edges_in_reset = 0;
  int ready_in_reset = 0;
  int valid_in_reset = 0;

  always @(posedge clk) begin
    if (in_core_reset) begin
      edges_in_reset++;
      ready_in_reset += int'(sym_ready);
      valid_in_reset += int'(smp_valid);
    end
  end

  // Sink paced at random while paced_sink is set
  bit paced_sink = 0;
  int unsigned sink_state = 32'h1234_5678;

  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    if (paced_sink) begin
      sink_state = next_random(sink_state);
      smp_ready = sink_state[9:8] == 2'b00;
    end else begin
      smp_ready = 1'b1;
    end
  end

  // Run end
  bit finished = 0;
  bit never = 0;

  task automatic finish_run();
    if (finished)
      wait (never);
    finished = 1;
    note($sformatf("summary: test %s, seed %0d, %0d clk cycles, %0d AHB transfers, %0d ERROR responses",
                   test_name, seed, clk_cycles, u_ahb.transfers, u_ahb.error_responses));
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

  always @(posedge clk)
    if (clk_cycles > cycle_limit)
      abort_run($sformatf("watchdog: %0d clk cycles", cycle_limit));

  // Resets

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(12);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    #(0.37);
    rst_n = 1'b1;
    wait_clk(8);
    wait_hclk(4);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // hresetn of minimum length, driven like every other hclk input; returns in the drive slot after
  // the edge that follows its rise
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    wait_hclk(hresetn_min_hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
  endtask

  // Revision and CLIPPED

  int revision = 0;

  // Revision 2 reads ID as 0x43465202 and has CLIPPED at STATUS bit 13; revision 1 reads bit 13 as zero
  task automatic read_revision();
    logic [31:0] id;
    u_ahb.read(REG_ID, id);
    case (id)
      32'h4346_5201: revision = 1;
      32'h4346_5202: revision = 2;
      default: fail($sformatf("ID 0x%08h is neither revision's", id));
    endcase
    if (id !== ID_VALUE)
      fail($sformatf("ID 0x%08h, expected 0x%08h", id, ID_VALUE));
  endtask

  function automatic void judge_clipped(input logic [31:0] status, input bit set, input string when);
    logic expected;
    expected = revision == 2 && set;
    if (status[CLIPPED] !== expected)
      fail($sformatf("STATUS 0x%08h %s: CLIPPED %b, expected %b in revision %0d", status, when, status[CLIPPED],
                     expected, revision));
  endfunction

  task automatic check_clipped(input bit set, input string when);
    logic [31:0] status;
    u_ahb.read(REG_STATUS, status);
    judge_clipped(status, set, when);
  endtask

  // Reads STATUS until the AHB side serves it, about 10 ns after rst_n rises. The core reset has
  // cleared CLIPPED by the first read served.
  task automatic wait_ahb_sees_core(input string reset_name);
    logic [31:0] rdata;
    int outcome;
    for (int attempt = 0; attempt < 12; attempt++) begin
      u_ahb.transfer(1'b0, REG_STATUS, 3'd2, 32'h0, rdata, outcome);
      if (outcome == OKAY) begin
        judge_clipped(rdata, 1'b0, {"in the first access after ", reset_name});
        u_ahb.read(REG_ID, rdata);
        if (rdata !== ID_VALUE)
          fail($sformatf("ID read after %s: 0x%08h", reset_name, rdata));
        return;
      end
      if (outcome != ERROR)
        fail($sformatf("STATUS read after %s: %s", reset_name, outcome_name(outcome)));
    end
    fail($sformatf("AHB side still refuses transfers 12 attempts after %s", reset_name));
  endtask

  // Short core reset during a write

  // The transfer starts in the drive slot after an hclk edge, and rst_n falls offset hclk
  // cycles and phase ns later. Whatever the response, the reset leaves CLIP at its reset value.
  task automatic short_reset_during_write(input int offset, input real phase);
    logic [31:0] rdata;
    int outcome;
    string reset_name;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    u_ahb.claim_slot();
    fork
      u_ahb.transfer(1'b1, REG_CLIP, 3'd2, CLIP_WRITTEN, rdata, outcome);
      begin
        wait_hclk(offset);
        #(phase);
        core_reset_pulse(SHORT_PULSE_NS);
      end
    join
    if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("short core reset %0d hclk + %0.2f ns into a CLIP write: %s", offset, phase,
                     outcome_name(outcome)));
    reset_name = $sformatf("a short core reset %0d hclk + %0.2f ns into a CLIP write", offset, phase);
    wait_ahb_sees_core(reset_name);
    u_ahb.read(REG_CLIP, rdata);
    if (rdata !== 32'h0000_FFFF)
      fail($sformatf("short core reset %0d hclk + %0.2f ns into a CLIP write (%s): CLIP 0x%08h, not 0x0000FFFF",
                     offset, phase, outcome_name(outcome), rdata));
  endtask

  // rst_n is low for about one clk cycle, far below the minimum length, so that the core reset
  // ends while the AHB side still holds the request up. The request rises on the second hclk
  // edge of the transfer, so from offset 2 on the reset starts with it up. A reset that starts
  // before the request rises can let the write land after it and still answer ERROR, which the
  // minimum length rules out, so those offsets are not judged.
  task automatic test_short_reset();
    int unsigned state;
    real phase;
    power_on_reset();
    read_revision();
    check_clipped(1'b0, "after the power-on reset");
    state = seed_state(seed, 3);
    for (int offset = 2; offset < 5; offset++) begin
      for (int step = 0; step < 8; step++) begin
        state = next_random(state);
        phase = 0.3 * real'(step) + real'(state % 300) / 1000.0;
        short_reset_during_write(offset, phase);
      end
    end
  endtask

  // Restart after a core reset

  // The table as the specification gives it, so that the clip passes see known samples
  task automatic load_twiddles();
    int re;
    int im;
    for (int m = 0; m < 512; m++) begin
      re = $rtoi($floor($cos(2.0 * PI * real'(m) / 2048.0) * 16384.0 + 0.5));
      im = $rtoi($floor(-$sin(2.0 * PI * real'(m) / 2048.0) * 16384.0 + 0.5));
      u_ahb.write(TWIDDLE_BASE + 16'(4 * m), {re[15:0], im[15:0]});
    end
  endtask

  task automatic write_map();
    u_ahb.write(MAP_BASE, USER_ENTRY);
    for (int rb = 1; rb < 133; rb++)
      u_ahb.write(MAP_BASE + 16'(4 * rb), 32'h0);
  endtask

  // The first beat waits in the input register until the swap has passed its check
  task automatic send_symbol();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    sym_valid = 1'b1;
    sym_first = 1'b1;
    sym_data = 64'h0706_0504_0302_0100;
    do @(posedge clk); while (!sym_ready);
    #(DRIVE_DELAY_NS);
    sym_first = 1'b0;
    sym_data = 64'h0F0E_0D0C_0B0A_0908;
    do @(posedge clk); while (!sym_ready);
    #(DRIVE_DELAY_NS);
    sym_valid = 1'b0;
  endtask

  // Map 1 is written once and kept over core resets, which leave it pending
  task automatic start_symbol(input bit bring_up);
    last_beat_cycle = -1;
    first_sample_cycle = -1;
    samples_seen = 0;
    if (bring_up) begin
      u_ahb.write(REG_CLIP, CLIP_LIMITING);
      u_ahb.write(REG_CONTROL, 32'h1);
      u_ahb.write(REG_MAP_SWAP, 32'h1);
    end
    send_symbol();
  endtask

  task automatic measure_latency(output longint latency);
    longint start;
    start = clk_cycles;
    while (first_sample_cycle < 0) begin
      @(posedge clk);
      if (clk_cycles - start > 40000) begin
        abort_run("no output sample within 40,000 clk cycles of the last beat");
        return;
      end
    end
    latency = first_sample_cycle - last_beat_cycle;
  endtask

  // The core is reset at points spread over a one-RB symbol and after it, then brought up again
  // to send the same symbol. Its latency must equal the one after power-on, which holds only if
  // the engine is idle from the reset on. Every symbol clips, so CLIPPED is set before each reset
  // and must read 0 in the first access after it.
  task automatic test_restart();
    longint reference;
    longint latency;
    longint point;
    power_on_reset();
    read_revision();
    check_clipped(1'b0, "after the power-on reset");
    load_twiddles();
    write_map();
    start_symbol(1'b1);
    measure_latency(reference);
    wait (samples_seen == SYMBOL_SAMPLES);
    note($sformatf("one-RB symbol after power-on: %0d clk cycles from the last beat to the first sample", reference));
    check_clipped(1'b1, "after the first symbol, whose clip passes limit samples");

    // Reset points from the last beat to well after the last sample
    for (int k = 0; k <= 15; k++) begin
      start_symbol(1'b0);
      point = reference * k / 14;
      wait_clk(int'(point));
      core_reset_pulse(rst_min_ns);
      wait_ahb_sees_core($sformatf("a core reset %0d clk cycles after a last beat", point));
      start_symbol(1'b1);
      measure_latency(latency);
      if (latency != reference)
        fail($sformatf("core reset %0d clk cycles after a last beat: next latency %0d clk cycles, %0d after power-on",
                       point, latency, reference));
      wait (samples_seen == SYMBOL_SAMPLES);
      wait_clk(20);
      check_clipped(1'b1, $sformatf("after the symbol that followed the core reset at %0d clk cycles", point));
    end
  endtask

  // Stream ports during a core reset

  // rst_n falls at a random point between two clk edges and is held for the minimum length. The
  // window of edges at which the core reset acts is judged by the monitor above.
  task automatic port_reset_pulse(input int unsigned state, input string when);
    int ready_before;
    int valid_before;
    ready_before = ready_in_reset;
    valid_before = valid_in_reset;
    @(posedge clk);
    #(0.05 + real'(state % 800) / 1000.0 * (clk_period_ns - 0.1));
    rst_n = 1'b0;
    fork
      begin
        #(rst_min_ns);
        rst_n = 1'b1;
      end
      begin
        wait_clk(2);
        #(DRIVE_DELAY_NS);
        in_core_reset = 1;
      end
    join
    wait_clk(5);
    #(DRIVE_DELAY_NS);
    in_core_reset = 0;
    if (ready_in_reset != ready_before)
      fail($sformatf("core reset %s: sym_ready high at %0d clk edges at which the core reset acts", when,
                     ready_in_reset - ready_before));
    if (valid_in_reset != valid_before)
      fail($sformatf("core reset %s: smp_valid high at %0d clk edges at which the core reset acts", when,
                     valid_in_reset - valid_before));
  endtask

  // A first beat presented just after the second clk edge after rst_n falls must wait at the port
  // through the reset, so its symbol is processed once the core is brought up again.
  task automatic reset_with_first_beat(input int unsigned state, input int index);
    string when;
    longint start;
    when = $sformatf("%0d with the engine idle", index);
    samples_seen = 0;
    fork
      begin
        port_reset_pulse(state, when);
        wait_ahb_sees_core($sformatf("core reset %s", when));
        u_ahb.write(REG_CLIP, CLIP_LIMITING);
        u_ahb.write(REG_CONTROL, 32'h1);
        u_ahb.write(REG_MAP_SWAP, 32'h1);
      end
      begin
        wait (rst_n == 1'b0);
        wait_clk(2);
        #(DRIVE_DELAY_NS);
        sym_valid = 1'b1;
        sym_first = 1'b1;
        sym_data = 64'h0706_0504_0302_0100;
        do @(posedge clk); while (!sym_ready);
        #(DRIVE_DELAY_NS);
        sym_first = 1'b0;
        sym_data = 64'h0F0E_0D0C_0B0A_0908;
        do @(posedge clk); while (!sym_ready);
        #(DRIVE_DELAY_NS);
        sym_valid = 1'b0;
      end
    join
    start = clk_cycles;
    while (samples_seen < SYMBOL_SAMPLES && clk_cycles - start < 60000)
      @(posedge clk);
    if (samples_seen != SYMBOL_SAMPLES)
      fail($sformatf("core reset %s: %0d samples of the symbol whose first beat was offered at the second clk edge, expected %0d",
                     when, samples_seen, SYMBOL_SAMPLES));
  endtask

  // The core is reset while a paced sink reads a symbol out, then brought up again
  task automatic reset_in_readout(input int unsigned state, input int index);
    string when;
    when = $sformatf("%0d in a paced readout", index);
    samples_seen = 0;
    paced_sink = 1;
    send_symbol();
    wait (samples_seen == 1 + int'(state % 1500));
    port_reset_pulse(next_random(state), when);
    paced_sink = 0;
    wait_ahb_sees_core($sformatf("core reset %s", when));
    u_ahb.write(REG_CLIP, CLIP_LIMITING);
    u_ahb.write(REG_CONTROL, 32'h1);
    u_ahb.write(REG_MAP_SWAP, 32'h1);
  endtask

  task automatic test_ports();
    int unsigned state;
    power_on_reset();
    read_revision();
    load_twiddles();
    write_map();
    start_symbol(1'b1);
    wait (samples_seen == SYMBOL_SAMPLES);
    state = seed_state(seed, 7);
    for (int index = 0; index < 12; index++) begin
      state = next_random(state);
      wait_clk(3 + int'(state % 40));
      state = next_random(state);
      if (index % 2 == 0)
        reset_with_first_beat(state, index);
      else
        reset_in_readout(state, index);
    end
    note($sformatf("%0d core resets, %0d clk edges judged in reset: sym_ready high at %0d, smp_valid high at %0d",
                   12, edges_in_reset, ready_in_reset, valid_in_reset));
  endtask

  // CLIPPED through each reset alone

  // Ends the short-reset run, whose pulses leave CLIPPED clear. A clipping symbol sets it; an AHB
  // reset alone of minimum length must leave it, and a core reset of exactly the minimum length,
  // once the engine is idle, must clear it. The first transfer after hresetn rises is served, so
  // the read that follows the AHB reset is taken on the first edge after it.
  task automatic test_clipped_resets();
    load_twiddles();
    write_map();
    start_symbol(1'b1);
    wait (samples_seen == SYMBOL_SAMPLES);
    wait_clk(20);
    check_clipped(1'b1, "after a symbol whose clip passes limit samples");
    ahb_reset_pulse();
    u_ahb.claim_slot();
    check_clipped(1'b1, $sformatf("in the first access after an AHB reset alone of %0d hclk cycles", hresetn_min_hclk));
    core_reset_pulse(rst_exact_ns);
    wait_ahb_sees_core($sformatf("a core reset of exactly the minimum length, %0.2f ns", rst_exact_ns));
  endtask

  // Main

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    hclk_phase_ns = 0.2 + real'(seed_state(seed, 5) % 2100) / 1000.0;
    u_ahb.trace = $test$plusargs("trace_ahb");
    if (clk_period_ns < 0.1 || clk_period_ns > 100.0)
      abort_run($sformatf("period_ns %f out of range", clk_period_ns));
    rst_exact_ns = 16.0 * clk_period_ns > 8.0 * HCLK_PERIOD_NS ? 16.0 * clk_period_ns : 8.0 * HCLK_PERIOD_NS;
    rst_min_ns = rst_exact_ns + 0.05;
    hresetn_min_hclk = 8;
    while (real'(hresetn_min_hclk) * HCLK_PERIOD_NS < 4.0 * clk_period_ns)
      hresetn_min_hclk++;
    note($sformatf("test %s, seed %0d, clk %0.4f ns, hclk %0.1f ns from %0.3f ns", test_name, seed, clk_period_ns,
                   HCLK_PERIOD_NS, hclk_phase_ns));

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
      "short_reset": begin
        cycle_limit = 80000;
        test_short_reset();
        test_clipped_resets();
      end
      "restart": begin
        cycle_limit = 800000;
        test_restart();
      end
      "ports": begin
        cycle_limit = 700000;
        test_ports();
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
