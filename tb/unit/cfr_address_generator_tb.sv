// Unit testbench of cfr_address_generator: segment hand-over and the segment gate
module cfr_address_generator_tb;
  import cfr_pkg::*;

  localparam int SEGMENTS = 3000;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic test_enable = 1'b0;
  segment_t next_segment = '0;
  logic next_valid = 1'b0;
  logic next_take;
  logic idle;
  segment_kind_t kind;
  logic [3:0] read_ce_a;
  logic [3:0] read_ce_b;
  logic [3:0][7:0] read_addr;
  logic incoming_ce;
  logic [7:0] incoming_addr;
  logic twiddle_valid;
  logic [1:0] twiddle_mode;
  logic [23:0] twiddle_phase;
  engine_slot_t slot;
  engine_write_t engine_write;
  logic [3:0] write_ce_a;
  logic [3:0] write_ce_b;
  logic [3:0] write_ce_outgoing;
  logic [3:0][7:0] write_addr;

  always #5 clk = ~clk;

  cfr_address_generator dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (test_enable),
    .next_segment      (next_segment),
    .next_valid        (next_valid),
    .next_take         (next_take),
    .idle              (idle),
    .kind              (kind),
    .symbol_beats      (8'd200),
    .read_ce_a         (read_ce_a),
    .read_ce_b         (read_ce_b),
    .read_addr         (read_addr),
    .incoming_ce       (incoming_ce),
    .incoming_addr     (incoming_addr),
    .twiddle_valid     (twiddle_valid),
    .twiddle_mode      (twiddle_mode),
    .twiddle_phase     (twiddle_phase),
    .slot              (slot),
    .engine_write      (engine_write),
    .write_ce_a        (write_ce_a),
    .write_ce_b        (write_ce_b),
    .write_ce_outgoing (write_ce_outgoing),
    .write_addr        (write_addr)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Map gap segments of 1 to 6 items with random constants, some opening a pass, offered after
  // 0 to 3 idle cycles. A gap segment ends on its item count alone, whatever its constants.
  function automatic segment_t random_segment();
    segment_t value;
    for (int i = 0; i < $bits(segment_t); i++) begin
      value[i] = 1'($urandom_range(1));
    end
    value.kind = SEGMENT_MAP_GAP;
    value.count = 10'($urandom_range(6, 1));
    value.new_pass = $urandom_range(7) == 0;
    return value;
  endfunction

  // Sample point after the falling edge, where the driver has settled the inputs of the next edge
  logic sample = 1'b0;

  always @(negedge clk) begin
    #1;
    sample = ~sample;
  end

  // Driver
  int offered = 0;
  int taken = 0;
  int wait_cycles = 0;
  int reset_cycles = 3;
  int scan_cycles = 6;
  bit taken_held = 1'b0;

  always @(negedge clk) begin
    if (reset_cycles > 0) begin
      reset_cycles--;
      core_reset = reset_cycles > 0;
    end else if (scan_cycles > 0) begin
      scan_cycles--;
      test_enable = 1'b1;
    end else begin
      test_enable = 1'b0;
      if (taken_held) begin
        taken++;
        next_valid = 1'b0;
      end
      if (!next_valid && offered < SEGMENTS) begin
        if (wait_cycles == 0) begin
          next_segment = random_segment();
          next_valid = 1'b1;
          offered++;
          wait_cycles = $urandom_range(3);
        end else begin
          wait_cycles--;
        end
      end
    end
  end

  // Segment gate: the constants of the current segment load exactly when a segment is handed over,
  // so the reference is the valid and take handshake at the ports
  int           segment_ticks = 0;
  logic [311:0] constants;
  logic [311:0] constants_held;
  segment_t     segment_held;
  int           constant_errors = 0;
  bit           gate_primed = 1'b0;
  bit           reset_held;
  bit           scan_held;
  int           ticks_held;
  int           gate_edges = 0;
  int           gate_ticks = 0;
  int           gate_loads = 0;
  int           gate_wasted = 0;
  int           gate_missed = 0;
  int           scan_edges = 0;
  int           scan_ticks = 0;

  always @(posedge dut.segment_clk) begin
    segment_ticks++;
  end

  assign constants = {dut.current, dut.cell_top, dut.cell_parity, dut.cell_frozen, dut.digit_top, dut.digit_parity,
                      dut.digit_last};

  always @(sample) begin
    bit tick;
    bit changed;
    tick = segment_ticks != ticks_held;
    changed = constants != constants_held;
    if (taken_held && (dut.current.stride != segment_held.stride || dut.current.jump != segment_held.jump
                       || dut.current.phase_step != segment_held.phase_step
                       || dut.current.carry_step != segment_held.carry_step || dut.current.gain != segment_held.gain)) begin
      constant_errors++;
    end
    if (gate_primed && !reset_held && scan_held) begin
      scan_edges++;
      scan_ticks += int'(tick);
    end else if (gate_primed && !reset_held) begin
      gate_edges++;
      gate_ticks += int'(tick);
      gate_loads += int'(taken_held || changed);
      if (tick && !taken_held && !changed) begin
        gate_wasted++;
        if (gate_wasted <= 3)
          $display("  segment gate: tick without a load before %0t", $time);
      end
      if ((taken_held || changed) && !tick) begin
        gate_missed++;
        if (gate_missed <= 3)
          $display("  segment gate: load without a tick before %0t", $time);
      end
    end
    reset_held = core_reset;
    scan_held = test_enable;
    taken_held = next_valid && next_take;
    segment_held = next_segment;
    constants_held = constants;
    ticks_held = segment_ticks;
    gate_primed = 1'b1;
  end

  initial begin
    wait (taken == SEGMENTS || $time > 200_000_000);
    repeat (40) @(negedge clk);
    check(taken == SEGMENTS, "every segment taken once");
    check(idle, "generator idle after the last segment");
    check(constant_errors == 0, "constants of each segment taken");
    $display("  segment gate: %0d edges checked, %0d ticks, %0d loads, %0d in scan (%0d ticks)", gate_edges, gate_ticks,
             gate_loads, scan_edges, scan_ticks);
    check(gate_wasted == 0, "segment gate: no tick without a load");
    check(gate_missed == 0, "segment gate: no load without a tick");
    check(gate_loads > 0 && gate_loads < gate_edges, "segment gate: checked on loading and idle edges");
    check(scan_edges == 6 && scan_ticks == 6, "segment gate: on while the test enable is high");
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
