// Unit testbench of cfr_qam_mapper
module cfr_qam_mapper_tb;
  import unit_vectors_pkg::*;

  localparam int FIELDS = 9;

  logic [7:0] index;
  logic [1:0] modulation;
  logic [15:0] unit;
  logic signed [17:0] point_re;
  logic signed [17:0] point_im;
  logic outer_re;
  logic outer_im;
  logic signed [4:0] level_re;
  logic signed [4:0] level_im;

  cfr_qam_mapper dut (
    .index      (index),
    .modulation (modulation),
    .unit       (unit),
    .point_re   (point_re),
    .point_im   (point_im),
    .outer_re   (outer_re),
    .outer_im   (outer_im),
    .level_re   (level_re),
    .level_im   (level_im)
  );

  int values[$];
  int rows;
  string path;
  results result;

  function automatic int field(input int vector, input int column);
    return values[vector * FIELDS + column];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_cfr_qam_mapper/vectors.txt";
    end
    rows = read_rows(path, FIELDS, values);
    result = new(rows > 0 ? rows : 0);

    for (int vector = 0; vector < rows; vector++) begin
      index = 8'(field(vector, 0));
      modulation = 2'(field(vector, 1));
      unit = 16'(field(vector, 2));
      #1;
      result.check(vector, int'(point_re) == field(vector, 3) && int'(point_im) == field(vector, 4)
                           && int'(outer_re) == field(vector, 5) && int'(outer_im) == field(vector, 6)
                           && int'(level_re) == field(vector, 7) && int'(level_im) == field(vector, 8),
                   $sformatf("index %0d mod %0d unit %0d: point (%0d, %0d) outer %b%b level (%0d, %0d)",
                             index, modulation, unit, point_re, point_im, outer_re, outer_im, level_re, level_im));
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
