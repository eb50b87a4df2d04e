// Clock gate checks of the periphery units, bound into every instance of each unit

// Tally of one gate, one record per clk edge
module gate_tally #(
  parameter string NAME = "gate"
) ();

  bit reset_seen = 1'b0;
  int edges = 0;
  int ticks = 0;
  int loads = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int scan_ticks = 0;
  int wasted = 0;
  int missed = 0;

  // Edges in core reset or scan shift are only counted, because the gate is on by design there.
  // Checks start at the first core reset, as the registers hold random values before it.
  task automatic record(input time edge_time, input bit in_reset, input bit in_scan, input bit tick,
                        input bit load, input bit changed);
    if (in_reset) begin
      reset_edges++;
      reset_seen = 1'b1;
    end else if (reset_seen && in_scan) begin
      scan_edges++;
      scan_ticks += int'(tick);
    end else if (reset_seen) begin
      edges++;
      ticks += int'(tick);
      loads += int'(load || changed);
      if (tick && !load && !changed) begin
        wasted++;
        if (wasted <= 3) begin
          $display("  %s gate: tick without a load at the edge of %0t", NAME, edge_time);
        end
      end
      if ((load || changed) && !tick) begin
        missed++;
        if (missed <= 3) begin
          $display("  %s gate: load without a tick at the edge of %0t", NAME, edge_time);
        end
      end
    end
  endtask

  task automatic summary();
    $display("  %s gate: %0d edges checked, %0d ticks, %0d loads, %0d edges in core reset, %0d in scan (%0d ticks)",
             NAME, edges, ticks, loads, reset_edges, scan_edges, scan_ticks);
  endtask

endmodule

// Sample point in the low clock phase, after the bench's drivers have changed their inputs at the
// falling edge. Every input the checks look at is a clk register or driven at a clk edge, so it
// holds from here to the next rising edge.
module gate_sampler (
  input  logic clk,
  output logic sample,
  output time  edge_time
);

  initial begin
    sample = 1'b0;
    forever begin
      @(negedge clk);
      #1;
      sample = ~sample;
    end
  end

  always @(posedge clk) begin
    edge_time = $time;
  end

endmodule

// Incoming buffer write port, beat counters and per-buffer records of the input stage.
// A beat opened or stored shows as a buffer write enable after the edge, and a short close as
// the SHORT_SYMBOL pulse.
module input_gate_check (
  input logic            clk,
  input logic            core_reset,
  input logic            test_enable,
  input logic            write_clk,
  input logic [1:0]      incoming_ce,
  input logic            short_symbol,
  input logic [7:0]      beat_count,
  input logic [7:0]      beats_left,
  input logic [1:0]      buffer_map,
  input logic [1:0][7:0] buffer_beats,
  input logic [7:0]      write_addr,
  input logic [63:0]     write_data
);

  gate_tally #(.NAME("write")) u_write ();

  logic sample;
  time  edge_time;

  gate_sampler u_sampler (
    .clk       (clk),
    .sample    (sample),
    .edge_time (edge_time)
  );

  int ticks = 0;

  always @(posedge write_clk) begin
    ticks++;
  end

  logic [105:0] group;
  logic [105:0] group_held;
  logic         reset_held;
  logic         scan_held;
  int           ticks_held;
  bit           primed = 1'b0;

  assign group = {beat_count, beats_left, buffer_map, buffer_beats, write_addr, write_data};

  always @(sample) begin
    if (primed) begin
      u_write.record(edge_time, reset_held, scan_held, ticks != ticks_held, incoming_ce != 2'd0 || short_symbol,
                     group != group_held);
    end
    reset_held = core_reset;
    scan_held = test_enable;
    group_held = group;
    ticks_held = ticks;
    primed = 1'b1;
  end

endmodule

