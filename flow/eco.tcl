# ----------------------------------------------------------------------------
# eco.tcl : slew and hold ECO on the routed database
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

# Each round of the stage reads ECO_INPUT and writes ECO_OUTPUT (database
# names without .odb), and its SPEF and reports carry the output's name.
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $build/$eco_input.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)
set reports $build/reports
set report $reports/$eco_output.txt
set block [ord::get_db_block]

# The extracted SPEF is read back here, so instances that carry a net's name
# are renamed first, as the final stage does (names.tcl).
source $::env(FLOW_DIR)/names.tcl
rename_net_named_instances eco

proc misses {} {
  set hold [sta::worst_slack_cmd min]
  return [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    hold_ps [format %.1f [expr {$hold * 1e12}]]]
}

proc note {text} {
  puts "eco: $text"
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

# ============================================================================
# Timing of the routed layout
# ============================================================================
# eco_timing.tcl extracts the layout in a session of its own, since
# extraction drops the router's patches from the wires in memory.
#
# A net that the repair changes is timed on a placement estimate, with the
# fast corner's calibrated wire RC, and every other net on the SPEF that is
# read over it. Without the estimate the resizer finds no wire model
# (EST-0027, the platform's Liberty has none) and times a changed net on its
# pin capacitance alone.
estimate_parasitics -placement
read_spef -corner ss $build/${eco_output}_before.spef
read_spef -corner ff $build/${eco_output}_before.spef
file delete $report
set before [misses]
note "before: $before"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# The stage acts when the committed constraints leave less than 2 ps of hold
# or a pin over its slew or capacitance limit. A repair then works to 5 ps,
# with the flow-only budgets of hold_tighten.tcl, whose apb_clk output
# budget is derived from the extracted tree here and so stands in for the
# shift mode that the repair does not load.
if {[dict get $before slew] == 0 && [dict get $before capacitance] == 0 &&
    [dict get $before hold_ps] >= 2} {
  note "nothing to repair: $eco_input.odb passed through unchanged"
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  exit
}
source $::env(FLOW_DIR)/hold_tighten.tcl
set hold_margin 5

# The repair aims 1 ps above the margin, so that the margin holds after
# extraction. On run 9's first round the extracted hold fell short of the
# repair's estimate by up to 0.73 ps (1,842 endpoints within 12 ps, median 0).
set hold_target [expr {$hold_margin + 1}]

# ============================================================================
# Repair
# ============================================================================
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Slew. The resizer judges slew on its own wire estimate, which put the
# scan-enable nets of the split clock gates under the limit while the
# extracted layout of run 8 drove them at up to 0.60 ns (116 loads on one
# net). Each net that drives a pin over the limit in the extracted timing
# has its loads cut into clusters of at most 20 within 30 um (recursive
# bisection at the median of the longer side), and each cluster gets a
# buffer of its own at its centre.
source $::env(FLOW_DIR)/bisect.tcl
set violators $reports/${eco_output}_slew.txt
report_check_types -max_slew -violators > $violators
set slew_nets [dict create]
set handle [open $violators]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
    continue
  }
  # The database escapes the brackets of flattened names; the report does not.
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: slew violator $inst_name/$pin_name is not an instance pin"
  }
  set net [[$inst findITerm $pin_name] getNet]
  dict set slew_nets [$net getName] $net
}
close $handle
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {name net} $slew_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $sinks] <= 1} {
    puts "eco: net $name drives one load over the slew limit, left to repair_design"
    continue
  }
  set clusters [bisect_sinks $sinks 20 [expr {30 * $dbu}]]
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set load_pins {}
    foreach sink $cluster {
      set pin [get_pins [lindex $sink 0]]
      if {[llength $pin] != 1} {
        error "eco: no single pin [lindex $sink 0]"
      }
      lappend load_pins $pin
    }
    insert_buffer -net $name -load_pins $load_pins \
      -buffer_cell BUFx5_ASAP7_75t_L -location [list $cx $cy] \
      -buffer_name eco_slew -net_name eco_slew
    incr slew_buffers
  }
  note "net $name: [llength $sinks] loads on [llength $clusters] buffers"
}
note "$slew_buffers slew buffers on [dict size $slew_nets] nets"

repair_design -slew_margin 10

repair_timing -hold -hold_margin $hold_target -max_utilization 70

