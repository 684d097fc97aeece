# Legal placement of the global placement, without repair, for the checks that CI runs
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/checks.tcl

report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
write_db $out/place_legal.odb
