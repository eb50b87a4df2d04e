// Mixed-radix word counter of a region in the type A layout
//
// We count the word digits of a region with one cells per radix-3 or radix-5 digit and two
// binary cells per radix-4 digit, lowest first. Frozen cells stay zero and are skipped by the
// carry, so a stage's butterflies (its digit frozen) or the words of a natural pair (the lowest
// cells frozen) come out in increasing word order. The word index itself moves by one, or by the
// jump when the carry passes the first frozen cells, and the group bit is the parity of the
// digits' least significant bits. The phase of a stage's butterflies follows the count below
// the frozen digit.
module cfr_word_counter (
  input  logic            clk,
  input  logic            start,
  input  logic            step,
  input  logic [9:0][2:0] cell_top,
  input  logic [9:0]      cell_parity,
  input  logic [9:0]      cell_frozen,
  input  logic [3:0]      frozen_low,
  input  logic [9:0]      base,
  input  logic [9:0]      jump,
  input  logic [23:0]     phase_step,
  output logic [9:0]      word,
  output logic            group,
  output logic [23:0]     phase,
  output logic            last
);

  logic [9:0][2:0] cells;
  logic [15:0]     carry;
  logic [9:0][2:0] cells_next;
  logic            crossed;

  // Carry chain
  always_comb begin
    logic running;
    running = 1'b1;
    for (int i = 0; i < 10; i++) begin
      carry[i] = running;
      cells_next[i] = cells[i];
      if (running && !cell_frozen[i]) begin
        if (cells[i] == cell_top[i]) begin
          cells_next[i] = 3'd0;
        end else begin
          cells_next[i] = cells[i] + 3'd1;
          running = 1'b0;
        end
      end
    end
    carry[15:10] = {6{running}};
  end

  assign crossed = carry[frozen_low];
  assign last = carry[10];

  // Group bit of the next word
  logic group_next;

  always_comb begin
    group_next = 1'b0;
    for (int i = 0; i < 10; i++) begin
      group_next = group_next ^ (cell_parity[i] & cells_next[i][0]);
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (start) begin
      cells <= '0;
      group <= 1'b0;
      word <= base;
      phase <= '0;
    end else if (step) begin
      cells <= cells_next;
      group <= group_next;
      if (crossed) begin
        word <= word + jump;
        phase <= '0;
      end else begin
        word <= word + 10'd1;
        phase <= phase + phase_step;
      end
    end
  end

endmodule
