# Global routing of signals on M2 to M7, repair on the global routes, and timing
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $adjustment :] layers fraction
  set_global_routing_layer_adjustment $layers $fraction
}
# No region adjustment at the notch's corner band: over gcell edges that the notch leaves without tracks, this
# OpenROAD's reduction underflows (GRT-0114, 67 edges of R10 and R11 read 65,534 tracks), so the router took the
# corner as free. The band is kept by the rows alone (flow/notch.py).

pin_access
# Overflow that is left is reported, not fatal, so that its map can be read.
global_route -guide_file $out/route.guide -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_db $out/global_route_before_repair.odb

# repair on the global routes
# Routed wires run longer than the placement estimate: in R7 a flop output that the estimate gave 6 fF carried
# 30 fF on its global route, and setup fell from -94 to -369 ps. Repairs here see the routes' parasitics.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(CTS_REPAIR_TIMING_ARGS) -verbose
# The scan enable is released for hold repair, as in the clock-tree stage.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt -allow_congestion

# Slew once more on the routes that the repairs left. In R9 the first repair ran before the timing repairs and
# their incremental routes, and 67 nets were over the limit at the end of this stage, 290 of sign-off's 371 pins
# on the outputs of x1 scan flops, whose nets also carry the scan connection.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_slew.rpt -allow_congestion

# Antennas on the global routes; the kit's technology LEF states no antenna rules, so none is expected.
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $out/antenna_repaired.rpt
}

write_guides $out/route.guide
write_db $out/global_route.odb

estimate_parasitics -global_routing
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
foreach corner {slow fast} {
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay max -scenes $corner -format slack_only]
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay min -scenes $corner -format slack_only]
}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5 -fields {slew cap fanout}}
