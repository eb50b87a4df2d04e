// Unit testbench of cfr_segment_setup: unit step and allowance of every user setting
module cfr_segment_setup_tb;
  import cfr_pkg::*;

  localparam int QAM_SCALE [4] = '{2896, 1295, 632, 314};
  localparam int UNIT_SHIFT = 39 - SAMPLE_WIDTH;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic test_enable = 1'b0;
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
    .test_enable      (test_enable),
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

  // Setup gate: the setup's registers load from a start until the segment is valid, which the
  // bench sees as a start and as the setup being neither ready nor valid. Each edge is checked at
  // the next falling edge against what was driven before it. Note that the last working edge of a
  // constraint segment loads nothing, and the check accepts its tick.
  int           setup_ticks = 0;
  logic [157:0] setup_registers;
  logic [157:0] registers_held;
  segment_t     segment_held;
  bit           gate_primed = 1'b0;
  bit           reset_held;
  bit           scan_held;
  bit           load_held;
  int           ticks_held;
  int           gate_edges = 0;
  int           gate_ticks = 0;
  int           gate_loads = 0;
  int           gate_wasted = 0;
  int           gate_missed = 0;
  int           scan_edges = 0;
  int           scan_ticks = 0;

  always @(posedge dut.setup_clk) begin
    setup_ticks++;
  end

  assign setup_registers = {dut.size_code, dut.power, dut.evm, dut.multiply_phase, dut.multiply_steps,
                            dut.multiplicand, dut.upper, dut.lower, dut.wants_allowance, dut.stage, dut.loop_stage,
                            dut.span, dut.whole, dut.product, dut.stage_stride};

  task automatic gate_edge();
    bit tick;
    bit changed;
    tick = setup_ticks != ticks_held;
    changed = setup_registers != registers_held || segment != segment_held;
    if (gate_primed && !reset_held && scan_held) begin
      scan_edges++;
      scan_ticks += int'(tick);
    end else if (gate_primed && !reset_held) begin
      gate_edges++;
      gate_ticks += int'(tick);
      gate_loads += int'(load_held || changed);
      if (tick && !load_held && !changed) begin
        gate_wasted++;
        if (gate_wasted <= 3)
          $display("  setup gate: tick without a load at %0t", $time);
      end
      if ((load_held || changed) && !tick) begin
        gate_missed++;
        if (gate_missed <= 3)
          $display("  setup gate: load without a tick at %0t", $time);
      end
    end
  endtask

  task automatic gate_hold();
    reset_held = core_reset;
    scan_held = test_enable;
    load_held = start || (!ready && !valid);
    registers_held = setup_registers;
    segment_held = segment;
    ticks_held = setup_ticks;
    gate_primed = 1'b1;
  endtask

  // One setting after another: start, wait for valid, check and take. The driver is a plain
  // clocked process, which runs several times faster than waiting in an initial block.
  // +settings=N stops after the first N settings.
  int code = 0;
  int m = 0;
  int p = 0;
  int e = 0;
  int reset_cycles = 3;
  int scan_cycles = 6;
  longint settings = 38 * 4 * 256 * 256;
  bit busy = 1'b0;

  initial begin
    void'($value$plusargs("settings=%d", settings));
  end

  always @(negedge clk) begin
    gate_edge();
    start = 1'b0;
    take = 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      core_reset = reset_cycles > 0;
    end else if (scan_cycles > 0) begin
      scan_cycles--;
      test_enable = 1'b1;
    end else if (!busy) begin
      test_enable = 1'b0;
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
      if (code == 38 || passed + failed == settings)
        $finish;
    end
    gate_hold();
  end

  // Closing line, with a setting that was never reached counted as failed
  longint gate_passed = 0;
  longint gate_failed = 0;

  function automatic void gate_check(input bit condition, input string name);
    if (condition) begin
      gate_passed++;
    end else begin
      gate_failed++;
      $display("FAIL %s", name);
    end
  endfunction

  final begin
    $display("largest allowance %0d", largest);
    $display("  setup gate: %0d edges checked, %0d ticks, %0d loads, %0d in scan (%0d ticks)", gate_edges, gate_ticks,
             gate_loads, scan_edges, scan_ticks);
    gate_check(gate_wasted == 0, "setup gate: no tick without a load");
    gate_check(gate_missed == 0, "setup gate: no load without a tick");
    gate_check(gate_loads > 0 && gate_loads < gate_edges, "setup gate: checked on loading and idle edges");
    gate_check(scan_edges == 6 && scan_ticks == 6, "setup gate: on while the test enable is high");
    $display("%0d passed, %0d failed", passed + gate_passed, failed + gate_failed + (settings - passed - failed));
  end

endmodule
