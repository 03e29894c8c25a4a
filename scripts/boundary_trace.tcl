# ----------------------------------------------------------------------------
# boundary_trace.tcl : endpoints of every boundary path of the layout
# ----------------------------------------------------------------------------
# Usage: env BUILD_DIR=... TRACE_CORNER=ss|ff PLATFORM_DIR=... openroad -no_init -exit scripts/boundary_trace.tcl
set build  $::env(BUILD_DIR)
set corner $::env(TRACE_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {ss SS ff FF} $corner]

set libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]]
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib
foreach lib $libs {
  read_liberty $lib
}
suppress_message STA 1212
read_db $build/6_final.odb
if {[info exists ::env(TRACE_CASE)] && $::env(TRACE_CASE) ne ""} {
  puts "boundary_trace: applying [file tail $::env(TRACE_CASE)]"
  source $::env(TRACE_CASE)
}
set ::clock_tree_built 1
read_sdc constraints/func/ammolite_dte.sdc

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match *DF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    return register
  }
  return "other:$master"
}

set clock_ports {mc_clk trc_clk apb_clk scan_clk}
set failures 0
set limit 500000

# Inputs: every endpoint a register or a clock gate enable
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} { continue }
  set counts [dict create]
  set gates [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path endpoint]
      set end_kind [kind $end]
      dict incr counts "$delay:$end_kind"
      if {$end_kind eq "gate"} {
        dict set gates [get_full_name $end] [get_property [get_cells -of_objects $end] ref_name]
      }
    }
  }
  set seen [lsort [dict keys $counts]]
  set bad [lsearch -all -inline -not -regexp $seen {:(register|gate)$}]
  if {[llength $bad] > 0} {
    incr failures
    puts "FAIL input $port $counts"
  } else {
    puts "input  $port $counts"
  }
  if {[dict size $gates] > 0} {
    puts "  clock gate enables: $gates"
  }
}

# Outputs: exactly one register as startpoint
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  set starts [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      dict set starts [get_full_name $start] [kind $start]
    }
  }
  set kinds [lsort -unique [dict values $starts]]
  if {[dict size $starts] != 1 || $kinds ne "register"} {
    incr failures
    puts "FAIL output $port $starts"
  } else {
    puts "output $port $starts"
  }
}

# Control: from the driver of a history write enable
set enable [get_pins u_subchannel0.u_history.u_history_rf.u_macro/wen_in]
set drivers {}
foreach path [find_timing_paths -to $enable -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend drivers [get_full_name [get_property $path startpoint]]
}
set drivers [lsort -unique $drivers]
puts "control drivers of [get_full_name $enable]: $drivers"
set found 0
foreach driver $drivers {
  foreach path [find_timing_paths -from [get_pins $driver] -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[kind [get_property $path endpoint]] eq "macro"} {
      incr found
    }
  }
}
puts "control macro endpoints found: $found"
if {$found == 0} {
  incr failures
  puts "FAIL control: the trace finds no macro"
}
puts "TRACE $corner failures $failures"
if {$failures > 0} {
  exit 1
}
