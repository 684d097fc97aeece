# Rough placement that gives the scan stitcher its locations
source $::env(FLOW_DIR)/load.tcl

global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
write_db $::env(STAGE_DIR)/place_initial.odb
