// Unit testbench of cfr_constraint, which stands in for the clipper's limited error
module cfr_constraint_tb;
  import cfr_pkg::*;
  import unit_vectors_pkg::*;

  parameter int WIDTH = SAMPLE_WIDTH;

  localparam int ERROR_LATENCY = 2;
  localparam int LIMITED_LATENCY = 6;
  localparam int LATENCY = 7;
  localparam int FIELDS = 24;

  logic clk;
  logic clock_enable;
  logic test_enable;
  logic core_reset;
  logic signed [1:0][WIDTH-1:0] z_re;
  logic signed [1:0][WIDTH-1:0] z_im;
  logic [1:0][7:0] index;
  logic [1:0] modulation;
  logic [15:0] unit;
  logic [15:0] allowance;
  logic [16:0] gain;
  logic signed [1:0][19:0] c_re;
  logic signed [1:0][19:0] c_im;
  logic [15:0] allowance_out;
  logic signed [1:0][19:0] limited_re;
  logic signed [1:0][19:0] limited_im;
  logic signed [1:0][WIDTH-1:0] out_re;
  logic signed [1:0][WIDTH-1:0] out_im;
  logic [1:0] saturated;

  cfr_constraint #(.WIDTH(WIDTH)) dut (
    .clk           (clk),
    .clock_enable  (clock_enable),
    .test_enable   (test_enable),
    .core_reset    (core_reset),
    .z_re          (z_re),
    .z_im          (z_im),
    .index         (index),
    .modulation    (modulation),
    .unit          (unit),
    .allowance     (allowance),
    .gain          (gain),
    .c_re          (c_re),
    .c_im          (c_im),
    .allowance_out (allowance_out),
    .limited_re    (limited_re),
    .limited_im    (limited_im),
    .out_re        (out_re),
    .out_im        (out_im),
    .saturated     (saturated)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int values[$];
  int rows;
  string path;
  results result;

  function automatic int field(input int vector, input int column);
    return values[vector * FIELDS + column];
  endfunction

  // Vector taken at each clock edge that passes the gate, or -1
  int history[$];
  int next_vector;
  int driven;
  bit ticks;

  function automatic int aged(input int age);
    return history.size() >= age ? history[history.size() - age] : -1;
  endfunction

  task automatic check_error(input int vector);
    for (int sample = 0; sample < 2; sample++) begin
      int expected_re;
      int expected_im;
      expected_re = field(vector, 10 + 2 * sample);
      expected_im = field(vector, 11 + 2 * sample);
      result.check(vector, int'($signed(c_re[sample])) == expected_re && int'($signed(c_im[sample])) == expected_im,
                   $sformatf("c %0d: (%0d, %0d), expected (%0d, %0d)", sample, $signed(c_re[sample]),
                             $signed(c_im[sample]), expected_re, expected_im));
    end
    result.check(vector, int'(allowance_out) == field(vector, 14),
                 $sformatf("allowance_out %0d, expected %0d", allowance_out, field(vector, 14)));
  endtask

  task automatic check_outputs(input int vector);
    for (int sample = 0; sample < 2; sample++) begin
      int expected_re;
      int expected_im;
      expected_re = field(vector, 19 + 2 * sample);
      expected_im = field(vector, 20 + 2 * sample);
      result.check(vector, int'($signed(out_re[sample])) == expected_re
                           && int'($signed(out_im[sample])) == expected_im,
                   $sformatf("out %0d: (%0d, %0d), expected (%0d, %0d)", sample, $signed(out_re[sample]),
                             $signed(out_im[sample]), expected_re, expected_im));
    end
    result.check(vector, int'(saturated) == field(vector, 23),
                 $sformatf("saturated %b, expected %0d", saturated, field(vector, 23)));
  endtask

  task automatic drive(input int vector);
    if (vector >= 0) begin
      for (int sample = 0; sample < 2; sample++) begin
        z_re[sample] = WIDTH'(field(vector, 2 * sample));
        z_im[sample] = WIDTH'(field(vector, 1 + 2 * sample));
        index[sample] = 8'(field(vector, 4 + sample));
      end
      modulation = 2'(field(vector, 6));
      unit = 16'(field(vector, 7));
      allowance = 16'(field(vector, 8));
      gain = 17'(field(vector, 9));
    end else begin
      z_re = {2{WIDTH'($urandom)}};
      z_im = {2{WIDTH'($urandom)}};
      index = 16'($urandom);
      modulation = 2'($urandom);
      unit = 16'($urandom);
      allowance = 16'($urandom);
      gain = 17'($urandom);
    end
  endtask

  task automatic drive_limited(input int vector);
    for (int sample = 0; sample < 2; sample++) begin
      if (vector >= 0) begin
        limited_re[sample] = 20'(field(vector, 15 + 2 * sample));
        limited_im[sample] = 20'(field(vector, 16 + 2 * sample));
      end else begin
        limited_re[sample] = 20'($urandom);
        limited_im[sample] = 20'($urandom);
      end
    end
  endtask

  // The gate must be shut exactly while the unit is idle in functional mode, because it sets
  // the unit's power, which no output shows
  always @(posedge clk) begin
    #1;
    if (!$isunknown({clock_enable, core_reset, test_enable}) && rows > 0
        && dut.gated_clk !== (clock_enable || core_reset || test_enable)) begin
      result.check(next_vector > 0 ? next_vector - 1 : 0, 1'b0,
                   $sformatf("gated clock %b with clock_enable %b, core_reset %b, test_enable %b", dut.gated_clk,
                             clock_enable, core_reset, test_enable));
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/unit_cfr_constraint/width%0d.txt", WIDTH);
    end
    rows = read_rows(path, FIELDS, values);
    result = new(rows > 0 ? rows : 0);
    next_vector = 0;
    driven = -1;
    ticks = 1'b0;

    for (int cycle = 0; cycle < 4 * (rows + LATENCY) + 100; cycle++) begin
      @(negedge clk);
      if (ticks) begin
        history.push_back(driven);
      end

      // Error to the clipper and corrected samples
      if (aged(ERROR_LATENCY) >= 0) begin
        check_error(aged(ERROR_LATENCY));
      end
      if (aged(LATENCY) >= 0) begin
        check_outputs(aged(LATENCY));
        if (aged(LATENCY) == rows - 1) begin
          break;
        end
      end

      // Gate: mostly open, sometimes held open only by the reset or the test enable
      clock_enable = $urandom_range(99) < 75;
      core_reset = $urandom_range(99) < 5;
      test_enable = $urandom_range(99) < 5;
      ticks = clock_enable || core_reset || test_enable;
      driven = (ticks && next_vector < rows) ? next_vector : -1;
      if (driven >= 0) begin
        next_vector++;
      end
      drive(driven);
      drive_limited(ticks ? aged(LIMITED_LATENCY) : -1);
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
