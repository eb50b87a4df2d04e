// Symbol input framing into the two incoming buffers.
// Each accepted beat is registered, then stored, dropped or used to open a
// symbol in the next free buffer, tagged with the map it was opened with. A
// symbol completes after B beats, or early as a short symbol when the next
// first beat arrives, and complete symbols are offered to the sequencer in
// arrival order. sym_ready is registered, so it drops for one cycle after
// every first beat while that beat waits for a map or a free buffer.
module cfr_input_stage
  import cfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              test_enable,

  input  logic              sym_valid,
  output logic              sym_ready,
  input  logic              sym_first,
  input  logic [63:0]       sym_data,

  input  logic              map_active,
  input  logic              active_map,
  input  logic              swap_waiting,
  input  map_table_t [1:0]  map_tables,
  output logic              swap_taken,
  output logic [1:0]        map_in_use_input,
  output logic              short_symbol,
  output logic              long_symbol,

  output logic [1:0]        incoming_ce,
  output logic [1:0]        incoming_we,
  output logic [1:0][7:0]   incoming_addr,
  output logic [1:0][63:0]  incoming_wdata,

  output logic              symbol_available,
  output logic              symbol_buffer,
  output logic              symbol_map,
  output logic [7:0]        symbol_beats,
  input  logic              symbol_start,
  input  logic              symbol_release
);

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    COMPLETE,
    PROCESSING
  } buffer_state_t;

  // Input register
  logic          beat_valid;
  logic          beat_first;
  logic [63:0]   beat_data;
  logic          accept;

  // Open symbol
  logic          symbol_open;
  logic          open_buffer;
  logic [7:0]    beat_count;
  logic [7:0]    beats_left;
  logic          after_complete;

  // Buffers
  buffer_state_t [1:0] buffer_state;
  logic [1:0]    buffer_map;
  logic [1:0][7:0] buffer_beats;
  logic          start_buffer;
  logic          release_buffer;

  logic          open_map;
  logic [7:0]    open_rbs;
  logic [7:0]    open_beats;
  logic          open_now;
  logic          store_now;
  logic          close_short;
  logic          close_full;
  logic          drop_now;
  logic          consume;
  logic          take_symbol;
  logic          free_symbol;
  logic [7:0]    write_addr;
  logic [63:0]   write_data;

  assign accept = sym_valid & sym_ready;

  // Beat actions
  assign open_map = swap_waiting ? ~active_map : active_map;
  assign open_rbs = map_tables[open_map].rb_total;
  assign open_beats = open_rbs + {1'b0, open_rbs[7:1]} + {7'd0, open_rbs[0]};
  assign open_now = beat_valid & beat_first & ~symbol_open & map_active & (buffer_state[open_buffer] == FREE);
  assign close_short = beat_valid & beat_first & symbol_open;
  assign store_now = beat_valid & ~beat_first & symbol_open;
  assign close_full = store_now & (beats_left == 8'd1);

  // Beat counters, per-buffer records and the incoming buffer's write port load only with a beat
  logic write_enable;
  logic write_clk;

  assign write_enable = open_now | store_now | close_short;

  cfr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );
  assign drop_now = beat_valid & ~beat_first & ~symbol_open;
  assign consume = open_now | store_now | drop_now;
  assign swap_taken = open_now & swap_waiting;

  assign take_symbol = symbol_start & symbol_available;
  assign free_symbol = symbol_release & (buffer_state[release_buffer] == PROCESSING);

  // Input register and ready
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= ~((accept & sym_first) | (beat_valid & beat_first & ~consume));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first <= sym_first;
      beat_data <= sym_data;
    end
  end

  // Open symbol
  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbol_open <= 1'b0;
      open_buffer <= 1'b0;
      after_complete <= 1'b0;
      short_symbol <= 1'b0;
      long_symbol <= 1'b0;
    end else begin
      short_symbol <= close_short;
      long_symbol <= drop_now & after_complete;
      if (open_now) begin
        symbol_open <= 1'b1;
        after_complete <= 1'b0;
      end else if (close_short || close_full) begin
        symbol_open <= 1'b0;
        open_buffer <= ~open_buffer;
        after_complete <= close_full;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (open_now) begin
      beat_count <= 8'd1;
      beats_left <= open_beats - 8'd1;
    end else if (store_now) begin
      beat_count <= beat_count + 8'd1;
      beats_left <= beats_left - 8'd1;
    end
  end

  // Buffer states
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_state <= {FREE, FREE};
      start_buffer <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (open_now && open_buffer == b[0]) begin
          buffer_state[b] <= OPEN;
        end else if ((close_short || close_full) && open_buffer == b[0]) begin
          buffer_state[b] <= COMPLETE;
        end else if (take_symbol && start_buffer == b[0]) begin
          buffer_state[b] <= PROCESSING;
        end else if (free_symbol && release_buffer == b[0]) begin
          buffer_state[b] <= FREE;
        end
      end
      if (take_symbol) begin
        start_buffer <= ~start_buffer;
      end
      if (free_symbol) begin
        release_buffer <= ~release_buffer;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (open_now && open_buffer == b[0]) begin
        buffer_map[b] <= open_map;
      end
      if (close_short && open_buffer == b[0]) begin
        buffer_beats[b] <= beat_count;
      end else if (close_full && open_buffer == b[0]) begin
        buffer_beats[b] <= beat_count + 8'd1;
      end
    end
  end

  assign symbol_available = buffer_state[start_buffer] == COMPLETE;
  assign symbol_buffer = start_buffer;
  assign symbol_map = buffer_map[start_buffer];
  assign symbol_beats = buffer_beats[start_buffer];

  always_comb begin
    map_in_use_input = '0;
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] != FREE) begin
        map_in_use_input[buffer_map[b]] = 1'b1;
      end
    end
  end

  // Incoming buffer writes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      incoming_ce <= '0;
    end else begin
      incoming_ce[0] <= (open_now | store_now) & ~open_buffer;
      incoming_ce[1] <= (open_now | store_now) & open_buffer;
    end
  end

  always_ff @(posedge write_clk) begin
    if (open_now || store_now) begin
      write_addr <= open_now ? 8'd0 : beat_count;
      write_data <= beat_data;
    end
  end

  assign incoming_we = incoming_ce;
  assign incoming_addr = {write_addr, write_addr};
  assign incoming_wdata = {write_data, write_data};

endmodule