// Read address, captured word and FIFO entries of the output reorder.
// A read issued shows as a bank enable after the edge, a word arrives from the bank one cycle
// after its read and is captured at the next edge, and a FIFO entry is written as the FIFO's
// write pointer advances.
module output_gate_check (
  input logic             clk,
  input logic             core_reset,
  input logic             test_enable,
  input logic             read_clk,
  input logic [3:0]       read_ce,
  input logic [1:0]       write_pointer,
  input logic [3:0][7:0]  read_addr,
  input logic [1:0]       issue_bank,
  input logic             issue_slot,
  input logic             issue_last,
  input logic [31:0]      capture_data,
  input logic [3:0][31:0] fifo
);

  gate_tally #(.NAME("read")) u_read ();

  logic sample;
  time  edge_time;

  gate_sampler u_sampler (
    .clk       (clk),
    .sample    (sample),
    .edge_time (edge_time)
  );

  int ticks = 0;

  always @(posedge read_clk) begin
    ticks++;
  end

  logic [195:0] group;
  logic [195:0] group_held;
  logic         reset_held;
  logic         scan_held;
  logic [1:0]   pointer_held;
  int           ticks_held;
  bit           read_held = 1'b0;
  bit           read_earlier = 1'b0;
  bit           primed = 1'b0;

  assign group = {read_addr, issue_bank, issue_slot, issue_last, capture_data, fifo};

  always @(sample) begin
    if (primed) begin
      u_read.record(edge_time, reset_held, scan_held, ticks != ticks_held,
                    read_ce != 4'd0 || read_earlier || write_pointer != pointer_held, group != group_held);
    end
    read_earlier = read_held && !core_reset;
    read_held = read_ce != 4'd0;
    reset_held = core_reset;
    scan_held = test_enable;
    pointer_held = write_pointer;
    group_held = group;
    ticks_held = ticks;
    primed = 1'b1;
  end

endmodule

// Mailbox bundle, decode, read data, macro port and control registers of the register file.
// We follow the four-phase handshake: a request is taken once the core has seen the request low
// since the last service or core reset, and its service ends on the edge that raises the
// acknowledge. Every edge of a service may load, and so may every cycle in which the map checker
// reads a map through the register file's port. Note that this accepts the tick on the last edge of
// a service that reads no macro, which loads nothing.
module registers_gate_check (
  input logic             clk,
  input logic             core_reset,
  input logic             test_enable,
  input logic             mailbox_clk,
  input logic             request_sync,
  input logic             mailbox_acknowledge,
  input logic             check_read,
  input logic [15:2]      address,
  input logic             write,
  input logic [31:0]      write_data,
  input logic [3:0]       target,
  input logic             mailbox_error,
  input logic             access_map,
  input logic [31:0]      mailbox_read_data,
  input logic [1:0][7:0]  map_addr,
  input logic [1:0][31:0] map_wdata,
  input logic [7:0]       twiddle_addr,
  input logic [63:0]      twiddle_wdata,
  input logic [31:0]      twiddle_hold,
  input logic             control_enable,
  input logic [15:0]      clip_threshold
);

  gate_tally #(.NAME("mailbox")) u_mailbox ();

  logic sample;
  time  edge_time;

  gate_sampler u_sampler (
    .clk       (clk),
    .sample    (sample),
    .edge_time (edge_time)
  );

  int ticks = 0;

  always @(posedge mailbox_clk) begin
    ticks++;
  end

  logic [285:0] group;
  logic [285:0] group_held;
  logic         reset_held;
  logic         scan_held;
  logic         request_held;
  logic         acknowledge_held;
  logic         read_held;
  int           ticks_held;
  bit           primed = 1'b0;

  // Handshake
  bit armed = 1'b0;
  bit serving = 1'b0;
  bit in_service;

  assign group = {address, write, write_data, target, mailbox_error, access_map, mailbox_read_data, map_addr,
                  map_wdata, twiddle_addr, twiddle_wdata, twiddle_hold, control_enable, clip_threshold};

  always @(sample) begin
    if (primed) begin
      in_service = 1'b0;
      if (reset_held) begin
        armed = 1'b0;
        serving = 1'b0;
      end else begin
        if (armed && !serving && request_held) begin
          armed = 1'b0;
          serving = 1'b1;
        end
        in_service = serving;
        if (mailbox_acknowledge && !acknowledge_held) begin
          serving = 1'b0;
        end else if (!request_held && !serving) begin
          armed = 1'b1;
        end
      end
      u_mailbox.record(edge_time, reset_held, scan_held, ticks != ticks_held, in_service || read_held,
                       group != group_held);
    end
    reset_held = core_reset;
    scan_held = test_enable;
    request_held = request_sync;
    acknowledge_held = mailbox_acknowledge;
    read_held = check_read;
    group_held = group;
    ticks_held = ticks;
    primed = 1'b1;
  end

endmodule

// The map checker's run tracking and its two user tables.
// We rebuild the check from the entries it processes, one a cycle, which shows as its entry
// index advancing, with the run rules of the specification. The checker's own registers load at
// the start, while the map is read, as an entry is processed, one cycle later for the size
// lookup of a closed run, and on the edge that presents the result. A user table is written
// when an entry opens a new user, one cycle after the close of a user's first run, and on the
// result edge, all for the map under check only.
module checker_gate_check
  import cfr_pkg::*;
(
  input logic             clk,
  input logic             core_reset,
  input logic             test_enable,
  input logic             check_clk,
  input logic [1:0]       table_clk,
  input logic             start,
  input logic             start_target,
  input logic             read_request,
  input logic             done,
  input logic             target,
  input logic [7:0]       read_index,
  input logic [22:0]      entry,
  input logic [7:0]       entry_index,
  input logic [15:0]      seen,
  input logic [4:0]       user_count,
  input logic             not_contiguous,
  input logic             fields_differ,
  input logic [7:0]       run_length,
  input logic [3:0]       run_user,
  input logic [17:0]      run_fields,
  input logic [3:0]       run_slot,
  input logic             run_has_slot,
  input logic [7:0]       close_length,
  input logic [3:0]       close_slot,
  input logic             close_has_slot,
  input logic [7:0]       rb_total,
  input logic             size_refused,
  input logic [3:0]       refusal,
  input map_table_t [1:0] map_tables
);

  gate_tally #(.NAME("checker")) u_check ();
  gate_tally #(.NAME("map table 0")) u_table_0 ();
  gate_tally #(.NAME("map table 1")) u_table_1 ();

  logic sample;
  time  edge_time;

  gate_sampler u_sampler (
    .clk       (clk),
    .sample    (sample),
    .edge_time (edge_time)
  );

  int check_ticks = 0;
  int table_ticks [2] = '{0, 0};

  always @(posedge check_clk) begin
    check_ticks++;
  end

  always @(posedge table_clk[0]) begin
    table_ticks[0]++;
  end

  always @(posedge table_clk[1]) begin
    table_ticks[1]++;
  end

  logic [123:0]     group;
  logic [123:0]     group_held;
  map_table_t [1:0] tables_held;
  logic             reset_held;
  logic             scan_held;
  logic             start_held;
  logic             start_target_held;
  logic             read_held;
  logic             done_held;
  logic [7:0]       index_held;
  logic [22:0]      entry_held;
  int               check_ticks_held;
  int               table_ticks_held [2];
  bit               primed = 1'b0;

  // Check as rebuilt by the bench
  bit         map_under_check = 1'b0;
  bit         run_open = 1'b0;
  logic [3:0] run_owner;
  bit         run_first;
  logic [15:0] users_seen;
  bit         close_pending = 1'b0;
  bit         close_first;

  assign group = {target, read_index, entry, entry_index, seen, user_count, not_contiguous, fields_differ,
                  run_length, run_user, run_fields, run_slot, run_has_slot, close_length, close_slot, close_has_slot,
                  rb_total, size_refused, refusal};

  always @(sample) begin
    bit processed;
    bit lookup;
    bit lookup_first;
    bit new_user;
    bit result;
    bit valid;
    bit continues;
    logic [3:0] user;

    if (primed) begin
      processed = !start_held && entry_index == index_held + 8'd1;
      result = done && !done_held;
      lookup = close_pending;
      lookup_first = close_pending && close_first;
      new_user = 1'b0;
      close_pending = 1'b0;
      if (reset_held) begin
        run_open = 1'b0;
      end else if (start_held) begin
        map_under_check = start_target_held;
        run_open = 1'b0;
        users_seen = '0;
      end else if (processed) begin
        // Entry 133 is processed as empty
        valid = index_held < 8'(RESOURCE_BLOCKS) && entry_held[0];
        user = entry_held[4:1];
        continues = valid && run_open && user == run_owner;
        if (run_open && !continues) begin
          close_pending = 1'b1;
          close_first = run_first;
        end
        if (valid && !continues) begin
          new_user = !users_seen[user];
          run_first = new_user;
          users_seen[user] = 1'b1;
          run_open = 1'b1;
          run_owner = user;
        end else if (!continues) begin
          run_open = 1'b0;
        end
      end

      u_check.record(edge_time, reset_held, scan_held, check_ticks != check_ticks_held,
                     start_held || read_held || processed || lookup || result, group != group_held);
      u_table_0.record(edge_time, reset_held, scan_held, table_ticks[0] != table_ticks_held[0],
                       (new_user || lookup_first || result) && !map_under_check, map_tables[0] != tables_held[0]);
      u_table_1.record(edge_time, reset_held, scan_held, table_ticks[1] != table_ticks_held[1],
                       (new_user || lookup_first || result) && map_under_check, map_tables[1] != tables_held[1]);
    end
    reset_held = core_reset;
    scan_held = test_enable;
    start_held = start;
    start_target_held = start_target;
    read_held = read_request;
    done_held = done;
    index_held = entry_index;
    entry_held = entry;
    group_held = group;
    tables_held = map_tables;
    check_ticks_held = check_ticks;
    table_ticks_held = table_ticks;
    primed = 1'b1;
  end

endmodule

bind cfr_input_stage input_gate_check u_gate_check (.*);
bind cfr_output_reorder output_gate_check u_gate_check (.*);
bind cfr_registers registers_gate_check u_gate_check (.*);
bind cfr_map_checker checker_gate_check u_gate_check (.*);
