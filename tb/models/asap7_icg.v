// ----------------------------------------------------------------------------
// asap7_icg.v : ASAP7 integrated clock gate models
// ----------------------------------------------------------------------------
// The kit's Liberty describes the gate by a state table, which read_liberty
// leaves out, so the latch and the AND are written here for each drive.
`define ASAP7_ICG(name)                      \
module name (CLK, ENA, SE, GCLK);            \
  input CLK, ENA, SE;                        \
  output GCLK;                               \
  reg enable_latch;                          \
  always @(CLK or ENA or SE)                 \
    if (!CLK) enable_latch = ENA | SE;       \
  assign GCLK = CLK & enable_latch;          \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
