# ----------------------------------------------------------------------------
# ammolite_dte.sdc : scan shift mode, read from the project root
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which needs the clock, the
# case analysis, the drivers, the loads and the derates to be set first.
source constraints/shift/clocks.sdc
source constraints/common/environment.sdc
source /opt/signoff/sdc.tcl

source constraints/shift/scan.sdc
source constraints/shift/ports.sdc
source constraints/common/resets.sdc
source constraints/shift/held_data.sdc
