# ----------------------------------------------------------------------------
# output_hold.tcl : worst hold at each group of output ports, one corner
# ----------------------------------------------------------------------------
# A report with no limit of its own: sign-off judges the output hold. It
# splits the worst output hold of one corner and one mode by port group, so
# that a clock change can be read group by group. One corner is loaded per
# session, as for the views, so that no generated clock mixes corners.
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode the ports behind such gates have no path here (column timed);
# sign-off times them.
#
# Environment: BUILD_DIR (6_final.odb, 6_final.spef), PLATFORM_DIR,
# CHECK_CORNER (ss or ff), CHECK_MODE (func or shift), CHECK_REPORT.
set build  $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {ss SS ff FF} $corner]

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

set groups {
  trig_out     {trig_out*}
  m_axis       {m_axis_*}
  apb_prdata   {apb_prdata* apb_pready apb_pslverr}
  scan_out     {scan_out*}
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# output hold, $mode mode, $corner corner, [file normalize $build/6_final.odb]"
puts $report [format "%-12s %6s %6s %9s  %s" group ports timed "hold ps" "worst port"]
set failures 0
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "output"} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} {
    puts "output_hold: no output port in group $group"
    incr failures
    continue
  }
  set worst ""
  set worst_port ""
  set timed 0
  # One search a port: a search over the whole group returned only part of
  # the ports' paths in shift mode.
  foreach port $ports {
    set paths [find_timing_paths -to $port -path_delay min]
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  if {!$timed} {
    puts $report [format "%-12s %6d %6d %9s  %s" $group [llength $ports] 0 "untimed" "-"]
    continue
  }
  puts $report [format "%-12s %6d %6d %9.1f  %s" $group [llength $ports] $timed $worst $worst_port]
}
close $report
if {$failures} {
  error "output_hold: $failures groups without ports"
}
puts "output_hold: [file normalize $::env(CHECK_REPORT)]"
