// AHB-Lite master with register access tasks
`timescale 1ns/1ps
module cfr_tb_ahb_master
  import cfr_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int TIMEOUT_CYCLES = 400;

  bit trace = 0;
  int transfers = 0;
  int error_responses = 0;
  int aborted_transfers = 0;
  int longest_wait = 0;
  realtime address_edge = 0.0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Outputs are sampled on the hclk edge and inputs driven DRIVE_DELAY_NS later
  realtime drive_slot = -1.0;

  task automatic next_edge();
    @(posedge hclk);
  endtask

  task automatic to_slot();
    #(DRIVE_DELAY_NS);
    drive_slot = $realtime;
  endtask

  task automatic align();
    if ($realtime != drive_slot) begin
      next_edge();
      to_slot();
    end
  endtask

  // For callers that have just driven hresetn in a drive slot themselves
  task automatic claim_slot();
    drive_slot = $realtime;
  endtask

  task automatic release_bus();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Response of the data phase in progress, judged at each hclk edge
  task automatic await_response(input logic [15:0] address, output int outcome, output logic [31:0] rdata);
    int cycles;
    bit error_first;
    bit ready;
    bit response;
    cycles = 0;
    error_first = 0;
    outcome = HANG;
    rdata = '0;
    forever begin
      next_edge();
      ready = hready;
      response = hresp;
      rdata = hrdata;
      if (!hresetn) begin
        to_slot();
        release_bus();
        outcome = ABORTED;
        aborted_transfers++;
        return;
      end
      if (ready) begin
        if (response && !error_first)
          fail($sformatf("AHB 0x%04h: ERROR response without its first cycle", address));
        if (!response && error_first)
          fail($sformatf("AHB 0x%04h: ERROR first cycle completed as OKAY", address));
        outcome = response ? ERROR : OKAY;
        if (cycles > longest_wait)
          longest_wait = cycles;
        to_slot();
        return;
      end
      if (error_first)
        fail($sformatf("AHB 0x%04h: ERROR response longer than two cycles", address));
      error_first = response;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB 0x%04h: no response within %0d hclk cycles", address, TIMEOUT_CYCLES));
        to_slot();
        return;
      end
    end
  endtask

  // Address phase: returns in the drive slot after the edge that accepts it
  task automatic address_phase(input bit write, input logic [15:0] address, input logic [2:0] size,
                               output int outcome);
    int cycles;
    bit ready;
    align();
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    cycles = 0;
    outcome = OKAY;
    forever begin
      next_edge();
      ready = hready;
      address_edge = $realtime;
      to_slot();
      if (!hresetn) begin
        release_bus();
        outcome = ABORTED;
        aborted_transfers++;
        return;
      end
      if (ready)
        return;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB 0x%04h: address phase not accepted within %0d hclk cycles", address, TIMEOUT_CYCLES));
        release_bus();
        outcome = HANG;
        return;
      end
    end
  endtask

  task automatic run_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int outcome);
    rdata = '0;
    address_phase(write, address, size, outcome);
    if (outcome != OKAY)
      return;
    release_bus();
    hwdata = wdata;
    transfers++;
    await_response(address, outcome, rdata);
    if (outcome == ERROR)
      error_responses++;
  endtask

  // Two transfers, the second address phase during the first data phase
  task automatic run_pair(input bit write0, input logic [15:0] address0, input logic [31:0] wdata0,
                          input bit write1, input logic [15:0] address1, input logic [31:0] wdata1,
                          output int outcome0, output int outcome1, output logic [31:0] rdata1);
    logic [31:0] rdata0;
    rdata1 = '0;
    outcome1 = HANG;
    address_phase(write0, address0, 3'd2, outcome0);
    if (outcome0 != OKAY)
      return;
    transfers++;
    hwdata = wdata0;
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address1;
    hwrite = write1;
    hsize = 3'd2;
    await_response(address0, outcome0, rdata0);
    if (outcome0 == ERROR)
      error_responses++;
    if (outcome0 != OKAY && outcome0 != ERROR) begin
      release_bus();
      return;
    end
    release_bus();
    hwdata = wdata1;
    transfers++;
    await_response(address1, outcome1, rdata1);
    if (outcome1 == ERROR)
      error_responses++;
  endtask

  // IDLE or BUSY with hsel high must get a zero-wait OKAY
  task automatic run_idle(input logic [1:0] trans, input logic [15:0] address);
    bit ready;
    align();
    hsel = 1'b1;
    htrans = trans;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    do begin
      next_edge();
      ready = hready;
      to_slot();
    end while (!ready);
    release_bus();
    next_edge();
    if (!hready || hresp)
      fail($sformatf("AHB 0x%04h: htrans %0d not answered with a zero-wait OKAY", address, trans));
    to_slot();
  endtask

  // One process runs every transfer and judges it; callers post a request and wait
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_OKAY    = 1;
  localparam int EXPECT_DATA    = 2;
  localparam int EXPECT_ERROR   = 3;

  localparam int KIND_SINGLE = 0;
  localparam int KIND_PAIR   = 1;
  localparam int KIND_IDLE   = 2;

  bit request_pending = 0;
  int request_kind = KIND_SINGLE;
  int request_expect = EXPECT_NOTHING;
  bit request_write [2];
  logic [15:0] request_address [2];
  logic [2:0] request_size;
  logic [1:0] request_trans;
  logic [31:0] request_wdata [2];
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  logic [31:0] response_rdata;
  int response_outcome [2];

  function automatic string describe(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] wdata);
    if (write)
      return $sformatf("AHB write 0x%04h = 0x%08h size %0d", address, wdata, size);
    return $sformatf("AHB read 0x%04h size %0d", address, size);
  endfunction

  task automatic judge();
    string what;
    what = describe(request_write[0], request_address[0], request_size, request_wdata[0]);
    if (trace)
      note($sformatf("%s: %s, read data 0x%08h", what, outcome_name(response_outcome[0]), response_rdata));
    case (request_expect)
      EXPECT_OKAY, EXPECT_DATA: begin
        if (response_outcome[0] != OKAY)
          fail($sformatf("%s: %s, expected OKAY", what, outcome_name(response_outcome[0])));
        else if (request_expect == EXPECT_DATA &&
                 (response_rdata & request_mask) !== (request_expected & request_mask))
          fail($sformatf("%s: 0x%08h, expected 0x%08h (mask 0x%08h)", what, response_rdata, request_expected,
                         request_mask));
      end
      EXPECT_ERROR:
        if (response_outcome[0] != ERROR)
          fail($sformatf("%s: %s, expected ERROR", what, outcome_name(response_outcome[0])));
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      wait (request_pending);
      case (request_kind)
        KIND_PAIR:
          run_pair(request_write[0], request_address[0], request_wdata[0], request_write[1], request_address[1],
                   request_wdata[1], response_outcome[0], response_outcome[1], response_rdata);
        KIND_IDLE:
          run_idle(request_trans, request_address[0]);
        default: begin
          run_transfer(request_write[0], request_address[0], request_size, request_wdata[0], response_rdata,
                       response_outcome[0]);
          judge();
        end
      endcase
      request_pending = 0;
    end
  end

  task automatic post(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] wdata,
                      input int expectation, input logic [31:0] expected, input logic [31:0] mask);
    request_kind = KIND_SINGLE;
    request_write[0] = write;
    request_address[0] = address;
    request_size = size;
    request_wdata[0] = wdata;
    request_expect = expectation;
    request_expected = expected;
    request_mask = mask;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int outcome);
    post(write, address, size, wdata, EXPECT_NOTHING, 32'h0, 32'h0);
    rdata = response_rdata;
    outcome = response_outcome[0];
  endtask

  task automatic transfer_pair(input bit write0, input logic [15:0] address0, input logic [31:0] wdata0,
                               input bit write1, input logic [15:0] address1, input logic [31:0] wdata1,
                               output int outcome0, output int outcome1, output logic [31:0] rdata1);
    request_kind = KIND_PAIR;
    request_write[0] = write0;
    request_address[0] = address0;
    request_wdata[0] = wdata0;
    request_write[1] = write1;
    request_address[1] = address1;
    request_wdata[1] = wdata1;
    request_pending = 1;
    wait (!request_pending);
    outcome0 = response_outcome[0];
    outcome1 = response_outcome[1];
    rdata1 = response_rdata;
  endtask

  task automatic idle_transfer(input logic [1:0] trans, input logic [15:0] address);
    request_kind = KIND_IDLE;
    request_trans = trans;
    request_address[0] = address;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    post(1'b1, address, 3'd2, data, EXPECT_OKAY, 32'h0, 32'h0);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    post(1'b0, address, 3'd2, 32'h0, EXPECT_OKAY, 32'h0, 32'h0);
    data = response_rdata;
  endtask

  task automatic check(input logic [15:0] address, input logic [31:0] expected,
                       input logic [31:0] mask = 32'hFFFF_FFFF);
    post(1'b0, address, 3'd2, 32'h0, EXPECT_DATA, expected, mask);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data = 32'h0,
                              input logic [2:0] size = 3'd2);
    post(write, address, size, data, EXPECT_ERROR, 32'h0, 32'h0);
  endtask

endmodule
