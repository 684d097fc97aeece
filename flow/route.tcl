# Detailed routing of signals on M2 to M7 along the global routes
source $::env(FLOW_DIR)/load_corners.tcl

set out $::env(STAGE_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
# The routing layers come from set_routing_layers in the session set-up.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/route.odb
