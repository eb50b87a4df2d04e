// Symbol stream driver with optional random valid gaps
`timescale 1ns/1ps
module cfr_tb_symbol_source
  import cfr_tb_pkg::*;
(
  input  logic        clk,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_first,
  output logic [63:0] sym_data
);

  // Bit 64 is sym_first
  logic [64:0] beats [0:MAX_BEATS-1];

  // Work queue: a run of case beats, or junk beats when start is negative
  int item_start[$];
  int item_count[$];

  bit trace = 0;
  int gap_percent = 0;
  int unsigned random_state = 1;
  bit abort_request = 0;
  bit active = 0;

  int items_started = 0;
  int items_done = 0;
  int beats_accepted = 0;
  longint cycle = 0;
  longint item_first_cycle[$];
  longint item_last_cycle[$];

  initial begin
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_data = '0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic load(input string path);
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '0;
    $readmemh(path, beats);
  endtask

  task automatic send(input int start, input int count);
    item_start.push_back(start);
    item_count.push_back(count);
  endtask

  function automatic bit idle();
    return !active && item_start.size() == 0;
  endfunction

  // Drop queued work and release the stream at the next edge
  task automatic abort();
    abort_request = 1;
    item_start.delete();
    item_count.delete();
    @(posedge clk);
    @(posedge clk);
    abort_request = 0;
  endtask

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // sym_ready is sampled on the clk edge and the beat driven DRIVE_DELAY_NS later
  realtime drive_slot = -1.0;

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    drive_slot = $realtime;
  endtask

  initial begin
    int start;
    int count;
    int index;
    bit accepted;
    logic [64:0] beat;
    forever begin
      wait (item_start.size() > 0);
      active = 1;
      start = item_start.pop_front();
      count = item_count.pop_front();
      if ($realtime != drive_slot)
        step();
      for (index = 0; index < count && !abort_request; index++) begin
        while (gap_percent > 0 && (draw() % 100) < gap_percent && !abort_request) begin
          sym_valid = 1'b0;
          sym_first = 1'b0;
          step();
        end
        if (start < 0)
          beat = {1'b0, draw(), draw()};
        else
          beat = beats[start + index];
        sym_valid = 1'b1;
        sym_first = beat[64];
        sym_data = beat[63:0];
        do begin
          @(posedge clk);
          accepted = sym_ready;
          #(DRIVE_DELAY_NS);
          drive_slot = $realtime;
        end while (!accepted && !abort_request);
        if (accepted) begin
          if (trace && (index == 0 || index == count - 1 || beat[64]))
            note($sformatf("source: beat %0d of %0d accepted, sym_first %b", index, count, beat[64]));
          beats_accepted++;
          if (index == 0) begin
            item_first_cycle.push_back(cycle - 1);
            items_started++;
          end
        end
      end
      sym_valid = 1'b0;
      sym_first = 1'b0;
      if (!abort_request) begin
        item_last_cycle.push_back(cycle - 1);
        items_done++;
      end
      active = 0;
    end
  end

endmodule
