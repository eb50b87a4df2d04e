// Unit testbench of cfr_butterfly, one vector a cycle
module cfr_butterfly_tb;
  import cfr_pkg::*;
  import unit_vectors_pkg::*;

  parameter int WIDTH = SAMPLE_WIDTH;

  localparam int LATENCY = 3;
  localparam int FIELDS = 21;

  logic clk;
  logic [2:0] radix;
  logic signed [4:0][WIDTH-1:0] x_re;
  logic signed [4:0][WIDTH-1:0] x_im;
  logic signed [4:0][WIDTH+2:0] y_re;
  logic signed [4:0][WIDTH+2:0] y_im;

  cfr_butterfly #(.WIDTH(WIDTH)) dut (
    .clk   (clk),
    .radix (radix),
    .x_re  (x_re),
    .x_im  (x_im),
    .y_re  (y_re),
    .y_im  (y_im)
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
      path = $sformatf("tests/cases/unit_cfr_butterfly/width%0d.txt", WIDTH);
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
          expected_re = field(vector, 11 + 2 * lane);
          expected_im = field(vector, 12 + 2 * lane);
          result.check(vector, int'($signed(y_re[lane])) == expected_re && int'($signed(y_im[lane])) == expected_im,
                       $sformatf("radix %0d lane %0d: (%0d, %0d), expected (%0d, %0d)", field(vector, 0), lane,
                                 $signed(y_re[lane]), $signed(y_im[lane]), expected_re, expected_im));
        end
      end

      // Inputs
      if (cycle < rows) begin
        radix = 3'(field(cycle, 0));
        for (int lane = 0; lane < 5; lane++) begin
          x_re[lane] = WIDTH'(field(cycle, 1 + 2 * lane));
          x_im[lane] = WIDTH'(field(cycle, 2 + 2 * lane));
        end
      end else begin
        radix = 3'($urandom);
        x_re = {5{WIDTH'($urandom)}};
        x_im = {5{WIDTH'($urandom)}};
      end
    end

    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
