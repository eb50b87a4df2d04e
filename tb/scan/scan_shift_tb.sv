// Scan shift through every chain of the netlist, checked against the chains' description
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // hclk starts this many cycles after clk, so that a chain described on the wrong clock arrives late
  localparam int HCLK_DELAY_CYCLES = 37;

  // Shift mode
  logic        clk = 1'b1;
  logic        hclk = 1'b1;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b1;
  wire  [16:0] scan_in;
  wire  [16:0] scan_out;

  // Functional inputs held idle
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [63:0] sym_data = '0;
  logic        smp_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         sym_ready;
  wire         smp_valid;
  wire  [31:0] smp_data;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  ittiri_cfr dut (.*);

  // Chain descriptions: index clock length parity path, one line each
  int    length [CHAINS];
  bit    parity [CHAINS];
  int    domain [CHAINS];
  string clock_name [CHAINS];
  string path [CHAINS];
  bit    described [CHAINS];

  // Streams driven and seen, per chain and cycle of its clock
  bit    driven [CHAINS][MAX_CYCLES];
  bit    seen [CHAINS][MAX_CYCLES];
  int    errors [CHAINS];
  int    checked [CHAINS];
  int    first_error [CHAINS];
  logic [22:0] lfsr [CHAINS];

  int longest = 0;
  int segment;
  int stream_length;
  int run_cycles;
  int cycle [2] = '{0, 0};
  bit started = 1'b0;

  logic [16:0] scan_in_clk = '0;
  logic [16:0] scan_in_hclk = '0;
  logic [16:0] on_hclk = '0;
  assign scan_in = (scan_in_hclk & on_hclk) | (scan_in_clk & ~on_hclk);

  initial begin
    string file_name;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    string chain_clock;
    string chain_path;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    while ($fscanf(file, "%d %s %d %d %s", index, chain_clock, chain_length, chain_parity, chain_path) == 5) begin
      if (index >= 0 && index < CHAINS) begin
        described[index] = 1'b1;
        clock_name[index] = chain_clock;
        length[index] = chain_length;
        parity[index] = chain_parity[0];
        path[index] = chain_path;
        domain[index] = chain_clock == "clk" ? 0 : chain_clock == "hclk" ? 1 : -1;
        on_hclk[index] = domain[index] == 1;
        longest = chain_length > longest ? chain_length : longest;
      end
    end
    $fclose(file);

    // Walking one, walking zero, then a pseudo-random sequence twice the longest chain, then zeros
    segment = longest + 1;
    stream_length = 2 * segment + 2 * longest;
    run_cycles = stream_length + longest + 1;
    if (run_cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    for (int n = 0; n < CHAINS; n++) begin
      lfsr[n] = 23'h5A5A5 ^ 23'(n * 32'h9E3779);
      first_error[n] = -1;
    end
    started = 1'b1;
  end

  function automatic bit stream_bit(int n, int t);
    if (t < segment) begin
      return t == 0;
    end
    if (t < 2 * segment) begin
      return t != segment;
    end
    if (t < stream_length) begin
      lfsr[n] = {lfsr[n][21:0], lfsr[n][22] ^ lfsr[n][17]};
      return lfsr[n][0];
    end
    return 1'b0;
  endfunction

  // Before each rising edge: compare scan_out with the bit driven a chain's length earlier, then drive the next
  task automatic shift(int clock);
    int t = cycle[clock];
    for (int n = 0; n < CHAINS; n++) begin
      if (described[n] && domain[n] == clock) begin
        seen[n][t] = scan_out[n];
        if (t >= length[n] && t - length[n] < stream_length) begin
          checked[n]++;
          if (scan_out[n] !== (driven[n][t - length[n]] ^ parity[n])) begin
            errors[n]++;
            if (first_error[n] < 0) begin
              first_error[n] = t;
            end
          end
        end
        driven[n][t] = stream_bit(n, t);
        if (clock == 0) begin
          scan_in_clk[n] = driven[n][t];
        end else begin
          scan_in_hclk[n] = driven[n][t];
        end
      end
    end
    cycle[clock] = t + 1;
  endtask

  always @(negedge clk) begin
    if (started && cycle[0] < run_cycles) begin
      shift(0);
    end
  end

  always @(negedge hclk) begin
    if (started && cycle[1] < run_cycles) begin
      shift(1);
    end
  end

  // Clocks at the shift period
  initial begin
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #(HCLK_DELAY_CYCLES * PERIOD_NS + PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  // Delay and polarity at which a failing chain's output repeats its input, over the random part
  function automatic string diagnosis(int n);
    int cycles = cycle[domain[n]];
    for (int delay = 1; delay <= 2 * longest; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit same = 1'b1;
        for (int t = 2 * segment + delay; t < stream_length + delay && t < cycles; t++) begin
          if (seen[n][t] != (driven[n][t - delay] ^ inverted[0])) begin
            same = 1'b0;
            break;
          end
        end
        if (same && inverted != 0) begin
          return $sformatf("the stream arrives inverted after %0d cycles", delay);
        end
        if (same) begin
          return $sformatf("the stream arrives uninverted after %0d cycles", delay);
        end
      end
    end
    return $sformatf("no delay up to %0d cycles reproduces the stream", 2 * longest);
  endfunction

  // Verdict per chain once both clocks have run their cycles
  initial begin
    int passed = 0;
    int failed = 0;

    wait (started);
    wait (cycle[0] >= run_cycles && cycle[1] >= run_cycles);
    for (int n = 0; n < CHAINS; n++) begin
      string name;
      name = $sformatf("chain %0d", n);
      if (!described[n]) begin
        $display("%s: FAIL, not described", name);
        failed++;
        continue;
      end
      name = $sformatf("%s %s length %0d", name, clock_name[n], length[n]);
      if (parity[n]) begin
        name = {name, " inverting"};
      end else begin
        name = {name, " non-inverting"};
      end
      if (domain[n] < 0) begin
        $display("%s: FAIL, clock %s is neither clk nor hclk", name, clock_name[n]);
        failed++;
      end else if (errors[n] != 0 || checked[n] != stream_length) begin
        $display("%s: FAIL, %0d of %0d bits wrong from cycle %0d, %s, netlist path %s", name, errors[n], checked[n],
                 first_error[n], diagnosis(n), path[n]);
        failed++;
      end else if (path[n] != "match") begin
        $display("%s: FAIL, the stream passes but the netlist path differs from the chains file (%s)", name, path[n]);
        failed++;
      end else begin
        $display("%s: pass, %0d bits", name, checked[n]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);

    // Leave without the simulator's closing message, so that the tally is the last line
    $c("std::exit(", failed != 0, ");");
  end

  // Watchdog
  initial begin
    #(2 * (MAX_CYCLES + HCLK_DELAY_CYCLES) * PERIOD_NS);
    $display("watchdog: the shift did not end");
    $display("0 passed, %0d failed", CHAINS);
    $c("std::exit(1);");
  end

endmodule
