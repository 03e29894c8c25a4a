// ----------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module xcheck_tb;

  logic mc_clk  = 1'b0;
  logic trc_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic mc_rst_n  = 1'b0;
  logic trc_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  wire [3:0]   trig_out;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  int checks;
  int errors;

  ammolite_dte dut (
    .mc_clk (mc_clk), .mc_rst_n (mc_rst_n),
    .trc_clk (trc_clk), .trc_rst_n (trc_rst_n),
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .cmd0_valid (1'b0), .cmd0_op ('0), .cmd0_rank (1'b0), .cmd0_bg ('0), .cmd0_bank ('0),
    .cmd0_row ('0), .cmd0_col ('0),
    .cmd1_valid (1'b0), .cmd1_op ('0), .cmd1_rank (1'b0), .cmd1_bg ('0), .cmd1_bank ('0),
    .cmd1_row ('0), .cmd1_col ('0),
    .trig_out (trig_out),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (1'b1),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_clk (1'b0), .scan_mode (1'b0), .scan_en (1'b0),
    .scan_in ('0), .scan_out (scan_out)
  );

  always #0.625 mc_clk  = ~mc_clk;
  always #1.0   trc_clk = ~trc_clk;
  always #5.0   apb_clk = ~apb_clk;

  // Resets are held for the minimum length of 16 apb_clk cycles.
  initial begin
    errors = 0;
    checks = 0;
    #160;
    mc_rst_n  = 1'b1;
    trc_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Synchronizers and the FIFO reset handshake settle first.
    #100;
    repeat (400) begin
      @(negedge mc_clk);
      checks++;
      // The reduction is unknown as soon as one bit is X or Z.
      if ((^{trig_out, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr}) === 1'bx) begin
        if (errors < 10)
          $display("%t: trig_out %b tvalid %b tlast %b pready %b pslverr %b", $time,
                   trig_out, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS xcheck: control outputs known in %0d samples after reset", checks);
    else
      $display("FAIL xcheck: %0d of %0d samples with an unknown control output", errors, checks);
    $finish;
  end

endmodule
