# Expected failure: the route left 0 markers and 1 unrouted nets
# One net that the ECO neither changed nor routed loses its wires, as the
# driver's net of a hold buffer that the resizer backs out does.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getWire] ne "NULL" &&
      ![dict exists $touched $name] && ![dict exists $neighbours $name]} {
    odb::dbWire_destroy [$net getWire]
    puts "held_open_net: wires of $name removed"
    break
  }
}
