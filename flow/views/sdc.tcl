# One mode's constraints with the clock tree's numbers resolved, free of the sign-off SDC procedures
source $::env(FLOW_DIR)/load.tcl

if {$::env(VIEWS_SPEF_INPUT) ne ""} {
  read_spef $::env(VIEWS_SPEF_INPUT)
} else {
  puts "NOTE: no SPEF read, so the reference pins follow clock latencies without wire parasitics"
}

set ::clock_tree_built 1
read_constraints $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
