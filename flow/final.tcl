source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_stage $::env(ROUTED_DB)
set_propagated_clock [all_clocks]

check_placement
save_stage vdc
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(STAGE_DIR)/vdc.v

# the database and the DEF are written first, because extraction drops the router's patches
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/vdc.spef.part
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/vdc.spef.part
}
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/report_checks.tcl
file rename -force $::env(STAGE_DIR)/vdc.spef.part $::env(STAGE_DIR)/vdc.spef
