// Unit testbench of cfr_segment_setup: unit step and allowance of every user setting
module cfr_segment_setup_tb;
  import cfr_pkg::*;

  localparam int QAM_SCALE [4] = '{2896, 1295, 632, 314};
  localparam int UNIT_SHIFT = 39 - SAMPLE_WIDTH;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic start = 1'b0;
  logic [5:0] size_code = '0;
  logic [1:0] modulation = '0;
  logic [7:0] evm = '0;
  logic [7:0] power = '0;
  logic take = 1'b0;
  logic ready;
  logic valid;
  segment_t segment;

  always #5 clk = ~clk;

  cfr_segment_setup dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .start            (start),
    .start_kind       (SEGMENT_CONSTRAINT),
    .start_new_pass   (1'b1),
    .start_source_b   (1'b0),
    .start_target     (write_target_t'(0)),
    .start_inverse    (1'b0),
    .start_full       (1'b0),
    .start_fft        (1'b0),
    .start_stage      (3'd1),
    .start_size_code  (size_code),
    .start_modulation (modulation),
    .start_evm        (evm),
    .start_power      (power),
    .start_prefix     (8'd0),
    .start_count      (10'd1),
    .ready            (ready),
    .segment          (segment),
    .valid            (valid),
    .take             (take)
  );

  longint passed = 0;
  longint failed = 0;
  int largest = 0;

  task automatic check(input int code, input int modulation_value, input int power_value, input int evm_value);
    longint unit;
    longint allowance;
    unit = (longint'(power_value) * size_entry(6'(code)).level * QAM_SCALE[modulation_value]
            + (longint'(1) <<< (UNIT_SHIFT - 1))) >>> UNIT_SHIFT;
    allowance = (longint'(evm_value) * unit + 32) >>> 6;
    if (allowance > 65535)
      allowance = 65535;
    if (segment.unit == 16'(unit) && segment.allowance == 16'(allowance) && unit < 65536) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("size %0d, modulation %0d, power %0d, evm %0d: unit %0d and allowance %0d, expected %0d and %0d",
                 code, modulation_value, power_value, evm_value, segment.unit, segment.allowance, unit, allowance);
    end
    if (int'(segment.allowance) > largest)
      largest = int'(segment.allowance);
  endtask

  // One setting after another: start, wait for valid, check and take. The driver is a plain
  // clocked process, which runs several times faster than waiting in an initial block.
  int code = 0;
  int m = 0;
  int p = 0;
  int e = 0;
  int reset_cycles = 3;
  bit busy = 1'b0;

  always @(negedge clk) begin
    start = 1'b0;
    take = 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      core_reset = reset_cycles > 0;
    end else if (!busy) begin
      size_code = 6'(code);
      modulation = 2'(m);
      power = 8'(p);
      evm = 8'(e);
      start = 1'b1;
      busy = 1'b1;
    end else if (valid) begin
      check(code, m, p, e);
      take = 1'b1;
      busy = 1'b0;
      e++;
      if (e == 256) begin
        e = 0;
        p++;
      end
      if (p == 256) begin
        p = 0;
        m++;
      end
      if (m == 4) begin
        m = 0;
        code++;
      end
      if (code == 38)
        $finish;
    end
  end

  // Closing line, with a setting that was never reached counted as failed
  final begin
    $display("largest allowance %0d", largest);
    $display("%0d passed, %0d failed", passed, failed + (38 * 4 * 256 * 256 - passed - failed));
  end

endmodule