# The resizer backs a hold buffer out when the driver's slew rises by more
# than a fifth, and the undo reconnects the pins but leaves the driver's net
# with neither wire nor parasitics, and it then stops, because the back-out
# also resets its buffer count. In run 9 this left the scan link into resync
# 14 ps faster than it is. Each endpoint still under the target therefore
# gets buffers of its own, one at a time beside its pin, and the insertion
# gives the driver's net a placement estimate again.
set hold_cell BUFx2_ASAP7_75t_L
set hold_buffers 0
set hold_ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $hold_target]
foreach path_end $hold_ends {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  for {set count 0} {$count < 4} {incr count} {
    set worst [lindex [find_timing_paths -path_delay min -corner ff -to $pin] 0]
    if {$worst eq "" || [expr {[$worst slack] * 1e12}] >= $hold_target} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold
    incr hold_buffers
  }
  set worst [lindex [find_timing_paths -path_delay min -corner ff -to $pin] 0]
  note "endpoint $name: $count hold buffers, [format %.1f [expr {[$worst slack] * 1e12}]] ps estimated"
}
note "hold repair: [llength $hold_ends] endpoints under $hold_target ps after the resizer, $hold_buffers buffers added, [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps estimated"

# Cells that are neither new nor resized keep their place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets with a new, resized or moved cell lose their wires and are routed
# again. So does every net that the repair left without a wire: a buffer
# that the resizer backs out leaves its driver's net unrouted, with no cell
# of the net changed (net _001481_ in run 9).
proc open_net {net} {
  return [expr {![$net isSpecial] && [$net getWire] eq "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set touched [dict create]
set changed {}
set bare 0
foreach net [$block getNets] {
  if {[open_net $net]} {
    dict set touched [$net getName] $net
    incr bare
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $changed] cells new, resized or moved, [dict size $touched] nets to route again ($bare without a wire)"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# ============================================================================
# Pin access of the changed cells
# ============================================================================
# The router's own pin access runs over every cell (8.5 minutes here) and,
# with special nets present, its writer crashes when it stores the access
# points (dbITerm setAccessPoint on a pin of a special net). The route
# therefore reuses the access points that the full route stored. A new,
# resized or moved cell takes the pin-access pattern of an unchanged cell of
# the same master, orientation and track offsets, which is how the router
# groups cells (origin modulo the pitch of each preferred-direction track
# pattern of M1 and M2), and whose signal pins all carry an access point.
# The slew buffers are BUFx5, because one such group of BUFx4 in run 8
# holds only clock dummy loads, whose outputs carry no access point.
set tech [[ord::get_db] getTech]
set offsets {}
foreach level {1 2} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend offsets x [lindex [$grid getGridPatternX $i] 2]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend offsets y [lindex [$grid getGridPatternY $i] 2]
    }
  }
}

proc access_class {inst} {
  lassign [$inst getOrigin] x y
  set key [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach {axis pitch} $::offsets {
    lappend key [expr {($axis eq "x" ? $x : $y) % $pitch}]
  }
  return $key
}

set needed [dict create]
set changed_names [dict create]
foreach inst $changed {
  dict set needed [access_class $inst] {}
  dict set changed_names [$inst getName] {}
}
set peers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changed_names [$inst getName]]} {
    continue
  }
  set class [access_class $inst]
  if {![dict exists $needed $class] || [dict exists $peers $class]} {
    continue
  }
  set complete 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} &&
        [llength [$iterm getPrefAccessPoints]] == 0} {
      set complete 0
    }
  }
  if {$complete} {
    dict set peers $class $inst
  }
}
foreach inst $changed {
  set class [access_class $inst]
  if {![dict exists $peers $class]} {
    error "eco: no unchanged cell shares the pin access of [$inst getName] ($class)"
  }
  set peer [dict get $peers $class]
  $inst setPinAccessIdx [$peer getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
    foreach point [[$peer findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}
note "[llength $changed] changed cells take the pin access of [dict size $peers] unchanged cells"

# ============================================================================
# Untouched nets held as fixed shapes
# ============================================================================
# With routed nets in the database the router rips up only the unrouted
# ones, but its first two passes still set up and check every tile of the
# die, which costs nearly as much as a full route (runs/eco.rst). So for the
# detailed route every untouched signal net is made a special net carrying a
# copy of its wires as special wires. The router reads those as fixed shapes
# and skips every tile in which no touched net lies. The router's writer
# destroys the wires of every net it finds and rewrites only those of the
# nets it routed, so the own wires of the held nets are detached for the
# route and attached again afterwards, when the copies are removed.
#
# Each copy is a STRIPE box, which the router reads with square ends, so
# that its outline is exactly that of the wire. The path walk does not
# return the router's patches, so they are read from the encoding. The
# guides of these nets are set aside, because the router would otherwise try
# to join them to pins that a special net does not route.
#
# Nets with a wire on M1 or M2 within 0.1 um of a changed cell stay
# ordinary routed nets, so that the router can move them where a new pin
# cannot be reached past them. It keeps their wires in its first three
# passes and rips them up only over a marker after that. Their length does
# not matter: run 10's round held every such net longer than 20 um, and its
# one marker was a short on M2 at the edge of a new hold buffer against a
# held 26-load net whose wire crossed the buffer (runs/eco.rst). On that
# round the length rule held 69 of 466 such nets. The margin stays small,
# because every tile that an ordinary net crosses is set up in the first two
# passes (a margin of 0.5 um on M1 to M3 left 931 nets movable, and the
# route passed 14 GB in its first pass).
set margin [expr {$dbu / 10}]
set bin [expr {2 * $dbu}]
set cell_boxes {}
set cell_bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  lappend cell_boxes [list $x1 $y1 $x2 $y2]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict set cell_bins $i,$j 1
    }
  }
}

