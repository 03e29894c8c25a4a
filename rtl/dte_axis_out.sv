// ----------------------------------------------------------------------------
// dte_axis_out.sv : AXI4-Stream packet output register
// ----------------------------------------------------------------------------
module dte_axis_out
  import dte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   fifo_empty,
  output logic                   fifo_read,
  input  logic [PACKET_BITS-1:0] fifo_data,
  output logic [127:0]           tdata,
  output logic                   tvalid,
  output logic                   tlast,
  input  logic                   tready
);

  // ==========================================================================
  // Beat control
  // ==========================================================================
  // A whole packet is taken from the FIFO before its first beat, so a packet
  // that has started is always finished, whatever the mc_clk domain does.
  logic [127:0] upper;
  logic         free;
  logic         second_beat;
  logic         data_clock;
  logic         upper_clock;

  assign free        = !tvalid || (tready && tlast);
  assign fifo_read   = rst_n && free && !fifo_empty;
  assign second_beat = tvalid && tready && !tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
    end else if (fifo_read) begin
      tvalid <= 1'b1;
      tlast  <= 1'b0;
    end else if (second_beat) begin
      tlast <= 1'b1;
    end else if (free) begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  dte_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fifo_read || second_beat || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      tdata <= '0;
    end else if (fifo_read) begin
      tdata <= fifo_data[127:0];
    end else begin
      tdata <= upper;
    end
  end

  dte_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (fifo_read || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    if (!rst_n) begin
      upper <= '0;
    end else begin
      upper <= fifo_data[255:128];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic         stalled;
  logic [127:0] stalled_data;
  logic         stalled_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled      <= 1'b0;
      stalled_data <= '0;
      stalled_last <= 1'b0;
    end else begin
      stalled      <= tvalid && !tready;
      stalled_data <= tdata;
      stalled_last <= tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!stalled || (tvalid && (tdata == stalled_data) && (tlast == stalled_last)));
    end
  end

endmodule
