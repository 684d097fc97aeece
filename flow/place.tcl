# Placement, continued: repair at the slow corner, detailed placement, checks and reports
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

set out $::env(STAGE_DIR)

# repair at the slow corner
# The functional constraints hold scan_en at 0, and repair then leaves its 21,600 pins on the port's one net. It is
# released for repair_design so that the net gets a buffer tree. Its own paths are static in every mode that
# sign-off times, so they are not timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_TIMING_ARGS) -verbose

# detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source $::env(FLOW_DIR)/checks.tcl

# reports
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt

proc report_class {name args} {
  upvar out out
  set report [open $out/timing.rpt a]
  puts $report "\n== $name"
  close $report
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args]
}
set memory_cells [get_cells -filter "ref_name =~ fake*" *]
set loop_registers [get_cells $::env(LOOP_REGISTERS)]
report_class "input to register" -from [all_inputs] -to [all_registers -data_pins]
report_class "register to output" -from [all_registers -clock_pins] -to [all_outputs]
report_class "clk register to register" -from [get_clocks clk] -to [get_clocks clk]
report_class "hclk register to register" -from [get_clocks hclk] -to [get_clocks hclk]
report_class "clk to hclk" -from [get_clocks clk] -to [get_clocks hclk]
report_class "hclk to clk" -from [get_clocks hclk] -to [get_clocks clk]
report_class "register to memory" -to $memory_cells
report_class "memory to register" -from $memory_cells
report_class "window-advance loop" -from $loop_registers -to $loop_registers

report_design_area > $out/area.rpt
tee -file $out/area.rpt -append {report_cell_usage -verbose}

# layout picture
save_image -resolution 0.1 $out/place.png

write_db $out/place.odb
