// ----------------------------------------------------------------------------
// dte_clock_mux.sv : scan clock select at a domain root
// ----------------------------------------------------------------------------
module dte_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no 2:1 mux, so the root is an AO22 with an inverted select.
  // scan_mode is static in both modes, so the select needs no glitch filter.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
