// Unit test of the input stage framing
module tb_input_stage;

  import cfr_pkg::*;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic test_enable = 1'b0;
  int passed = 0;
  int failed = 0;

  always #472 clk = ~clk;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  logic              sym_valid = 1'b0;
  logic              sym_ready;
  logic              sym_first = 1'b0;
  logic [63:0]       sym_data = '0;
  logic              map_active = 1'b0;
  logic              active_map = 1'b0;
  logic              swap_waiting = 1'b0;
  map_table_t [1:0]  map_tables;
  logic              swap_taken;
  logic [1:0]        map_in_use_input;
  logic              short_symbol;
  logic              long_symbol;
  logic [1:0]        incoming_ce;
  logic [1:0]        incoming_we;
  logic [1:0][7:0]   incoming_addr;
  logic [1:0][63:0]  incoming_wdata;
  logic              symbol_available;
  logic              symbol_buffer;
  logic              symbol_map;
  logic [7:0]        symbol_beats;
  logic              symbol_start = 1'b0;
  logic              symbol_release = 1'b0;

  cfr_input_stage u_input (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_reset       (core_reset),
    .test_enable      (test_enable),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_first        (sym_first),
    .sym_data         (sym_data),
    .map_active       (map_active),
    .active_map       (active_map),
    .swap_waiting     (swap_waiting),
    .map_tables       (map_tables),
    .swap_taken       (swap_taken),
    .map_in_use_input (map_in_use_input),
    .short_symbol     (short_symbol),
    .long_symbol      (long_symbol),
    .incoming_ce      (incoming_ce),
    .incoming_we      (incoming_we),
    .incoming_addr    (incoming_addr),
    .incoming_wdata   (incoming_wdata),
    .symbol_available (symbol_available),
    .symbol_buffer    (symbol_buffer),
    .symbol_map       (symbol_map),
    .symbol_beats     (symbol_beats),
    .symbol_start     (symbol_start),
    .symbol_release   (symbol_release)
  );

  // Incoming buffers and event counters
  logic [63:0] buffer [2][256];
  int writes [2];
  int short_count = 0;
  int long_count = 0;
  int swap_count = 0;
  bit swap_respond = 1'b1;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!core_reset && incoming_ce[b] && incoming_we[b]) begin
        buffer[b][incoming_addr[b]] <= incoming_wdata[b];
        writes[b]++;
      end
    end
    if (!core_reset) begin
      short_count += int'(short_symbol);
      long_count += int'(long_symbol);
      swap_count += int'(swap_taken);
    end
  end

  // Register file's side of the swap
  always @(posedge clk) begin
    if (swap_taken && swap_respond) begin
      active_map <= ~active_map;
      swap_waiting <= 1'b0;
    end
  end

  function automatic logic [63:0] beat_value(input int symbol, input int beat);
    return {8'(symbol), 8'(beat), 48'h5A5A_0000_0000 + 48'(symbol * 1000 + beat)};
  endfunction

  task automatic send(input bit first, input logic [63:0] data);
    @(negedge clk);
    sym_valid = 1'b1;
    sym_first = first;
    sym_data = data;
    while (!sym_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic stop();
    @(negedge clk);
    sym_valid = 1'b0;
    sym_first = 1'b0;
  endtask

  task automatic send_symbol(input int symbol, input int beats);
    for (int i = 0; i < beats; i++) begin
      send(i == 0, beat_value(symbol, i));
    end
    stop();
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    symbol_start = 1'b1;
    @(negedge clk);
    symbol_start = 1'b0;
  endtask

  task automatic pulse_release();
    @(negedge clk);
    symbol_release = 1'b1;
    @(negedge clk);
    symbol_release = 1'b0;
  endtask

  task automatic expect_symbol(input int buffer_index, input int map, input int beats, input string name);
    check(symbol_available && symbol_buffer == 1'(buffer_index) && symbol_map == 1'(map)
          && symbol_beats == 8'(beats), name);
    if (!(symbol_available && symbol_buffer == 1'(buffer_index) && symbol_map == 1'(map)
          && symbol_beats == 8'(beats))) begin
      $display("  available %0d buffer %0d map %0d beats %0d", symbol_available, symbol_buffer, symbol_map,
               symbol_beats);
    end
  endtask

  task automatic expect_contents(input int buffer_index, input int symbol, input int beats, input string name);
    bit good = 1'b1;
    for (int i = 0; i < beats; i++) begin
      if (buffer[buffer_index][i] != beat_value(symbol, i)) begin
        good = 1'b0;
      end
    end
    check(good, name);
  endtask

  int writes_before;
  int ready_low;
  time start_time;

  // Write gate
  task automatic gate_checks();
    u_input.u_gate_check.u_write.summary();
    check(u_input.u_gate_check.u_write.wasted == 0, "write gate: no tick without a load");
    check(u_input.u_gate_check.u_write.missed == 0, "write gate: no load without a tick");
    check(u_input.u_gate_check.u_write.loads > 0
          && u_input.u_gate_check.u_write.loads < u_input.u_gate_check.u_write.edges,
          "write gate: checked on loading and idle edges");
    check(u_input.u_gate_check.u_write.scan_edges == 6 && u_input.u_gate_check.u_write.scan_ticks == 6,
          "write gate: on while the test enable is high");
  endtask

  initial begin
    map_tables = '0;
    map_tables[0].rb_total = 8'd10;
    map_tables[1].rb_total = 8'd3;
    writes[0] = 0;
    writes[1] = 0;

    // Ready low during reset
    ready_low = 0;
    repeat (10) begin
      @(negedge clk);
      ready_low += int'(!sym_ready);
    end
    check(ready_low == 10, "sym_ready low during core reset");
    core_reset = 1'b0;
    cycles(2);
    check(sym_ready, "sym_ready high after reset");

    // Test enable holds the write gate on
    test_enable = 1'b1;
    cycles(6);
    test_enable = 1'b0;

    // No map active: the first beat waits in the input register, the rest at the port
    fork
      send_symbol(1, 15);
      begin
        cycles(2);
        ready_low = 0;
        repeat (20) begin
          @(negedge clk);
          ready_low += int'(!sym_ready);
        end
        check(ready_low == 20 && writes[0] == 0 && writes[1] == 0, "no map active: held, sym_ready low");
        map_active = 1'b1;
      end
    join
    cycles(3);
    check(map_in_use_input == 2'b01, "symbol opens once a map is active");
    expect_symbol(0, 0, 15, "15-beat symbol complete in buffer 0");
    expect_contents(0, 1, 15, "symbol 1 stored at words 0 to 14");

    // Second symbol back to back, map 1 of 3 RBs (4.5 beats, rounded up)
    active_map = 1'b1;
    start_time = $time;
    send_symbol(2, 5);
    check(($time - start_time) / 944 <= 8, "five beats at full rate");
    cycles(3);
    check(writes[1] == 5 && map_in_use_input == 2'b11, "symbol 2 in buffer 1 with map 1");
    expect_symbol(0, 0, 15, "oldest symbol presented first");

    // No free buffer: the next first beat waits until a release, the rest at the port
    writes_before = writes[0] + writes[1];
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          send(i == 0, beat_value(3, i));
        end
        stop();
      end
      begin
        cycles(10);
        check(!sym_ready && writes[0] + writes[1] == writes_before, "no free buffer: held, sym_ready low");
        pulse_start();
        expect_symbol(1, 1, 5, "buffer 1 presented after buffer 0 is taken");
        cycles(5);
        check(!sym_ready && writes[0] + writes[1] == writes_before, "processing buffer is not free");
        pulse_release();
      end
    join
    cycles(3);
    check(writes[0] == 15 + 4, "symbol 3 opens in the released buffer");

    // Short symbol: a first beat after 4 of 5 beats
    pulse_start();
    pulse_release();
    send(1'b1, beat_value(4, 0));
    stop();
    cycles(3);
    check(short_count == 1, "SHORT_SYMBOL pulse");
    expect_symbol(0, 1, 4, "short symbol presented with 4 beats");
    expect_contents(0, 3, 4, "short symbol stored");

    // Long symbol: three extra beats are dropped and flagged
    for (int i = 1; i < 8; i++) begin
      send(1'b0, beat_value(4, i));
    end
    stop();
    cycles(3);
    check(long_count == 3, "LONG_SYMBOL pulse for each extra beat");
    check(writes[1] == 5 + 5, "extra beats not stored");
    expect_contents(1, 4, 5, "long symbol's first five beats stored");

    // Swap at the symbol boundary: map 0 of 10 RBs was waiting
    pulse_start();
    pulse_release();
    pulse_start();
    pulse_release();
    check(map_in_use_input == 2'b00 && !symbol_available, "both buffers free");
    active_map = 1'b1;
    swap_waiting = 1'b1;
    swap_count = 0;
    send_symbol(5, 15);
    cycles(3);
    check(swap_count == 1 && active_map == 1'b0 && !swap_waiting, "swap_taken once at the first beat");
    expect_symbol(0, 0, 15, "symbol tagged with the waiting map");
    check(map_in_use_input == 2'b01, "map in use follows the tag");

    // A symbol of all 133 RBs takes 200 beats
    map_tables[1].rb_total = 8'd133;
    active_map = 1'b1;
    send_symbol(6, 200);
    cycles(3);
    check(writes[1] == 10 + 200 && map_in_use_input == 2'b11, "200 beats stored");
    pulse_start();
    expect_symbol(1, 1, 200, "200-beat symbol");
    expect_contents(1, 6, 200, "200-beat contents");

    // Core reset in mid-symbol: the open symbol is lost, then beats are dropped until a first
    pulse_release();
    pulse_release();
    send(1'b1, beat_value(7, 0));
    send(1'b0, beat_value(7, 1));
    stop();
    core_reset = 1'b1;
    cycles(4);
    check(!sym_ready, "sym_ready low in core reset");
    core_reset = 1'b0;
    cycles(2);
    check(map_in_use_input == 2'b00 && !symbol_available, "open symbol lost at core reset");
    long_count = 0;
    writes_before = writes[0] + writes[1];
    for (int i = 2; i < 6; i++) begin
      send(1'b0, beat_value(7, i));
    end
    stop();
    cycles(2);
    check(writes[0] + writes[1] == writes_before && long_count == 0, "beats after reset dropped silently");
    send_symbol(8, 200);
    cycles(3);
    expect_symbol(0, 1, 200, "first symbol after reset in buffer 0");
    expect_contents(0, 8, 200, "first symbol after reset stored");

    cycles(2);
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL watchdog");
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
