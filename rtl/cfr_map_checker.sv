// User map check and user table build.
// On start it reads entries 0 to 132 of the target map, one a cycle, and
// follows the runs of valid entries: each new user gets the next table slot
// in first-RB order, and each closed run has its length looked up in the size
// table. A user found in a second run makes the map non-contiguous, and then
// the map is read again, once for each pair of user IDs, to compare every
// entry of those two users with the user's first. The check then reports done
// with the refusal reasons, which are all zero for a map that may become active.
module cfr_map_checker
  import cfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,

  input  logic              start,
  input  logic              start_target,
  output logic              done,
  output logic [3:0]        refusal,

  output logic              read_request,
  output logic [7:0]        read_address,
  output logic              read_target,
  input  logic [1:0][31:0]  map_rdata,

  output map_table_t [1:0]  map_tables
);

  logic        target;
  logic        reading;
  logic [7:0]  read_index;
  logic        issued;
  logic        fetch_valid;
  logic        entry_valid;
  logic [22:0] entry;
  logic [7:0]  entry_index;

  // Current run
  logic        run_open;
  logic [3:0]  run_user;
  logic [17:0] run_fields;
  logic [7:0]  run_length;
  logic [3:0]  run_slot;
  logic        run_has_slot;
  logic [15:0] seen;
  logic [4:0]  user_count;

  // Closed run, looked up one cycle later
  logic        close_valid;
  logic [7:0]  close_length;
  logic [3:0]  close_slot;
  logic        close_has_slot;
  logic [5:0]  close_size_code;
  logic [7:0]  rb_total;

  logic        flush_seen;
  logic        restart;
  logic [1:0]  finish;
  logic        not_contiguous;
  logic        size_refused;
  logic        fields_differ;

  // Field passes, one per pair of user IDs. The even user's reference is held in run_fields, which
  // no run uses then.
  logic        field_pass;
  logic [2:0]  pass_pair;
  logic [1:0]  have_reference;
  logic [17:0] odd_fields;
  logic [1:0]  user_entry;

  // Entry decode
  logic        rb_valid;
  logic [3:0]  rb_user;
  logic [17:0] rb_fields;
  logic        flush_entry;
  logic        continues_run;
  logic        starts_run;
  logic        closes_run;

  assign read_request = reading;
  assign read_address = read_index;
  assign read_target = target;

  // Entry 133 is read but processed as empty, which closes the last run
  assign flush_entry = entry_index == 8'(RESOURCE_BLOCKS);
  assign rb_valid = entry[0] & ~flush_entry;
  assign rb_user = entry[4:1];
  assign rb_fields = entry[22:5];
  assign continues_run = entry_valid & ~field_pass & rb_valid & run_open & (rb_user == run_user);
  assign starts_run = entry_valid & ~field_pass & rb_valid & ~continues_run;
  assign closes_run = entry_valid & ~field_pass & run_open & ~continues_run;
  assign user_entry[0] = entry_valid & field_pass & rb_valid & (rb_user == {pass_pair, 1'b0});
  assign user_entry[1] = entry_valid & field_pass & rb_valid & (rb_user == {pass_pair, 1'b1});
  assign close_size_code = size_code_of(close_length);

  // Clock gates: the checker's own registers load only while a check runs, and each user table only
  // when the check writes it
  logic       check_enable;
  logic       check_clk;
  logic       table_write;
  logic [1:0] table_clk;

  assign check_enable = start | restart | reading | fetch_valid | entry_valid | close_valid | finish[1];
  assign table_write = (starts_run & ~seen[rb_user]) | (close_valid & close_has_slot) | finish[1];

  cfr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  for (genvar map = 0; map < 2; map++) begin : g_table_gate
    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_write & (target == map[0])) | core_reset),
      .test_enable (test_enable),
      .gated_clk   (table_clk[map])
    );
  end

  // Map reads; the request is registered once more at the macro pins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= 1'b0;
      issued <= 1'b0;
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      issued <= reading;
      fetch_valid <= issued;
      entry_valid <= fetch_valid;
      if (start || restart) begin
        reading <= 1'b1;
      end else if (read_index == 8'(RESOURCE_BLOCKS)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge check_clk) begin
    if (start) begin
      target <= start_target;
    end
    if (start || restart) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 8'd1;
    end
    if (fetch_valid) begin
      entry <= map_rdata[target][22:0];
    end
  end

  // After the first read of the map, a further read for each pair of user IDs while a user is split
  // and no difference has been found yet
  assign restart = flush_seen & ~fields_differ & (field_pass ? (pass_pair != 3'd7) : not_contiguous);

  // Run tracking
  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_open <= 1'b0;
      close_valid <= 1'b0;
      flush_seen <= 1'b0;
      finish <= '0;
    end else begin
      close_valid <= closes_run;
      flush_seen <= entry_valid & flush_entry;
      finish <= {finish[0], flush_seen & ~restart};
      if (start) begin
        run_open <= 1'b0;
      end else if (starts_run) begin
        run_open <= 1'b1;
      end else if (closes_run) begin
        run_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge check_clk) begin
    if (start) begin
      seen <= '0;
      user_count <= '0;
      not_contiguous <= 1'b0;
      fields_differ <= 1'b0;
    end

    if (start || restart) begin
      entry_index <= '0;
    end else if (entry_valid) begin
      entry_index <= entry_index + 8'd1;
    end

    if (continues_run) begin
      run_length <= run_length + 8'd1;
      if (rb_fields != run_fields) begin
        fields_differ <= 1'b1;
      end
    end

    if (starts_run) begin
      run_user <= rb_user;
      run_fields <= rb_fields;
      run_length <= 8'd1;
      run_slot <= user_count[3:0];
      run_has_slot <= ~seen[rb_user];
      if (seen[rb_user]) begin
        not_contiguous <= 1'b1;
      end else begin
        seen[rb_user] <= 1'b1;
        user_count <= user_count + 5'd1;
      end
    end

    if (closes_run) begin
      close_length <= run_length;
      close_slot <= run_slot;
      close_has_slot <= run_has_slot;
    end

    if (start) begin
      field_pass <= 1'b0;
    end else if (restart) begin
      field_pass <= 1'b1;
      pass_pair <= field_pass ? pass_pair + 3'd1 : 3'd0;
      have_reference <= '0;
    end

    if (user_entry[0] && !have_reference[0]) begin
      run_fields <= rb_fields;
      have_reference[0] <= 1'b1;
    end

    if (user_entry[1] && !have_reference[1]) begin
      odd_fields <= rb_fields;
      have_reference[1] <= 1'b1;
    end

    if ((user_entry[0] && have_reference[0] && rb_fields != run_fields)
        || (user_entry[1] && have_reference[1] && rb_fields != odd_fields)) begin
      fields_differ <= 1'b1;
    end
  end

  // Size lookup and total
  always_ff @(posedge check_clk) begin
    if (start) begin
      rb_total <= '0;
      size_refused <= 1'b0;
    end else if (close_valid) begin
      rb_total <= rb_total + close_length;
      if (close_size_code == 6'd63) begin
        size_refused <= 1'b1;
      end
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else begin
      done <= finish[1];
    end
  end

  always_ff @(posedge check_clk) begin
    if (finish[1]) begin
      refusal <= {user_count == 5'd0, fields_differ, size_refused, not_contiguous};
    end
  end

  // User tables, one gated clock each
  for (genvar map = 0; map < 2; map++) begin : g_table
    map_table_t user_table;

    always_ff @(posedge table_clk[map]) begin
      if (starts_run && !seen[rb_user] && target == map[0]) begin
        user_table.users[user_count[3:0]].rb0 <= entry_index;
        user_table.users[user_count[3:0]].modulation <= entry[6:5];
        user_table.users[user_count[3:0]].evm <= entry[14:7];
        user_table.users[user_count[3:0]].power <= entry[22:15];
      end
      if (close_valid && close_has_slot && target == map[0]) begin
        user_table.users[close_slot].rb_count <= close_length;
        user_table.users[close_slot].size_code <= close_size_code;
      end
      if (finish[1] && target == map[0]) begin
        user_table.user_count <= user_count;
        user_table.rb_total <= rb_total;
      end
    end

    assign map_tables[map] = user_table;
  end

endmodule
