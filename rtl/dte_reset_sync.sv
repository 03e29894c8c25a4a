// ----------------------------------------------------------------------------
// dte_reset_sync.sv : reset synchronizer for one clock domain
// ----------------------------------------------------------------------------
module dte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the reset are delayed by two clocks, because every flop
  // behind it is reset synchronously and has no asynchronous pin.
  dte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
