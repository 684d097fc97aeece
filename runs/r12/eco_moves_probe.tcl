# Probe of the ECO moves on R12's routed database (R12_BUILD: its build/srlr folder): the ECO stage's repair_design,
# Vt-swap and size-up steps as the stage runs them, then each sequence of PROBE_SEQS in turn; no routing. Run with
# the eco stage's environment, THREADS=2, INPUT_DB=R12_BUILD/route/route.odb and PROBE_SEQS="unbuffer swap clone".
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)
set block [ord::get_db_block]
read_spef -corner slow $::env(R12_BUILD)/eco/before.spef
read_spef -corner fast $::env(R12_BUILD)/eco/before.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "before: wns [sta::worst_slack_cmd max]"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -max_iterations 300 -verbose
puts "after vt: wns [sta::worst_slack_cmd max]"
repair_timing -setup -setup_margin 5 -sequence sizeup -repair_tns 100 -max_iterations 300 -verbose
puts "after sizeup: wns [sta::worst_slack_cmd max]"
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3 -fields {cap slew fanout}
write_db $::env(PROBE_DIR)/after_sizeup.odb
foreach seq $::env(PROBE_SEQS) {
  if {[catch {repair_timing -setup -setup_margin 5 -sequence $seq -repair_tns 100 -max_iterations 300 -verbose} msg]} {
    puts "sequence $seq: error $msg"
  }
  puts "after $seq: wns [sta::worst_slack_cmd max]"
}
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3 -fields {cap slew fanout}
