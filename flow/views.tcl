# ----------------------------------------------------------------------------
# views.tcl : hand-off timing view, abstract and constraints
# ----------------------------------------------------------------------------
# One corner is loaded per session, because with several loaded every
# timing model takes the slow clock-to-output.
set build  $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {ss SS ff FF} $corner]

foreach lib [list \
  asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib \
  asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
  asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
  fakeregfile_64x64.lib \
  fakeram_256x64.lib] {
  read_liberty $lib_dir/$lib
}
suppress_message STA 1212

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode/ammolite_dte.sdc
read_spef $build/6_final.spef

# The parent drives the ports itself. The driving cell of the block's own
# constraints would be counted into every arc of the model, so the inputs
# get an ideal edge here.
set_input_transition 0 [all_inputs]

if {$mode eq "func"} {
  write_timing_model -library_name ammolite_dte_$corner -cell_name ammolite_dte $views/ammolite_dte_$corner.lib
}
if {$corner eq "ss"} {
  write_sdc -no_timestamp $views/ammolite_dte_$mode.sdc
}
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef $views/ammolite_dte.lef
}
