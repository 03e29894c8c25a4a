// ----------------------------------------------------------------------------
// dte_cmd_capture.sv : command port register
// ----------------------------------------------------------------------------
module dte_cmd_capture
  import dte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [3:0]           in_op,
  input  logic                 in_rank,
  input  logic [2:0]           in_bg,
  input  logic [1:0]           in_bank,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [COL_BITS-1:0]  in_col,
  input  logic [TIME_BITS-1:0] time_now,

  output logic                 capture_valid,
  output command_t             capture_command,
  output logic [TIME_BITS-1:0] capture_time
);

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_command <= '0;
    end else begin
      capture_valid <= in_valid;
      if (in_valid) begin
        capture_command.op   <= in_op;
        capture_command.rank <= in_rank;
        capture_command.bg   <= in_bg;
        capture_command.bank <= in_bank;
        capture_command.row  <= in_row;
        capture_command.col  <= in_col;
      end
    end
  end

  // The time is taken in every cycle, so that a resynchronization marker can
  // reuse the timestamp of the pipeline slot in which it travels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_time <= '0;
    end else begin
      capture_time <= time_now;
    end
  end

endmodule
