# ----------------------------------------------------------------------------
# scan_swap.tcl : replace DFFHQN flops with SDFH scan flops
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the netlist has no scan_en net"
}

# Each flop is rebuilt under its own name on the SDFH of the same drive,
# because swapMaster refuses masters with different pins. SI is looped to the
# flop's own QN until the chains are stitched, which keeps every scan input
# driven without a high-fanout tie net.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__swap"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain left without scan"
if {$plain} {
  error "scan_swap: $plain flops could not be swapped"
}
