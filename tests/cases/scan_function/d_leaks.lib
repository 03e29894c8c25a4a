/*
Bad case for scripts/check_scan_function.py: a scan flop whose next state
still follows D while SE is 1. Hand-written, not a kit file.
# Expected failure: scan_function: SDFHx1_ASAP7_75t_R
*/
library (bad_scan_flop) {
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * SE * !SI)";
    }
  }
}
