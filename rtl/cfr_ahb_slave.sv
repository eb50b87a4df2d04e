// AHB-Lite slave on hclk, the bus side of the register mailbox.
// An accepted word transfer is held in the mailbox bundle (address, direction
// and write data) and passed to the core clock by a four-phase request and
// acknowledge handshake, with ahb_hreadyout low until the acknowledge returns.
// Other transfer sizes, misaligned addresses and every transfer while the core
// is in reset end with a two-cycle ERROR response.
module cfr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        mailbox_request,
  output logic [15:0] mailbox_address,
  output logic        mailbox_write,
  output logic [31:0] mailbox_write_data,
  input  logic        mailbox_acknowledge,
  input  logic [31:0] mailbox_read_data,
  input  logic        mailbox_error,

  input  logic        core_reset
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic acknowledge_sync;
  logic core_reset_sync;
  logic address_phase;
  logic transfer_allowed;

  // Crossings from the core clock
  cfr_sync #(.WIDTH(2)) u_sync (
    .clk (hclk),
    .d   ({mailbox_acknowledge, core_reset}),
    .q   ({acknowledge_sync, core_reset_sync})
  );

  // Address phase decode
  assign address_phase = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11)) & (state == IDLE);
  assign transfer_allowed = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & ~core_reset_sync;

  // Transfer state and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      mailbox_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase && transfer_allowed) begin
            state <= HOLD;
            ahb_hreadyout <= 1'b0;
          end else if (address_phase) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        // Waits for the previous handshake to close
        HOLD: begin
          if (core_reset_sync) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= REQUEST;
            mailbox_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            mailbox_request <= 1'b0;
            if (mailbox_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (core_reset_sync) begin
            mailbox_request <= 1'b0;
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        // First ERROR cycle; the second is the IDLE cycle that follows
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Mailbox bundle, stable while the request is high
  always_ff @(posedge hclk) begin
    if (hresetn && address_phase) begin
      mailbox_address <= ahb_haddr;
      mailbox_write <= ahb_hwrite;
    end
    if (hresetn && state == HOLD && !acknowledge_sync && !core_reset_sync) begin
      mailbox_write_data <= ahb_hwdata;
    end
  end

  // Read data, sampled once the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (state == REQUEST && acknowledge_sync) begin
      ahb_hrdata <= mailbox_read_data;
    end
  end

endmodule
