// Unit test of the output reorder against a preloaded outgoing buffer
module tb_output_reorder;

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

  logic              symbol_written = 1'b0;
  logic              outgoing_free;
  logic [3:0]        read_ce;
  logic [3:0][7:0]   read_addr;
  logic [3:0][63:0]  read_data;
  logic              smp_valid;
  logic              smp_ready = 1'b0;
  logic [31:0]       smp_data;

  cfr_output_reorder u_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .port_reset     (core_reset),
    .test_enable    (test_enable),
    .symbol_written (symbol_written),
    .outgoing_free  (outgoing_free),
    .read_ce        (read_ce),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data)
  );

  // Outgoing buffer: four banks with one cycle of read latency
  logic [63:0] bank_memory [4][256];
  int bank_conflicts = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_ce[b]) begin
        read_data[b] <= bank_memory[b][read_addr[b]];
      end
    end
    if (!core_reset && $countones(read_ce) > 1) begin
      bank_conflicts++;
    end
  end

  // Reverse the five base-4 digits of a 10-bit number
  function automatic int reverse_digits(input int value);
    int result = 0;
    for (int digit = 0; digit < 5; digit++) begin
      result = result * 4 + value % 4;
      value = value / 4;
    end
    return result;
  endfunction

  function automatic logic [31:0] sample_value(input int symbol, input int t);
    return 32'(t * 32'h9E37_79B1) ^ 32'(symbol << 28) ^ 32'(t);
  endfunction

  // Port form of a stored sample: each rail's low SAMPLE_WIDTH bits moved to the top of 16
  function automatic logic [31:0] port_value(input logic [31:0] stored);
    logic [15:0] rail_i;
    logic [15:0] rail_q;
    rail_i = stored[31:16] << (16 - cfr_pkg::SAMPLE_WIDTH);
    rail_q = stored[15:0] << (16 - cfr_pkg::SAMPLE_WIDTH);
    return {rail_i, rail_q};
  endfunction

  // Place sample t where the IFFT leaves it
  task automatic preload(input int symbol, output bit bijective);
    int used [4][256][2];
    bijective = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        used[b][r][0] = 0;
        used[b][r][1] = 0;
      end
    end
    for (int t = 0; t < 2048; t++) begin
      int word;
      int group;
      int address;
      int bank;
      int row;
      int slot;
      word = reverse_digits(t % 1024);
      group = ((word >> 0) ^ (word >> 2) ^ (word >> 4) ^ (word >> 6) ^ (word >> 8)) & 1;
      address = word >> 1;
      bank = 2 * ((address >> 8) & 1) + group;
      row = address & 255;
      slot = t >> 10;
      if (slot == 0) begin
        bank_memory[bank][row][31:0] = sample_value(symbol, t);
      end else begin
        bank_memory[bank][row][63:32] = sample_value(symbol, t);
      end
      used[bank][row][slot]++;
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (used[b][r][0] != 1 || used[b][r][1] != 1) begin
          bijective = 1'b0;
        end
      end
    end
  endtask

  // Sink: ready pattern, transfers and the hold rule
  int ready_percent = 100;
  int received = 0;
  int mismatches = 0;
  int hold_violations = 0;
  int current_symbol = 0;
  int valid_gaps = 0;
  logic stalled = 1'b0;
  logic [31:0] stalled_data;

  always @(negedge clk) begin
    if (stalled && (!smp_valid || smp_data != stalled_data)) begin
      hold_violations++;
    end
    smp_ready = ($urandom_range(99) < ready_percent);
    if (!core_reset && smp_valid && smp_ready) begin
      if (smp_data != port_value(sample_value(current_symbol, received))) begin
        mismatches++;
        if (mismatches < 5) begin
          $display("  sample %0d: 0x%08h, expected 0x%08h", received, smp_data,
                   port_value(sample_value(current_symbol, received)));
        end
      end
      received++;
    end
    if (!core_reset && !smp_valid && received > 0 && received < 2048) begin
      valid_gaps++;
    end
    stalled = !core_reset && smp_valid && !smp_ready;
    stalled_data = smp_data;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_symbol();
    @(negedge clk);
    symbol_written = 1'b1;
    @(negedge clk);
    symbol_written = 1'b0;
  endtask

  bit bijective;
  int cycle_count;
  int free_at;
  int invalid_in_reset;

  // Read gate
  task automatic gate_checks();
    u_output.u_gate_check.u_read.summary();
    check(u_output.u_gate_check.u_read.wasted == 0, "read gate: no tick without a load");
    check(u_output.u_gate_check.u_read.missed == 0, "read gate: no load without a tick");
    check(u_output.u_gate_check.u_read.loads > 0
          && u_output.u_gate_check.u_read.loads < u_output.u_gate_check.u_read.edges,
          "read gate: checked on loading and idle edges");
    check(u_output.u_gate_check.u_read.scan_edges == 6 && u_output.u_gate_check.u_read.scan_ticks == 6,
          "read gate: on while the test enable is high");
  endtask

  initial begin
    cycles(5);
    core_reset = 1'b0;
    cycles(2);
    check(outgoing_free && !smp_valid, "idle after reset");

    // Test enable holds the read gate on
    test_enable = 1'b1;
    cycles(6);
    test_enable = 1'b0;

    // Full rate with the sink always ready
    preload(1, bijective);
    check(bijective, "bank, row and slot mapping covers every location once");
    current_symbol = 1;
    received = 0;
    valid_gaps = 0;
    write_symbol();
    check(!outgoing_free, "outgoing buffer busy after a symbol is written");
    cycle_count = 0;
    free_at = 0;
    while (received < 2048 && cycle_count < 5000) begin
      @(negedge clk);
      cycle_count++;
      if (outgoing_free && free_at == 0) begin
        free_at = cycle_count;
      end
    end
    check(received == 2048 && mismatches == 0, "2048 samples in time order");
    check(cycle_count <= 2048 + 8 && valid_gaps == 0, "one sample per cycle");
    check(free_at > 0 && free_at <= cycle_count, "outgoing free once the last sample is read");
    $display("  full rate: %0d cycles, free after %0d", cycle_count, free_at);
    cycles(5);
    check(!smp_valid, "no sample after the symbol");

    // Random back-pressure
    preload(2, bijective);
    current_symbol = 2;
    received = 0;
    ready_percent = 40;
    write_symbol();
    cycle_count = 0;
    while (received < 2048 && cycle_count < 20000) begin
      @(negedge clk);
      cycle_count++;
    end
    check(received == 2048 && mismatches == 0, "2048 samples in order under back-pressure");
    check(hold_violations == 0, "valid and data held while the sink stalls");
    check(outgoing_free, "outgoing free after back-pressure run");

    // Sink not ready: the first sample waits
    preload(3, bijective);
    current_symbol = 3;
    received = 0;
    ready_percent = 0;
    write_symbol();
    cycles(20);
    check(!outgoing_free && smp_valid && received == 0, "sample waits for the sink");

    // Core reset in mid-readout: the symbol is lost
    ready_percent = 70;
    while (received < 500) begin
      @(negedge clk);
    end
    core_reset = 1'b1;
    invalid_in_reset = 0;
    repeat (16) begin
      @(negedge clk);
      invalid_in_reset += int'(!smp_valid);
    end
    check(invalid_in_reset >= 15, "smp_valid low during core reset");
    core_reset = 1'b0;
    cycles(2);
    check(outgoing_free && !smp_valid, "symbol lost at core reset");
    cycles(10);
    check(!smp_valid, "nothing streams after the reset");

    // Next symbol after the reset starts at t = 0
    preload(4, bijective);
    current_symbol = 4;
    received = 0;
    ready_percent = 100;
    write_symbol();
    cycle_count = 0;
    while (received < 2048 && cycle_count < 5000) begin
      @(negedge clk);
      cycle_count++;
    end
    check(received == 2048 && mismatches == 0, "symbol after reset complete and in order");
    check(bank_conflicts == 0, "at most one bank read a cycle");

    cycles(5);
    gate_checks();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40_000_000;
    $display("FAIL watchdog");
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
