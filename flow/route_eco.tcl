# Detailed routing, continued on the routed database until no violation is left or the router gives up
source $::env(FLOW_DIR)/load_corners.tcl

set out $::env(STAGE_DIR)

if {![grt::have_detailed_routes]} {
  error "the database holds no detailed routes"
}
set_thread_count $::env(ROUTE_THREADS)
# The router keeps the routed wires and works on the areas with violations, with its default bound of passes.
set route_args [list -output_drc $out/route_eco_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations on the routed wires: $antennas"
set round 0
while {$antennas > 0 && $round < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "antenna violations after repair round $round: $antennas"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/route_eco.odb
