// Unit test of the AHB-Lite slave and the register file through the mailbox
module tb_ahb_registers;

  import cfr_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int passed = 0;
  int failed = 0;

  always #472 clk = ~clk;
  always #1250 hclk = ~hclk;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // AHB master signals
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Core side stimulus
  logic        core_reset;
  logic        test_enable = 1'b0;
  logic        swap_taken = 1'b0;
  logic [1:0]  map_in_use = '0;
  logic        engine_busy = 1'b0;
  logic        short_symbol = 1'b0;
  logic        long_symbol = 1'b0;
  logic [2:0]  saturation_events = '0;
  logic        symbol_done = 1'b0;
  logic [3:0]  lane_over = '0;
  slot_issue_t lane_issue = ISSUE_NONE;
  slot_result_t lane_result = RESULT_MULTIPLY;

  // Revision under test, +revision=N from the build; ID and CLIPPED follow it
  int          revision = 1;
  logic [31:0] id_value;

  logic        mailbox_request;
  logic [15:0] mailbox_address;
  logic        mailbox_write;
  logic [31:0] mailbox_write_data;
  logic        mailbox_acknowledge;
  logic [31:0] mailbox_read_data;
  logic        mailbox_error;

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

  cfr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  cfr_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (hsel),
    .ahb_haddr           (haddr),
    .ahb_htrans          (htrans),
    .ahb_hwrite          (hwrite),
    .ahb_hsize           (hsize),
    .ahb_hwdata          (hwdata),
    .ahb_hready          (hreadyout),
    .ahb_hreadyout       (hreadyout),
    .ahb_hrdata          (hrdata),
    .ahb_hresp           (hresp),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_write       (mailbox_write),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data),
    .mailbox_error       (mailbox_error),
    .core_reset          (core_reset)
  );

  cfr_registers u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (test_enable),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_write       (mailbox_write),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data),
    .mailbox_error       (mailbox_error),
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
    .engine_busy         (engine_busy),
    .short_symbol        (short_symbol),
    .long_symbol         (long_symbol),
    .saturation_events   (saturation_events),
    .symbol_done         (symbol_done),
    .lane_over           (lane_over),
    .lane_issue          (lane_issue),
    .lane_result         (lane_result)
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

  // Response monitor: an ERROR completes only after a cycle of ERROR with wait
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;
  int   protocol_errors = 0;

  always @(negedge hclk) begin
    if (hresetn && hreadyout && hresp && !(previous_resp && !previous_ready)) begin
      protocol_errors++;
    end
    if (hresetn && !hreadyout && !hresp && previous_resp && !previous_ready) begin
      protocol_errors++;
    end
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // One transfer, not pipelined; returns at the negedge of its last cycle
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_access(1'b1, address, 3'd2, data, unused, error);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    check(!error && data == expected, name);
    if (error || data != expected) begin
      $display("  read 0x%04h: data 0x%08h error %0d, expected 0x%08h", address, data, error, expected);
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input bit expected_error,
                              input string name);
    bit error;
    ahb_write(address, data, error);
    check(error == expected_error, name);
  endtask

  task automatic expect_error_read(input logic [15:0] address, input logic [2:0] size, input string name);
    logic [31:0] data;
    bit error;
    ahb_access(1'b0, address, size, 32'd0, data, error);
    check(error, name);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // STATUS with CLIPPED as given, which reads zero before the metal revision
  function automatic logic [31:0] clipped_status(input bit clipped);
    return (revision >= 2 && clipped) ? 32'h0000_2000 : 32'd0;
  endfunction

  // Lane control and comparisons at the register file's inputs for one cycle
  task automatic lane_event(input slot_issue_t issue, input slot_result_t result, input logic [3:0] over);
    lane_issue = issue;
    lane_result = result;
    lane_over = over;
    @(negedge clk);
    lane_issue = ISSUE_NONE;
    lane_result = RESULT_MULTIPLY;
    lane_over = '0;
  endtask

  // A clip event in one cycle of a STATUS write of 1 to bit 13: the cycle of its clear, or the one before
  task automatic clip_during_clear(input bit same_cycle, input string name);
    fork
      expect_write(16'h0008, 32'h0000_2000, 1'b0, name);
      begin
        // Mailbox states 2 and 3 are DECODE and ACCESS
        @(negedge clk);
        while (!(u_regs.write && u_regs.state == (same_cycle ? 3'd3 : 3'd2))) begin
          @(negedge clk);
        end
        lane_event(ISSUE_SINGLE, RESULT_CLIP, 4'b0001);
      end
    join
  endtask

  logic [31:0] data;
  bit error;
  int wait_cycles;

  // Mailbox gate; no map swap is requested here, so the checker and its tables stay off
  task automatic gate_checks();
    u_regs.u_gate_check.u_mailbox.summary();
    u_regs.u_checker.u_gate_check.u_check.summary();
    check(u_regs.u_gate_check.u_mailbox.wasted == 0, "mailbox gate: no tick without a load");
    check(u_regs.u_gate_check.u_mailbox.missed == 0, "mailbox gate: no load without a tick");
    check(u_regs.u_gate_check.u_mailbox.loads > 0
          && u_regs.u_gate_check.u_mailbox.loads < u_regs.u_gate_check.u_mailbox.edges,
          "mailbox gate: checked on loading and idle edges");
    check(u_regs.u_checker.u_gate_check.u_check.ticks == 0 && u_regs.u_checker.u_gate_check.u_check.missed == 0,
          "checker gate: off without a check");
    check(u_regs.u_checker.u_gate_check.u_table_0.ticks == 0 && u_regs.u_checker.u_gate_check.u_table_1.ticks == 0
          && u_regs.u_checker.u_gate_check.u_table_0.missed == 0
          && u_regs.u_checker.u_gate_check.u_table_1.missed == 0,
          "map table gates: off without a check");
  endtask

  initial begin
    void'($value$plusargs("revision=%d", revision));
    id_value = revision >= 2 ? 32'h4346_5202 : 32'h4346_5201;
    check(REVISION == revision, "revision setting of the build");

    // Both resets together, at their minimum lengths
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(2);
    check(hreadyout == 1'b1, "hreadyout high during AHB reset");
    hclk_cycles(8);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(6);

    // Register access
    expect_read(16'h0000, id_value, "ID");
    expect_read(16'h0004, 32'd0, "CONTROL reset value");
    expect_read(16'h000C, 32'h0000_FFFF, "CLIP reset value");
    expect_write(16'h0004, 32'hFFFF_FFFF, 1'b0, "CONTROL write");
    expect_read(16'h0004, 32'd1, "CONTROL reserved bits read zero");
    check(control_enable == 1'b1, "control_enable output");
    expect_write(16'h000C, 32'hABCD_1234, 1'b0, "CLIP write");
    expect_read(16'h000C, 32'h0000_1234, "CLIP read back");
    check(clip_threshold == 16'h1234, "clip_threshold output");
    expect_write(16'h0000, 32'h0, 1'b0, "ID write ignored with OKAY");
    expect_read(16'h0000, id_value, "ID unchanged");
    expect_read(16'h0010, 32'd0, "MAP_SWAP reads zero");
    expect_read(16'h0014, 32'd0, "REFUSAL reset value");

    // Error responses
    expect_error_read(16'h0000, 3'd0, "byte transfer ERROR");
    expect_error_read(16'h0004, 3'd1, "halfword transfer ERROR");
    expect_error_read(16'h0006, 3'd2, "misaligned word ERROR");
    expect_error_read(16'h0020, 3'd2, "unmapped register ERROR");
    expect_error_read(16'h1400, 3'd2, "beyond map window ERROR");
    expect_error_read(16'h2800, 3'd2, "beyond twiddle window ERROR");
    expect_error_read(16'hFFFC, 3'd2, "top address ERROR");
    expect_write(16'h0800, 32'h1, 1'b1, "unmapped write ERROR");
    expect_read(16'h0004, 32'd1, "register access after errors");

    // IDLE and BUSY get zero-wait OKAY
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = 16'h0000;
    @(negedge hclk);
    check(hreadyout && !hresp, "IDLE zero-wait OKAY");
    htrans = 2'b01;
    @(negedge hclk);
    check(hreadyout && !hresp, "BUSY zero-wait OKAY");
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    check(hreadyout && !hresp, "BUSY data phase OKAY");

    // Map window
    expect_write(16'h1014, 32'hFFFF_FFFF, 1'b0, "MAP write");
    expect_write(16'h13FC, 32'h0012_3456, 1'b0, "MAP write last entry");
    expect_read(16'h1014, 32'h007F_FFFF, "MAP read, reserved bits zero");
    expect_read(16'h13FC, 32'h0012_3456, "MAP read last entry");

    // Twiddle window, only while disabled and idle
    expect_write(16'h0004, 32'd0, 1'b0, "CONTROL clear");
    expect_write(16'h2008, 32'h1111_2222, 1'b0, "TWIDDLE even write");
    expect_write(16'h200C, 32'h3333_4444, 1'b0, "TWIDDLE odd write");
    expect_write(16'h27F8, 32'h5555_6666, 1'b0, "TWIDDLE entry 510");
    expect_write(16'h27FC, 32'h7777_8888, 1'b0, "TWIDDLE entry 511");
    expect_read(16'h2008, 32'h1111_2222, "TWIDDLE read even");
    expect_read(16'h200C, 32'h3333_4444, "TWIDDLE read odd");
    expect_read(16'h27F8, 32'h5555_6666, "TWIDDLE read 510");
    expect_read(16'h27FC, 32'h7777_8888, "TWIDDLE read 511");
    check(u_twiddle.u_macro.mem[1] == 64'h3333_4444_1111_2222, "TWIDDLE word layout");
    expect_write(16'h0004, 32'd1, 1'b0, "CONTROL set");
    expect_error_read(16'h2008, 3'd2, "TWIDDLE read while enabled ERROR");
    expect_write(16'h200C, 32'h0, 1'b1, "TWIDDLE write while enabled ERROR");
    expect_write(16'h0004, 32'd0, 1'b0, "CONTROL clear again");
    engine_busy = 1'b1;
    expect_error_read(16'h2008, 3'd2, "TWIDDLE read while busy ERROR");
    expect_read(16'h0008, 32'h0000_0001, "STATUS BUSY");
    engine_busy = 1'b0;
    expect_read(16'h200C, 32'h3333_4444, "TWIDDLE unchanged by refused write");

    // Status, sticky bits and counters
    pulse(short_symbol);
    pulse(long_symbol);
    @(negedge clk);
    saturation_events = 3'd5;
    @(negedge clk);
    saturation_events = 3'd2;
    @(negedge clk);
    saturation_events = 3'd0;
    pulse(symbol_done);
    pulse(symbol_done);
    pulse(symbol_done);
    expect_read(16'h0008, 32'h0000_1C00, "STATUS sticky bits set");
    expect_read(16'h0018, 32'd7, "SAT_COUNT");
    expect_read(16'h001C, 32'd3, "SYMBOLS");
    expect_write(16'h0008, 32'h0000_0400, 1'b0, "STATUS clear SHORT_SYMBOL");
    expect_read(16'h0008, 32'h0000_1800, "STATUS after one clear");
    expect_write(16'h0008, 32'hFFFF_FFFF, 1'b0, "STATUS clear all");
    expect_read(16'h0008, 32'h0000_0000, "STATUS cleared");
    expect_write(16'h0018, 32'd0, 1'b0, "SAT_COUNT clear");
    expect_read(16'h0018, 32'd0, "SAT_COUNT cleared");
    @(negedge clk);
    saturation_events = 3'd7;
    repeat (9400) @(negedge clk);
    saturation_events = 3'd0;
    expect_read(16'h0018, 32'h0000_FFFF, "SAT_COUNT saturates");

    // Back to back: the read's address phase is held through the write's wait states
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h0000_0BEE;
    hwrite = 1'b0;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp, "pipelined write OKAY");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    wait_cycles = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      wait_cycles++;
    end
    check(!hresp && hrdata == 32'h0000_0BEE, "pipelined read returns the write");

    // Core reset while the next transfer waits for the acknowledge to fall
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b0;
    @(negedge hclk);
    haddr = 16'h0000;
    while (!mailbox_acknowledge) begin
      @(negedge clk);
    end
    hclk_cycles(1);
    rst_n = 1'b0;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp && hrdata == 32'h0000_0BEE, "transfer acknowledged before the core reset");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    check(u_ahb.state == 2'd1, "next transfer waiting for the acknowledge to fall");
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(hresp, "core reset while waiting for the acknowledge to fall ERROR");
    #20000 rst_n = 1'b1;
    hclk_cycles(6);

    // Core reset during a waiting transfer
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    #300 rst_n = 1'b0;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(hresp, "core reset during a waiting transfer ERROR");
    expect_error_read(16'h0000, 3'd2, "transfer during core reset ERROR");
    expect_write(16'h0004, 32'd1, 1'b1, "write during core reset ERROR");
    #20000 rst_n = 1'b1;
    hclk_cycles(6);
    expect_read(16'h000C, 32'h0000_FFFF, "CLIP cleared by core reset");
    expect_read(16'h0004, 32'd0, "CONTROL cleared by core reset");
    expect_read(16'h0018, 32'd0, "SAT_COUNT cleared by core reset");
    expect_read(16'h1014, 32'h007F_FFFF, "MAP contents survive core reset");

    // Core reset released just before a transfer: served once the slave sees it
    rst_n = 1'b0;
    #20000 rst_n = 1'b1;
    ahb_read(16'h0000, data, error);
    wait_cycles = 0;
    while (error && wait_cycles < 10) begin
      ahb_read(16'h0000, data, error);
      wait_cycles++;
    end
    check(!error && data == id_value && wait_cycles <= 3, "first transfers after core reset");

    // AHB reset after the core has taken a write: the write completes
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_5555;
    hclk_cycles(2);
    check(!hreadyout, "write still waiting at AHB reset");
    hresetn = 1'b0;
    hclk_cycles(1);
    check(hreadyout && !mailbox_request, "AHB reset ends the transfer");
    hclk_cycles(7);
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp && hrdata == 32'h0000_5555, "transfer in the first cycle after AHB reset");

    // AHB reset with a request raised but not yet taken, then a transfer at once
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0004;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'd1;
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0000;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(!hresp && hrdata == id_value, "first transfer after AHB reset during a request");

    // Both resets together in mid-transfer, then a transfer after both
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h000C;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0777;
    #700 rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    rst_n = 1'b1;
    hclk_cycles(6);
    expect_read(16'h000C, 32'h0000_FFFF, "CLIP after both resets");

    // CLIPPED: set only by a sample of a clip pass above the threshold
    expect_write(16'h0008, 32'hFFFF_FFFF, 1'b0, "STATUS clear before the CLIPPED checks");
    @(negedge clk);
    lane_event(ISSUE_SINGLE, RESULT_CONSTRAINT, 4'b1111);
    lane_event(ISSUE_A, RESULT_MULTIPLY, 4'b1111);
    lane_event(ISSUE_NONE, RESULT_CLIP, 4'b1111);
    lane_event(ISSUE_B, RESULT_CLIP, 4'b0000);
    expect_read(16'h0008, 32'd0, "CLIPPED not set without a clip event");
    for (int lane = 0; lane < 4; lane++) begin
      @(negedge clk);
      lane_event(lane == 0 ? ISSUE_A : lane == 1 ? ISSUE_B : ISSUE_SINGLE, RESULT_CLIP, 4'(1 << lane));
      expect_read(16'h0008, clipped_status(1'b1), $sformatf("CLIPPED set by lane %0d", lane));
      expect_write(16'h0008, 32'h0000_2000, 1'b0, "STATUS clear CLIPPED");
      expect_read(16'h0008, 32'd0, $sformatf("CLIPPED cleared after lane %0d", lane));
    end

    // CLIPPED: held, kept by a write of 0, by other reads and by an AHB reset
    @(negedge clk);
    lane_event(ISSUE_A, RESULT_CLIP, 4'b0110);
    hclk_cycles(20);
    expect_read(16'h0008, clipped_status(1'b1), "CLIPPED held");
    expect_write(16'h0008, 32'hFFFF_DFFF, 1'b0, "STATUS write of 0 to bit 13");
    check(mailbox_read_data == 32'd0, "CLIPPED not in the read data of a write");
    expect_read(16'h0008, clipped_status(1'b1), "CLIPPED kept by a write of 0");
    expect_write(16'h000C, 32'h0000_1234, 1'b0, "CLIP write, bit 13 clear");
    expect_read(16'h000C, 32'h0000_1234, "CLIP read without CLIPPED");
    expect_read(16'h0000, id_value, "ID read without CLIPPED");
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    expect_read(16'h0008, clipped_status(1'b1), "CLIPPED kept by an AHB reset");
    expect_write(16'h0008, 32'h0000_2000, 1'b0, "STATUS write of 1 to bit 13");
    expect_read(16'h0008, 32'd0, "CLIPPED cleared by a write of 1");

    // CLIPPED: a set in the cycle of a clear wins, one in the cycle before is cleared
    clip_during_clear(1'b1, "STATUS clear CLIPPED in the cycle of a set");
    expect_read(16'h0008, clipped_status(1'b1), "CLIPPED set wins over a clear");
    expect_write(16'h0008, 32'h0000_2000, 1'b0, "STATUS clear CLIPPED");
    clip_during_clear(1'b0, "STATUS clear CLIPPED in the cycle after a set");
    expect_read(16'h0008, 32'd0, "CLIPPED cleared after a set in the cycle before");

    // CLIPPED: cleared by the core reset, and not set during it
    @(negedge clk);
    lane_event(ISSUE_SINGLE, RESULT_CLIP, 4'b1000);
    expect_read(16'h0008, clipped_status(1'b1), "CLIPPED set before the core reset");
    rst_n = 1'b0;
    while (!core_reset) begin
      @(negedge clk);
    end
    lane_event(ISSUE_SINGLE, RESULT_CLIP, 4'b1111);
    #20000 rst_n = 1'b1;
    hclk_cycles(6);
    expect_read(16'h0008, 32'd0, "CLIPPED cleared by the core reset");

    check(protocol_errors == 0, "two-cycle ERROR response shape");

    repeat (2) @(negedge clk);
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL watchdog");
    gate_checks();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
