// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module cfr_fourstate_tb;

  localparam real CLK_PERIOD_NS = 0.9434;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int SYMBOL_TIMEOUT_CYCLES = 60000;
`ifdef CFR_REVISION
  localparam logic [31:0] ID_VALUE = 32'h4346_5200 | 32'(`CFR_REVISION);
`else
  localparam logic [31:0] ID_VALUE = 32'h4346_5201;
`endif

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic        sym_first = 1'b0;
  logic [63:0] sym_data = '0;
  logic        smp_valid;
  logic        smp_ready = 1'b1;
  logic [31:0] smp_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [16:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  ittiri_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  int passed = 0;
  int failed = 0;
  bit watching = 1'b0;
  int unknown_cycles = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Control outputs after reset
  always @(posedge clk) begin
    if (watching && $isunknown({sym_ready, smp_valid, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles < 4)
        $display("[%0t] unknown clk-side output: sym_ready %b smp_valid %b", $time, sym_ready, smp_valid);
    end
    if (watching && smp_valid === 1'b1 && $isunknown(smp_data)) begin
      unknown_cycles++;
      if (unknown_cycles < 4)
        $display("[%0t] unknown sample %h", $time, smp_data);
    end
  end

  always @(posedge hclk) begin
    if (watching && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_cycles++;
      if (unknown_cycles < 4)
        $display("[%0t] unknown AHB output: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // Single AHB transfer
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic response);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #0.1;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (response === 1'b1) begin
      @(posedge hclk);
      #0.1;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic response;
    transfer(1'b1, address, value, rdata, response);
    check(response === 1'b0, $sformatf("write of %h answered %b", address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic response;
    transfer(1'b0, address, 32'd0, value, response);
    check(response === 1'b0, $sformatf("read of %h answered %b", address, response));
  endtask

  // One symbol of the workload case
  logic [31:0] twiddles [512];
  logic [31:0] maps [512];
  logic [64:0] beats [256];
  logic [31:0] jobs_low [1];

  initial begin
    logic [31:0] value;
    int beat_count;
    int cycles;
    int samples;

    $readmemh("tests/cases/workload/twiddle.hex", twiddles);
    $readmemh("tests/cases/workload/maps.hex", maps);
    $readmemh("tests/cases/workload/beats.hex", beats);

    // Both resets at their minimum lengths
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    check(sym_ready === 1'b0 && smp_valid === 1'b0, "stream outputs not low during the core reset");
    #0.1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    watching = 1'b1;
    repeat (10) @(posedge hclk);

    read_register(16'h0000, value);
    check(value === ID_VALUE, $sformatf("ID read %h, expected %h", value, ID_VALUE));
    read_register(16'h0008, value);
    check(!$isunknown(value) && value[13] === 1'b0, $sformatf("STATUS read %h after the resets", value));

    // Program the block and run one symbol
    for (int m = 0; m < 512; m++)
      write_register(16'h2000 + 16'(4 * m), twiddles[m]);
    for (int i = 0; i < 133; i++)
      write_register(16'h1000 + 16'(4 * i), maps[i]);
    write_register(16'h0010, 32'd1);
    cycles = 0;
    do begin
      read_register(16'h0008, value);
      cycles++;
    end while (value[8] !== 1'b1 && cycles < 100);
    check(value[8] === 1'b1, "map swap did not complete");
    write_register(16'h000C, 32'h0000_FFFF);
    write_register(16'h0004, 32'd1);

    beat_count = 0;
    for (int b = 0; b < 256; b++) begin
      if (b > 0 && beats[b][64] === 1'b1)
        break;
      if ($isunknown(beats[b]))
        break;
      beat_count++;
    end
    for (int b = 0; b < beat_count; b++) begin
      @(posedge clk);
      #0.1;
      sym_valid = 1'b1;
      sym_first = beats[b][64];
      sym_data = beats[b][63:0];
      @(posedge clk);
      while (sym_ready !== 1'b1)
        @(posedge clk);
      #0.1;
      sym_valid = 1'b0;
    end

    samples = 0;
    cycles = 0;
    while (samples < 2048 && cycles < SYMBOL_TIMEOUT_CYCLES) begin
      @(posedge clk);
      if (smp_valid === 1'b1 && smp_ready === 1'b1)
        samples++;
      cycles++;
    end
    check(samples == 2048, $sformatf("%0d samples of one symbol in %0d cycles", samples, cycles));
    check(unknown_cycles == 0, $sformatf("%0d cycles with an unknown output after reset", unknown_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
