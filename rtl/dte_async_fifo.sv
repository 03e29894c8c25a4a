// ----------------------------------------------------------------------------
// dte_async_fifo.sv : four-packet clock-crossing FIFO
// ----------------------------------------------------------------------------
module dte_async_fifo
  import dte_pkg::*;
(
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [PACKET_BITS-1:0] write_data,
  output logic                   full,
  output logic                   flush,
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read,
  output logic [PACKET_BITS-1:0] read_data,
  output logic                   empty
);

  // Either reset puts the write side on hold. The read side, seeing the hold,
  // clears its pointer and reports clear, and only then does the write side
  // clear its own pointer and, three cycles later, release the hold. A pointer
  // therefore changes only while the other side ignores it, so neither reset
  // lets a stale or half-written slot through. The pointers are cleared by
  // this handshake rather than by the domain reset for the same reason.
  localparam logic [1:0] CLEAR_CYCLES = 2'd3;

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic       hold_seen;
  logic [2:0] write_gray_seen;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic       read_clear;
  logic       take;

  logic       read_running;
  logic       read_clear_seen;
  logic [2:0] read_gray_seen;

  logic       hold;
  logic [1:0] clear_age;
  logic       clearing;
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic       store;

  dte_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_running)
  );

  dte_sync #(.WIDTH(1)) u_read_clear_sync (
    .clk (write_clk),
    .d   (read_clear),
    .q   (read_clear_seen)
  );

  dte_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign clearing = hold && read_running && read_clear_seen;

  // The flush output also follows the synchronized trc reset directly, so
  // the window holds its reset SYNC when mc_rst_n ends inside trc_rst_n.
  logic flush_hold;

  assign flush = flush_hold || !read_running;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      hold       <= 1'b1;
      flush_hold <= 1'b0;
      clear_age  <= '0;
    end else if (!read_running) begin
      hold       <= 1'b1;
      flush_hold <= 1'b1;
      clear_age  <= '0;
    end else if (clearing) begin
      if (clear_age == CLEAR_CYCLES) begin
        hold       <= 1'b0;
        flush_hold <= 1'b0;
      end else begin
        clear_age <= clear_age + 2'd1;
      end
    end else begin
      clear_age <= '0;
    end
  end

  assign full  = hold || !read_running || (write_gray == {~read_gray_seen[2:1], read_gray_seen[0]});
  assign store = write && !full;

  always_ff @(posedge write_clk) begin
    if (write_rst_n && clearing) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_rst_n && store) begin
      write_binary <= write_binary + 3'd1;
      write_gray   <= to_gray(write_binary + 3'd1);
    end
  end

  // ==========================================================================
  // Packet storage
  // ==========================================================================
  // The storage has no reset. Clearing it while the read side may still load
  // a slot would send a corrupt packet with correct framing, so a reset only
  // blocks the writes into it.
  logic [PACKET_BITS-1:0] slots [FIFO_PACKETS];

  for (genvar k = 0; k < FIFO_PACKETS; k++) begin : g_slot
    logic                   slot_clock;
    logic [PACKET_BITS-1:0] slot_value;

    dte_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (store && (write_binary[1:0] == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_value <= write_data;
    end

    assign slots[k] = slot_value;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  dte_sync #(.WIDTH(1)) u_hold_sync (
    .clk (read_clk),
    .d   (hold),
    .q   (hold_seen)
  );

  dte_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign empty = hold_seen || (read_gray == write_gray_seen);
  assign take  = read_rst_n && read && !empty;

  always_ff @(posedge read_clk) begin
    if (hold_seen) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (take) begin
      read_binary <= read_binary + 3'd1;
      read_gray   <= to_gray(read_binary + 3'd1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_clear <= 1'b0;
    end else begin
      read_clear <= hold_seen && (read_binary == 3'd0);
    end
  end

  assign read_data = slots[read_binary[1:0]];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge write_clk) begin
    if (write_rst_n) begin
      assert (!(write && full));
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst_n) begin
      assert (!(read && empty));
    end
  end

endmodule
