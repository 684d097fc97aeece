# Global placement
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC)

set out $::env(STAGE_DIR)

# port buffers, so that every switching port sees one cell
buffer_ports -inputs -outputs

# global placement
# Not timing-driven: at 170,000 cells the placer's timing-driven pass, which rebuffers every driver, ran for more than
# 40 minutes without finishing. Timing is repaired after placement instead.
# The placer's step coefficient is capped at 1.02 (1.05 by default), because the default diverged near 13% overflow
# at either density target and fell back to a placement with 18% overflow.
global_placement -density $::env(PLACE_DENSITY) -max_phi_coef 1.02
estimate_parasitics -placement
report_worst_slack -max > $out/global_place_slack.rpt
write_db $out/place_global.odb
