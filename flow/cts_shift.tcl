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

# no later stage repairs shift hold, and the scan input paths move with the mean clock arrival
# that their budgets count from, so each keeps CTS_SCAN_IN_HOLD_MARGIN through delay cells
set added 0
foreach port [get_ports {scan_in[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    for {set step 0} {$step < 4 && [get_property $pin slack_min] < $::env(CTS_SCAN_IN_HOLD_MARGIN)} {incr step} {
      insert_buffer -buffer_cell $::env(CTS_SCAN_IN_HOLD_CELL) -load_pins [get_full_name $pin] \
        -buffer_name scan_in_hold_${chain}_$step -net_name scan_in_hold_net_${chain}_$step
      estimate_parasitics -placement
      incr added
    }
  }
}
puts "cts: $added delay cells on scan input paths"

detailed_placement
check_placement -verbose
puts [format "cts: shift mode after repair, hold %.1f ps" \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]
save_stage vdc
