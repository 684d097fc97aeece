# Global routing of signals on M2 to M7, and timing on the global routes
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
# Overflow that is left is reported, not fatal, so that its map can be read.
global_route -guide_file $out/route.guide -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

write_db $out/global_route.odb

estimate_parasitics -global_routing
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
foreach corner {slow fast} {
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay max -scenes $corner -format slack_only]
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay min -scenes $corner -format slack_only]
}
