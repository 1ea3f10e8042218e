source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1

# the functional constraints hold scan_en low, so shift paths get their hold repair
# here, under the shift mode's constraints, where only scan inputs and scan data pins move
open_stage $::env(STAGE_DIR)/1_func.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: shift mode before repair, hold %.1f ps" \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose
puts [format "cts: shift mode after repair, hold %.1f ps" \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]
save_stage vdc
