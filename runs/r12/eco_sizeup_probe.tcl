# Probe of the ECO step on R11's routed database (R11_BUILD: its build/srlr folder): Vt-only setup repair as the ECO stage
# runs it, then a size-up repair for what remains inside the margin; no routing. Run with the eco stage's environment,
# THREADS=4 and INPUT_DB=R11_BUILD/route/route.odb.
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)
set block [ord::get_db_block]
read_spef -corner slow $::env(R11_BUILD)/eco/before.spef
read_spef -corner fast $::env(R11_BUILD)/eco/before.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "before: [report_worst_slack -max]"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -max_iterations 300 -verbose
puts "after vt: wns [sta::worst_slack_cmd max]"
repair_timing -setup -setup_margin 5 -sequence sizeup -repair_tns 100 -max_iterations 300 -verbose
puts "after sizeup: wns [sta::worst_slack_cmd max]"
