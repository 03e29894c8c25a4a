# ----------------------------------------------------------------------------
# fill.tcl : filler cells and supply connections
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_2_eco.odb

# ============================================================================
# Fill
# ============================================================================
# Fill cells carry supply rails only, so they go in after routing. Each
# threshold needs fillers of its own implant, and the design holds LVT, RVT
# and SLVT cells. Decap cells are left out, because their M1 can break
# spacing to routed wires.
filler_placement {
  FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================
# Cells added after the floorplan (buffers, clock cells, split gates) are
# tied to the rails here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/6_3_fill.odb
