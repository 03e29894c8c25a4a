// ----------------------------------------------------------------------------
// dte_trigger.sv : trigger match and output register
// ----------------------------------------------------------------------------
module dte_trigger
  import dte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  trigger_t [3:0]            triggers,

  input  logic [1:0]                check_valid,
  input  command_t [1:0]            check_command,
  input  logic [VIOLATION_BITS-1:0] check_violations [2],

  output logic [3:0]                trig_out
);

  // ==========================================================================
  // Match
  // ==========================================================================
  logic [3:0] match;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      match[n] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        logic [10:0] fields;
        logic        fields_equal;
        logic        violation_hit;
        logic        row_hit;
        fields        = {check_command[s].bank, check_command[s].bg, check_command[s].rank, 1'(s), check_command[s].op};
        fields_equal  = ((fields ^ triggers[n].match) & triggers[n].mask) == 11'd0;
        violation_hit = (triggers[n].violations == '0) || ((check_violations[s] & triggers[n].violations) != '0);
        row_hit       = !triggers[n].row_compare
                     || ((check_command[s].op == OP_ACT) && (check_command[s].row == triggers[n].row));
        match[n]      = match[n] || (check_valid[s] && triggers[n].enable && fields_equal && violation_hit && row_hit);
      end
    end
  end

  // ==========================================================================
  // C3 and C4 registers
  // ==========================================================================
  logic [3:0] match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q  <= '0;
      trig_out <= '0;
    end else begin
      match_q  <= match;
      trig_out <= match_q;
    end
  end

endmodule
