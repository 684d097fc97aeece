# Fill, supplies, the final database, DEF and netlist, then parasitics and the final timing reports
source $::env(FLOW_DIR)/load_corners.tcl

set out $::env(STAGE_DIR)

# every row filled, every supply pin on its net
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
# The timer uses the extracted parasitics only once they are read back; without this the reports below
# time wires as ideal: on R9's routed database they gave +83.8 ps at SS, and 147 failing endpoints with the SPEF.
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
foreach corner {slow fast} {
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay max -scenes $corner -format slack_only]
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay min -scenes $corner -format slack_only]
}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5}
report_design_area > $out/area.rpt
tee -file $out/area.rpt -append {report_cell_usage -verbose}

# layout picture
save_image -resolution 0.1 $out/final.png
