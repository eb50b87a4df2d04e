// Ittiri-CFR crest-factor reduction block
module ittiri_cfr
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_first,
  input  logic [63:0] sym_data,

  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [31:0] smp_data,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  localparam int WIDTH = SAMPLE_WIDTH;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic core_reset;
  logic port_reset;

  cfr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .port_reset (port_reset)
  );

  // Register mailbox
  logic        mailbox_request;
  logic [15:0] mailbox_address;
  logic        mailbox_write;
  logic [31:0] mailbox_write_data;
  logic        mailbox_acknowledge;
  logic [31:0] mailbox_read_data;
  logic        mailbox_error;

  cfr_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_write       (mailbox_write),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data),
    .mailbox_error       (mailbox_error),
    .core_reset          (core_reset)
  );

  // Register file
  logic [1:0]       map_ce;
  logic [1:0]       map_we;
  logic [1:0][7:0]  map_addr;
  logic [1:0][31:0] map_wdata;
  logic [1:0][31:0] map_rdata;
  logic             register_twiddle_ce;
  logic             register_twiddle_we;
  logic [7:0]       register_twiddle_addr;
  logic [63:0]      twiddle_wdata;
  logic [63:0]      twiddle_rdata;
  logic             control_enable;
  logic [15:0]      clip_threshold;
  map_table_t [1:0] map_tables;
  logic             map_active;
  logic             active_map;
  logic             swap_waiting;
  logic             swap_taken;
  logic [1:0]       map_in_use_input;
  logic [1:0]       map_in_use_core;
  logic             busy;
  logic             short_symbol;
  logic             long_symbol;
  logic [2:0]       saturation_events;
  logic             symbol_done;
  logic [3:0]       lane_over;
  slot_issue_t      lane_issue;
  slot_result_t     lane_result;

  cfr_registers u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .mailbox_request     (mailbox_request),
    .mailbox_address     (mailbox_address),
    .mailbox_write       (mailbox_write),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .mailbox_read_data   (mailbox_read_data),
    .mailbox_error       (mailbox_error),
    .map_ce              (map_ce),
    .map_we              (map_we),
    .map_addr            (map_addr),
    .map_wdata           (map_wdata),
    .map_rdata           (map_rdata),
    .twiddle_ce          (register_twiddle_ce),
    .twiddle_we          (register_twiddle_we),
    .twiddle_addr        (register_twiddle_addr),
    .twiddle_wdata       (twiddle_wdata),
    .twiddle_rdata       (twiddle_rdata),
    .control_enable      (control_enable),
    .clip_threshold      (clip_threshold),
    .map_tables          (map_tables),
    .map_active          (map_active),
    .active_map          (active_map),
    .swap_waiting        (swap_waiting),
    .swap_taken          (swap_taken),
    .map_in_use          (map_in_use_input | map_in_use_core),
    .engine_busy         (busy),
    .short_symbol        (short_symbol),
    .long_symbol         (long_symbol),
    .saturation_events   (saturation_events),
    .symbol_done         (symbol_done),
    .lane_over           (lane_over),
    .lane_issue          (lane_issue),
    .lane_result         (lane_result)
  );

  // Symbol input
  logic [1:0]       input_ce;
  logic [1:0]       input_we;
  logic [1:0][7:0]  input_addr;
  logic [1:0][63:0] input_wdata;
  logic             symbol_available;
  logic             symbol_buffer;
  logic             symbol_map;
  logic [7:0]       symbol_beats;
  logic             symbol_start;
  logic             symbol_release;

  cfr_input_stage u_input (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_reset       (port_reset),
    .test_enable      (scan_en),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_first        (sym_first),
    .sym_data         (sym_data),
    .map_active       (map_active),
    .active_map       (active_map),
    .swap_waiting     (swap_waiting),
    .map_tables       (map_tables),
    .swap_taken       (swap_taken),
    .map_in_use_input (map_in_use_input),
    .short_symbol     (short_symbol),
    .long_symbol      (long_symbol),
    .incoming_ce      (input_ce),
    .incoming_we      (input_we),
    .incoming_addr    (input_addr),
    .incoming_wdata   (input_wdata),
    .symbol_available (symbol_available),
    .symbol_buffer    (symbol_buffer),
    .symbol_map       (symbol_map),
    .symbol_beats     (symbol_beats),
    .symbol_start     (symbol_start),
    .symbol_release   (symbol_release)
  );

  // Sample output
  logic             symbol_written;
  logic             outgoing_free;
  logic [3:0]       reorder_ce;
  logic [3:0][7:0]  reorder_addr;
  logic [3:0][63:0] outgoing_rdata;

  cfr_output_reorder u_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .port_reset     (port_reset),
    .test_enable    (scan_en),
    .symbol_written (symbol_written),
    .outgoing_free  (outgoing_free),
    .read_ce        (reorder_ce),
    .read_addr      (reorder_addr),
    .read_data      (outgoing_rdata),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data)
  );

  // Pass sequencer
  logic [3:0]      read_ce_a;
  logic [3:0]      read_ce_b;
  logic [3:0][7:0] read_addr;
  logic            core_incoming_ce;
  logic [7:0]      core_incoming_addr;
  logic            incoming_buffer;
  logic [3:0]      write_ce_a;
  logic [3:0]      write_ce_b;
  logic [3:0]      write_ce_outgoing;
  logic [3:0][7:0] write_addr;
  logic            engine_enable;
  logic            twiddle_valid;
  logic [1:0]      twiddle_mode;
  logic [23:0]     twiddle_phase;
  engine_slot_t    slot;
  engine_write_t   engine_write;
  logic            clipper_enable;
  logic            constraint_enable;
  logic            constraint_mode;
  logic [15:0]     threshold;

  cfr_pass_sequencer u_sequencer (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .control_enable    (control_enable),
    .clip_threshold    (clip_threshold),
    .map_tables        (map_tables),
    .busy              (busy),
    .map_in_use        (map_in_use_core),
    .symbol_done       (symbol_done),
    .symbol_available  (symbol_available),
    .symbol_buffer     (symbol_buffer),
    .symbol_map        (symbol_map),
    .symbol_beats      (symbol_beats),
    .symbol_start      (symbol_start),
    .symbol_release    (symbol_release),
    .incoming_buffer   (incoming_buffer),
    .outgoing_free     (outgoing_free),
    .symbol_written    (symbol_written),
    .read_ce_a         (read_ce_a),
    .read_ce_b         (read_ce_b),
    .read_addr         (read_addr),
    .incoming_ce       (core_incoming_ce),
    .incoming_addr     (core_incoming_addr),
    .write_ce_a        (write_ce_a),
    .write_ce_b        (write_ce_b),
    .write_ce_outgoing (write_ce_outgoing),
    .write_addr        (write_addr),
    .engine_enable     (engine_enable),
    .twiddle_valid     (twiddle_valid),
    .twiddle_mode      (twiddle_mode),
    .twiddle_phase     (twiddle_phase),
    .slot              (slot),
    .engine_write      (engine_write),
    .clipper_enable    (clipper_enable),
    .constraint_enable (constraint_enable),
    .constraint_mode   (constraint_mode),
    .threshold         (threshold)
  );

  // Butterfly engine
  logic [3:0][63:0]             read_data_a;
  logic [3:0][63:0]             read_data_b;
  logic [1:0][63:0]             incoming_rdata;
  logic                         engine_table_ce;
  logic [7:0]                   engine_table_addr;
  logic [3:0][63:0]             write_data;
  logic signed [3:0][WIDTH-1:0] clip_re;
  logic signed [3:0][WIDTH-1:0] clip_im;
  logic signed [3:0][WIDTH-1:0] clipped_re;
  logic signed [3:0][WIDTH-1:0] clipped_im;
  logic signed [1:0][WIDTH-1:0] constraint_re;
  logic signed [1:0][WIDTH-1:0] constraint_im;
  logic [1:0][7:0]              constraint_index;
  logic [1:0]                   constraint_modulation;
  logic [15:0]                  constraint_unit;
  logic [15:0]                  constraint_allowance;
  logic [16:0]                  constraint_gain;
  logic signed [1:0][WIDTH-1:0] constrained_re;
  logic signed [1:0][WIDTH-1:0] constrained_im;
  logic [1:0]                   constrained_saturated;

  cfr_butterfly_engine #(.WIDTH(WIDTH)) u_engine (
    .clk                   (clk),
    .core_reset            (core_reset),
    .enable                (engine_enable),
    .test_enable           (scan_en),
    .slot                  (slot),
    .engine_write          (engine_write),
    .twiddle_valid         (twiddle_valid),
    .twiddle_mode          (twiddle_mode),
    .twiddle_phase         (twiddle_phase),
    .read_data_a           (read_data_a),
    .read_data_b           (read_data_b),
    .incoming_data         (incoming_rdata[incoming_buffer]),
    .table_ce              (engine_table_ce),
    .table_addr            (engine_table_addr),
    .table_data            (twiddle_rdata),
    .write_data            (write_data),
    .clip_re               (clip_re),
    .clip_im               (clip_im),
    .clipped_re            (clipped_re),
    .clipped_im            (clipped_im),
    .constraint_re         (constraint_re),
    .constraint_im         (constraint_im),
    .constraint_index      (constraint_index),
    .constraint_modulation (constraint_modulation),
    .constraint_unit       (constraint_unit),
    .constraint_allowance  (constraint_allowance),
    .constraint_gain       (constraint_gain),
    .constrained_re        (constrained_re),
    .constrained_im        (constrained_im),
    .constrained_saturated (constrained_saturated),
    .saturation_events     (saturation_events),
    .lane_issue            (lane_issue),
    .lane_result           (lane_result)
  );

  // Clipper and constraint unit
  logic signed [1:0][19:0] error_re;
  logic signed [1:0][19:0] error_im;
  logic [15:0]             error_allowance;
  logic signed [1:0][19:0] limited_re;
  logic signed [1:0][19:0] limited_im;

  cfr_clipper #(.WIDTH(WIDTH)) u_clipper (
    .clk             (clk),
    .clock_enable    (clipper_enable),
    .test_enable     (scan_en),
    .core_reset      (core_reset),
    .constraint_mode (constraint_mode),
    .x_re            (clip_re),
    .x_im            (clip_im),
    .threshold       (threshold),
    .c_re            (error_re),
    .c_im            (error_im),
    .allowance       (error_allowance),
    .y_re            (clipped_re),
    .y_im            (clipped_im),
    .limited_re      (limited_re),
    .limited_im      (limited_im),
    .lane_over       (lane_over)
  );

  cfr_constraint #(.WIDTH(WIDTH)) u_constraint (
    .clk           (clk),
    .clock_enable  (constraint_enable),
    .test_enable   (scan_en),
    .core_reset    (core_reset),
    .z_re          (constraint_re),
    .z_im          (constraint_im),
    .index         (constraint_index),
    .modulation    (constraint_modulation),
    .unit          (constraint_unit),
    .allowance     (constraint_allowance),
    .gain          (constraint_gain),
    .c_re          (error_re),
    .c_im          (error_im),
    .allowance_out (error_allowance),
    .limited_re    (limited_re),
    .limited_im    (limited_im),
    .out_re        (constrained_re),
    .out_im        (constrained_im),
    .saturated     (constrained_saturated)
  );

  // Macro addresses: a bank is either read or written in a cycle
  logic [3:0][7:0] address_a;
  logic [3:0][7:0] address_b;
  logic [3:0][7:0] address_outgoing;
  logic [1:0]      core_read;
  logic [1:0][7:0] address_incoming;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      address_a[bank] = write_ce_a[bank] ? write_addr[bank] : read_addr[bank];
      address_b[bank] = write_ce_b[bank] ? write_addr[bank] : read_addr[bank];
      address_outgoing[bank] = write_ce_outgoing[bank] ? write_addr[bank] : reorder_addr[bank];
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      core_read[buffer] = core_incoming_ce && incoming_buffer == 1'(buffer);
      address_incoming[buffer] = core_read[buffer] ? core_incoming_addr : input_addr[buffer];
    end
  end

  // Working set A
  cfr_sram_256x64 u_work_a0 (
    .clk   (clk),
    .ce    (read_ce_a[0] | write_ce_a[0]),
    .we    (write_ce_a[0]),
    .addr  (address_a[0]),
    .wdata (write_data[0]),
    .rdata (read_data_a[0])
  );

  cfr_sram_256x64 u_work_a1 (
    .clk   (clk),
    .ce    (read_ce_a[1] | write_ce_a[1]),
    .we    (write_ce_a[1]),
    .addr  (address_a[1]),
    .wdata (write_data[1]),
    .rdata (read_data_a[1])
  );

  cfr_sram_256x64 u_work_a2 (
    .clk   (clk),
    .ce    (read_ce_a[2] | write_ce_a[2]),
    .we    (write_ce_a[2]),
    .addr  (address_a[2]),
    .wdata (write_data[2]),
    .rdata (read_data_a[2])
  );

  cfr_sram_256x64 u_work_a3 (
    .clk   (clk),
    .ce    (read_ce_a[3] | write_ce_a[3]),
    .we    (write_ce_a[3]),
    .addr  (address_a[3]),
    .wdata (write_data[3]),
    .rdata (read_data_a[3])
  );

  // Working set B
  cfr_sram_256x64 u_work_b0 (
    .clk   (clk),
    .ce    (read_ce_b[0] | write_ce_b[0]),
    .we    (write_ce_b[0]),
    .addr  (address_b[0]),
    .wdata (write_data[0]),
    .rdata (read_data_b[0])
  );

  cfr_sram_256x64 u_work_b1 (
    .clk   (clk),
    .ce    (read_ce_b[1] | write_ce_b[1]),
    .we    (write_ce_b[1]),
    .addr  (address_b[1]),
    .wdata (write_data[1]),
    .rdata (read_data_b[1])
  );

  cfr_sram_256x64 u_work_b2 (
    .clk   (clk),
    .ce    (read_ce_b[2] | write_ce_b[2]),
    .we    (write_ce_b[2]),
    .addr  (address_b[2]),
    .wdata (write_data[2]),
    .rdata (read_data_b[2])
  );

  cfr_sram_256x64 u_work_b3 (
    .clk   (clk),
    .ce    (read_ce_b[3] | write_ce_b[3]),
    .we    (write_ce_b[3]),
    .addr  (address_b[3]),
    .wdata (write_data[3]),
    .rdata (read_data_b[3])
  );

  // Outgoing buffer: the last IFFT stage writes only while no symbol waits for readout
  cfr_sram_256x64 u_outgoing0 (
    .clk   (clk),
    .ce    (write_ce_outgoing[0] | reorder_ce[0]),
    .we    (write_ce_outgoing[0]),
    .addr  (address_outgoing[0]),
    .wdata (write_data[0]),
    .rdata (outgoing_rdata[0])
  );

  cfr_sram_256x64 u_outgoing1 (
    .clk   (clk),
    .ce    (write_ce_outgoing[1] | reorder_ce[1]),
    .we    (write_ce_outgoing[1]),
    .addr  (address_outgoing[1]),
    .wdata (write_data[1]),
    .rdata (outgoing_rdata[1])
  );

  cfr_sram_256x64 u_outgoing2 (
    .clk   (clk),
    .ce    (write_ce_outgoing[2] | reorder_ce[2]),
    .we    (write_ce_outgoing[2]),
    .addr  (address_outgoing[2]),
    .wdata (write_data[2]),
    .rdata (outgoing_rdata[2])
  );

  cfr_sram_256x64 u_outgoing3 (
    .clk   (clk),
    .ce    (write_ce_outgoing[3] | reorder_ce[3]),
    .we    (write_ce_outgoing[3]),
    .addr  (address_outgoing[3]),
    .wdata (write_data[3]),
    .rdata (outgoing_rdata[3])
  );

  // Incoming buffers: the core reads only the buffer of its own symbol
  cfr_sram_256x64 u_incoming0 (
    .clk   (clk),
    .ce    (input_ce[0] | core_read[0]),
    .we    (input_we[0]),
    .addr  (address_incoming[0]),
    .wdata (input_wdata[0]),
    .rdata (incoming_rdata[0])
  );

  cfr_sram_256x64 u_incoming1 (
    .clk   (clk),
    .ce    (input_ce[1] | core_read[1]),
    .we    (input_we[1]),
    .addr  (address_incoming[1]),
    .wdata (input_wdata[1]),
    .rdata (incoming_rdata[1])
  );

  // User maps
  cfr_sram_256x32 u_user_map0 (
    .clk   (clk),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr[0]),
    .wdata (map_wdata[0]),
    .rdata (map_rdata[0])
  );

  cfr_sram_256x32 u_user_map1 (
    .clk   (clk),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr[1]),
    .wdata (map_wdata[1]),
    .rdata (map_rdata[1])
  );

  // Twiddle table: the engine's while a symbol is processed, else the register file's
  cfr_sram_256x64 u_twiddle (
    .clk   (clk),
    .ce    (busy ? engine_table_ce : register_twiddle_ce),
    .we    (!busy && register_twiddle_we),
    .addr  (busy ? engine_table_addr : register_twiddle_addr),
    .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

endmodule
