# ----------------------------------------------------------------------------
# held_data.sdc : functional data inputs of the scan flops during shift
# ----------------------------------------------------------------------------
# Every flop is an SDFH, whose next state is SI while SE is 1 and D while SE
# is 0. Shift holds scan_en at 1 by case analysis, so a scan flop whose SE
# pin that case analysis holds at 1 does not capture D in this mode. The
# Liberty checks on D carry the condition !SE, but each has an unconditional
# default arc beside it, which the timer keeps; without this exception the
# functional paths between the three trees, which all carry scan_clk here,
# are timed as shift paths. The list is built from the case analysis of this
# session: a scan flop whose SE pin is not held at 1 keeps its D checks. The
# Liberty function of every SDFH master in the netlist is checked by the
# project's scan-flop check (scripts/check_scan_function.py), which fails
# where SE = 1 does not select SI.
set held_data_pins {}
set held_data_free 0
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
  set flop_name [get_full_name $flop]
  if {[sta::pin_sim_logic_value [get_pins $flop_name/SE]] eq "1"} {
    lappend held_data_pins [get_pins $flop_name/D]
  } else {
    incr held_data_free
  }
}
puts "held_data: [llength $held_data_pins] scan flops with SE held at 1, $held_data_free without"

# D of a scan flop whose SE is held at 1 is not captured while shifting
set_false_path -to $held_data_pins
