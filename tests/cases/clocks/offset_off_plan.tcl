# Expected failure: offset history_read
# Extra load on the taps of both history rclk pins makes the group late.
foreach net [get_nets {macro_clock_buffer_0_net macro_clock_buffer_1_net}] {
  set_load 150 $net
}
