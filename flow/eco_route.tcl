# Incremental detailed routing of the ECO stage, in a session of its own (flow/eco.tcl runs it), then the routed
# database and its timing on a new extraction
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

proc timing_summary {file} {
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
}

# the router also works on violations left by the route stage
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 1 -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations on the routed wires: $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/eco.odb

# timing on the new extracted parasitics, after the database is written
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/after.spef
read_spef -corner slow $out/after.spef
read_spef -corner fast $out/after.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
timing_summary $out/timing.rpt
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5}

# the round's verdict for flow/eco_rounds.sh: worst setup slack (the slow corner binds) and worst hold slack (the fast
# corner binds) in ps, pins over a slew, capacitance or fanout limit, and the nets that the round touched
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout
if {![regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]} {
  error "the electrical report names no worst pin, MET or VIOLATED"
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
set fh [open $out/verdict.txt w]
puts $fh [format "setup_ps %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $fh [format "hold_ps %.2f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $fh "electrical_violations $electrical"
puts $fh "touched_nets $::env(ECO_TOUCHED)"
close $fh
