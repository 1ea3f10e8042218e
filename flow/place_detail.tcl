source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_DIR)/2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage vdc
source $::env(FLOW_DIR)/report_place.tcl
