# Liberty timing model of the hard macro at the corner whose cell libraries CELL_LIBS names
source $::env(FLOW_DIR)/load.tcl

if {$::env(VIEWS_SPEF_INPUT) ne ""} {
  read_spef $::env(VIEWS_SPEF_INPUT)
} else {
  puts "NOTE: no SPEF read, so the model leaves out wire parasitics"
}

# The model would count the clock port's driving cell into every arc (25 ps on ASAP7), so the drivers are left
# out here and stay in the integrator's constraints.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_OUTPUT)
