// ----------------------------------------------------------------------------
// dte_sync.sv : multi-stage level synchronizer
// ----------------------------------------------------------------------------
module dte_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // stages[0] is the first stage and samples the foreign signal
  logic [STAGES-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], d};
  end

  assign q = stages[STAGES-1];

endmodule
