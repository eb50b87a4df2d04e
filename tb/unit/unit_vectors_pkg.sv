// Vector file reading and result counting for the unit testbenches
package unit_vectors_pkg;

  // Reads the integer rows of a vector file into one flat queue. Lines that start with '#' are
  // comments. Returns the row count, or -1 when the file is missing or a row has the wrong
  // number of fields.
  function automatic int read_rows(input string path, input int fields, ref int values[$]);
    int file;
    int rows;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return -1;
    end
    rows = 0;
    while ($fgets(line, file) > 0) begin
      int found;
      int number;
      bit negative;
      bit digits;
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      found = 0;
      number = 0;
      negative = 1'b0;
      digits = 1'b0;
      for (int position = 0; position <= line.len(); position++) begin
        byte character;
        character = (position < line.len()) ? line[position] : " ";
        if (character >= "0" && character <= "9") begin
          number = number * 10 + int'(character) - 48;
          digits = 1'b1;
        end else if (character == "-") begin
          negative = 1'b1;
        end else if (digits) begin
          values.push_back(negative ? -number : number);
          found++;
          number = 0;
          negative = 1'b0;
          digits = 1'b0;
        end
      end
      if (found == 0) begin
        continue;
      end
      if (found != fields) begin
        $display("%s: row %0d has %0d fields, expected %0d", path, rows, found, fields);
        $fclose(file);
        return -1;
      end
      rows++;
    end
    $fclose(file);
    return rows;
  endfunction

  // Vector results: a vector passes when it was checked and never mismatched
  class results;
    bit checked[];
    bit mismatched[];
    int reported;

    function new(input int count);
      checked = new[count];
      mismatched = new[count];
      reported = 0;
    endfunction

    function void check(input int vector, input bit equal, input string what);
      checked[vector] = 1'b1;
      if (!equal) begin
        mismatched[vector] = 1'b1;
        if (reported < 10) begin
          $display("vector %0d: %s", vector, what);
        end
        reported++;
      end
    endfunction

    // Prints the closing line; a vector that was never checked counts as failed
    function void summary(input int rows);
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      if (rows <= 0) begin
        failed = 1;
      end
      for (int vector = 0; vector < checked.size(); vector++) begin
        if (checked[vector] && !mismatched[vector]) begin
          passed++;
        end else begin
          failed++;
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    endfunction
  endclass

endpackage
