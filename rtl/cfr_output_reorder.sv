// Time-order readout of the outgoing buffer to the sample output.
// After a symbol is written, sample t = 0 to 2047 is read from the bank and
// row that hold IFFT output word rev4(t mod 1024), slot t >> 10. Reads are
// issued against credits for a four-entry FIFO, so the three-cycle read
// pipeline never overruns it, and the FIFO feeds an output register with a
// skid buffer, so smp_ready only reaches the last two registers.
module cfr_output_reorder
  import cfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              test_enable,

  input  logic              symbol_written,
  output logic              outgoing_free,

  output logic [3:0]        read_ce,
  output logic [3:0][7:0]   read_addr,
  input  logic [3:0][63:0]  read_data,

  output logic              smp_valid,
  input  logic              smp_ready,
  output logic [31:0]       smp_data
);

  localparam int FIFO_DEPTH = 4;

  // Read issue
  logic        loaded;
  logic        issuing;
  logic [10:0] sample;
  logic [9:0]  word;
  logic [1:0]  bank;
  logic        issue;
  logic [7:0]  row;

  // Read pipeline
  logic        issue_valid;
  logic        issue_last;
  logic [1:0]  issue_bank;
  logic        issue_slot;
  logic        fetch_valid;
  logic [1:0]  fetch_bank;
  logic        fetch_slot;
  logic [31:0] fetch_word;
  logic        capture_valid;
  logic [31:0] capture_data;

  // FIFO and credits
  logic [FIFO_DEPTH-1:0][31:0] fifo;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  credits_used;
  logic        pop;

  // Output register and skid buffer
  logic        skid_valid;
  logic [31:0] skid_data;

  // Word and bank of sample t
  assign word = {sample[1:0], sample[3:2], sample[5:4], sample[7:6], sample[9:8]};
  assign bank = {word[9], word[0] ^ word[2] ^ word[4] ^ word[6] ^ word[8]};
  assign row = word[8:1];

  assign pop = (fifo_count != 3'd0) & ~skid_valid;
  assign issue = issuing & ((credits_used < 3'(FIFO_DEPTH)) | pop);
  assign outgoing_free = ~loaded;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded <= 1'b0;
      issuing <= 1'b0;
      sample <= '0;
    end else begin
      if (symbol_written && !loaded) begin
        loaded <= 1'b1;
        issuing <= 1'b1;
      end else if (issue_valid && issue_last) begin
        loaded <= 1'b0;
      end
      if (issue) begin
        sample <= sample + 11'd1;
        if (sample == 11'd2047) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Macro read ports, registered
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_ce <= '0;
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_ce[b] <= issue & (bank == b[1:0]);
      end
      issue_valid <= issue;
      fetch_valid <= issue_valid;
      capture_valid <= fetch_valid;
    end
  end

  // The read address, the captured word and the FIFO entries load only while words are read; the
  // FIFO's pointers and the output registers stay on the free clock
  logic read_enable;
  logic read_clk;

  assign read_enable = issue | fetch_valid | capture_valid;

  cfr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (issue) begin
      for (int b = 0; b < 4; b++) begin
        read_addr[b] <= row;
      end
      issue_bank <= bank;
      issue_slot <= sample[10];
      issue_last <= sample == 11'd2047;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= issue_bank;
    fetch_slot <= issue_slot;
  end

  // Capture and scale to 16 bits per rail
  assign fetch_word = fetch_slot ? read_data[fetch_bank][63:32] : read_data[fetch_bank][31:0];

  always_ff @(posedge read_clk) begin
    if (fetch_valid) begin
      capture_data[31:16] <= fetch_word[31:16] << (16 - SAMPLE_WIDTH);
      capture_data[15:0] <= fetch_word[15:0] << (16 - SAMPLE_WIDTH);
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      credits_used <= '0;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, capture_valid} - {2'd0, pop};
      credits_used <= credits_used + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge read_clk) begin
    if (capture_valid) begin
      fifo[write_pointer] <= capture_data;
    end
  end

  // Output register and skid buffer
  always_ff @(posedge clk) begin
    if (port_reset) begin
      smp_valid <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      smp_valid <= skid_valid | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!smp_valid || smp_ready) begin
      if (skid_valid) begin
        smp_data <= skid_data;
      end else if (pop) begin
        smp_data <= fifo[read_pointer];
      end
    end else if (pop) begin
      skid_data <= fifo[read_pointer];
    end
  end

endmodule
