source $::env(FLOW_DIR)/handoff_corner.tcl

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_LIB)
