// Unit testbench of cfr_twiddle_multiply, one vector a cycle
module cfr_twiddle_multiply_tb;
  import cfr_pkg::*;
  import unit_vectors_pkg::*;

  parameter int WIDTH = SAMPLE_WIDTH;

  localparam int LATENCY = 4;
  localparam int FIELDS = 32;

  logic clk;
  logic signed [4:0][WIDTH+2:0] y_re;
  logic signed [4:0][WIDTH+2:0] y_im;
  logic signed [4:0][15:0] w_re;
  logic signed [4:0][15:0] w_im;
  logic [1:0] shift;
  logic signed [4:0][WIDTH-1:0] out_re;
  logic signed [4:0][WIDTH-1:0] out_im;
  logic [4:0] saturated;

  cfr_twiddle_multiply #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .y_re      (y_re),
    .y_im      (y_im),
    .w_re      (w_re),
    .w_im      (w_im),
    .shift     (shift),
    .out_re    (out_re),
    .out_im    (out_im),
    .saturated (saturated)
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
      path = $sformatf("tests/cases/unit_cfr_twiddle_multiply/width%0d.txt", WIDTH);
    end
    rows = read_rows(path, FIELDS, values);
    result = new(rows > 0 ? rows : 0);

    for (int cycle = 0; cycle < rows + LATENCY; cycle++) begin
      @(negedge clk);

      // Outputs
      if (cycle >= LATENCY) begin
        int vector;
        vector = cycle - LATENCY;
        for (int lane = 0; lane < 5; lane++) begin
          int expected_re;
          int expected_im;
          expected_re = field(vector, 21 + 2 * lane);
          expected_im = field(vector, 22 + 2 * lane);
          result.check(vector, int'($signed(out_re[lane])) == expected_re && int'($signed(out_im[lane])) == expected_im,
                       $sformatf("lane %0d: (%0d, %0d), expected (%0d, %0d)", lane,
                                 $signed(out_re[lane]), $signed(out_im[lane]), expected_re, expected_im));
        end
        result.check(vector, int'(saturated) == field(vector, 31),
                     $sformatf("saturated %b, expected %b", saturated, 5'(field(vector, 31))));
      end

      // Inputs
      if (cycle < rows) begin
        shift = 2'(field(cycle, 0));
        for (int lane = 0; lane < 5; lane++) begin
          y_re[lane] = (WIDTH+3)'(field(cycle, 1 + 2 * lane));
          y_im[lane] = (WIDTH+3)'(field(cycle, 2 + 2 * lane));
          w_re[lane] = 16'(field(cycle, 11 + 2 * lane));
          w_im[lane] = 16'(field(cycle, 12 + 2 * lane));
        end
      end else begin
        shift = 2'($urandom);
        y_re = {5{(WIDTH+3)'($urandom)}};
        y_im = {5{(WIDTH+3)'($urandom)}};
        w_re = {5{16'($urandom)}};
        w_im = {5{16'($urandom)}};
      end
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
