// Unit testbench of cfr_twiddle_generator with a model of the twiddle table macro
module cfr_twiddle_generator_tb;
  import unit_vectors_pkg::*;

  localparam int LATENCY = 6;
  localparam int FIELDS = 15;
  localparam int TABLE_FIELDS = 5;

  logic clk;
  logic request_valid;
  logic [1:0] request_mode;
  logic [23:0] request_phase;
  logic table_ce;
  logic [7:0] table_addr;
  logic [63:0] table_data;
  logic signed [4:0][15:0] w_re;
  logic signed [4:0][15:0] w_im;

  cfr_twiddle_generator dut (
    .clk           (clk),
    .request_valid (request_valid),
    .request_mode  (request_mode),
    .request_phase (request_phase),
    .table_ce      (table_ce),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .w_re          (w_re),
    .w_im          (w_im)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Table macro: read data follows the edge that samples ce and holds until the next read
  logic [63:0] words [256];

  initial begin
    table_data = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (table_ce) begin
      table_data <= words[table_addr];
    end
  end

  int values[$];
  int table_values[$];
  int rows;
  int table_rows;
  string path;
  string table_path;
  results result;

  function automatic int field(input int vector, input int column);
    return values[vector * FIELDS + column];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_cfr_twiddle_generator/requests.txt";
    end
    if (!$value$plusargs("table=%s", table_path)) begin
      table_path = "tests/cases/unit_cfr_twiddle_generator/table.txt";
    end
    table_rows = read_rows(table_path, TABLE_FIELDS, table_values);
    rows = table_rows == 256 ? read_rows(path, FIELDS, values) : -1;
    result = new(rows > 0 ? rows : 0);
    for (int word = 0; word < 256 && table_rows == 256; word++) begin
      words[table_values[word * TABLE_FIELDS]] = {16'(table_values[word * TABLE_FIELDS + 3]),
                                                  16'(table_values[word * TABLE_FIELDS + 4]),
                                                  16'(table_values[word * TABLE_FIELDS + 1]),
                                                  16'(table_values[word * TABLE_FIELDS + 2])};
    end

    for (int cycle = 0; cycle < rows + LATENCY; cycle++) begin
      @(negedge clk);

      // Table read of the previous request
      if (cycle >= 1 && cycle <= rows) begin
        int vector;
        vector = cycle - 1;
        result.check(vector, int'(table_ce) == field(vector, 3) && (!table_ce || int'(table_addr) == field(vector, 4)),
                     $sformatf("table_ce %b addr %0d, expected %0d addr %0d", table_ce, table_addr,
                               field(vector, 3), field(vector, 4)));
      end

      // Twiddles
      if (cycle >= LATENCY && field(cycle - LATENCY, 0) != 0) begin
        int vector;
        vector = cycle - LATENCY;
        for (int lane = 0; lane < 5; lane++) begin
          int expected_re;
          int expected_im;
          expected_re = field(vector, 5 + 2 * lane);
          expected_im = field(vector, 6 + 2 * lane);
          result.check(vector, int'($signed(w_re[lane])) == expected_re && int'($signed(w_im[lane])) == expected_im,
                       $sformatf("mode %0d phase %0d lane %0d: (%0d, %0d), expected (%0d, %0d)", field(vector, 1),
                                 field(vector, 2), lane, $signed(w_re[lane]), $signed(w_im[lane]),
                                 expected_re, expected_im));
        end
      end

      // Requests
      if (cycle < rows) begin
        request_valid = field(cycle, 0) != 0;
        request_mode = 2'(field(cycle, 1));
        request_phase = 24'(field(cycle, 2));
      end else begin
        request_valid = 1'b0;
        request_mode = 2'($urandom);
        request_phase = 24'($urandom);
      end
    end
    $finish;
  end

  final begin
    result.summary(rows);
  end

endmodule
