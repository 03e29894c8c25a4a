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

# Every threshold flavour and cell group of the corner, so that no cell of
# the netlist is left without a timing view, and the macros' views.
set libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]]
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib
foreach lib $libs {
  read_liberty $lib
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
  # The four M7 bands are routing obstructions of the block's own floorplan,
  # kept free for the parent's buses. The abstract would copy them as
  # obstructions, so they are taken out of this session's database first,
  # and the abstract shows the bands open (the straps between them stay).
  set bands 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr bands
    }
  }
  if {$bands != 4} {
    error "views: $bands M7 obstructions found, 4 bands expected"
  }
  write_abstract_lef $views/ammolite_dte.lef
}
