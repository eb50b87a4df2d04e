// Register file on the core clock, the core side of the register mailbox.
// A request from the AHB side is synchronized, its bundle captured, decoded
// and served over a few cycles, and the acknowledge is raised with the read
// data and error flag held until the request falls. Map swaps are checked by
// cfr_map_checker and take effect at once or at the input's next symbol.
module cfr_registers
  import cfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,

  input  logic              mailbox_request,
  input  logic [15:0]       mailbox_address,
  input  logic              mailbox_write,
  input  logic [31:0]       mailbox_write_data,
  output logic              mailbox_acknowledge,
  output logic [31:0]       mailbox_read_data,
  output logic              mailbox_error,

  output logic [1:0]        map_ce,
  output logic [1:0]        map_we,
  output logic [1:0][7:0]   map_addr,
  output logic [1:0][31:0]  map_wdata,
  input  logic [1:0][31:0]  map_rdata,

  output logic              twiddle_ce,
  output logic              twiddle_we,
  output logic [7:0]        twiddle_addr,
  output logic [63:0]       twiddle_wdata,
  input  logic [63:0]       twiddle_rdata,

  output logic              control_enable,
  output logic [15:0]       clip_threshold,
  output map_table_t [1:0]  map_tables,
  output logic              map_active,
  output logic              active_map,
  output logic              swap_waiting,
  input  logic              swap_taken,
  input  logic [1:0]        map_in_use,
  input  logic              engine_busy,
  input  logic              short_symbol,
  input  logic              long_symbol,
  input  logic [2:0]        saturation_events,
  input  logic              symbol_done,
  input  logic [3:0]        lane_over,
  input  slot_issue_t       lane_issue,
  input  slot_result_t      lane_result
);

  localparam logic [23:0] ID_DEVICE = 24'h43_4652;
  localparam logic [7:0] REVISION_BYTE = 8'(REVISION);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    ACCESS,
    FETCH
  } mailbox_state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CONTROL,
    TARGET_STATUS,
    TARGET_CLIP,
    TARGET_SWAP,
    TARGET_REFUSAL,
    TARGET_SAT_COUNT,
    TARGET_SYMBOLS,
    TARGET_MAP,
    TARGET_TWIDDLE
  } target_t;

  typedef enum logic [1:0] {
    SWAP_IDLE = 2'd0,
    SWAP_CHECKING = 2'd1,
    SWAP_WAITING = 2'd2
  } swap_state_t;

  mailbox_state_t state;
  logic           request_sync;
  logic [15:2]    address;
  logic           write;
  logic [31:0]    write_data;
  target_t        decoded_target;
  target_t        target;
  logic           decoded_error;
  logic           access_map;

  swap_state_t    swap_state;
  logic           pending_map;
  logic           pending_locked;
  logic [4:0]     sticky;
  logic [4:0]     sticky_set;
  logic [4:0]     sticky_clear;
  logic [15:0]    sat_count;
  logic [16:0]    sat_sum;
  logic [31:0]    symbols;
  logic [3:0]     refusal;
  logic [31:0]    twiddle_hold;
  logic [31:0]    register_value;
  logic [7:0]     revision_byte;
  logic           clipped_read;

  logic           write_strobe;
  logic           swap_request;
  logic           check_done;
  logic [3:0]     check_refusal;
  logic           check_read;
  logic [7:0]     check_address;
  logic           check_target;

  cfr_sync u_request_sync (
    .clk (clk),
    .d   (mailbox_request),
    .q   (request_sync)
  );

  cfr_map_checker u_checker (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (test_enable),
    .start        (swap_request),
    .start_target (pending_map),
    .done         (check_done),
    .refusal      (check_refusal),
    .read_request (check_read),
    .read_address (check_address),
    .read_target  (check_target),
    .map_rdata    (map_rdata),
    .map_tables   (map_tables)
  );

  assign pending_map = ~active_map;
  assign pending_locked = (swap_state != SWAP_IDLE) | map_in_use[pending_map];
  assign swap_waiting = swap_state == SWAP_WAITING;

  // Address decode
  always_comb begin
    decoded_target = TARGET_NONE;
    if (address[15:5] == 11'd0) begin
      case (address[4:2])
        3'd0: decoded_target = TARGET_ID;
        3'd1: decoded_target = TARGET_CONTROL;
        3'd2: decoded_target = TARGET_STATUS;
        3'd3: decoded_target = TARGET_CLIP;
        3'd4: decoded_target = TARGET_SWAP;
        3'd5: decoded_target = TARGET_REFUSAL;
        3'd6: decoded_target = TARGET_SAT_COUNT;
        3'd7: decoded_target = TARGET_SYMBOLS;
      endcase
    end else if (address[15:10] == 6'b000100) begin
      decoded_target = TARGET_MAP;
    end else if (address[15:11] == 5'b00100) begin
      decoded_target = TARGET_TWIDDLE;
    end
  end

  always_comb begin
    case (decoded_target)
      TARGET_NONE: decoded_error = 1'b1;
      TARGET_SWAP: decoded_error = write & write_data[0] & pending_locked;
      TARGET_MAP: decoded_error = write ? pending_locked : (swap_state == SWAP_CHECKING);
      TARGET_TWIDDLE: decoded_error = control_enable | engine_busy;
      default: decoded_error = 1'b0;
    endcase
  end

  // The mailbox's bundle, decode, read data and macro port registers load only while a request is
  // served or the checker reads a map
  logic mailbox_enable;
  logic mailbox_clk;

  assign mailbox_enable = (state == IDLE & request_sync) | (state == DECODE) | (state == ACCESS) | (state == FETCH)
                        | check_read;

  cfr_clock_gate u_mailbox_gate (
    .clk         (clk),
    .enable      (mailbox_enable | core_reset),
    .test_enable (test_enable),
    .gated_clk   (mailbox_clk)
  );

  // Mailbox sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= WAIT_LOW;
      mailbox_acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
            mailbox_acknowledge <= 1'b0;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: state <= ACCESS;
        ACCESS: state <= FETCH;
        FETCH: begin
          state <= WAIT_LOW;
          mailbox_acknowledge <= 1'b1;
        end
        default: state <= WAIT_LOW;
      endcase
    end
  end

  always_ff @(posedge mailbox_clk) begin
    if (state == IDLE && request_sync) begin
      address <= mailbox_address[15:2];
      write <= mailbox_write;
      write_data <= mailbox_write_data;
    end
    if (state == DECODE) begin
      target <= decoded_target;
      mailbox_error <= decoded_error;
      access_map <= pending_map;
    end
  end

  assign write_strobe = (state == ACCESS) & write & ~mailbox_error;
  assign swap_request = write_strobe & (target == TARGET_SWAP) & write_data[0];

  // Revision byte of ID, one tie cell a bit, so that a later revision changes it in metal
  for (genvar k = 0; k < 8; k++) begin : g_revision
    cfr_tie_cell #(
      .VALUE (REVISION_BYTE[k])
    ) u_tie (
      .value (revision_byte[k])
    );
  end

  // Register read
  always_comb begin
    case (target)
      TARGET_ID: register_value = {ID_DEVICE, revision_byte};
      TARGET_CONTROL: register_value = {31'd0, control_enable};
      TARGET_STATUS: register_value = {19'd0, sticky, 2'd0, swap_state, pending_locked, active_map, map_active, engine_busy};
      TARGET_CLIP: register_value = {16'd0, clip_threshold};
      TARGET_REFUSAL: register_value = {28'd0, refusal};
      TARGET_SAT_COUNT: register_value = {16'd0, sat_count};
      TARGET_SYMBOLS: register_value = symbols;
      default: register_value = '0;
    endcase
  end

  // The CLIPPED read term is ORed in apart from the register mux, so that the metal revision's OR
  // gate at this register's bit 13 input is the RTL's own logic.
  always_ff @(posedge mailbox_clk) begin
    if (state == ACCESS) begin
      mailbox_read_data <= (write ? 32'd0 : register_value) | {18'd0, clipped_read, 13'd0};
    end
    if (state == FETCH && !write && !mailbox_error) begin
      if (target == TARGET_MAP) begin
        mailbox_read_data <= map_rdata[access_map];
      end else if (target == TARGET_TWIDDLE) begin
        mailbox_read_data <= address[2] ? twiddle_rdata[63:32] : twiddle_rdata[31:0];
      end
    end
  end

  // Map and twiddle macro ports
  always_ff @(posedge clk) begin
    if (core_reset) begin
      map_ce <= '0;
      map_we <= '0;
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
    end else begin
      map_ce <= '0;
      map_we <= '0;
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
      if (check_read) begin
        map_ce[check_target] <= 1'b1;
      end else if (state == DECODE && decoded_target == TARGET_MAP && !decoded_error) begin
        map_ce[pending_map] <= 1'b1;
        map_we[pending_map] <= write;
      end
      if (state == DECODE && decoded_target == TARGET_TWIDDLE && !decoded_error) begin
        twiddle_ce <= ~write | address[2];
        twiddle_we <= write & address[2];
      end
    end
  end

  always_ff @(posedge mailbox_clk) begin
    if (check_read) begin
      map_addr[0] <= check_address;
      map_addr[1] <= check_address;
    end else if (state == DECODE) begin
      map_addr[0] <= address[9:2];
      map_addr[1] <= address[9:2];
    end
    if (state == DECODE) begin
      map_wdata[0] <= {9'd0, write_data[22:0]};
      map_wdata[1] <= {9'd0, write_data[22:0]};
      twiddle_addr <= address[10:3];
      twiddle_wdata <= {write_data, twiddle_hold};
    end
    if (write_strobe && target == TARGET_TWIDDLE && !address[2]) begin
      twiddle_hold <= write_data;
    end
  end

  // Control registers
  always_ff @(posedge mailbox_clk) begin
    if (core_reset) begin
      control_enable <= 1'b0;
      clip_threshold <= 16'hFFFF;
    end else if (write_strobe) begin
      if (target == TARGET_CONTROL) begin
        control_enable <= write_data[0];
      end
      if (target == TARGET_CLIP) begin
        clip_threshold <= write_data[15:0];
      end
    end
  end

  // Map swap
  always_ff @(posedge clk) begin
    if (core_reset) begin
      swap_state <= SWAP_IDLE;
      map_active <= 1'b0;
      active_map <= 1'b0;
      refusal <= '0;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (swap_request) begin
            swap_state <= SWAP_CHECKING;
          end
        end
        SWAP_CHECKING: begin
          if (check_done && check_refusal != 4'd0) begin
            swap_state <= SWAP_IDLE;
            refusal <= check_refusal;
          end else if (check_done && !map_active) begin
            swap_state <= SWAP_IDLE;
            map_active <= 1'b1;
            active_map <= pending_map;
          end else if (check_done) begin
            swap_state <= SWAP_WAITING;
          end
        end
        SWAP_WAITING: begin
          if (swap_taken) begin
            swap_state <= SWAP_IDLE;
            active_map <= pending_map;
          end
        end
        default: swap_state <= SWAP_IDLE;
      endcase
    end
  end

  // Sticky status: swap done, swap refused, short, long, saturated
  assign sticky_set[0] = (swap_state == SWAP_CHECKING & check_done & check_refusal == 4'd0 & ~map_active)
                       | (swap_state == SWAP_WAITING & swap_taken);
  assign sticky_set[1] = (swap_state == SWAP_CHECKING) & check_done & (check_refusal != 4'd0);
  assign sticky_set[2] = short_symbol;
  assign sticky_set[3] = long_symbol;
  assign sticky_set[4] = saturation_events != 3'd0;
  assign sticky_clear = (write_strobe && target == TARGET_STATUS) ? write_data[12:8] : 5'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // CLIPPED, in the metal revision only
  if (REVISION >= 2) begin : g_clip_status
    cfr_clip_status #(
      .ACCESS_STATE  (ACCESS),
      .STATUS_TARGET (TARGET_STATUS)
    ) u_clip_status (
      .clk            (clk),
      .core_reset     (core_reset),
      .lane_over      (lane_over),
      .lane_issue     (lane_issue),
      .lane_result    (lane_result),
      .state          (state),
      .target         (target),
      .write          (write),
      .mailbox_error  (mailbox_error),
      .write_data_bit (write_data[13]),
      .read_bit       (clipped_read)
    );
  end else begin : g_no_clip_status
    assign clipped_read = 1'b0;
  end

  // Counters
  assign sat_sum = {1'b0, sat_count} + {14'd0, saturation_events};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sat_count <= '0;
      symbols <= '0;
    end else begin
      if (write_strobe && target == TARGET_SAT_COUNT) begin
        sat_count <= '0;
      end else if (sat_sum[16]) begin
        sat_count <= 16'hFFFF;
      end else begin
        sat_count <= sat_sum[15:0];
      end
      if (symbol_done) begin
        symbols <= symbols + 32'd1;
      end
    end
  end

endmodule
