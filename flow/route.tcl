# Global routing, timing on the routes, then detailed routing of signals on M2 to M7
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

# global routing
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
global_route -guide_file $out/route.guide -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_tns > $out/global_route_timing.rpt
foreach corner {slow fast} {
  tee -file $out/global_route_timing.rpt -append -quiet [list report_worst_slack -max -corner $corner]
  tee -file $out/global_route_timing.rpt -append -quiet [list report_worst_slack -min -corner $corner]
}
write_db $out/global_route.odb

# detailed routing
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/route.odb
