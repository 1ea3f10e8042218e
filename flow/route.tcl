source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_stage $::env(CTS_DB)
set_propagated_clock [all_clocks]

# global route, with capacity held back on the crowded lower layers
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [catch {
  global_route -guide_file $::env(STAGE_DIR)/route.guide \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
} message]
if {$overflow} {
  puts "route: global route ends with overflow, see congestion.rpt: $message"
  write_db $::env(STAGE_DIR)/global_overflow.odb
  exit 1
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the kit's technology LEF has no antenna rules, so this finds nothing on ASAP7 as shipped
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
}

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# fill every gap in the rows after routing; the spacer cells carry only their rails
filler_placement $::env(FILL_CELLS)
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage vdc

set markers 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set report [open $::env(STAGE_DIR)/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $markers router violations"

# timing on the extracted wires, both corners from the one set of rules that the kit has;
# extraction refuses a layout with shorts, and the stage then ends without figures
if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
  puts "route: no timing, extraction refused the layout: $message"
  exit 0
}
write_spef $::env(STAGE_DIR)/vdc.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/vdc.spef
}
source $::env(FLOW_DIR)/report_stage.tcl
set summary [open $::env(STAGE_DIR)/summary.rpt a]
puts $summary "router_violations $markers"
close $summary
