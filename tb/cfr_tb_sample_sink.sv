// Sample sink and scoreboard
`timescale 1ns/1ps
module cfr_tb_sample_sink
  import cfr_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data
);

  logic [31:0] expected [0:MAX_SYMBOLS*SYMBOL_SAMPLES-1];

  // Symbols still to come, in order
  int expect_base[$];
  string expect_name[$];

  int mode = SINK_ALWAYS_READY;
  int pace_cycles = 18;
  int ready_percent = 50;
  int unsigned random_state = 1;

  bit armed = 0;
  bit discarding = 0;
  int sample_index = 0;
  int samples_checked = 0;
  int samples_discarded = 0;
  int symbols_done = 0;
  int symbols_failed = 0;
  int symbol_mismatches = 0;
  int mismatches = 0;
  longint cycle = 0;
  longint last_sample_cycle = 0;
  longint first_sample_cycle[$];
  longint last_symbol_cycle[$];
  string done_name[$];

  int pace_count = 0;
  bit pace_credit = 0;
  int reset_quiet = 0;
  logic held_valid = 0;
  logic held_ready = 0;
  logic [31:0] held_data = '0;

  initial smp_ready = 1'b0;

  task automatic load(input string path);
    for (int i = 0; i < MAX_SYMBOLS * SYMBOL_SAMPLES; i++)
      expected[i] = '0;
    $readmemh(path, expected);
  endtask

  task automatic expect_symbol(input int symbol, input string name);
    last_sample_cycle = cycle;
    expect_base.push_back(symbol * SYMBOL_SAMPLES);
    expect_name.push_back(name);
    discarding = 0;
  endtask

  function automatic int outstanding();
    return expect_base.size();
  endfunction

  // A core reset loses the symbol being read out and every symbol behind it
  task automatic flush();
    if (sample_index != 0)
      note($sformatf("sink: %s lost after %0d samples", expect_name[0], sample_index));
    expect_base.delete();
    expect_name.delete();
    sample_index = 0;
    symbol_mismatches = 0;
    discarding = 1;
  endtask

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic bit next_ready(bit taken);
    case (mode)
      SINK_PACED: begin
        if (taken)
          pace_credit = 0;
        pace_count++;
        if (pace_count >= pace_cycles) begin
          pace_count = 0;
          pace_credit = 1;
        end
        return pace_credit;
      end
      SINK_RANDOM_READY:
        return (draw() % 100) < ready_percent;
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic consume(input logic [31:0] data);
    logic [31:0] want;
    if (expect_base.size() == 0) begin
      if (discarding)
        samples_discarded++;
      else
        fail($sformatf("sink: unexpected sample 0x%08h", data));
      return;
    end
    if (sample_index == 0)
      first_sample_cycle.push_back(cycle);
    want = expected[expect_base[0] + sample_index];
    if (data !== want) begin
      mismatches++;
      symbol_mismatches++;
      if (symbol_mismatches <= 4)
        fail($sformatf("sink: %s sample %0d: got 0x%08h, expected 0x%08h", expect_name[0], sample_index, data,
                       want));
    end
    samples_checked++;
    sample_index++;
    if (sample_index == SYMBOL_SAMPLES) begin
      if (symbol_mismatches > 0) begin
        symbols_failed++;
        fail($sformatf("sink: %s has %0d mismatching samples", expect_name[0], symbol_mismatches));
      end
      last_symbol_cycle.push_back(cycle);
      done_name.push_back(expect_name[0]);
      void'(expect_base.pop_front());
      void'(expect_name.pop_front());
      sample_index = 0;
      symbol_mismatches = 0;
      symbols_done++;
    end
  endtask

  // smp_ready changes DRIVE_DELAY_NS after the edge that samples the outputs
  bit ready_next;

  always @(posedge clk) begin
    bit taken;
    cycle <= cycle + 1;

    // A core reset may drop smp_valid, otherwise valid and data hold until taken
    if (!rst_n)
      reset_quiet = 8;
    else if (reset_quiet > 0)
      reset_quiet--;
    if (armed && held_valid && !held_ready && reset_quiet == 0) begin
      if (smp_valid !== 1'b1)
        fail("sink: smp_valid fell before the sample was taken");
      else if (smp_data !== held_data)
        fail($sformatf("sink: smp_data changed from 0x%08h to 0x%08h before it was taken", held_data, smp_data));
    end
    if (armed && $isunknown(smp_valid) && reset_quiet == 0)
      fail("sink: smp_valid unknown");

    taken = armed && smp_valid === 1'b1 && smp_ready;
    if (taken) begin
      last_sample_cycle = cycle;
      consume(smp_data);
    end
    held_valid = smp_valid;
    held_ready = smp_ready;
    held_data = smp_data;
    ready_next = next_ready(taken);
    #(DRIVE_DELAY_NS);
    smp_ready = ready_next;
  end

endmodule
