# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and fill
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_1_grt.odb

set_thread_count $::env(THREADS)
set reports $build/reports

# ============================================================================
# Detailed route
# ============================================================================
# A draft route stops after pass ROUTE_ITERATIONS (counted from 0) and keeps
# its markers, so that the later stages and sign-off can run on a layout that
# is not yet clean. The first passes rip up every net and take 70 to 95
# minutes each at 8 threads here.
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}

set_routing_layers -signal M2-M7
detailed_route \
  -output_drc $reports/6_2_route_drc.rpt \
  -save_guide_updates \
  -verbose 1 \
  {*}$route_options

write_db $build/6_2_route.odb
