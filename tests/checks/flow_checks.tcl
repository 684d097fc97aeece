# The flow's stopping checks on a placed database, with the constraints named in CHECK_SDC
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(CHECK_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/checks.tcl
puts "flow checks passed"
