// Core reset synchronizer, asserted and released on clk edges
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset,
  output logic port_reset
);

  logic [2:0] release_stage;
  logic [1:0] retime_stage;

  // Written as a plain always_ff with asynchronous reset rather than an
  // instance of the kit's set/reset flop, so that synthesis maps it to that
  // flop and every simulator runs it without a cell model.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    retime_stage <= {retime_stage[0], ~release_stage[2]};
  end

  assign core_reset = retime_stage[1];

  // The stream handshakes are registered, so they are cleared one edge ahead
  // of the core. That keeps them low at every edge at which core_reset acts.
  assign port_reset = retime_stage[0] | retime_stage[1];

endmodule
