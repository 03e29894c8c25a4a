# ----------------------------------------------------------------------------
# ammolite_dte.sdc : functional mode, read from the project root
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which needs the clocks, the
# case analysis, the drivers, the loads and the derates to be set first.
source constraints/func/clocks.sdc
source constraints/common/environment.sdc
source /opt/signoff/sdc.tcl

source constraints/func/command.sdc
source constraints/func/stream.sdc
source constraints/func/apb.sdc
source constraints/func/scan.sdc

source constraints/func/skew.sdc
source constraints/func/crossings.sdc
source constraints/common/resets.sdc
