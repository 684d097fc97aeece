# Detailed routing of signals on M2 to M7 along the global routes
source $::env(FLOW_DIR)/load_corners.tcl

set out $::env(STAGE_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log -bottom_routing_layer $bottom \
  -top_routing_layer $top -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/route.odb
