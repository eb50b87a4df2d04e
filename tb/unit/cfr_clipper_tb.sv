// Unit testbench of cfr_clipper, with the clock gate opened and closed at random
module cfr_clipper_tb;
  import cfr_pkg::*;
  import unit_vectors_pkg::*;

  parameter int WIDTH = SAMPLE_WIDTH;

  localparam int LATENCY = 4;
  localparam int FIELDS = 27;

  logic clk;
  logic clock_enable;
  logic test_enable;
  logic core_reset;
  logic constraint_mode;
  logic signed [3:0][WIDTH-1:0] x_re;
  logic signed [3:0][WIDTH-1:0] x_im;
  logic [15:0] threshold;
  logic signed [1:0][19:0] c_re;
  logic signed [1:0][19:0] c_im;
  logic [15:0] allowance;
  logic signed [3:0][WIDTH-1:0] y_re;
  logic signed [3:0][WIDTH-1:0] y_im;
  logic signed [1:0][19:0] limited_re;
  logic signed [1:0][19:0] limited_im;
  logic [3:0] lane_over;

  cfr_clipper #(.WIDTH(WIDTH)) dut (
    .clk             (clk),
    .clock_enable    (clock_enable),
    .test_enable     (test_enable),
    .core_reset      (core_reset),
    .constraint_mode (constraint_mode),
    .x_re            (x_re),
    .x_im            (x_im),
    .threshold       (threshold),
    .c_re            (c_re),
    .c_im            (c_im),
    .allowance       (allowance),
    .y_re            (y_re),
    .y_im            (y_im),
    .limited_re      (limited_re),
    .limited_im      (limited_im),
    .lane_over       (lane_over)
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

  task automatic check_outputs(input int vector);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane >= 2 || field(vector, 0) == 0) begin
        int expected_re;
        int expected_im;
        expected_re = field(vector, 15 + 2 * lane);
        expected_im = field(vector, 16 + 2 * lane);
        result.check(vector, int'($signed(y_re[lane])) == expected_re && int'($signed(y_im[lane])) == expected_im,
                     $sformatf("y lane %0d: (%0d, %0d), expected (%0d, %0d)", lane, $signed(y_re[lane]),
                               $signed(y_im[lane]), expected_re, expected_im));
      end
    end
    if (field(vector, 0) != 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        int expected_re;
        int expected_im;
        expected_re = field(vector, 23 + 2 * lane);
        expected_im = field(vector, 24 + 2 * lane);
        result.check(vector, int'($signed(limited_re[lane])) == expected_re
                             && int'($signed(limited_im[lane])) == expected_im,
                     $sformatf("limited lane %0d: (%0d, %0d), expected (%0d, %0d)", lane,
                               $signed(limited_re[lane]), $signed(limited_im[lane]), expected_re, expected_im));
      end
    end
  endtask

  // A lane is over when its power exceeds the square of its limit: the error vector and the
  // allowance in lanes 0 and 1 of a constraint pass, else the sample and the clip threshold
  task automatic check_over(input int vector);
    for (int lane = 0; lane < 4; lane++) begin
      longint in_re;
      longint in_im;
      longint limit;
      bit expected;
      if (lane < 2 && field(vector, 0) != 0) begin
        in_re = longint'($signed(20'(field(vector, 10 + 2 * lane))));
        in_im = longint'($signed(20'(field(vector, 11 + 2 * lane))));
        limit = longint'({48'd0, 16'(field(vector, 14))});
      end else begin
        in_re = longint'($signed(WIDTH'(field(vector, 1 + 2 * lane))));
        in_im = longint'($signed(WIDTH'(field(vector, 2 + 2 * lane))));
        limit = longint'({48'd0, 16'(field(vector, 9))});
      end
      expected = in_re * in_re + in_im * in_im > limit * limit;
      result.check(vector, lane_over[lane] === expected,
                   $sformatf("over lane %0d: %b, expected %b", lane, lane_over[lane], expected));
    end
  endtask

  task automatic drive(input int vector);
    if (vector >= 0) begin
      constraint_mode = field(vector, 0) != 0;
      for (int lane = 0; lane < 4; lane++) begin
        x_re[lane] = WIDTH'(field(vector, 1 + 2 * lane));
        x_im[lane] = WIDTH'(field(vector, 2 + 2 * lane));
      end
      threshold = 16'(field(vector, 9));
      for (int lane = 0; lane < 2; lane++) begin
        c_re[lane] = 20'(field(vector, 10 + 2 * lane));
        c_im[lane] = 20'(field(vector, 11 + 2 * lane));
      end
      allowance = 16'(field(vector, 14));
    end else begin
      constraint_mode = 1'($urandom);
      x_re = {4{WIDTH'($urandom)}};
      x_im = {4{WIDTH'($urandom)}};
      threshold = 16'($urandom);
      c_re = {2{20'($urandom)}};
      c_im = {2{20'($urandom)}};
      allowance = 16'($urandom);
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
      path = $sformatf("tests/cases/unit_cfr_clipper/width%0d.txt", WIDTH);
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

      // Comparisons of the vector in the third stage
      if (history.size() >= LATENCY - 1 && history[history.size() - LATENCY + 1] >= 0) begin
        check_over(history[history.size() - LATENCY + 1]);
      end

      // Outputs of the vector that has passed the whole pipeline
      if (history.size() >= LATENCY && history[history.size() - LATENCY] >= 0) begin
        check_outputs(history[history.size() - LATENCY]);
        if (history[history.size() - LATENCY] == rows - 1) begin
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
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
