// ----------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift flush through every chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  int          chain_length [CHAINS];
  int          longest;
  int          errors;
  int          cycles;
  logic [CHAINS-1:0] history [0:8191];
  logic [CHAINS-1:0] earlier;
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] applied;
  logic        expected;
  int          length;

  ammolite_dte dut (
    .mc_clk (1'b0), .mc_rst_n (1'b1),
    .trc_clk (1'b0), .trc_rst_n (1'b1),
    .apb_clk (1'b0), .apb_rst_n (1'b1),
    .cmd0_valid (1'b0), .cmd0_op ('0), .cmd0_rank (1'b0), .cmd0_bg ('0), .cmd0_bank ('0),
    .cmd0_row ('0), .cmd0_col ('0),
    .cmd1_valid (1'b0), .cmd1_op ('0), .cmd1_rank (1'b0), .cmd1_bg ('0), .cmd1_bank ('0),
    .cmd1_row ('0), .cmd1_col ('0),
    .trig_out (),
    .m_axis_tdata (), .m_axis_tvalid (), .m_axis_tlast (), .m_axis_tready (1'b1),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .scan_clk (scan_clk), .scan_mode (1'b1), .scan_en (1'b1),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  // Chain lengths
  initial begin
    string path;
    int file;
    int chain;
    int size;
    string domain;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("FAIL scan_flush: no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_flush: cannot read %s", path);
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %s %d", chain, domain, size) != 3 || chain != index) begin
        $display("FAIL scan_flush: chain %0d missing in %s", index, path);
        $finish;
      end
      chain_length[index] = size;
      if (size > longest) longest = size;
    end
    $fclose(file);
  end

  // Shift and compare
  // Every SDFH stage passes on its QN, so a chain of odd length returns
  // the pattern inverted.
  initial begin
    errors = 0;
    for (int index = 0; index < CHAINS; index++) lfsr[index] = 32'h1 + 32'h9e3779b9 * index;
    #1;
    cycles = longest + 200;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
        applied[index] = lfsr[index][0];
      end
      scan_in = applied;
      history[cycle] = applied;
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int index = 0; index < CHAINS; index++) begin
        length = chain_length[index];
        if (cycle + 1 >= length) begin
          earlier = history[cycle + 1 - length];
          expected = earlier[index] ^ length[0];
          if (scan_out[index] !== expected) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            errors++;
          end
        end
      end
    end
    if (errors == 0)
      $display("PASS scan_flush: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);
    else
      $display("FAIL scan_flush: %0d mismatches", errors);
    $finish;
  end

endmodule
