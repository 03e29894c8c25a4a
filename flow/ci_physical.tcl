# ----------------------------------------------------------------------------
# ci_physical.tcl : legality and supply connection after placement
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(CHECK_DB)
apply_dont_use

set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  # The macro pins are M4 shapes on a 48 nm pitch from the macro origin, so
  # the origin must sit on the M4 track grid for the pins to be on track.
  if {[$box yMin] % 48 != 0} {
    lappend problems "[$inst getName] pins are off the M4 tracks"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == 6 && [llength $problems] == 0}] \
  "[llength $macros] macros[expr {[llength $problems] ? ": [lrange $problems 0 4]" : " inside the core, fixed, apart and on track"}]"

# ============================================================================
# Legality
# ============================================================================
set ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $ok [expr {$ok ? "every cell on its site, nothing overlaps" : $message}]

# ============================================================================
# Supplies
# ============================================================================
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict supply/$net $ok [expr {$ok ? "every instance reaches the grid" : $message}]
}

if {$failures} {
  puts "CI-PLACE FAIL: $failures checks failed"
  exit 1
}
puts "CI-PLACE PASS"
