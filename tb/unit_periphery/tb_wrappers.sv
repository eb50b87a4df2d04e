// Unit test of the clock gate, synchronizers and SRAM wrappers with their models
module tb_wrappers;

  logic clk = 1'b0;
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

  // Clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  int bad_edges = 0;
  time last_clk_rise = 0;
  time last_gated_rise = 1;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) last_clk_rise = $time;

  always @(posedge gated_clk) begin
    gated_edges++;
    last_gated_rise = $time;
    if ($time != last_clk_rise || !clk) begin
      bad_edges++;
    end
  end

  always @(negedge gated_clk) begin
    if (clk) begin
      bad_edges++;
    end
  end

  // Transfers between flops on clk and on the gated clock
  logic [7:0] source_count = '0;
  logic [7:0] gated_copy = '0;
  logic [7:0] return_copy = '0;
  int shoot_through = 0;

  always_ff @(posedge clk) source_count <= source_count + 8'd1;
  always_ff @(posedge gated_clk) gated_copy <= source_count;
  always_ff @(posedge clk) return_copy <= gated_copy;

  always @(negedge clk) begin
    if (last_gated_rise == last_clk_rise && gated_copy != source_count - 8'd1) begin
      shoot_through++;
    end
  end

  // Reset synchronizer
  logic rst_n = 1'b0;
  logic core_reset;

  cfr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  // Two-flop synchronizer
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  cfr_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // SRAM wrappers
  logic        ce64 = 1'b0;
  logic        we64 = 1'b0;
  logic [7:0]  addr64 = '0;
  logic [63:0] wdata64 = '0;
  logic [63:0] rdata64;
  logic        ce32 = 1'b0;
  logic        we32 = 1'b0;
  logic [7:0]  addr32 = '0;
  logic [31:0] wdata32 = '0;
  logic [31:0] rdata32;

  cfr_sram_256x64 u_sram64 (
    .clk   (clk),
    .ce    (ce64),
    .we    (we64),
    .addr  (addr64),
    .wdata (wdata64),
    .rdata (rdata64)
  );

  cfr_sram_256x32 u_sram32 (
    .clk   (clk),
    .ce    (ce32),
    .we    (we32),
    .addr  (addr32),
    .wdata (wdata32),
    .rdata (rdata32)
  );

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #10;
  endtask

  int edges_before;
  int reset_edges;

  initial begin
    #10;

    // Clock gate: no edges while disabled, every edge while enabled or in test
    cycles(4);
    edges_before = gated_edges;
    cycles(5);
    check(gated_edges == edges_before, "gate closed");
    enable = 1'b1;
    cycles(1);
    edges_before = gated_edges;
    cycles(6);
    check(gated_edges == edges_before + 6, "gate open");
    check(shoot_through == 0 && gated_edges > 0 && return_copy == gated_copy - 8'd1,
          "gated flop takes the value before the edge");
    enable = 1'b0;
    test_enable = 1'b1;
    cycles(1);
    edges_before = gated_edges;
    cycles(3);
    check(gated_edges == edges_before + 3, "gate test enable");
    test_enable = 1'b0;

    // Enable changing in the high phase must not glitch the gated clock
    @(posedge clk);
    #100 enable = 1'b1;
    #100 enable = 1'b0;
    #100 enable = 1'b1;
    cycles(2);
    enable = 1'b0;
    @(posedge clk);
    #100 enable = 1'b1;
    #200 enable = 1'b0;
    cycles(3);
    check(bad_edges == 0, "gate glitch free");

    // Reset synchronizer: asserted within two edges, released after five
    rst_n = 1'b0;
    cycles(8);
    check(core_reset == 1'b1, "reset held");
    @(negedge clk);
    rst_n = 1'b1;
    reset_edges = 0;
    while (core_reset) begin
      @(posedge clk);
      #1;
      reset_edges++;
    end
    check(reset_edges == 5, "reset release after five edges");
    cycles(2);
    #200 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    check(core_reset == 1'b0, "reset not asserted between edges");
    reset_edges = 0;
    while (!core_reset && reset_edges < 10) begin
      @(posedge clk);
      #1;
      reset_edges++;
    end
    check(reset_edges == 2, "short reset pulse asserted on the second edge");
    cycles(10);
    check(core_reset == 1'b0, "short reset pulse released");

    // Two-flop synchronizer latency
    @(negedge clk);
    sync_d = 4'hA;
    @(posedge clk);
    #1;
    check(sync_q != 4'hA, "sync first edge");
    @(posedge clk);
    #1;
    check(sync_q == 4'hA, "sync second edge");

    // SRAM: exact write, one-cycle read, data held while idle
    @(negedge clk);
    ce64 = 1'b1;
    we64 = 1'b1;
    addr64 = 8'd17;
    wdata64 = 64'hFFFF_0000_FFFF_0000;
    ce32 = 1'b1;
    we32 = 1'b1;
    addr32 = 8'd200;
    wdata32 = 32'hFFFF_0000;
    @(negedge clk);
    wdata64 = 64'h0123_4567_89AB_CDEF;
    wdata32 = 32'h0F0F_1234;
    @(negedge clk);
    we64 = 1'b0;
    we32 = 1'b0;
    @(negedge clk);
    check(rdata64 == 64'h0123_4567_89AB_CDEF, "sram64 word as written");
    check(rdata32 == 32'h0F0F_1234, "sram32 word as written");
    ce64 = 1'b0;
    ce32 = 1'b0;
    addr64 = 8'd18;
    addr32 = 8'd201;
    cycles(3);
    check(rdata64 == 64'h0123_4567_89AB_CDEF, "sram64 read data held");
    check(rdata32 == 32'h0F0F_1234, "sram32 read data held");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
