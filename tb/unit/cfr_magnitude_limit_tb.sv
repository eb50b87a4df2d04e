// Unit testbench of cfr_magnitude_limit, one vector a cycle
module cfr_magnitude_limit_tb;
  import unit_vectors_pkg::*;

  localparam int LATENCY = 4;
  localparam int FIELDS = 5;

  logic clk;
  logic signed [19:0] x_re;
  logic signed [19:0] x_im;
  logic [15:0] limit;
  logic signed [19:0] y_re;
  logic signed [19:0] y_im;
  logic over;

  cfr_magnitude_limit dut (
    .clk   (clk),
    .x_re  (x_re),
    .x_im  (x_im),
    .limit (limit),
    .y_re  (y_re),
    .y_im  (y_im),
    .over  (over)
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

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_cfr_magnitude_limit/vectors.txt";
    end
    rows = read_rows(path, FIELDS, values);
    result = new(rows > 0 ? rows : 0);

    for (int cycle = 0; cycle < rows + LATENCY; cycle++) begin
      @(negedge clk);

      // Comparison in the third stage: the power above the square of the limit
      if (cycle >= LATENCY - 1 && cycle - LATENCY + 1 < rows) begin
        int vector;
        longint power;
        longint square;
        vector = cycle - LATENCY + 1;
        power = longint'(field(vector, 0)) * field(vector, 0) + longint'(field(vector, 1)) * field(vector, 1);
        square = longint'(field(vector, 2)) * field(vector, 2);
        result.check(vector, over === (power > square),
                     $sformatf("over of ((%0d, %0d), %0d): %b, expected %b", field(vector, 0), field(vector, 1),
                               field(vector, 2), over, power > square));
      end

      // Outputs
      if (cycle >= LATENCY) begin
        int vector;
        vector = cycle - LATENCY;
        result.check(vector, int'(y_re) == field(vector, 3) && int'(y_im) == field(vector, 4),
                     $sformatf("ML((%0d, %0d), %0d) = (%0d, %0d), expected (%0d, %0d)", field(vector, 0),
                               field(vector, 1), field(vector, 2), y_re, y_im, field(vector, 3), field(vector, 4)));
      end

      // Inputs
      if (cycle < rows) begin
        x_re = 20'(field(cycle, 0));
        x_im = 20'(field(cycle, 1));
        limit = 16'(field(cycle, 2));
      end else begin
        x_re = 20'($urandom);
        x_im = 20'($urandom);
        limit = 16'($urandom);
      end
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
