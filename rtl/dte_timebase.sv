// ----------------------------------------------------------------------------
// dte_timebase.sv : mc_clk cycle count since reset
// ----------------------------------------------------------------------------
module dte_timebase
  import dte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [TIME_BITS-1:0] time_now
);

  // time_now is the timestamp of a command sampled at the same edge, so the
  // first edge with rst_n high sees 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

endmodule
