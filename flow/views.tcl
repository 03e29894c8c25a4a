# ----------------------------------------------------------------------------
# views.tcl : hand-off timing view, abstract and constraints
# ----------------------------------------------------------------------------
# One corner is loaded per session, because with several loaded every
# timing model takes the slow clock-to-output. A session writes either the
# constraints (VIEW_PART constraints: the SDC, and in the SS functional
# session the abstract) or the timing model (VIEW_PART model), because the
# model must be written without the ports' driving cells, which the SDC
# keeps.
set build  $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set part   $::env(VIEW_PART)
if {$part ni {constraints model}} {
  error "views: VIEW_PART is $part, not constraints or model"
}
if {$part eq "model" && $mode ne "func"} {
  error "views: the timing model is written in functional mode only"
}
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

# The parent drives the ports itself. OpenSTA counts a port's driving cell
# into every arc of write_timing_model, and set_input_transition does not
# take it away: on run 11 at SS the BUFx4 of the constraints added 22.1 ps
# to every mc_clk arc (18.8 ps in the driver and 3.3 ps at the first trunk
# buffer, which it gave a slower edge) and 11.5 ps to every apb_clk arc.
# The model session therefore reads the constraints with set_driving_cell
# left out, and says how many commands it left out. The port budgets take a register's clock pin as
# their reference, so leaving out the drivers does not move them.
if {$part eq "model"} {
  set ::views_drivers_skipped 0
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {
    incr ::views_drivers_skipped
  }
}
read_sdc constraints/$mode/ammolite_dte.sdc
if {$part eq "model"} {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  puts "views: $::views_drivers_skipped set_driving_cell commands of the constraints left out of the model session"
}
read_spef $build/6_final.spef

# ============================================================================
# Constraints
# ============================================================================
# The SDC is written before the model's input edge is set below, so that it
# holds the committed constraints as this layout resolves them.
if {$part eq "constraints"} {
  set sdc_file $views/ammolite_dte_$mode.sdc
  write_sdc -no_timestamp $sdc_file
}

# The offsets are set as latency only before the tree is built, so the
# written SDC lacks them. The table follows it as comments for reference.
if {$part eq "constraints" && $mode eq "func"} {
  set sdc [open $sdc_file a]
  puts $sdc [string repeat "#" 79]
  puts $sdc "# Scheduled mc_clk offsets in ps against the mean register arrival,"
  puts $sdc "# built by the clock tree (constraints/func/skew.sdc)"
  puts $sdc [string repeat "#" 79]
  puts $sdc [format "# %-14s %-18s %-5s %6s  %s" group macro pin offset reason]
  foreach {group master pin offset reason} $::scheduled_offsets {
    puts $sdc [format "# %-14s %-18s %-5s %6d  %s" $group $master $pin $offset $reason]
  }
  close $sdc
}

# ============================================================================
# Timing model
# ============================================================================
# The inputs get an ideal edge, and the model's tables give the arcs for
# the parent's own transition.
if {$part eq "model"} {
  set_input_transition 0 [all_inputs]
  write_timing_model -library_name ammolite_dte_$corner -cell_name ammolite_dte $views/ammolite_dte_$corner.lib
}

# ============================================================================
# Abstract
# ============================================================================
if {$part eq "constraints" && $corner eq "ss" && $mode eq "func"} {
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
  # write_abstract_lef reports a file that it cannot write without raising
  # an error, so an old abstract is deleted first and the new one looked for.
  set lef_file $views/ammolite_dte.lef
  file delete -force $lef_file
  write_abstract_lef $lef_file
  if {![file exists $lef_file]} {
    error "views: $lef_file was not written"
  }
}
