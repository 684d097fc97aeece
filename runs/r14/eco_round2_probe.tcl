# Probe of a second ECO round on R14's routed ECO database (INPUT_DB: its eco.odb) with the stage's extraction
# of it (PROBE_SPEF: its after.spef): the ECO stage's repair steps again, each with its worst slack; no routing.
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)
read_spef -corner slow $::env(PROBE_SPEF)
read_spef -corner fast $::env(PROBE_SPEF)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "before: wns [sta::worst_slack_cmd max]"
report_tns
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
puts "after repair_design: wns [sta::worst_slack_cmd max]"
foreach seq {vt_swap sizeup unbuffer swap} {
  repair_timing -setup -setup_margin 5 -sequence $seq -repair_tns 100 -max_iterations 300 -verbose
  puts "after $seq: wns [sta::worst_slack_cmd max]"
}
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 2
