// ----------------------------------------------------------------------------
// dte_trace_buffer.sv : 256-packet circular trace buffer
// ----------------------------------------------------------------------------
module dte_trace_buffer
  import dte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   packet_valid,
  input  logic [PACKET_BITS-1:0] packet_data,
  output logic                   packet_ready,
  input  logic                   drain_request,
  output logic                   drain_valid,
  output logic [PACKET_BITS-1:0] drain_data,
  output logic                   buffer_empty,
  output logic                   buffer_full,
  output logic [8:0]             buffer_level
);

  // ==========================================================================
  // Access selection
  // ==========================================================================
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       write;
  logic       read;
  logic [7:0] address;
  logic [8:0] level_next;

  assign packet_ready = !buffer_full;

  // Writes have priority, and the drain is served in the other cycles
  assign write   = packet_valid && !buffer_full && !flush;
  assign read    = drain_request && !buffer_empty && !write && !flush;
  assign address = write ? write_pointer : read_pointer;

  assign level_next = buffer_level + 9'(write) - 9'(read);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_level  <= '0;
      buffer_empty  <= 1'b1;
      buffer_full   <= 1'b0;
      drain_valid   <= 1'b0;
    end else begin
      buffer_level <= level_next;
      buffer_empty <= (level_next == 9'd0);
      buffer_full  <= (level_next == 9'(BUFFER_PACKETS));
      drain_valid  <= read;
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dte_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write || read),
      .write      (write),
      .address    (address),
      .write_data (packet_data[64*m +: 64]),
      .read_data  (drain_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (buffer_level <= 9'(BUFFER_PACKETS));
      assert (buffer_full == (buffer_level == 9'(BUFFER_PACKETS)));
      assert (buffer_empty == (buffer_level == 9'd0));
    end
  end

endmodule
