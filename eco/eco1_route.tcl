# ----------------------------------------------------------------------------
# eco1_route.tcl : route of the nets that ECO 1 changed
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

# ECO1_ROUTE_INPUT and ECO1_ROUTE_OUTPUT name the databases, without .odb,
# and ECO1_ROUTE_CELLS a file of the changed cells and ECO1_ROUTE_NETS one of
# further nets to route. The first route takes every new cell.
set eco_input  $::env(ECO1_ROUTE_INPUT)
set eco_output $::env(ECO1_ROUTE_OUTPUT)
read_db $build/$eco_input.odb
set_thread_count $::env(THREADS)
set reports $build/reports
set report $reports/$eco_output.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $report

proc note {text} {
  puts "eco1_route: $text"
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

# ============================================================================
# Changed cells and nets
# ============================================================================
# The new cells carry the prefix eco1_. A net is routed again when it has no
# wire, when it reaches a changed cell, or when it is listed, as
# eco1_netlist.py lists a net that lost a pin of a removed cell, whose wire
# could otherwise be left crossing the pins of a new cell in the freed sites.
proc open_net {net} {
  return [expr {![$net isSpecial] && [$net getWire] eq "NULL" &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

set changed {}
if {[info exists ::env(ECO1_ROUTE_CELLS)] && $::env(ECO1_ROUTE_CELLS) ne ""} {
  foreach name [read_names $::env(ECO1_ROUTE_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1_route: listed cell $name is not in $eco_input.odb"
    }
    lappend changed $inst
  }
} else {
  foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
      lappend changed $inst
    }
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists ::env(ECO1_ROUTE_NETS)] && $::env(ECO1_ROUTE_NETS) ne ""} {
  foreach name [read_names $::env(ECO1_ROUTE_NETS)] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
foreach net [$block getNets] {
  if {[open_net $net]} {
    dict set touched [$net getName] $net
  }
}

# ============================================================================
# Global route
# ============================================================================
# The frozen nets keep their guides, which are set aside and restored below
# as the held nets' are, and the touched nets take new ones from a global
# route of the whole block.
set old_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    lappend old_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $changed] changed cells, [dict size $touched] nets to route"
# Layer adjustments of the frozen global route
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/${eco_output}_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
foreach entry $old_guides {
  lassign $entry net layer via_layer box congested jumper to_term
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}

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
# A resized cell can take a master that no unchanged cell of its orientation
# and offsets has (an INVx6 in the setup step on run 11). The router's own
# pin access then runs over the whole block, before any net is held, which
# costs about nine minutes.
set lonely {}
foreach inst $changed {
  if {![dict exists $peers [access_class $inst]]} {
    lappend lonely [$inst getName]
  }
}
if {[llength $lonely] > 0} {
  note "[llength $lonely] changed cells share no unchanged cell's pin access ([lrange $lonely 0 4]), so the router's pin access runs"
  set_routing_layers -signal M2-M7
  pin_access
} else {
  foreach inst $changed {
    set peer [dict get $peers [access_class $inst]]
    $inst setPinAccessIdx [$peer getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      foreach point [[$peer findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
  }
  note "[llength $changed] changed cells take the pin access of [dict size $peers] unchanged cells"
}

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
          error "eco1_route: patch of net [[$wire getNet] getName] without a path layer"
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
    error "eco1_route: the route gave untouched net [$net getName] wires of its own"
  }
  $wire attach $net
  if {[$wire length] != $size} {
    error "eco1_route: wires of untouched net [$net getName] changed in the route"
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
      puts "eco1_route: guide of net [$net getName] not created again: $guide ($entry)"
    }
    incr lost_guides
    continue
  }
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
note "[expr {[llength $guides] - $lost_guides}] guides of the held nets created again, $lost_guides left out"

# Every net of the block is checked, not only the routed ones.
set unrouted 0
foreach net [$block getNets] {
  if {[open_net $net]} {
    puts "eco1_route: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$markers > 0 || $unrouted > 0} {
  write_db $build/${eco_output}_failed.odb
  error "eco1_route: the route left $markers markers and $unrouted unrouted nets (${eco_output}_failed.odb)"
}


write_db $build/$eco_output.odb
