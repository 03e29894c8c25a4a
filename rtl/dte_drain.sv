// ----------------------------------------------------------------------------
// dte_drain.sv : trace buffer to clock-crossing FIFO transfer
// ----------------------------------------------------------------------------
module dte_drain
  import dte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   buffer_empty,
  output logic                   drain_request,
  input  logic                   drain_valid,
  input  logic [PACKET_BITS-1:0] drain_data,
  output logic                   fifo_write,
  output logic [PACKET_BITS-1:0] fifo_write_data,
  input  logic                   fifo_full
);

  // ==========================================================================
  // Drain register
  // ==========================================================================
  // A read returns one cycle after its request. The request is made only when
  // the drain register is sure to be free at that return, so a packet read
  // from the buffer always has a place.
  logic hold_valid;
  logic hold_clock;

  assign fifo_write    = hold_valid && !fifo_full;
  assign drain_request = !buffer_empty && !flush && !drain_valid && (!hold_valid || fifo_write);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_valid <= 1'b0;
    end else if (drain_valid) begin
      hold_valid <= 1'b1;
    end else if (fifo_write) begin
      hold_valid <= 1'b0;
    end
  end

  dte_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (drain_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!rst_n) begin
      fifo_write_data <= '0;
    end else begin
      fifo_write_data <= drain_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(drain_valid && hold_valid && !fifo_write));
    end
  end

endmodule
