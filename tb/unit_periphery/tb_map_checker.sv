// Unit test of the map swap check, driving the register file's mailbox directly
module tb_map_checker;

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

  logic        request = 1'b0;
  logic [15:0] request_address = '0;
  logic        request_write = 1'b0;
  logic [31:0] request_data = '0;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        error;

  logic        swap_taken = 1'b0;
  logic [1:0]  map_in_use = '0;

  logic [1:0]        map_ce;
  logic [1:0]        map_we;
  logic [1:0][7:0]   map_addr;
  logic [1:0][31:0]  map_wdata;
  logic [1:0][31:0]  map_rdata;
  logic              twiddle_ce;
  logic              twiddle_we;
  logic [7:0]        twiddle_addr;
  logic [63:0]       twiddle_wdata;
  logic [63:0]       twiddle_rdata;
  logic              control_enable;
  logic [15:0]       clip_threshold;
  map_table_t [1:0]  map_tables;
  logic              map_active;
  logic              active_map;
  logic              swap_waiting;

  cfr_registers u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (test_enable),
    .mailbox_request     (request),
    .mailbox_address     (request_address),
    .mailbox_write       (request_write),
    .mailbox_write_data  (request_data),
    .mailbox_acknowledge (acknowledge),
    .mailbox_read_data   (read_data),
    .mailbox_error       (error),
    .map_ce              (map_ce),
    .map_we              (map_we),
    .map_addr            (map_addr),
    .map_wdata           (map_wdata),
    .map_rdata           (map_rdata),
    .twiddle_ce          (twiddle_ce),
    .twiddle_we          (twiddle_we),
    .twiddle_addr        (twiddle_addr),
    .twiddle_wdata       (twiddle_wdata),
    .twiddle_rdata       (twiddle_rdata),
    .control_enable      (control_enable),
    .clip_threshold      (clip_threshold),
    .map_tables          (map_tables),
    .map_active          (map_active),
    .active_map          (active_map),
    .swap_waiting        (swap_waiting),
    .swap_taken          (swap_taken),
    .map_in_use          (map_in_use),
    .engine_busy         (1'b0),
    .short_symbol        (1'b0),
    .long_symbol         (1'b0),
    .saturation_events   (3'd0),
    .symbol_done         (1'b0),
    .lane_over           (4'd0),
    .lane_issue          (ISSUE_NONE),
    .lane_result         (RESULT_MULTIPLY)
  );

  for (genvar m = 0; m < 2; m++) begin : g_map
    cfr_sram_256x32 u_user_map (
      .clk   (clk),
      .ce    (map_ce[m]),
      .we    (map_we[m]),
      .addr  (map_addr[m]),
      .wdata (map_wdata[m]),
      .rdata (map_rdata[m])
    );
  end

  cfr_sram_256x64 u_twiddle (
    .clk   (clk),
    .ce    (twiddle_ce),
    .we    (twiddle_we),
    .addr  (twiddle_addr),
    .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

  // Cycles spent checking, and accesses to both maps at once
  int checking_cycles = 0;
  int double_access = 0;
  always @(posedge clk) begin
    if (u_regs.swap_state == 2'd1) begin
      checking_cycles++;
    end
    if (!core_reset && map_ce == 2'b11) begin
      double_access++;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit result_error);
    @(negedge clk);
    request_address = address;
    request_write = write;
    request_data = data;
    request = 1'b1;
    while (!acknowledge) begin
      @(negedge clk);
    end
    result = read_data;
    result_error = error;
    request = 1'b0;
    while (acknowledge) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output bit result_error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, result_error);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit result_error);
    access(1'b0, address, 32'd0, data, result_error);
  endtask

  // Map image built by the bench, then written to the pending map
  logic [31:0] image [133];

  function automatic logic [31:0] entry(input int user, input int modulation, input int evm, input int power);
    return 32'(1 | (user << 1) | (modulation << 5) | (evm << 7) | (power << 15));
  endfunction

  task automatic clear_image();
    for (int i = 0; i < 133; i++) begin
      image[i] = 32'hFF80_0000;
    end
  endtask

  task automatic fill(input int first, input int count, input int user, input int modulation,
                      input int evm, input int power);
    for (int i = first; i < first + count; i++) begin
      image[i] = entry(user, modulation, evm, power);
    end
  endtask

  task automatic load_image(output bit any_error);
    bit result_error;
    any_error = 1'b0;
    for (int i = 0; i < 133; i++) begin
      write_register(16'(16'h1000 + 4 * i), image[i], result_error);
      any_error |= result_error;
    end
  endtask

  task automatic request_swap(output bit result_error);
    write_register(16'h0010, 32'd1, result_error);
  endtask

  task automatic wait_check();
    repeat (3) @(negedge clk);
    while (u_regs.swap_state == 2'd1) begin
      @(negedge clk);
    end
  endtask

  task automatic refused_case(input logic [3:0] expected, input string name);
    bit result_error;
    logic [31:0] status;
    logic [31:0] reason;
    logic previous_map;
    previous_map = active_map;
    load_image(result_error);
    check(!result_error, {name, ": map written"});
    request_swap(result_error);
    check(!result_error, {name, ": swap accepted for checking"});
    wait_check();
    read_register(16'h0014, reason, result_error);
    check(reason == 32'(expected), {name, ": REFUSAL"});
    if (reason != 32'(expected)) begin
      $display("  REFUSAL 0x%0h, expected 0x%0h", reason, expected);
    end
    read_register(16'h0008, status, result_error);
    check(status[9] && !status[8], {name, ": SWAP_REFUSED only"});
    check(status[1] == map_active && status[2] == previous_map && status[3] == 1'b0 && status[5:4] == 2'd0,
          {name, ": active map kept, pending unlocked"});
    write_register(16'h0008, 32'h0000_0300, result_error);
  endtask

  task automatic expect_user(input int map, input int slot, input int rb0, input int rb_count, input int size_code,
                             input int modulation, input int evm, input int power, input string name);
    user_entry_t user;
    user = map_tables[map].users[slot];
    check(user.rb0 == 8'(rb0) && user.rb_count == 8'(rb_count) && user.size_code == 6'(size_code)
          && user.modulation == 2'(modulation) && user.evm == 8'(evm) && user.power == 8'(power), name);
    if (user.rb0 != 8'(rb0) || user.rb_count != 8'(rb_count) || user.size_code != 6'(size_code)) begin
      $display("  slot %0d: rb0 %0d count %0d code %0d", slot, user.rb0, user.rb_count, user.size_code);
    end
  endtask

  bit result_error;
  logic [31:0] data;
  logic [31:0] status;
  int cycles;

  // Mailbox, checker and map table gates
  task automatic gate_checks();
    u_regs.u_gate_check.u_mailbox.summary();
    u_regs.u_checker.u_gate_check.u_check.summary();
    u_regs.u_checker.u_gate_check.u_table_0.summary();
    u_regs.u_checker.u_gate_check.u_table_1.summary();
    check(u_regs.u_gate_check.u_mailbox.wasted == 0, "mailbox gate: no tick without a load");
    check(u_regs.u_gate_check.u_mailbox.missed == 0, "mailbox gate: no load without a tick");
    check(u_regs.u_checker.u_gate_check.u_check.wasted == 0, "checker gate: no tick without a load");
    check(u_regs.u_checker.u_gate_check.u_check.missed == 0, "checker gate: no load without a tick");
    check(u_regs.u_checker.u_gate_check.u_table_0.wasted == 0, "map table 0 gate: no tick without a load");
    check(u_regs.u_checker.u_gate_check.u_table_0.missed == 0, "map table 0 gate: no load without a tick");
    check(u_regs.u_checker.u_gate_check.u_table_1.wasted == 0, "map table 1 gate: no tick without a load");
    check(u_regs.u_checker.u_gate_check.u_table_1.missed == 0, "map table 1 gate: no load without a tick");
    check(u_regs.u_gate_check.u_mailbox.loads > 0 && u_regs.u_checker.u_gate_check.u_check.loads > 0
          && u_regs.u_checker.u_gate_check.u_table_0.loads > 0 && u_regs.u_checker.u_gate_check.u_table_1.loads > 0
          && u_regs.u_gate_check.u_mailbox.loads < u_regs.u_gate_check.u_mailbox.edges
          && u_regs.u_checker.u_gate_check.u_check.loads < u_regs.u_checker.u_gate_check.u_check.edges,
          "gates checked on loading and idle edges");
    check(u_regs.u_gate_check.u_mailbox.scan_edges == 6 && u_regs.u_gate_check.u_mailbox.scan_ticks == 6
          && u_regs.u_checker.u_gate_check.u_check.scan_ticks == 6
          && u_regs.u_checker.u_gate_check.u_table_0.scan_ticks == 6
          && u_regs.u_checker.u_gate_check.u_table_1.scan_ticks == 6,
          "gates on while the test enable is high");
  endtask

  initial begin
    repeat (20) @(negedge clk);
    core_reset = 1'b0;
    repeat (4) @(negedge clk);

    // Test enable holds every gate on
    test_enable = 1'b1;
    repeat (6) @(negedge clk);
    test_enable = 1'b0;

    // Good map, no map active: takes effect at once
    check(!map_active && active_map == 1'b0, "no map active after reset");
    clear_image();
    fill(0, 8, 3, 1, 10, 128);
    fill(10, 12, 1, 2, 20, 100);
    fill(30, 100, 7, 3, 5, 200);
    load_image(result_error);
    check(!result_error, "good map written to map 1");
    checking_cycles = 0;
    request_swap(result_error);
    check(!result_error, "swap request OKAY");
    read_register(16'h0008, status, result_error);
    check(status[5:4] == 2'd1 && status[3], "SWAP_STATE checking, pending locked");
    write_register(16'h1000, 32'd0, result_error);
    check(result_error, "MAP write while checking ERROR");
    read_register(16'h1000, data, result_error);
    check(result_error, "MAP read while checking ERROR");
    request_swap(result_error);
    check(result_error, "MAP_SWAP while checking ERROR");
    wait_check();
    check(checking_cycles >= 135 && checking_cycles <= 145, "check takes about 140 cycles");
    $display("  check took %0d cycles", checking_cycles);
    check(map_active && active_map == 1'b1 && !swap_waiting, "map 1 active at once");
    read_register(16'h0008, status, result_error);
    check(status[8] && !status[9] && status[2:1] == 2'b11 && status[5:3] == 3'd0, "SWAP_DONE, map 1 active");
    check(map_tables[1].user_count == 5'd3 && map_tables[1].rb_total == 8'd120, "user count and RB total");
    expect_user(1, 0, 0, 8, 6, 1, 10, 128, "user 3 in slot 0");
    expect_user(1, 1, 10, 12, 9, 2, 20, 100, "user 1 in slot 1");
    expect_user(1, 2, 30, 100, 33, 3, 5, 200, "user 7 in slot 2");
    write_register(16'h0008, 32'h0000_0100, result_error);

    // Refusals on map 0, each leaving map 1 active
    clear_image();
    fill(0, 4, 2, 0, 1, 1);
    fill(4, 4, 5, 0, 1, 1);
    fill(8, 4, 2, 0, 1, 1);
    refused_case(4'b0001, "user not contiguous");

    clear_image();
    fill(0, 7, 0, 1, 2, 3);
    refused_case(4'b0010, "size of 7 RBs");

    clear_image();
    fill(0, 133, 9, 1, 2, 3);
    refused_case(4'b0010, "one user of 133 RBs");

    clear_image();
    fill(0, 4, 4, 1, 2, 3);
    image[2] = entry(4, 1, 2, 4);
    refused_case(4'b0100, "power differs within a user");

    clear_image();
    fill(0, 4, 4, 1, 2, 3);
    image[3] = entry(4, 2, 2, 3);
    refused_case(4'b0100, "modulation differs within a user");

    clear_image();
    refused_case(4'b1000, "no RB allocated");

    clear_image();
    fill(0, 7, 2, 0, 0, 0);
    fill(9, 2, 2, 0, 0, 0);
    refused_case(4'b0011, "two reasons at once");

    // A user in several runs: every run is compared with the user's first
    clear_image();
    fill(0, 4, 6, 1, 20, 128);
    fill(5, 1, 6, 1, 21, 128);
    checking_cycles = 0;
    refused_case(4'b0101, "evm differs in a user's second run");
    check(checking_cycles >= 4 * 137 && checking_cycles <= 5 * 140, "split user: reads of the map end with user IDs 6 and 7");
    $display("  check of a split user whose fields differ took %0d cycles", checking_cycles);

    clear_image();
    fill(0, 4, 6, 1, 20, 128);
    fill(5, 1, 6, 2, 20, 128);
    refused_case(4'b0101, "modulation differs in a user's second run");

    clear_image();
    fill(0, 4, 6, 1, 20, 128);
    fill(5, 1, 6, 1, 20, 127);
    refused_case(4'b0101, "power differs in a user's second run");

    clear_image();
    fill(0, 2, 0, 3, 9, 9);
    fill(2, 2, 15, 0, 1, 1);
    fill(4, 2, 0, 3, 9, 9);
    fill(6, 2, 15, 0, 1, 1);
    fill(8, 2, 0, 3, 9, 9);
    fill(10, 2, 15, 0, 1, 2);
    refused_case(4'b0101, "last user ID differs in its third run");

    clear_image();
    fill(0, 3, 0, 3, 9, 9);
    fill(3, 1, 8, 2, 7, 7);
    fill(4, 2, 0, 3, 9, 8);
    fill(6, 2, 8, 2, 7, 7);
    refused_case(4'b0101, "user ID 0 differs in its second run");

    clear_image();
    fill(0, 2, 4, 1, 1, 1);
    fill(2, 2, 5, 2, 2, 2);
    fill(4, 2, 4, 1, 1, 1);
    fill(6, 2, 5, 2, 3, 2);
    refused_case(4'b0101, "odd user ID differs, its even partner split with equal fields");

    clear_image();
    fill(0, 2, 10, 1, 1, 1);
    fill(2, 2, 11, 2, 2, 2);
    fill(4, 2, 10, 1, 1, 0);
    fill(6, 2, 11, 2, 2, 2);
    refused_case(4'b0101, "even user ID differs, its odd partner split with equal fields");

    clear_image();
    fill(0, 2, 3, 1, 1, 1);
    fill(2, 2, 9, 1, 1, 1);
    fill(4, 2, 3, 1, 1, 1);
    fill(6, 2, 9, 1, 1, 1);
    fill(8, 2, 3, 1, 1, 1);
    checking_cycles = 0;
    refused_case(4'b0001, "equal fields in every run of two split users");
    check(checking_cycles >= 9 * 137 && checking_cycles <= 9 * 140, "split users: one more read of the map per pair of user IDs");
    $display("  check of split users with equal fields took %0d cycles", checking_cycles);

    // Good map while a map is active: waits for the symbol boundary
    clear_image();
    for (int u = 0; u < 16; u++) begin
      fill(8 * u, 8, 15 - u, u % 4, u, 16 * u);
    end
    load_image(result_error);
    request_swap(result_error);
    wait_check();
    check(swap_waiting && map_active && active_map == 1'b1, "swap waiting for a symbol boundary");
    read_register(16'h0008, status, result_error);
    check(status[5:4] == 2'd2 && status[3] && !status[8], "SWAP_STATE waiting, pending locked");
    write_register(16'h1000, 32'd0, result_error);
    check(result_error, "MAP write while waiting ERROR");
    read_register(16'h1004, data, result_error);
    check(!result_error && data == image[1], "MAP read while waiting OKAY");
    request_swap(result_error);
    check(result_error, "MAP_SWAP while waiting ERROR");
    check(map_tables[0].user_count == 5'd16 && map_tables[0].rb_total == 8'd128, "16 users of 8 RBs");
    expect_user(0, 15, 120, 8, 6, 3, 15, 240, "user 0 in slot 15");

    @(negedge clk);
    swap_taken = 1'b1;
    map_in_use = 2'b10;
    @(negedge clk);
    swap_taken = 1'b0;
    check(!swap_waiting && active_map == 1'b0, "swap taken at the symbol boundary");
    read_register(16'h0008, status, result_error);
    check(status[8] && status[2:1] == 2'b01 && status[3] && status[5:4] == 2'd0, "old map locked while in use");
    write_register(16'h1000, 32'd0, result_error);
    check(result_error, "MAP write to a map in use ERROR");
    request_swap(result_error);
    check(result_error, "MAP_SWAP of a map in use ERROR");
    map_in_use = 2'b01;
    write_register(16'h0008, 32'h0000_0100, result_error);

    // Last RB allocated, in 16 users whose last two differ in length
    clear_image();
    for (int u = 0; u < 14; u++) begin
      fill(8 * u, 8, u, u % 4, 10 + u, 20 + u);
    end
    fill(112, 9, 14, 2, 30, 90);
    fill(121, 12, 15, 1, 40, 80);
    load_image(result_error);
    check(!result_error, "map 1 writable once released");
    request_swap(result_error);
    wait_check();
    @(negedge clk);
    swap_taken = 1'b1;
    map_in_use = 2'b11;
    @(negedge clk);
    swap_taken = 1'b0;
    check(active_map == 1'b1 && map_tables[1].rb_total == 8'd133 && map_tables[1].user_count == 5'd16,
          "all 133 RBs in 16 users");
    expect_user(1, 13, 104, 8, 6, 1, 23, 33, "user of 8 RBs before the last two");
    expect_user(1, 14, 112, 9, 7, 2, 30, 90, "user of 9 RBs in slot 14");
    expect_user(1, 15, 121, 12, 9, 1, 40, 80, "user of 12 RBs ending at RB 132");

    // Core reset during a check: no map active, both unlocked, contents kept
    map_in_use = 2'b00;
    clear_image();
    fill(0, 1, 0, 0, 0, 0);
    load_image(result_error);
    request_swap(result_error);
    repeat (30) @(negedge clk);
    core_reset = 1'b1;
    map_in_use = 2'b00;
    repeat (16) @(negedge clk);
    core_reset = 1'b0;
    check(!map_active && !swap_waiting && active_map == 1'b0, "core reset clears the map state");
    read_register(16'h0008, status, result_error);
    check(status == 32'd0, "STATUS after core reset");
    read_register(16'h1000 + 4 * 108, data, result_error);
    check(!result_error && data == entry(13, 1, 23, 33), "map contents survive core reset");
    write_register(16'h1000, 32'd0, result_error);
    check(!result_error, "pending map unlocked after core reset");

    // A request held across a core reset is not served until it falls
    @(negedge clk);
    request_address = 16'h0000;
    request_write = 1'b0;
    request = 1'b1;
    @(negedge clk);
    core_reset = 1'b1;
    repeat (16) @(negedge clk);
    core_reset = 1'b0;
    cycles = 0;
    repeat (20) begin
      @(negedge clk);
      if (acknowledge) begin
        cycles++;
      end
    end
    check(cycles == 0, "no service until the request is seen low");
    request = 1'b0;
    repeat (4) @(negedge clk);
    read_register(16'h0000, data, result_error);
    check(!result_error && data == 32'h4346_5201, "served after the request fell");

    check(double_access == 0, "one map macro accessed at a time");

    repeat (2) @(negedge clk);
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL watchdog");
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
