source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_DIR)/1_global.odb

estimate_parasitics -placement
buffer_ports
repair_design

save_stage 2_repair