proc near_changed_cell {x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
    for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
      if {![dict exists $::cell_bins $i,$j]} {
        continue
      }
      foreach box $::cell_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Shapes of a routed wire, as arguments of dbSBox_create: a layer and its
# corners, or a via and its origin. The opcodes are those of the database's
# wire encoding (0 path, 4 and 5 x and y, 14 rectangle).
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::walker begin $wire
  while {[$::walker getNextPath $::path]} {
    while {[$::walker getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # A patch is stored as offsets from the last point of a path, on the
  # layer that the path opened with.
  set layer NULL
  set size [$wire length]
  for {set i 0} {$i < $size} {incr i} {
    set data [$wire getData $i]
    switch [expr {[$wire getOpcode $i] & 31}] {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $::tech $data]
      }
      1 - 2 - 7 - 8 - 13 {
        set layer NULL
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      14 {
        if {$layer eq "NULL"} {
          error "eco: patch of net [[$wire getNet] getName] without a path layer"
        }
        lappend shapes [list $layer [expr {$x + $data}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
      }
    }
  }
  return $shapes
}

set frozen {}
set frozen_boxes 0
set neighbours [dict create]
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
  }
  set near 0
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set bottom [$via getBottomLayer]
      set level [expr {$bottom eq "NULL" ? 1 : [$bottom getRoutingLevel]}]
      set corners [list $x $y $x $y]
    } else {
      set level [[lindex $shape 0] getRoutingLevel]
      set corners [lrange $shape 1 end]
    }
    if {$level <= 2 && [near_changed_cell {*}$corners]} {
      set near 1
      break
    }
  }
  if {$near} {
    dict set neighbours [$net getName] [lsort $shapes]
    continue
  }

  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  if {$wire eq "NULL"} {
    lappend frozen [list $net NULL NULL 0]
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $copy {*}$shape STRIPE
  }
  incr frozen_boxes [llength $shapes]
  lappend frozen [list $net $copy $wire [$wire length]]
  $wire detach
}
note "[llength $frozen] untouched nets held as fixed shapes ($frozen_boxes boxes), [dict size $neighbours] beside changed cells left movable"

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal M2-M7
set start [clock seconds]
detailed_route -no_pin_access -output_drc $reports/${eco_output}_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
note "detailed route: [expr {[clock seconds] - $start}] s, $markers markers"

foreach entry $frozen {
  lassign $entry net copy wire size
  $net clearSpecial
  if {$copy eq "NULL"} {
    continue
  }
  odb::dbSWire_destroy $copy
  if {[$net getWire] ne "NULL"} {
    error "eco: the route gave untouched net [$net getName] wires of its own"
  }
  $wire attach $net
  if {[$wire length] != $size} {
    error "eco: wires of untouched net [$net getName] changed in the route"
  }
}

set moved 0
dict for {name shapes} $neighbours {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [lsort [wire_shapes $wire]] ne $shapes} {
    incr moved
  }
}
note "[dict size $touched] touched nets routed, [dict size $neighbours] movable nets beside them, of which $moved changed"

# No later stage routes, so a guide that cannot be created again is
# reported and left out rather than failing the stage.
set lost_guides 0
foreach entry $guides {
  lassign $entry net layer via_layer box congested jumper to_term
  if {[catch {odb::dbGuide_create $net $layer $via_layer $box $congested} guide]} {
    if {$lost_guides == 0} {
      puts "eco: guide of net [$net getName] not created again: $guide ($entry)"
    }
    incr lost_guides
    continue
  }
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
note "[expr {[llength $guides] - $lost_guides}] guides of the held nets created again, $lost_guides left out"

# A bad case under tests/cases/eco/ can spoil the route here.
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
  puts "eco: applying [file tail $::env(ECO_CASE)]"
  source $::env(ECO_CASE)
}

# Every net of the block is checked, not only the routed ones.
set unrouted 0
foreach net [$block getNets] {
  if {[open_net $net]} {
    puts "eco: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$markers > 0 || $unrouted > 0} {
  write_db $build/${eco_output}_failed.odb
  error "eco: the route left $markers markers and $unrouted unrouted nets (${eco_output}_failed.odb)"
}

write_db $build/$eco_output.odb

# ============================================================================
# Timing after the repair
# ============================================================================
# The database is written first, because extraction drops the patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco_output}_after.spef
read_spef -corner ss $build/${eco_output}_after.spef
read_spef -corner ff $build/${eco_output}_after.spef
set after [misses]
note "after: $after"
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
note "design area [format %.0f [expr {[rsz::design_area] * 1e12}]] um2, [llength [$block getInsts]] instances"
